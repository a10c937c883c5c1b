#!/usr/bin/env python3
# ==============================================================================
# decap_budget_plant.py: planted decap placements for the budget check
# ==============================================================================
# Writes three copies of a power reading and its placement into OUT:
#   good/    every bin with charge given enough planted decap_8 cells for 80 %
#            of the budget, on top of whatever decap the layout holds
#   bad/     the good copy with every decap cell of the busiest bin removed,
#            so that this bin alone fails; its name is written to bad/bin.txt
#   broken/  the good placement with one record cut short, for the good
#            reading
# The planted cells sit at the centre of their bin and draw no power, so the
# result does not depend on whether the layout holds decap or not.
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import decap_budget  # noqa: E402

PLANTED = "sg13g2_decap_8"


def write(folder, header, power_rows, placement_lines):
    os.makedirs(folder, exist_ok=True)
    if power_rows is not None:
        with open(os.path.join(folder, "instances.tsv"), "w") as handle:
            handle.write(header)
            handle.writelines(power_rows)
    with open(os.path.join(folder, "placement.tsv"), "w") as handle:
        handle.writelines(placement_lines)


def main():
    parser = argparse.ArgumentParser(description="write planted decap placements for decap_budget.py")
    parser.add_argument("--power", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(decap_budget.CORNERS))
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--bin", type=float, required=True)
    parser.add_argument("--x-offset", type=float, default=0.0)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corner = decap_budget.CORNERS[args.corner]
    power = decap_budget.read_power(args.power)
    core, placed, supplies = decap_budget.read_placement(args.placement)
    decap_budget.check_same_design(power, placed)
    grid = decap_budget.Grid(core, args.bin, args.x_offset)
    bins, _ = decap_budget.budget(power, placed, supplies, grid, corner, args.period)
    target = decap_budget.budget_mv(args.budget, corner["volts"]) * 0.8

    # Good copy
    with open(args.power) as handle:
        header = handle.readline()
        power_rows = handle.readlines()
    with open(args.placement) as handle:
        placement_lines = handle.readlines()
    planted_power = []
    planted_placement = []
    height = 3.78
    width = 3.36
    for key, entry in sorted(bins.items()):
        needed = entry["charge"] / target * 1000.0 - entry["decap"]
        count = max(0, math.ceil(needed * 1000.0 / corner[PLANTED]))
        x = grid.x0 + (key[0] + 0.5) * grid.size
        y = grid.y0 + (key[1] + 0.5) * grid.size
        for index in range(count):
            name = "planted_decap_%d_%d_%d" % (key[0], key[1], index)
            planted_power.append("%s\t%s\t0\t0\t0\t0\n" % (name, PLANTED))
            planted_placement.append("instance\t%s\t%s\tCORE_SPACER\t%.4f\t%.4f\t%.4f\t%.4f\n"
                                     % (name, PLANTED, x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    write(os.path.join(args.out, "good"), header, power_rows + planted_power, placement_lines + planted_placement)

    # Bad copy: the busiest bin loses its decap
    busiest = max(bins, key=lambda key: (bins[key]["charge"], key))
    removed = set(name for name, (master, _, box) in placed.items()
                  if master in decap_budget.DECAP_MASTERS and grid.of(box) == busiest)
    removed |= set(line.split("\t")[1] for line in planted_placement
                   if line.startswith("instance\tplanted_decap_%d_%d_" % busiest))
    write(os.path.join(args.out, "bad"), header,
          [row for row in power_rows + planted_power if row.split("\t")[0] not in removed],
          [line for line in placement_lines + planted_placement
           if not (line.startswith("instance\t") and line.split("\t")[1] in removed)])
    with open(os.path.join(args.out, "bad", "bin.txt"), "w") as handle:
        handle.write(grid.name(busiest) + "\n")

    # Broken copy: the tenth placement record loses its last field
    broken = placement_lines + planted_placement
    broken[9] = broken[9].rsplit("\t", 1)[0] + "\n"
    write(os.path.join(args.out, "broken"), header, None, broken)

    print("planted %d decap_8 cells; %s (%.3f pC) loses %d decap cells"
          % (len(planted_placement), grid.name(busiest), bins[busiest]["charge"], len(removed)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except decap_budget.BudgetError as error:
        print("planting failed: %s" % error)
        sys.exit(2)
