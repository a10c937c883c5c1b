#!/usr/bin/env python3
# ==============================================================================
# view_compare.py: port timing of the views against the flat block
# ==============================================================================

import argparse
import fnmatch
import io
import json
import sys

LIMIT = 0.020

CORNERS = {
    "slow": ("slow_1p08V_125C", "combiner_max.spef"),
    "typ": ("typ_1p20V_25C", "combiner_nom.spef"),
    "fast": ("fast_1p32V_m40C", "combiner_min.spef"),
}
MODES = ["func", "shift"]
SUPPLIES = ["VDD", "VSS"]

# The first pattern that matches names the group. Clock ports are listed but
# not compared: their slack is that of everything they clock.
GROUPS = [
    ("clocks", ["core_clk", "ring_clk"]),
    ("up*", ["up*"]),
    ("dn*", ["dn*"]),
    ("ring_in*", ["ring_in*"]),
    ("ring_out*", ["ring_out*"]),
    ("scan_in*", ["scan_in*"]),
    ("scan_out*", ["scan_out*"]),
    ("resets", ["core_rst_n", "ring_rst_n"]),
    ("test controls", ["test_mode", "scan_en"]),
]

# Figure, its label, whether the worst of a group is the largest value, and
# the sign of a difference (views minus flat) that is optimistic for the chip
FIGURES = [
    ("setup", "setup slack", False, +1),
    ("hold", "hold slack", False, +1),
    ("late", "clock-to-output, late", True, -1),
    ("early", "clock-to-output, early", False, +1),
]

# Pessimistic differences over the limit that are accepted, each with its
# bound in ns and its cause: (group, figure) -> (bound, cause)
PESSIMISTIC = {}


class CheckError(Exception):
    pass


def read_figures(folder, side, corner, mode):
    path = f"{folder}/{side}_{corner}_{mode}.txt"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{corner} {mode}: cannot read the {side} figures {path}: {error.strerror}")
    header = {}
    notes = []
    ports = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 7:
            name, direction = words[1], words[2]
            if direction in ("power", "ground"):
                continue
            if name in ports:
                raise CheckError(f"{path}:{number}: port {name} twice")
            ports[name] = {"direction": direction}
            for (key, *_), value in zip(FIGURES, words[3:]):
                if value in ("none", "held"):
                    ports[name][key] = value
                else:
                    try:
                        ports[name][key] = float(value)
                    except ValueError:
                        raise CheckError(f"{path}:{number}: cannot read {value!r}")
        elif words[0] in ("corner", "mode", "side") and len(words) == 2:
            header[words[0]] = words[1]
        elif (words[0], len(words)) in (("model_latency", 4), ("reference_arrival", 5), ("model_supply_pin", 2),
                                        ("sdc_budgets_on_model_latency", 2), ("sdc_inner_exceptions_left_out", 2)):
            notes.append(words)
        else:
            raise CheckError(f"{path}:{number}: unexpected line {line!r}")
    if (header.get("corner"), header.get("mode"), header.get("side")) != (corner, mode, side):
        raise CheckError(f"{path}: holds corner {header.get('corner')} mode {header.get('mode')} "
                         f"side {header.get('side')}")
    if not ports:
        raise CheckError(f"{path}: no ports")
    if side == "view":
        supplies = [words[1] for words in notes if words[0] == "model_supply_pin"]
        if sorted(supplies) != sorted(SUPPLIES):
            raise CheckError(f"{path}: the model's supply pins are {supplies}, not {SUPPLIES}")
    return ports, notes


def read_second_reader(folder, corner, mode, view):
    """Port bits of the model as Yosys read it, against those OpenROAD read"""
    path = f"{folder}/yosys_{corner}_{mode}.json"
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{corner} {mode}: cannot read the second reader's netlist {path}: {error}")
    if list(modules) != ["combiner"]:
        raise CheckError(f"{path}: Yosys read the cells {list(modules)}, not combiner alone")
    bits = set()
    for name, port in modules["combiner"]["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            bits.add(name)
            continue
        offset = port.get("offset", 0)
        for index in range(width):
            bits.add(f"{name}[{offset + index}]")
    if bits & set(SUPPLIES):
        raise CheckError(f"{path}: Yosys reads the supplies {sorted(bits & set(SUPPLIES))} as signal ports")
    if bits != set(view):
        raise CheckError(f"{corner} {mode}: Yosys and OpenROAD read different ports: only Yosys "
                         f"{sorted(bits - set(view))[:5]}, only OpenROAD {sorted(set(view) - bits)[:5]}")
    return len(bits)


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    raise CheckError(f"port {name} belongs to no port group")


def text(value):
    return f"{value:8.3f}" if isinstance(value, float) else f"{value:>8}"


def judge(view, flat, sign):
    """Difference view minus flat, and its verdict: ok, optimistic, pessimistic or one side"""
    if isinstance(view, float) and isinstance(flat, float):
        difference = view - flat
        if abs(difference) <= LIMIT:
            return difference, "ok"
        return difference, "optimistic" if difference * sign > 0 else "pessimistic"
    if view == flat:
        return None, "ok"
    return None, "one side"


def worst(values, largest):
    numbers = [value for value in values if isinstance(value, float)]
    if not numbers:
        return values[0] if values else "none"
    return max(numbers) if largest else min(numbers)


def corner_section(corner, mode, view, flat, view_notes, flat_notes, yosys_bits, out):
    missing_flat = sorted(set(view) - set(flat))
    missing_view = sorted(set(flat) - set(view))
    if missing_flat or missing_view:
        raise CheckError(f"{corner} {mode}: ports missing from the flat block: {missing_flat or 'none'}; "
                         f"from the views: {missing_view or 'none'}")
    for name in view:
        if view[name]["direction"] != flat[name]["direction"]:
            raise CheckError(f"{corner} {mode}: {name} is an {view[name]['direction']} in the views "
                             f"and an {flat[name]['direction']} in the flat block")

    condition, spef = CORNERS[corner]
    print(f"Corner {corner}, mode {mode} ({condition}, flat block with {spef})", file=out)
    print("", file=out)
    for words in view_notes:
        if words[0] == "model_latency":
            print(f"  model insertion delay of {words[1]}: min {float(words[2]):.3f}, max {float(words[3]):.3f} ns",
                  file=out)
    for words in flat_notes:
        if words[0] == "reference_arrival":
            print(f"  flat arrival of {words[1]} at its reference register: early {float(words[2]):.3f}, "
                  f"late {float(words[3]):.3f} ns ({words[4]})", file=out)
    for words in view_notes:
        if words[0] == "sdc_budgets_on_model_latency":
            print(f"  port budgets moved onto the model insertion delay: {words[1]}", file=out)
        elif words[0] == "sdc_inner_exceptions_left_out":
            print(f"  exceptions on inner pins left to the model: {words[1]}", file=out)
    print(f"  supply pins of the model: {', '.join(SUPPLIES)}; port bits read by Yosys: {yosys_bits}", file=out)
    print("", file=out)

    members = {}
    for name in sorted(view):
        members.setdefault(group_of(name), []).append(name)

    header = (f"  {'Group':<14} {'Ports':>5}  {'Figure':<23} {'View':>8} {'Flat':>8} {'Diff':>8}  "
              f"{'Largest port difference':<32} Over 20 ps")
    print(header, file=out)
    print("  " + "-" * (len(header) - 2), file=out)
    flagged = []
    for group, _ in GROUPS:
        names = members.get(group, [])
        if not names:
            continue
        if group == "clocks":
            print(f"  {group:<14} {len(names):>5}  {'clock sources, not compared'}", file=out)
            continue
        for key, label, largest, sign in FIGURES:
            if key in ("late", "early") and all(view[name]["direction"] != "output" for name in names):
                continue
            view_worst = worst([view[name][key] for name in names], largest)
            flat_worst = worst([flat[name][key] for name in names], largest)
            largest_port = ""
            largest_value = -1.0
            counts = {}
            for name in names:
                difference, verdict = judge(view[name][key], flat[name][key], sign)
                if verdict != "ok":
                    counts[verdict] = counts.get(verdict, 0) + 1
                    flagged.append((group, name, label, view[name][key], flat[name][key], difference, verdict))
                size = 1e9 if verdict == "one side" else abs(difference) if difference is not None else -1.0
                if size > largest_value:
                    largest_value = size
                    if verdict == "one side":
                        largest_port = f"{name}: timed on one side"
                    elif difference is not None:
                        largest_port = f"{name}: {difference:+.3f}"
            difference, _ = judge(view_worst, flat_worst, sign)
            shown = f"{difference:+8.3f}" if isinstance(difference, float) else f"{'':>8}"
            mark = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
            print(f"  {group:<14} {len(names):>5}  {label:<23} {text(view_worst)} {text(flat_worst)} {shown}  "
                  f"{largest_port:<32} {mark}", file=out)
    print("", file=out)
    return flagged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the view, flat and second reader files")
    parser.add_argument("--views", required=True, help="folder of the hand-off views that were read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES)
    arguments = parser.parse_args()

    errors = []
    flagged = {}
    out = io.StringIO()
    print("Generated by scripts/view_compare.py from the sessions of scripts/view_check.tcl", file=out)
    print("", file=out)
    print(f"Hand-off views in {arguments.views}, read in a one-instance wrapper, against the flat", file=out)
    print("block (final.odb, the hand-off constraints of the mode, propagated clocks).", file=out)
    print(f"Figures in ns, differences are views minus flat. A difference over {LIMIT * 1000:.0f} ps fails", file=out)
    print("when it is optimistic for the chip, and when it is pessimistic beyond a stated bound.", file=out)
    print("", file=out)
    for corner in arguments.corners:
        for mode in arguments.modes:
            if corner not in CORNERS or mode not in MODES:
                errors.append(f"unknown corner {corner} or mode {mode}")
                continue
            try:
                view, view_notes = read_figures(arguments.folder, "view", corner, mode)
                flat, flat_notes = read_figures(arguments.folder, "flat", corner, mode)
                yosys_bits = read_second_reader(arguments.folder, corner, mode, view)
                flagged[(corner, mode)] = corner_section(corner, mode, view, flat, view_notes, flat_notes,
                                                         yosys_bits, out)
            except CheckError as error:
                errors.append(str(error))

    failures = []
    accepted = 0
    for (corner, mode), items in flagged.items():
        for group, name, label, view_value, flat_value, difference, verdict in items:
            bound = PESSIMISTIC.get((group, label))
            if verdict == "pessimistic" and bound and abs(difference) <= bound[0]:
                accepted += 1
                continue
            failures.append((corner, mode, name, label, view_value, flat_value, difference, verdict))

    failures.sort(key=lambda item: item[-1] != "optimistic")
    if PESSIMISTIC:
        print("Accepted pessimistic differences", file=out)
        print("", file=out)
        for (group, label), (bound, cause) in PESSIMISTIC.items():
            print(f"  {group:<14} {label:<23} up to {bound:.3f} ns: {cause}", file=out)
        print("", file=out)
    if failures:
        print("Failing figures", file=out)
        print("", file=out)
        print(f"  {'Corner':<6} {'Mode':<6} {'Port':<20} {'Figure':<23} {'View':>8} {'Flat':>8} {'Diff':>8}  Verdict",
              file=out)
        for corner, mode, name, label, view_value, flat_value, difference, verdict in failures:
            shown = f"{difference:+8.3f}" if isinstance(difference, float) else f"{'':>8}"
            print(f"  {corner:<6} {mode:<6} {name:<20} {label:<23} {text(view_value)} {text(flat_value)} {shown}  "
                  f"{verdict}", file=out)
        print("", file=out)

    for error in errors:
        print(f"ERROR {error}", file=out)
    optimistic = sum(1 for item in failures if item[-1] == "optimistic")
    if errors:
        verdict = f"VIEW CHECK ERROR: {len(errors)} errors"
    elif failures:
        verdict = (f"VIEW CHECK FAIL: {len(failures)} figures over {LIMIT * 1000:.0f} ps, "
                   f"{optimistic} of them optimistic")
    else:
        verdict = (f"VIEW CHECK PASS: no optimistic difference over {LIMIT * 1000:.0f} ps, "
                   f"{accepted} pessimistic ones within their stated bounds")
    print(verdict, file=out)

    with open(arguments.out, "w") as handle:
        handle.write(out.getvalue())
    for error in errors:
        print(f"ERROR {error}")
    for corner, mode, name, label, view_value, flat_value, difference, verdict_word in failures[:20]:
        shown = f"{difference:+.3f}" if isinstance(difference, float) else "timed on one side"
        print(f"FAIL {corner} {mode} {name} {label}: {shown} ({verdict_word})")
    print(verdict)
    return 1 if errors or failures else 0


if __name__ == "__main__":
    sys.exit(main())
