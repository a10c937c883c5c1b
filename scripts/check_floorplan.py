# ==============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ==============================================================================
import argparse
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
UTILIZATION = (46.0, 50.0)
ASPECT = (1.0, 1.5)
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    ("up", "west"),
    ("dn_", "east"),
    ("ring_", "south"),
    ("core_", "north"),
    ("test_mode", "north"),
    ("scan_", "north"),
]
CHAINS = 8
RING_CHAIN = 7


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box(shape, dbu):
    return (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(a, margin):
    return (a[0] - margin, a[1] - margin, a[2] + margin, a[3] + margin)


def pin_side(inst, dbu):
    """The edge of a macro that holds its signal pins."""
    outline = box(inst.getBBox(), dbu)
    votes = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        x = (pin.xMin() + pin.xMax()) / 2 / dbu
        y = (pin.yMin() + pin.yMax()) / 2 / dbu
        distance = {
            "south": y - outline[1],
            "north": outline[3] - y,
            "west": x - outline[0],
            "east": outline[2] - x,
        }
        votes[min(distance, key=distance.get)] += 1
    return max(votes, key=votes.get)


def front(outline, side, depth):
    x1, y1, x2, y2 = outline
    return {
        "south": (x1, y1 - depth, x2, y1),
        "north": (x1, y2, x2, y2 + depth),
        "west": (x1 - depth, y1, x1, y2),
        "east": (x2, y1, x2 + depth, y2),
    }[side]


# ------------------------------------------------------------------------------
# Clock domains and chains
# ------------------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    """The clock port behind a flop, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for term in net.getBTerms():
            return term.getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        name = cell.getMaster().getName()
        pin = "CLK" if "gcp" in name else "A"
        if cell.findITerm(pin) is None:
            return None
        net = cell.findITerm(pin).getNet()
    return None


def buffered(net):
    """A net and the nets that buffers repeat it on."""
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            cell = iterm.getInst()
            if iterm.isInputSignal() and cell.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = next((term for term in cell.getITerms() if term.isOutputSignal()), None)
                if output is not None and output.getNet() is not None and output.getNet() not in found:
                    found.append(output.getNet())
    return found


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def first_stage(inst, domain):
    # A reset synchronizer samples its pin, which may reach it through buffers.
    net = inst.findITerm("D").getNet()
    for _ in range(16):
        if net is None:
            return False
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_tie"):
            return True
        other = domain.get(cell.getName())
        if other is not None and other != domain[inst.getName()]:
            return True
        if not master.startswith("sg13g2_buf_"):
            return False
        net = cell.findITerm("A").getNet()
    return False


# ------------------------------------------------------------------------------
# Faults for the failing case
# ------------------------------------------------------------------------------
def plant(block, path):
    dbu = block.getDbUnitsPerMicron()
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] in ("orient", "move"):
            inst = block.findInst(words[1])
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            if words[0] == "orient":
                x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
                inst.setOrient(words[2])
                inst.setLocation(x, y)
            else:
                x, y = inst.getLocation()
                inst.setLocation(x + int(float(words[2]) * dbu), y + int(float(words[3]) * dbu))
            inst.setPlacementStatus(status)
        elif words[0] == "onto":
            inst = block.findInst(words[1])
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(*block.findInst(words[2]).getLocation())
            inst.setPlacementStatus(status)
        elif words[0] == "outline":
            die = block.getDieArea()
            block.setDieArea(odb.Rect(die.xMin(), die.yMin(),
                                      die.xMax() + int(float(words[1]) * dbu), die.yMax() + int(float(words[2]) * dbu)))
        elif words[0] == "unfed":
            net = block.findNet(words[1])
            height = float(words[2]) * dbu
            for wire in net.getSWires():
                for item in list(wire.getWires()):
                    if item.isVia() and (item.getTechVia() or item.getBlockVia()).getBottomLayer().getName() == "Metal1" \
                            and item.yMin() <= height <= item.yMax():
                        odb.dbSBox.destroy(item)
        elif words[0] == "pin":
            term = block.findBTerm(words[1])
            layer = term.getBPins()[0].getBoxes()[0].getTechLayer()
            for pin in list(term.getBPins()):
                odb.dbBPin.destroy(pin)
            die = block.getDieArea()
            pin = odb.dbBPin.create(term)
            x = (die.xMin() + die.xMax()) // 2
            odb.dbBox.create(pin, layer, x, die.yMax() - dbu, x + dbu // 2, die.yMax())
            pin.setPlacementStatus("PLACED")
        else:
            raise ValueError(f"unknown fault: {line.strip()}")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage="openroad -python -exit %(prog)s DATABASE [--faults FILE]")
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--faults")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    settings = read_settings(arguments.settings)
    check = Check()
    if arguments.faults:
        plant(block, arguments.faults)

    core = box(block.getCoreArea(), dbu)
    die = box(block.getDieArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

    # utilization and aspect
    macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2
    cell_area = sum(inst.getMaster().getArea() for inst in cells) / dbu**2
    utilization = 100.0 * (macro_area + cell_area) / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    print(f"utilization {utilization:.1f} %, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")
    check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization {utilization:.1f} % outside {UTILIZATION[0]} to {UTILIZATION[1]} %")
    check.expect(ASPECT[0] <= aspect <= ASPECT[1], f"aspect ratio {aspect:.3f} outside {ASPECT[0]} to {ASPECT[1]}")
    frozen = (float(settings["core_width"]) + float(settings["core_margin_west"]) + float(settings["core_margin_east"]),
              float(settings["core_height"]) + 2 * float(settings["core_margin"]))
    check.expect(abs(die[2] - die[0] - frozen[0]) < 0.005 and abs(die[3] - die[1] - frozen[1]) < 0.005,
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is not the frozen outline"
                 f" of {frozen[0]:.2f} x {frozen[1]:.2f} um")

    # macros: count, inside the core, apart, halo, pins facing a channel
    halo = float(settings["macro_halo"])
    grid = db.getTech().getManufacturingGrid()
    check.expect(len(macros) == 8, f"{len(macros)} macros, expected 8")
    outlines = {inst.getName(): box(inst.getBBox(), dbu) for inst in macros}
    for inst in macros:
        name = inst.getName()
        outline = outlines[name]
        x, y = inst.getLocation()
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check.expect(x % grid == 0 and y % grid == 0, f"{name} is off the manufacturing grid")
        check.expect(core[0] <= outline[0] and outline[2] <= core[2] and core[1] <= outline[1]
                     and outline[3] <= core[3], f"{name} lies outside the core")
        for other, other_outline in outlines.items():
            if other > name:
                check.expect(not overlap(outline, other_outline), f"{name} overlaps {other}")
        side = pin_side(inst, dbu)
        mouth = front(outline, side, 4 * halo)
        blocked = [other for other, other_outline in outlines.items()
                   if other != name and overlap(mouth, other_outline)]
        inside = core[0] <= mouth[0] and mouth[2] <= core[2] and core[1] <= mouth[1] and mouth[3] <= core[3]
        check.expect(inside and not blocked, f"{name} faces its pins {side} into {blocked or 'the core edge'}")
    keepouts = [grow(outline, halo - 0.01) for outline in outlines.values()]
    crowded = [inst.getName() for inst in cells
               if inst.isPlaced() and any(overlap(box(inst.getBBox(), dbu), keepout) for keepout in keepouts)]
    check.expect(not crowded, f"{len(crowded)} cells inside a macro halo, for example {crowded[:3]}")

    # pins by edge, uplinks at channel mouths
    bank_rows = [(outline[1], outline[3]) for name, outline in outlines.items() if name.startswith("u_bank")]
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        wanted = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        pins = term.getBPins()
        if not check.expect(wanted is not None and len(pins) > 0, f"port {name} has no pin or no side"):
            continue
        shape = box(pins[0].getBBox(), dbu)
        found = {"west": shape[0] <= die[0], "east": shape[2] >= die[2],
                 "south": shape[1] <= die[1], "north": shape[3] >= die[3]}
        check.expect(found[wanted], f"port {name} is not on the {wanted} edge")
        if wanted == "west":
            middle = (shape[1] + shape[3]) / 2
            check.expect(not any(low <= middle <= high for low, high in bank_rows),
                         f"port {name} faces a bank, not a channel mouth")
        for pin in pins:
            for item in pin.getBoxes():
                layer = item.getTechLayer().getName()
                check.expect(layer in SIGNAL_LAYERS, f"port {name} is on {layer}")

    # signal layers of the flow and of the grid
    for key in ("pin_layer_horizontal", "pin_layer_vertical", "max_signal_layer"):
        check.expect(settings.get(key) in SIGNAL_LAYERS, f"setting {key} = {settings.get(key)} is not a signal layer")
    for net in block.getNets():
        for wire in net.getSWires():
            for item in wire.getWires():
                if item.isVia():
                    continue
                layer = item.getTechLayer().getName()
                if not check.expect(layer != "TopMetal2", f"supply net {net.getName()} uses TopMetal2"):
                    break

    # every rail fed by via stacks at most 3/4 of a TopMetal1 pitch apart
    reach = 0.75 * float(settings["top1_pitch"])
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        rails, stacks = [], []
        for wire in net.getSWires() if net else []:
            for item in wire.getWires():
                if not item.isVia():
                    if item.getTechLayer().getName() == "Metal1":
                        rails.append(box(item, dbu))
                    continue
                via = item.getTechVia() or item.getBlockVia()
                if via.getBottomLayer().getName() == "Metal1":
                    stacks.append(box(item, dbu))
        check.expect(rails, f"supply net {name} has no Metal1 rails")
        worst = (0.0, None)
        for rail in rails:
            centres = sorted((stack[0] + stack[2]) / 2 for stack in stacks
                             if stack[1] <= (rail[1] + rail[3]) / 2 <= stack[3] and rail[0] <= stack[0] and stack[2] <= rail[2])
            if not centres:
                worst = max(worst, (rail[2] - rail[0], rail), key=lambda item: item[0])
                continue
            gaps = [centres[0] - rail[0], rail[2] - centres[-1]]
            gaps += [(right - left) / 2 for left, right in zip(centres, centres[1:])]
            worst = max(worst, (max(gaps), rail), key=lambda item: item[0])
        if worst[1] is not None:
            print(f"{name}: {len(rails)} rails, {len(stacks)} stacks, farthest rail point {worst[0]:.1f} um from a stack")
        check.expect(worst[0] <= reach + 0.01,
                     f"{name} rail at y {worst[1][1] if worst[1] else 0:.2f} um has a point {worst[0]:.1f} um from"
                     f" its nearest via stack, more than {reach:.1f} um")

    # scan flops and chains
    flops = [inst for inst in cells if "df" in inst.getMaster().getName()]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
    scan = [inst for inst in flops if is_scan_flop(inst)]
    print(f"scan flops {len(scan)}, plain flops {len(plain)}")
    check.expect(scan and not plain, f"{len(plain)} flops without scan, for example {plain[:3]}")
    stitched = any(inst.findITerm("SCD").getNet() is not None for inst in scan)
    if stitched:
        domain = {inst.getName(): clock_root(inst) for inst in scan}
        enables = buffered(block.findBTerm("scan_en").getNet())
        seen = set()
        for index in range(CHAINS):
            term = block.findBTerm(f"scan_in[{index}]")
            nets = buffered(term.getNet()) if term and term.getNet() else []
            chain = []
            while nets:
                loads = [iterm for net in nets for iterm in net.getITerms()
                         if iterm.getMTerm().getName() == "SCD" and is_scan_flop(iterm.getInst())]
                if len(loads) != 1 or loads[0].getInst().getName() in seen:
                    break
                inst = loads[0].getInst()
                chain.append(inst)
                seen.add(inst.getName())
                nets = buffered(inst.findITerm("Q").getNet())
            out = block.findBTerm(f"scan_out[{index}]")
            ends = out is not None and out.getNet() in nets
            clocks = {domain[inst.getName()] for inst in chain}
            wanted = {"ring_clk"} if index == RING_CHAIN else {"core_clk"}
            print(f"chain {index}: {len(chain)} flops, clocks {sorted(c or '?' for c in clocks)}")
            check.expect(chain and ends, f"chain {index} does not run from scan_in to scan_out")
            check.expect(clocks == wanted, f"chain {index} holds {sorted(c or '?' for c in clocks)}, expected {sorted(wanted)}")
            if chain:
                last = chain[-1]
                check.expect(not first_stage(last, domain),
                             f"chain {index} ends on synchronizer first stage {last.getName()}")
                strays = [inst.getName() for inst in chain if inst.findITerm("SCE").getNet() not in enables]
                check.expect(not strays, f"chain {index}: {len(strays)} flops without scan_en, for example {strays[:2]}")
        check.expect(len(seen) == len(scan), f"{len(scan) - len(seen)} scan flops are on no chain")
    else:
        print("chains not stitched yet")

    for message in check.failures:
        print(f"FAIL {message}")
    print("floorplan check " + ("FAILED" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
