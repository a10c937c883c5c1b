# ==============================================================================
# test_model.py : unit tests of the model arithmetic, entry and resets
# ==============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from combiner_model import (  # noqa: E402
    ADDR_CTRL, ADDR_STATUS, CORE_PERIOD, OPCODE_REG_READ, RING_PERIOD, Entry, Packet, Stimulus, Term, Timeline,
    TimingError, core_edge, core_holds, entry_bits, entry_data_words, entry_words, header, macro_fields, pack_entry,
    register_read_packet, register_write_packet, ring_edge, ring_holds, round_shift, saturate, simulate,
    slot_output, unpack_entry)


class Rounding(unittest.TestCase):

    def test_exact_halves_go_to_even(self):
        for shift in range(8):
            half = 1 << (10 + shift)
            one = 1 << (11 + shift)
            self.assertEqual(round_shift(half, shift), 0)
            self.assertEqual(round_shift(3 * half, shift), 2)
            self.assertEqual(round_shift(5 * half, shift), 2)
            self.assertEqual(round_shift(-half, shift), 0)
            self.assertEqual(round_shift(-3 * half, shift), -2)
            self.assertEqual(round_shift(-5 * half, shift), -2)
            self.assertEqual(round_shift(half + 1, shift), 1)
            self.assertEqual(round_shift(half - 1, shift), 0)
            self.assertEqual(round_shift(-half - 1, shift), -1)
            self.assertEqual(round_shift(7 * one, shift), 7)

    def test_halves_at_the_ports(self):
        self.assertEqual(slot_output([(1, 0)], [(1024, 1024)], 0), (0, 0))
        self.assertEqual(slot_output([(3, 0)], [(1024, 1024)], 0), (2, 2))
        self.assertEqual(slot_output([(-1, 0)], [(1024, 1024)], 0), (0, 0))
        self.assertEqual(slot_output([(-3, 0)], [(1024, 1024)], 0), (-2, -2))


class Saturation(unittest.TestCase):

    def test_most_negative_inputs(self):
        samples = [(-2048, -2048)] * 4
        self.assertEqual(slot_output(samples, [(-2048, -2048)] * 4, 0), (0, 2047))
        self.assertEqual(slot_output(samples, [(2047, 2047)] * 4, 0), (0, -2048))
        self.assertEqual(slot_output(samples[:1], [(-2048, 0)], 0), (2047, 2047))
        self.assertEqual(slot_output(samples[:1], [(-2048, 0)], 7), (16, 16))

    def test_ends_without_saturation(self):
        self.assertEqual(slot_output([(0, -2048)], [(0, -2048)], 0), (-2048, 0))
        self.assertEqual(slot_output([(2047, 0)], [(2047, 0)], 0), (2046, 0))
        self.assertEqual(saturate(2048), 2047)
        self.assertEqual(saturate(-2049), -2048)
        self.assertEqual(saturate(-2048), -2048)

    def test_five_terms_at_the_largest_sum(self):
        result = slot_output([(-2048, -2048)] * 5, [(-2048, -2048)] * 5, 7)
        self.assertEqual(result, (0, 160))
        self.assertEqual(slot_output([(-2048, -2048)] * 5, [(-2048, -2048)] * 5, 0), (0, 2047))
        self.assertEqual(slot_output([(-2048, -2048)] * 5, [(2047, 2047)] * 5, 0), (0, -2048))
        self.assertEqual(slot_output([(-2048, -2048)] * 5, [(-2048, 0)] * 5, 7), (80, 80))


class Packing(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual([entry_bits(t) for t in (3, 4, 5)], [108, 143, 178])
        self.assertEqual([entry_words(t) for t in (3, 4, 5)], [7, 9, 12])

    def test_round_trip_and_split(self):
        rng = random.Random(5)
        for terms in (3, 4, 5):
            for _ in range(50):
                entry = Entry([Term(rng.randrange(8), rng.randrange(256), rng.randrange(-2048, 2048),
                                    rng.randrange(-2048, 2048)) for _ in range(terms)], rng.randrange(8))
                value = pack_entry(entry)
                self.assertLess(value, 1 << entry_bits(terms))
                self.assertEqual(unpack_entry(value, terms), entry)
                control, low, high = macro_fields(value, terms)
                self.assertLess(control, 1 << (11 * terms + 3))
                self.assertLessEqual(11 * terms + 3, 64)
                self.assertLess(low, 1 << (12 * terms))
                self.assertLess(high, 1 << (12 * terms))
                words = entry_data_words(value, terms)
                joined = 0
                for word in words:
                    joined = (joined << 16) | word
                self.assertEqual(joined, value)

    def test_weight_halves_at_five_terms(self):
        entry = Entry([Term(7, 0, 0, 0) for _ in range(5)], 0)
        entry.terms[2].weight_i = -1
        control, low, high = macro_fields(pack_entry(entry), 5)
        self.assertEqual(low, 0xFFF << 48)
        self.assertEqual(high, 0)
        entry.terms[2].weight_i = 0
        entry.terms[2].weight_q = -1
        control, low, high = macro_fields(pack_entry(entry), 5)
        self.assertEqual(low, 0)
        self.assertEqual(high, 0xFFF)

    def test_field_positions_at_four_terms(self):
        entry = Entry([Term(7, 0, 0, 0) for _ in range(4)], 5)
        entry.terms[1] = Term(3, 0xA5, 0x123, -0x456)
        value = pack_entry(entry)
        self.assertEqual(value & 7, 5)
        self.assertEqual(value >> 14 & 0xFF, 0xA5)
        self.assertEqual(value >> 22 & 7, 3)
        self.assertEqual(value >> (47 + 24) & 0xFFF, 0x123)
        self.assertEqual(value >> (47 + 36) & 0xFFF, -0x456 & 0xFFF)

    def test_last_term_at_each_count(self):
        # offset, source, weight_i and weight_q of the last term, low bit and width
        fields = {
            3: [(25, 8), (33, 3), (84, 12), (96, 12)],
            4: [(36, 8), (44, 3), (119, 12), (131, 12)],
            5: [(47, 8), (55, 3), (154, 12), (166, 12)],
        }
        for terms, positions in fields.items():
            entry = Entry([Term(7, 0, 0, 0) for _ in range(terms)], 0)
            entry.terms[-1] = Term(4, 0xFF, -1, -1)
            value = pack_entry(entry)
            expected = 0
            for low, width in positions:
                expected |= ((1 << width) - 1) << low
            for k in range(terms - 1):
                expected |= 7 << (3 + 11 * k + 8)
            expected &= ~(3 << (3 + 11 * (terms - 1) + 8))
            self.assertEqual(value, expected, f"TERMS = {terms}")
            self.assertEqual(positions[-1][0] + 12, entry_bits(terms))

    def test_data_words_at_five_terms(self):
        value = (1 << 178) - 1
        words = entry_data_words(value, 5)
        self.assertEqual(len(words), 12)
        self.assertEqual(words[0], 0x3)
        self.assertEqual(words[1:], [0xFFFF] * 11)
        entry = unpack_entry(value, 5)
        self.assertEqual([term.source for term in entry.terms], [7] * 5)
        self.assertEqual(entry.shift, 7)


class Ready(unittest.TestCase):

    def test_core_reset_clears_ready_at_once(self):
        stim = Stimulus("ready", 4096)
        down = 3000
        for c in list(range(20)) + list(range(down, down + 20)):
            stim.core_reset[c] = 0
        timeline = Timeline(stim)
        fall = (down + 1) * CORE_PERIOD
        self.assertEqual(timeline.ready(fall - 6.0), "yes")
        self.assertEqual(timeline.ready(fall - 4.0), "clearing")
        self.assertEqual(timeline.ready(fall + 7.0), "clearing")
        self.assertEqual(timeline.ready(fall + 12.0), "clearing")
        self.assertEqual(timeline.ready(fall + 13.0), "no")
        self.assertEqual(timeline.ready(fall + 1000.0), "no")

    def test_ring_reset_clears_ready_at_once(self):
        stim = Stimulus("ready", 4096)
        for c in range(20):
            stim.core_reset[c] = 0
        timeline = Timeline(stim)
        fall = 20000.0
        rise = fall + 400.0
        release = rise + 60.0
        resets = [(fall, rise, release)]
        self.assertEqual(timeline.ready(fall - 6.0, resets), "yes")
        self.assertEqual(timeline.ready(fall + 12.0, resets), "clearing")
        self.assertEqual(timeline.ready(fall + 13.0, resets), "no")
        self.assertEqual(timeline.ready(release - 1.0, resets), "no")
        self.assertEqual(timeline.ready(release, resets), "maybe")

    def test_ready_again_within_16_ring_cycles_of_the_rise(self):
        stim = Stimulus("ready", 4096)
        for c in range(20):
            stim.core_reset[c] = 0
        timeline = Timeline(stim)
        rise = 20000.0
        resets = [(rise - 400.0, rise, rise + 60.0)]
        self.assertEqual(timeline.ready(rise + 16 * RING_PERIOD, resets), "maybe")
        self.assertEqual(timeline.ready(rise + 16 * RING_PERIOD + 1.0, resets), "yes")


def enabled_stimulus(cycles=2048):
    """Both resets from power-up, then CTRL.enable written so that dn_valid is high from cycle 544."""
    stim = Stimulus("edges", cycles)
    for c in range(20):
        stim.core_reset[c] = 0
    for m in range(4):
        stim.ring_reset[m] = 0
    stim.packets.append(register_write_packet(80, ADDR_CTRL, 1))
    return stim


class ResetEdges(unittest.TestCase):

    def test_power_up(self):
        result = simulate(enabled_stimulus())
        self.assertEqual([result.outputs[c][0] for c in range(4)], [0, 0, 1, 1])
        self.assertEqual([result.ring_out[m].check for m in range(3)], [0, 1, 1])
        self.assertEqual([result.outputs[c][1] for c in (543, 544)], [0, 1])

    def test_dn_whole_until_one_edge_after_the_core(self):
        stim = enabled_stimulus()
        down = 700
        for c in range(down, down + 20):
            stim.core_reset[c] = 0
        result = simulate(stim)
        self.assertEqual(result.timeline.clear_times(), [core_edge(down + 2)])
        self.assertEqual([result.outputs[c] for c in range(down, down + 4)],
                         [(1, 1, 0, 0, 0)] * 3 + [(1, 0, 0, 0, 0)])

    def test_ring_out_whole_until_the_ring_side_clears(self):
        stim = enabled_stimulus()
        fall = 150
        stim.packets.append(Packet(fall - 1, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, hop=1)), (1, 0, 0x1234),
                                              (1, 0, 0x5678)]))
        for m in range(fall, fall + 4):
            stim.ring_reset[m] = 0
        result = simulate(stim)
        words = [(word.valid, word.sop, word.data) for word in result.ring_out[fall:fall + 4]]
        self.assertEqual(words, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS)), (1, 0, 0x1234), (0, 0, 0),
                                 (0, 0, 0)])

    def test_header_taken_after_the_ring_reset_falls(self):
        stim = enabled_stimulus()
        fall = 150
        stim.packets.append(register_read_packet(fall - 1, ADDR_STATUS, 0x1234_5678))
        stim.packets.append(register_read_packet(fall + 60, ADDR_STATUS, 0x1234_5678))
        for m in range(fall + 60, fall + 64):
            stim.ring_reset[m] = 0
        for m in range(fall, fall + 4):
            stim.ring_reset[m] = 0
        result = simulate(stim)
        words = [(word.valid, word.sop, word.data) for word in result.ring_out[fall:fall + 3]]
        self.assertEqual(words, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, taken=1, accepted=1)), (1, 0, 0),
                                 (0, 0, 0)])
        words = [(word.valid, word.sop, word.data) for word in result.ring_out[fall + 61:fall + 63]]
        self.assertEqual(words, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, taken=1)), (0, 0, 0)])

    def test_write_refused_after_the_ring_reset_falls(self):
        stim = enabled_stimulus()
        fall = 150
        stim.packets.append(register_write_packet(fall, 0x41, 5))
        for m in range(fall, fall + 4):
            stim.ring_reset[m] = 0
        result = simulate(stim)
        self.assertEqual(result.ring_out[fall + 1].data, header(0, 0x41, taken=1))
        self.assertIn("ring cycle 171: refusal of packet 1 () seen", result.ring.log)

    def test_lost_from_the_ring_side_clear(self):
        stim = enabled_stimulus()
        fall = 150
        for m in range(fall, fall + 4):
            stim.ring_reset[m] = 0
        result = simulate(stim)
        self.assertEqual(result.ring.crossing_window(fall),
                         (ring_edge(fall + 2), ring_edge(fall + 2) + 3 * CORE_PERIOD))
        self.assertEqual(result.registers.steps["lost"],
                         [(ring_edge(fall + 2), ring_edge(fall + 2) + 3 * CORE_PERIOD, 1)])

    def test_no_lost_for_a_ring_reset_entered_before_the_core_release(self):
        stim = enabled_stimulus()
        down = 700
        for c in range(down, down + 40):
            stim.core_reset[c] = 0
        release = down + 42
        fall = int((core_edge(release) - 13.0 - 80.0 - 40.0) / 40.0)
        for m in range(fall, fall + 4):
            stim.ring_reset[m] = 0
        result = simulate(stim)
        self.assertLess(result.ring.clear_time(fall), core_edge(release + 1) - 2 * CORE_PERIOD)
        self.assertEqual(result.registers.steps["lost"], [])

    def test_ring_reset_reaching_the_core_at_its_clear(self):
        stim = enabled_stimulus()
        down = 1000
        for c in range(down, down + 20):
            stim.core_reset[c] = 0
        fall = int(((down + 2) * CORE_PERIOD - 13.0 - 60.0) / 40.0)
        for m in range(fall, fall + 4):
            stim.ring_reset[m] = 0
        with self.assertRaisesRegex(TimingError, "core reset edge"):
            simulate(stim)


if __name__ == "__main__":
    unittest.main()


class TestMode(unittest.TestCase):

    def test_core_reset_clears_dn_at_the_fall(self):
        stim = enabled_stimulus()
        down = 700
        for c in range(down, down + 20):
            stim.core_reset[c] = 0
        for c in range(down - 5, down + 4):
            stim.test_mode[c] = 1
        result = simulate(stim)
        fall = (down + 1) * CORE_PERIOD
        self.assertEqual(result.timeline.clear_times(), [fall])
        self.assertEqual([result.outputs[c] for c in range(down, down + 3)],
                         [(1, 1, 0, 0, 0)] + [(1, 0, 0, 0, 0)] * 2)
        self.assertEqual(core_holds(result), 1)

    def test_ring_reset_clears_ring_out_at_the_fall(self):
        stim = enabled_stimulus()
        fall = 150
        stim.packets.append(Packet(fall - 1, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS, hop=1)), (1, 0, 0x1234),
                                              (1, 0, 0x5678)]))
        for m in range(fall, fall + 6):
            stim.ring_reset[m] = 0
        pin_fall = ring_edge(fall) + RING_PERIOD / 2
        for c in range(int(pin_fall / CORE_PERIOD) - 5, int((pin_fall + 130.0) / CORE_PERIOD)):
            stim.test_mode[c] = 1
        result = simulate(stim)
        words = [(word.valid, word.sop, word.data) for word in result.ring_out[fall:fall + 3]]
        self.assertEqual(words, [(1, 1, header(OPCODE_REG_READ, ADDR_STATUS)), (0, 0, 0), (0, 0, 0)])
        self.assertEqual(result.ring.crossing_window(fall), (pin_fall, pin_fall + 3 * CORE_PERIOD))
        self.assertEqual(ring_holds(result), 1)

    def test_test_mode_left_before_the_synchronizer_holds_the_fall(self):
        stim = enabled_stimulus()
        down = 700
        for c in range(down, down + 20):
            stim.core_reset[c] = 0
        for c in range(down - 5, down + 2):
            stim.test_mode[c] = 1
        with self.assertRaisesRegex(TimingError, "before the core synchronizer"):
            simulate(stim)

    def test_reset_released_in_test_mode(self):
        stim = enabled_stimulus()
        down = 700
        for c in range(down, down + 20):
            stim.core_reset[c] = 0
        for c in range(down - 5, down + 30):
            stim.test_mode[c] = 1
        with self.assertRaisesRegex(TimingError, "rises in test mode"):
            simulate(stim)
