#!/usr/bin/env python3
# ==============================================================================
# current_density_bad.py: planted supply currents for the density check
# ==============================================================================
# Writes OUT/ir/NET.current.csv in the layout of the sign-off ir check. The
# CSV format has no comment lines, so the fault is described here: the Metal5
# segment of VDD from (40, 120) to (80, 120) carries 0.5 mA, and every other
# item stays well inside its limit.
import os
import sys

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")

ROWS = {
    "VDD": [
        ("Metal1", 40.0, 100.0, "Metal1", 80.0, 100.0, 2.0e-5),
        ("Metal1", 40.0, 100.0, "Metal2", 40.0, 100.0, 3.0e-5),
        ("Metal2", 40.0, 100.0, "Metal3", 40.0, 100.0, 3.0e-5),
        ("Metal3", 40.0, 100.0, "Metal4", 40.0, 100.0, 3.0e-5),
        ("Metal4", 40.0, 100.0, "Metal5", 40.0, 100.0, 3.0e-5),
        ("Metal5", 40.0, 120.0, "Metal5", 80.0, 120.0, 5.0e-4),
        ("Metal5", 80.0, 120.0, "TopMetal1", 80.0, 120.0, 9.0e-4),
        ("TopMetal1", 80.0, 120.0, "TopMetal1", 80.0, 300.0, 2.5e-3),
    ],
    "VSS": [
        ("Metal1", 40.0, 103.78, "Metal1", 80.0, 103.78, -2.0e-5),
        ("Metal5", 42.0, 126.0, "Metal5", 82.0, 126.0, -1.0e-4),
        ("Metal5", 82.0, 126.0, "TopMetal1", 82.0, 126.0, -6.0e-4),
        ("TopMetal1", 82.0, 126.0, "TopMetal1", 82.0, 300.0, -2.0e-3),
    ],
}

out = sys.argv[1]
nets = sys.argv[3:] if len(sys.argv) > 3 and sys.argv[2] == "--only" else list(ROWS)
os.makedirs(os.path.join(out, "ir"), exist_ok=True)
for net in nets:
    with open(os.path.join(out, "ir", "%s.current.csv" % net), "w") as handle:
        handle.write(HEADER + "\n")
        for layer0, x0, y0, layer1, x1, y1, current in ROWS[net]:
            handle.write("%s,%.4f,%.4f,%s,%.4f,%.4f,%.3e\n" % (layer0, x0, y0, layer1, x1, y1, current))
