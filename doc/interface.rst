.. ==========================================================================
.. interface.rst : ports, registers and ordering rules of the combiner
.. ==========================================================================

======================================
Combiner Interface
======================================

1. Design
=========

The combiner takes five uplinks of complex samples in 256-slot frames and
produces one downlink of complex samples, one per core cycle. Each downlink
slot is the rounded, saturated sum of up to ``TERMS`` weighted uplink samples
named by a schedule table. A configuration ring on its own clock writes the
table and the registers. This document gives everything that is seen at the
ports and registers, with the outcome wherever requests meet on one address or
resource. The reference model in ``model/`` follows it bit for bit.

``TERMS`` is a parameter of the top module ``combiner``. It is 5 in the
delivered block, and every rule below holds for ``TERMS`` from 3 to 5.

2. Ports
========

All data ports are registered inside the block. The following table lists
every port of ``combiner``.

========================  =======  ===  ==========  ==============================================
Port                      Width    Dir  Clock       Function
========================  =======  ===  ==========  ==============================================
``core_clk``              1        in               core clock, 133 MHz
``core_rst_n``            1        in   async       core reset, active low
``ring_clk``              1        in               ring clock, 25 MHz, asynchronous to the core
``ring_rst_n``            1        in   async       ring reset, active low
``test_mode``             1        in   static      1 in scan test, 0 in operation
``scan_en``               1        in   both        scan shift enable
``scan_in``               8        in   per chain   scan chain inputs
``scan_out``              8        out  per chain   scan chain outputs, low until stitched
``up_frame``              1        in   core_clk    processor frame reference, one-cycle pulse
``up<u>_i``, ``up<u>_q``  12 each  in   core_clk    uplink u sample, two's complement (u = 0 to 4)
``up<u>_valid``           1        in   core_clk    uplink u sample present
``up<u>_sof``             1        in   core_clk    uplink u sample is slot 0 of its frame
``dn_i``, ``dn_q``        12 each  out  core_clk    downlink sample, two's complement
``dn_valid``              1        out  core_clk    downlink traffic sample present
``dn_sof``                1        out  core_clk    downlink sample is slot 0 of the frame
``ring_in_data``          16       in   ring_clk    ring word
``ring_in_valid``         1        in   ring_clk    ring word present
``ring_in_sop``           1        in   ring_clk    first word of a packet
``ring_out_data``         16       out  ring_clk    forwarded ring word
``ring_out_valid``        1        out  ring_clk    forwarded word present
``ring_out_sop``          1        out  ring_clk    forwarded first word of a packet
========================  =======  ===  ==========  ==============================================

Scan chains 0 to 6 hold ``core_clk`` registers and chain 7 holds ``ring_clk``
registers. In operation ``test_mode`` and ``scan_en`` are held at 0.

3. Timing Conventions
=====================

Cycle n of a clock is the interval that follows its rising edge n. A value
driven on an input pin in cycle n is registered at edge n + 1. A registered
output that changes at edge n is seen on the pin in cycle n.

3.1 Core reset
--------------

``core_rst_n`` is sampled at every rising edge of ``core_clk`` by a two-stage
synchronizer, both when it falls and when it rises. If it is first registered
low at edge f, the core registers take their inputs at edge f + 1 as in
operation and are cleared just after it, so the core is in reset from cycle
f + 1. If ``core_rst_n`` rises in cycle k - 1, the core leaves reset at edge
k + 1, and cycle R = k + 1 is the first cycle out of reset. A pin that
changes within the setup window of an edge may be registered one edge later.

``dn_i``, ``dn_q``, ``dn_valid`` and ``dn_sof`` are cleared one core edge
after the core. They carry the computed samples registered up to edge f + 1,
each whole, and are zero from cycle f + 2 through cycle R + 1. With
``core_rst_n`` low from power-up they are zero from the third core edge and
unknown before it. The ring side refuses writes from the fall of
``core_rst_n`` (section 8.3).

Cycles R to R + 255 are the initialization frame. In these 256 cycles every
skew bank word is written with zero and every schedule entry with all sources
7 (terms disabled) and all other fields zero. Uplink samples are dropped and
the write FIFO is not read.

3.2 Ring reset
--------------

``ring_rst_n`` works in the same way on ``ring_clk``. If it is first
registered low at ring edge f, the ring side takes its inputs at edge f + 1 as
in operation and is cleared just after it, so it is in reset from ring cycle
f + 1. ``ring_out_data``, ``ring_out_valid`` and ``ring_out_sop`` are cleared
with it. They carry the words registered up to edge f, each whole, and are
low from cycle f + 1, so a later slave sees either a whole word or a clean
gap. With ``ring_rst_n`` low from power-up they are low from the second ring
edge and unknown before it. Ring words on the pins before the ring side's
first cycle out of reset are neither forwarded nor decoded, and ``ring_out_*``
stay low until then. The ring side refuses writes from the fall of
``ring_rst_n`` (section 8.3).

Each reset must be held low for at least three ring cycles (120 ns), so that
both domains see it through their synchronizers.

3.3 Test mode
-------------

With ``test_mode`` at 1 the core reset in the core domain and the ring reset
in the ring domain follow their reset ports directly, and so do the clears of
``dn_*`` and ``ring_out_*``, so that scan controls them. A reset pin that
falls then clears its domain and these outputs at once, not at a clock edge. The flags by which each reset reaches the other domain stay scan
registers (Combiner Specification, section 6.2).

4. Frame Timing
===============

4.1 Slot counter
----------------

The downlink slot counter holds slot 0 in cycle R and counts by one every
cycle, modulo 256. When ``up_frame`` is high on the pins in cycle P, the
counter holds slot 0 in cycle P + 2 and counts on from there. Slots 0 to 239
are traffic slots and slots 240 to 255 are idle slots.

``up_frame`` is expected every 256 cycles, in phase with the counter. A pulse
on the pins before cycle R is ignored. The first pulse after a core reset
aligns the counter without comment. A later
pulse that arrives in any other phase restarts the frame and sets
``STATUS.slip``.

4.2 Downlink output
-------------------

The sample of slot s leaves the output register 10 cycles after the counter
holds s. With the counter at slot s in cycle C, ``dn_*`` carry slot s in cycle
C + 10. After an ``up_frame`` pulse on the pins in cycle P, slot 0 is on the
``dn_*`` pins in cycle P + 12.

The latency from the slot counter to the registered output is therefore 10
cycles, within the specification's bound of 11.

4.3 Output enable
-----------------

``CTRL.enable`` is sampled when the counter holds slot 0, and the sampled
value, ``STATUS.active``, governs the whole frame that follows. While it is 0,
``dn_valid``, ``dn_sof``, ``dn_i`` and ``dn_q`` are low in every slot. While it
is 1, the downlink is as the table below gives.

============================  ============  ==========  ===================
Slot                          ``dn_valid``  ``dn_sof``  ``dn_i``, ``dn_q``
============================  ============  ==========  ===================
0                             1             1           sum of the terms
1 to 239                      1             0           sum of the terms
0 to 239, rejected            1             0 or 1      zero
240 to 255 (idle)             0             0           zero
============================  ============  ==========  ===================

A rejected slot 0 keeps ``dn_sof`` high. A frame thus holds exactly 240 valid
samples whenever the output is active.

5. Uplink Writes
================

Each uplink u writes its own skew bank of 256 words through a write pointer.
The pointer follows these rules, applied to each sample in the cycle it is
registered.

=====================================================  ===========================================================
Sample                                                 Outcome
=====================================================  ===========================================================
on the pins in cycle R + 254 or earlier                dropped (reset or initialization)
``valid`` low                                          nothing written, pointer kept
after initialization, before the first ``sof``         dropped (uplink not yet aligned)
``valid`` and ``sof`` (aligning or in phase)           written at address 0, pointer set to 1
``valid`` and ``sof``, pointer not 0, aligned          written at address 0, pointer set to 1, ``STATUS.frame_error[u]`` set (early frame start)
``valid`` without ``sof``, pointer 0, aligned          written at address 0, pointer set to 1, ``STATUS.frame_error[u]`` set (missing frame start)
``valid`` without ``sof``, otherwise                   written at the pointer, pointer advanced by one
=====================================================  ===========================================================

The first ``sof`` after initialization aligns the uplink and is never counted
as early. A core reset clears the alignment of every uplink.

5.1 Read age
------------

A term of slot s reads its bank at address (s - d) mod 256, where d is the
term's delay offset. With the counter at slot s in cycle C, the read returns
the last sample written to that address by a sample on the uplink pins in
cycle C + 2 or earlier. A sample on the pins in cycle C + 2 that is written at
the address being read is returned by the read (same-address bypass).

Uplinks may run at any fixed phase to ``up_frame``. Software chooses the
offsets with the rule above, so that every term reads the intended sample.

6. Schedule Entry
=================

The schedule table holds one entry of 35 x ``TERMS`` + 3 bits for each of the
256 downlink slots (178 bits at ``TERMS`` = 5). The fields are packed from bit
0 upwards as the following table gives, with B = 11 x ``TERMS`` + 3.

==============================  ===========================  =========================================
Field                           Bits                         Meaning
==============================  ===========================  =========================================
``shift``                       2:0                          output shift s, 0 to 7
``offset[k]``                   3 + 11k + 7 : 3 + 11k        delay offset d of term k, 0 to 255
``source[k]``                   3 + 11k + 10 : 3 + 11k + 8   uplink of term k, 0 to 4; 5 to 7 disable it
``weight_i[k]``                 B + 24k + 11 : B + 24k       real part of the weight of term k
``weight_q[k]``                 B + 24k + 23 : B + 24k + 12  imaginary part of the weight of term k
==============================  ===========================  =========================================

Weights are 12-bit two's complement.

7. Arithmetic
=============

For each enabled term k of a slot, with sample x = x_i + j x_q and weight
w = w_i + j w_q, the product is

   p_i = x_i w_i - x_q w_q,     p_q = x_i w_q + x_q w_i

in full precision (25 bits). A disabled term contributes zero. The products
of all terms are summed in full precision, giving S_i and S_q.

Each sum is divided by 2 to the power 11 + s and rounded half to even: with
q = floor(S / 2^(11+s)) and r = S - q 2^(11+s), the result is q + 1 when
r > 2^(10+s), or when r = 2^(10+s) and q is odd, and q otherwise. The result is
saturated to the range -2048 to 2047.

A slot is rejected when two enabled terms name the same uplink. A rejected
slot reads no bank, gives zero on ``dn_i`` and ``dn_q`` with ``dn_valid``
high, and increments ``REJECTS`` when the output is active. A slot whose terms
are all disabled gives zero and is not rejected. Only traffic slots of an
active frame are evaluated, so an entry of an idle slot is never rejected or
counted, whatever it holds.

8. Configuration Ring
=====================

8.1 Packets
-----------

A packet is a header word followed by its data words, on consecutive ring
cycles with ``ring_in_valid`` high, the header marked by ``ring_in_sop``. The
header fields are given in the following table.

=========  ============  ======================================================
Bits       Field         Meaning
=========  ============  ======================================================
15:13      ``hop``       slaves still to pass before the target
12:11      ``op``        0 register write, 1 register read, 2 table write, 3 reserved
10         ``taken``     set by the slave that took the packet
9          ``accepted``  set by that slave when it queued the write or answered the read
8          ``resend``    set by the master on a write that it sends again
7:0        ``addr``      register address, or table slot
=========  ============  ======================================================

The number of data words follows from the opcode, as given below.

================  ==========================================  ================================
Opcode            Data words                                  Contents
================  ==========================================  ================================
register write    2                                           data bits 31:16, then 15:0
register read     2                                           replaced by the read data
table write       ceil((35 x ``TERMS`` + 3) / 16), 12 at 5     the entry, most significant word first
reserved          none                                        none
================  ==========================================  ================================

The entry is right-aligned in the data words. The unused top bits of the first
word are ignored.

8.2 Forwarding
--------------

Every word on ``ring_in_*`` in ring cycle n is on ``ring_out_*`` in ring cycle
n + 1. Only the header and the data words of an answered read are changed on
the way, as follows.

=============================================  =================================================
Arriving header                                Leaving header
=============================================  =================================================
``taken`` set                                  unchanged
``taken`` clear, ``hop`` above 0               ``hop`` decremented, all else unchanged
``taken`` clear, ``hop`` 0                     taken here: ``taken`` set, ``accepted`` as below
=============================================  =================================================

A packet that this slave did not take has no other effect on it.

8.3 Taken packets
-----------------

The slave is ready once a status snapshot taken after initialization has
reached the ring side, which is at most 16 ring cycles after the end of
initialization. Either reset pin clears the ready state at once when it
falls. A header registered at a ring edge after ``core_rst_n`` or
``ring_rst_n`` falls is therefore refused, or left unanswered, as for a slave
that is not ready. Only a header registered at an edge less than 7.52 ns
after the fall may still be decided as before it, and it is then decided
wholly one way: the ``accepted`` bit that leaves with the header is the
decision that the slave acts on. After a ring reset alone the slave is ready
again at most 16 ring cycles after ``ring_rst_n`` rises. The outcome of a
taken packet is given below.

================================  ==============================================================  ==================================
Opcode                            Accepted when                                                   Effect
================================  ==============================================================  ==================================
register write                    ready, room in the FIFO, and not refusing or ``resend`` set     queued; refusal ends
table write                       as for a register write                                         queued; refusal ends
register or table write, refused  otherwise                                                       dropped; the slave starts refusing
register read                     ready                                                           data words replaced by the value
register read, refused            not ready                                                       data words pass unchanged
reserved                          never                                                           none
================================  ==============================================================  ==================================

Room means that the FIFO holds fewer than four writes, counting a write that
is still being received. A write that a new ``sop`` cuts short no longer
counts for that header. A write that the core has read frees its place on the
ring side at most 4 ring cycles later. After a refusal the slave refuses every write until
one arrives with ``resend`` set while it is ready and has room. The master
must then resend the refused write, with ``resend`` set, and every write it
issued after it, in order. Reads are never refused for want of room and do not
change the refusal state.

The ``accepted`` bit leaves with the header, before the data words have
arrived. A packet whose words are not on consecutive cycles, or that a new
``sop`` cuts short, is a master error, and its write is discarded. A read cut
short is a master error as well, and only its words that arrived are replaced.
Words without ``sop`` after a complete packet pass unchanged and are not
decoded.

9. Registers
============

Registers are 32 bits wide and addressed by the header's ``addr``. The
following table lists them. Reads return the ring side's copy of the status,
which is refreshed continuously and is never more than 12 ring cycles old at
the ring edge that registers the read's header. Addresses and bits not listed read as zero and ignore writes.

=======  ===========  ======  ======  ==============================================================
Addr     Name         Bits    Access  Function
=======  ===========  ======  ======  ==============================================================
0x00     ``CTRL``     0       RW      ``enable``: downlink output on, from the next slot 0
0x01     ``STATUS``   0       RO      ``active``: the enable in effect for the current frame
0x01     ``STATUS``   1       W1C     ``lost``: a ring reset occurred while the core was out of reset
0x01     ``STATUS``   2       W1C     ``slip``: ``up_frame`` arrived out of phase
0x01     ``STATUS``   7:3     W1C     ``frame_error[u]`` at bit 3 + u: uplink u frame length error
0x02     ``REJECTS``  15:0    RO, W   rejected slots while active, saturating at 65535; any write clears it
0x03     ``CONFIG``   2:0     RO      ``TERMS``
=======  ===========  ======  ======  ==============================================================

Every register is cleared by a core reset. ``lost`` is set when the ring side
enters reset (section 3.2) while the core is out of reset. A ring reset that
the ring side enters before cycle R + 1 does not set it. A write accepted
before the ring reset is lost if its last word is registered at edge f or
later (section 3.2), and otherwise may be applied or lost. The reset also cuts
short a packet in flight through this slave to a later one. The later slave
discards that write as a master error (section 8.3), although its header has
already left with ``accepted`` set, and its own ``lost`` stays clear. On
``lost`` of one slave the master therefore repeats every write whose effect it
has not seen, to that slave and to every later one.

A rejected slot s is counted in ``REJECTS`` in the cycle in which the counter
holds s + 3, after a clear applied in that cycle, so a clear in idle slot 240
keeps slots 237 to 239 of the frame that has just ended.

10. Write FIFO
==============

Queued writes cross to the core in a four-entry FIFO, in the order they were
accepted. The core reads one write per idle slot (240 to 255), outside
initialization, and applies it at once: a table write replaces the whole entry
of its slot, and a register write takes effect as the register table gives.
A frame therefore never sees half an entry, and frame f + 1 sees every write
applied in the idle slots of frame f.

A write reaches the core no earlier than the ring edge after the one that
registers its last word, and no later than 3 ring cycles after the edge that
registers its last word. A
write that reaches the core before or during an idle region is applied in that
region. One that reaches it later waits for the next region.

Either reset empties the FIFO. The reset that each side takes is synchronized
into the other domain and clears that domain's own pointer too.

11. Resets Alone
================

The following table gives what a reset of one domain alone does.

=====================  ==================================================================  ==================================================
Reset                  Core domain                                                         Ring domain
=====================  ==================================================================  ==================================================
core reset alone       datapath, registers and FIFO read side cleared from cycle f + 1;    keeps forwarding; FIFO write side cleared; not
                       ``dn_*`` zero from cycle f + 2; initialization frame follows;       ready from the fall of ``core_rst_n``, so writes
                       uplinks realign at their next ``sof``                               are refused and reads go unanswered until the
                                                                                           first snapshot after initialization
ring reset alone       traffic continues with the current table and registers; FIFO read   not ready from the fall of ``ring_rst_n``; slave
                       side cleared once the ring side is in reset; ``STATUS.lost`` set    and FIFO write side cleared and ``ring_out_*`` low
                                                                                           from ring cycle f + 1 until the release
=====================  ==================================================================  ==================================================

12. Where Requests Meet
=======================

The following table gives the outcome wherever two requests meet on one
address or resource.

=====================================================  =====================================================================
Case                                                   Outcome
=====================================================  =====================================================================
bank read and uplink write, same address, same cycle   the read returns the sample being written (section 5.1)
two enabled terms on one uplink                        slot rejected (section 7)
several slots read one uplink sample                   each reads it (multicast)
table read and table write                             never in one cycle: writes only in idle slots
register and table writes                              applied in the order they were accepted
register write and register read                       order free: a read returns the snapshot, which may predate a write
                                                       queued before it by up to one frame and 12 ring cycles
enable written                                         takes effect at the next slot 0, in both directions
``up_frame`` out of phase                              frame restarts at slot 0, ``STATUS.slip`` set
write refused, later writes before the resend          every one refused (section 8.3)
W1C clear of a ``STATUS`` bit and a new event of it    the event is kept: with the clear applied in the idle slot that the
                                                       counter holds in cycle C, an event caused by an uplink sample or an
                                                       ``up_frame`` pulse on the pins in cycle C - 2 or later is kept
ring reset with writes in flight                       each write in flight is applied or lost, in the order accepted;
                                                       ``STATUS.lost`` set
core reset with writes in flight                       writes lost, table reinitialized; every header registered after the
                                                       fall of ``core_rst_n`` refused (section 8.3)
=====================================================  =====================================================================
