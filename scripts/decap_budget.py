#!/usr/bin/env python3
# ==============================================================================
# decap_budget.py: charge per core cycle against placed decap, by bin
# ==============================================================================
import argparse
import csv
import json
import math
import os
import re
import sys


class BudgetError(Exception):
    pass


# ------------------------------------------------------------------------------
# Corners and decap cells
# ------------------------------------------------------------------------------
# Capacitance between VDD and VSS in fF, read by AC analysis at 133 MHz from
# the kit's SPICE netlist of each cell with its ngspice models, at the corner's
# supply and temperature (scripts/decap_capacitance.sh). Only the gate oxide
# of the two transistors is in that netlist, so the well junction of the cell
# is left out.
CORNERS = {
    "typ_1p20V_25C":   {"volts": 1.20, "sg13g2_decap_4": 17.92, "sg13g2_decap_8": 35.47},
    "fast_1p32V_m40C": {"volts": 1.32, "sg13g2_decap_4": 18.62, "sg13g2_decap_8": 36.87},
    "slow_1p08V_125C": {"volts": 1.08, "sg13g2_decap_4": 17.07, "sg13g2_decap_8": 33.77},
}
DECAP_MASTERS = ("sg13g2_decap_4", "sg13g2_decap_8")
# Area of sg13g2_decap_8 in the kit's LEF (3.36 x 3.78 um), for the decap that
# the filler sites of a bin could hold at most
DECAP_8_AREA = 3.36 * 3.78
MACRO_TYPE = "BLOCK"
SPACER_TYPE = "CORE_SPACER"


def number(text, where, what):
    try:
        value = float(text)
    except ValueError:
        raise BudgetError("%s: %s '%s' is not a number" % (where, what, text))
    if not math.isfinite(value):
        raise BudgetError("%s: %s is %s" % (where, what, text))
    return value


# ------------------------------------------------------------------------------
# Power reading
# ------------------------------------------------------------------------------
# power/instances.tsv of a sign-off run that included the power check, in watts
# averaged over the workload's window.
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BudgetError("cannot read the power reading: %s" % error)
    instances = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise BudgetError("%s line 1: the header is %s, not %s" % (path, header, "\t".join(POWER_COLUMNS)))
        for row in reader:
            where = "%s line %d" % (path, reader.line_num)
            if len(row) != len(POWER_COLUMNS):
                raise BudgetError("%s: %d fields where the header has %d" % (where, len(row), len(POWER_COLUMNS)))
            name, master = row[0], row[1]
            if name in instances:
                raise BudgetError("%s: instance %s is listed twice" % (where, name))
            watts = [number(text, where, column) for text, column in zip(row[2:], POWER_COLUMNS[2:])]
            instances[name] = (master, watts[-1])
    if not instances:
        raise BudgetError("%s holds a header and no instances" % path)
    return instances


def reading_corner(path):
    """Corner named by the power check of the run that holds the reading, or None without a report."""
    report_path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "report.json")
    if not os.path.exists(report_path):
        return None
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        items = report["checks"]["power"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BudgetError("%s does not give the power check's items (%s)" % (report_path, error))
    for item in items:
        found = re.search(r"\bcorner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and found:
            return found.group(1)
    raise BudgetError("%s names no corner in the power check's total" % report_path)


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Written by scripts/decap_placement.tcl: the core box, every placed instance
# with its master and type, and the supply pin boxes of each macro.
FIELDS = {"core": 5, "instance": 8, "supply": 8}


def read_placement(path):
    try:
        handle = open(path)
    except OSError as error:
        raise BudgetError("cannot read the placement: %s" % error)
    core = None
    instances = {}
    supplies = {}
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = "%s line %d" % (path, line_number)
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELDS:
                raise BudgetError("%s: unknown record '%s'" % (where, kind))
            if len(fields) != FIELDS[kind]:
                raise BudgetError("%s: %d fields in this %s record, which has %d" % (where, len(fields), kind, FIELDS[kind]))
            box = tuple(number(text, where, "coordinate") for text in fields[-4:])
            if box[2] < box[0] or box[3] < box[1]:
                raise BudgetError("%s: the box %s is not ordered" % (where, box))
            if kind == "core":
                if core is not None:
                    raise BudgetError("%s: a second core record" % where)
                core = box
            elif kind == "instance":
                name, master, master_type = fields[1:4]
                if name in instances:
                    raise BudgetError("%s: instance %s is listed twice" % (where, name))
                instances[name] = (master, master_type, box)
            else:
                supplies.setdefault(fields[1], []).append(box)
    if core is None:
        raise BudgetError("%s has no core record" % path)
    if not instances:
        raise BudgetError("%s places no instance" % path)
    for name, (master, master_type, _) in instances.items():
        if master_type == MACRO_TYPE and name not in supplies:
            raise BudgetError("%s: macro %s has no supply pin" % (path, name))
    for name in supplies:
        if name not in instances or instances[name][1] != MACRO_TYPE:
            raise BudgetError("%s: supply pins of %s, which is not a placed macro" % (path, name))
    return core, instances, supplies


def check_same_design(power, placed):
    """The reading and the placement must be of one database."""
    missing = sorted(set(power) - set(placed))
    extra = sorted(set(placed) - set(power))
    if missing or extra:
        raise BudgetError("the reading and the placement are of different databases: %d instances only in the "
                          "reading (%s), %d only in the placement (%s)"
                          % (len(missing), ", ".join(missing[:3]), len(extra), ", ".join(extra[:3])))
    for name, (master, _) in power.items():
        if placed[name][0] != master:
            raise BudgetError("instance %s is a %s in the reading and a %s in the placement"
                              % (name, master, placed[name][0]))


# ------------------------------------------------------------------------------
# Bins
# ------------------------------------------------------------------------------
class Grid:
    def __init__(self, core, size, x_offset):
        if size <= 0:
            raise BudgetError("the bin size must be above zero")
        self.size = size
        self.x0 = core[0] + x_offset
        self.y0 = core[1]

    def of(self, box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        return int(math.floor((x - self.x0) / self.size)), int(math.floor((y - self.y0) / self.size))

    def name(self, key):
        return "bin (%d, %d)" % key

    def place(self, key):
        column, row = key
        x = self.x0 + column * self.size
        y = self.y0 + row * self.size
        return "x %.2f to %.2f um, y %.2f to %.2f um" % (x, x + self.size, y, y + self.size)


def near(box, other, reach):
    """Whether the centre of box lies within reach of the box other."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return other[0] - reach <= x <= other[2] + reach and other[1] - reach <= y <= other[3] + reach


def droop_mv(charge_pc, capacitance_pf):
    if charge_pc <= 0:
        return 0.0
    if capacitance_pf <= 0:
        return math.inf
    return charge_pc / capacitance_pf * 1000.0


def budget(power, placed, supplies, grid, corner, period_ns):
    """Per bin and per macro: charge of one core cycle, decap and droop estimate."""
    volts = corner["volts"]
    bins = {}
    macros = []
    for name, (master, watts) in power.items():
        box = placed[name][2]
        charge = watts * period_ns / volts * 1000.0
        if placed[name][1] == MACRO_TYPE:
            macros.append({"name": name, "master": master, "watts": watts, "charge": charge, "box": box})
            continue
        entry = bins.setdefault(grid.of(box), {"cells": 0, "watts": 0.0, "charge": 0.0, "spacer_area": 0.0,
                                               **{decap: 0 for decap in DECAP_MASTERS}})
        if master in DECAP_MASTERS:
            entry[master] += 1
        if placed[name][1] == SPACER_TYPE:
            entry["spacer_area"] += (box[2] - box[0]) * (box[3] - box[1])
        else:
            entry["cells"] += 1
        entry["watts"] += watts
        entry["charge"] += charge
    for entry in bins.values():
        entry["decap"] = sum(entry[decap] * corner[decap] for decap in DECAP_MASTERS) / 1000.0
        entry["droop"] = droop_mv(entry["charge"], entry["decap"])
        entry["room"] = entry["spacer_area"] / DECAP_8_AREA * corner["sg13g2_decap_8"] / 1000.0
        entry["room_droop"] = droop_mv(entry["charge"], entry["room"])

    # A macro reaches the decap whose centre lies within one bin of the box of
    # its supply pins, which cover the macro's width on Metal4.
    for macro in macros:
        pins = supplies[macro["name"]]
        reach_box = (min(box[0] for box in pins), min(box[1] for box in pins),
                     max(box[2] for box in pins), max(box[3] for box in pins))
        macro["decap"] = sum(corner[master] for master, _, box in placed.values()
                             if master in DECAP_MASTERS and near(box, reach_box, grid.size)) / 1000.0
        macro["droop"] = droop_mv(macro["charge"], macro["decap"])
    return bins, macros


def budget_mv(text, volts):
    found = re.fullmatch(r"\s*([0-9]*\.?[0-9]+)\s*(%|mV)?\s*", text)
    if not found or float(found.group(1)) <= 0:
        raise BudgetError("the budget '%s' is neither mV nor a percent of the supply" % text)
    value = float(found.group(1))
    return value / 100.0 * volts * 1000.0 if found.group(2) == "%" else value


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def millivolts(value):
    return "inf" if math.isinf(value) else "%.1f" % value


def main():
    parser = argparse.ArgumentParser(
        description="Charge drawn by the standard cells of each bin in one core cycle against the decap placed in "
                    "the bin. The droop, charge over decap, is an upper estimate: it leaves out the cells' own "
                    "capacitance and the current that the grid delivers during the cycle.")
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--placement", required=True, help="placement written by scripts/decap_placement.tcl")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS), help="corner of the power reading")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--bin", type=float, required=True, help="bin size in um")
    parser.add_argument("--x-offset", type=float, default=0.0, help="first column edge east of the core edge, in um")
    parser.add_argument("--budget", required=True, help="largest droop per bin, in mV or as a percent (3%%)")
    parser.add_argument("--list", type=int, default=20, help="worst bins to list")
    args = parser.parse_args()

    corner = CORNERS[args.corner]
    try:
        if args.period <= 0:
            raise BudgetError("the period must be above zero")
        limit = budget_mv(args.budget, corner["volts"])
        power = read_power(args.power)
        named = reading_corner(args.power)
        if named is not None and named != args.corner:
            raise BudgetError("the reading was taken at %s, not at %s" % (named, args.corner))
        core, placed, supplies = read_placement(args.placement)
        check_same_design(power, placed)
        grid = Grid(core, args.bin, args.x_offset)
        bins, macros = budget(power, placed, supplies, grid, corner, args.period)
    except BudgetError as error:
        print("FAIL: %s" % error)
        return 1

    print("Power reading: %s, %d instances, %.2f mW" % (args.power, len(power),
                                                        sum(watts for _, watts in power.values()) * 1e3))
    print("Placement: %s" % args.placement)
    print("Corner %s at %.2f V, core period %.2f ns, decap_4 %.2f fF, decap_8 %.2f fF"
          % (args.corner, corner["volts"], args.period, corner["sg13g2_decap_4"], corner["sg13g2_decap_8"]))
    print("Bins of %.2f um from x %.2f um and y %.2f um, budget %.1f mV" % (grid.size, grid.x0, grid.y0, limit))

    # Bins
    judged = {key: entry for key, entry in bins.items() if entry["charge"] > 0}
    order = sorted(judged, key=lambda key: (-judged[key]["droop"], -judged[key]["charge"], key))
    print()
    print("Worst bins (droop estimate: charge of one cycle over the decap in the bin; most pF: every filler and")
    print("decap site of the bin taken as decap_8, least mV: the droop estimate with that decap)")
    print("  %-14s %-47s %6s %9s %9s %8s %8s %9s %9s %9s %9s"
          % ("bin", "place", "cells", "power mW", "charge pC", "decap_4", "decap_8", "decap pF", "droop mV",
             "most pF", "least mV"))
    for key in order[:args.list]:
        entry = judged[key]
        print("  %-14s %-47s %6d %9.3f %9.3f %8d %8d %9.3f %9s %9.3f %9s"
              % (grid.name(key), grid.place(key), entry["cells"], entry["watts"] * 1e3, entry["charge"],
                 entry["sg13g2_decap_4"], entry["sg13g2_decap_8"], entry["decap"], millivolts(entry["droop"]),
                 entry["room"], millivolts(entry["room_droop"])))

    # Macros
    # Not judged: the SRAM views do not state the macro's own decoupling.
    print()
    print("SRAM macros (decap whose centre lies within one bin of the macro's supply pins; not judged)")
    print("  %-28s %-34s %9s %9s %9s %9s" % ("instance", "master", "power mW", "charge pC", "decap pF", "droop mV"))
    for macro in sorted(macros, key=lambda macro: macro["name"]):
        print("  %-28s %-34s %9.3f %9.3f %9.3f %9s"
              % (macro["name"], macro["master"], macro["watts"] * 1e3, macro["charge"], macro["decap"],
                 millivolts(macro["droop"])))

    # Verdict
    over = [key for key in order if judged[key]["droop"] > limit]
    charge = sum(entry["charge"] for entry in judged.values())
    decap = sum(entry["decap"] for entry in bins.values())
    print()
    for key in over[:args.list]:
        entry = judged[key]
        print("FAIL %s: droop %s mV against %.1f mV, %.3f pC over %.3f pF, %s"
              % (grid.name(key), millivolts(entry["droop"]), limit, entry["charge"], entry["decap"], grid.place(key)))
    if len(over) > args.list:
        print("... and %d more" % (len(over) - args.list))
    least = max((entry["room_droop"] for entry in judged.values()), default=0.0)
    summary = ("%d bins with charge, %.1f pC per cycle in the cells and %.1f pC in %d macros, %.1f pF of decap, "
               "worst droop %s mV with every filler site as decap"
               % (len(judged), charge, sum(macro["charge"] for macro in macros), len(macros), decap, millivolts(least)))
    if over:
        print("FAIL: %d of %d bins exceed %.1f mV; %s" % (len(over), len(judged), limit, summary))
        return 1
    worst = judged[order[0]]["droop"] if order else 0.0
    print("PASS: worst bin %s mV within %.1f mV; %s" % (millivolts(worst), limit, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
