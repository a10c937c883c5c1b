#!/usr/bin/env python3
# ==============================================================================
# write_model.py: block timing model from write_timing_model and figures
# ==============================================================================

import argparse
import re
import sys

CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
KIND_OF_TYPE = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading and writing
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Node:
    def __init__(self, kind, name, args=None, value=None, line=0):
        self.kind = kind
        self.name = name
        self.args = args or []
        self.value = value
        self.children = []
        self.line = line

    def groups(self, name):
        return [child for child in self.children if child.kind == "group" and child.name == name]

    def simple(self, name):
        for child in self.children:
            if child.kind == "simple" and child.name == name:
                return child.value
        return None

    def set_simple(self, name, value, after=None):
        for child in self.children:
            if child.kind == "simple" and child.name == name:
                child.value = value
                return
        node = Node("simple", name, value=value)
        index = len(self.children)
        if after is not None:
            for number, child in enumerate(self.children):
                if child.name == after:
                    index = number + 1
        self.children.insert(index, node)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def parse(text, path):
    tokens = tokenize(text, path)
    notes = []

    def statements(index, parent):
        while index < len(tokens) and tokens[index][0] != "}":
            name, line = tokens[index]
            if index + 1 >= len(tokens):
                raise ModelError(f"{path}:{line}: {name} ends the file")
            mark = tokens[index + 1][0]
            if mark == ":":
                value, value_line = tokens[index + 2]
                index += 3
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                elif index < len(tokens) and tokens[index][1] > value_line:
                    notes.append(f"{path}:{line}: attribute {name} has no semicolon")
                else:
                    raise ModelError(f"{path}:{line}: attribute {name} is not ended")
                parent.children.append(Node("simple", name, value=value, line=line))
            elif mark == "(":
                index += 2
                args = []
                while tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(tokens[index][0])
                    index += 1
                    if index >= len(tokens):
                        raise ModelError(f"{path}:{line}: {name} ( is not closed")
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    group = Node("group", name, args=args, line=line)
                    index = statements(index + 1, group)
                    if index >= len(tokens):
                        raise ModelError(f"{path}:{line}: group {name} is not closed")
                    index += 1
                    parent.children.append(group)
                elif index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                    parent.children.append(Node("complex", name, args=args, line=line))
                else:
                    raise ModelError(f"{path}:{line}: {name} (...) is neither a group nor an attribute")
            else:
                raise ModelError(f"{path}:{line}: unexpected {mark!r} after {name}")
        return index

    root = Node("group", "root")
    end = statements(0, root)
    if end != len(tokens):
        raise ModelError(f"{path}:{tokens[end][1]}: unmatched }}")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: holds {len(libraries)} libraries")
    return libraries[0], notes


def emit(node, depth, out):
    pad = "  " * depth
    for child in node.children:
        if child.kind == "simple":
            out.append(f"{pad}{child.name} : {child.value};")
        elif child.kind == "complex":
            out.append(f"{pad}{child.name}({', '.join(child.args)});")
        else:
            out.append(f"{pad}{child.name}({', '.join(child.args)}) {{")
            emit(child, depth + 1, out)
            out.append(f"{pad}}}")


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


# ------------------------------------------------------------------------------
# Figures of the flat block
# ------------------------------------------------------------------------------
def read_figures(path):
    figures = {"clocks": {}, "references": {}, "checks": {}, "held": set(), "unclocked": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("corner", "mode") and len(words) == 2:
                    figures[words[0]] = words[1]
                elif words[0] == "clock_pin" and len(words) == 7:
                    figures["clocks"][words[1]] = {"port": words[2], "entry": words[3], "early": float(words[4]),
                                                   "late": float(words[5]), "period": float(words[6])}
                elif words[0] == "reference" and len(words) == 7:
                    figures["references"][words[1]] = {"pin": words[2], "values": [float(word) for word in words[3:]]}
                elif words[0] == "check" and len(words) == 7:
                    port, clock, kind, edge, data_edge, value = words[1:]
                    if kind not in ("setup", "hold", "recovery") or edge not in ("rising", "falling") \
                            or data_edge not in ("rise", "fall"):
                        raise ValueError
                    figures["checks"].setdefault(port, {}).setdefault((clock, kind, edge), {})[data_edge] = float(value)
                elif words[0] == "held" and len(words) == 2:
                    figures["held"].add(words[1])
                elif words[0] == "unclocked" and len(words) == 5:
                    figures["unclocked"].append((words[1], words[2], words[3], float(words[4])))
                else:
                    raise ValueError
            except ValueError:
                raise ModelError(f"{path}:{number}: cannot read {line.strip()!r}")
    for key in ("corner", "mode"):
        if key not in figures:
            raise ModelError(f"{path}: no {key} line")
    if set(figures["references"]) != set(figures["clocks"]):
        raise ModelError(f"{path}: clocks {sorted(figures['clocks'])} but references {sorted(figures['references'])}")
    return figures


# ------------------------------------------------------------------------------
# Model edits
# ------------------------------------------------------------------------------
def scalar_group(name, value):
    group = Node("group", name, args=["scalar"])
    group.children.append(Node("complex", "values", args=[f'"{value:.5f}"']))
    return group


def check_group(clock, kind, edge, values):
    group = Node("group", "timing")
    group.children.append(Node("simple", "related_pin", value=f'"{clock}"'))
    group.children.append(Node("simple", "timing_type", value=f"{kind}_{edge}"))
    for data_edge in ("rise", "fall"):
        if data_edge in values:
            group.children.append(scalar_group(f"{data_edge}_constraint", values[data_edge]))
    return group


def shift_delay(timing, offset):
    """Take the clock pin's driver and wire, which the chip gives, out of a clock-to-output arc"""
    for table in timing.children:
        if table.kind != "group" or table.name not in ("cell_rise", "cell_fall"):
            continue
        for values in table.children:
            if values.kind != "complex" or values.name != "values":
                continue
            rows = []
            for row in values.args:
                numbers = [float(word) - offset for word in unquote(row).split(",")]
                rows.append('"' + ", ".join(f"{number:.5f}" for number in numbers) + '"')
            values.args = rows


def all_pins(cell):
    for child in cell.children:
        if child.kind != "group":
            continue
        if child.name == "pin":
            yield child
        elif child.name == "bus":
            yield from child.groups("pin")


def raw_checks(pin):
    """(clock, kind, edge) of write_timing_model's check arcs on a pin"""
    found = set()
    for timing in pin.groups("timing"):
        kind = timing.simple("timing_type")
        if kind in CHECK_TYPES:
            base, edge = kind.split("_")
            found.add((unquote(timing.simple("related_pin")), KIND_OF_TYPE[base], edge))
    return found


def rewrite(library, figures, nominal, supplies):
    voltage = library.simple("nom_voltage")
    if voltage is None:
        raise ModelError("the model has no nom_voltage")
    library.set_simple("comment", '"Generated by scripts/write_model.py from write_timing_model and the flat block"')
    library.children = [child for child in library.children if child.name != "voltage_map"]
    index = next(number for number, child in enumerate(library.children) if child.name == "nom_voltage") + 1
    library.children[index:index] = [Node("complex", "voltage_map", args=[supplies[0], voltage]),
                                     Node("complex", "voltage_map", args=[supplies[1], "0.0"])]

    cells = library.groups("cell")
    if len(cells) != 1:
        raise ModelError(f"the model holds {len(cells)} cells")
    cell = cells[0]

    # Supply pins
    removed = [child for child in cell.children
               if child.kind == "group" and child.name == "pin" and unquote(child.args[0]) in supplies]
    if len(removed) != len(supplies):
        raise ModelError(f"the model lists {len(removed)} of the supply pins {supplies}")
    for pin in removed:
        if any(child.kind == "group" for child in pin.children):
            raise ModelError(f"supply pin {pin.args[0]} has timing")
    cell.children = [child for child in cell.children if child not in removed]
    supply_groups = []
    for name, kind in zip(supplies, ("primary_power", "primary_ground")):
        group = Node("group", "pg_pin", args=[f'"{name}"'])
        group.children.append(Node("simple", "voltage_name", value=name))
        group.children.append(Node("simple", "pg_type", value=kind))
        supply_groups.append(group)
    first_pin = next(number for number, child in enumerate(cell.children) if child.kind == "group")
    cell.children[first_pin:first_pin] = supply_groups

    # Signal pins
    checks = figures["checks"]
    clock_ports = {clock["port"]: name for name, clock in figures["clocks"].items()}
    seen = set()
    replaced = 0
    shifted = 0
    for pin in all_pins(cell):
        name = unquote(pin.args[0])
        seen.add(name)
        pin.set_simple("related_power_pin", f'"{supplies[0]}"', after="direction")
        pin.set_simple("related_ground_pin", f'"{supplies[1]}"', after="related_power_pin")
        direction = pin.simple("direction")

        if name in clock_ports:
            reference = figures["references"][clock_ports[name]]
            clock = figures["clocks"][clock_ports[name]]
            early_rise, late_rise, early_fall, late_fall = reference["values"]
            values = {"min_clock_tree_path": (early_rise, early_fall),
                      "max_clock_tree_path": (late_rise, late_fall)}
            found = set()
            for timing in pin.groups("timing"):
                kind = timing.simple("timing_type")
                if kind not in values:
                    raise ModelError(f"clock pin {name} has a timing arc of type {kind}")
                found.add(kind)
                if nominal:
                    continue
                timing.children = [child for child in timing.children if child.name not in ("cell_rise", "cell_fall")]
                timing.children.append(scalar_group("cell_rise", values[kind][0]))
                timing.children.append(scalar_group("cell_fall", values[kind][1]))
            if found != set(values):
                raise ModelError(f"clock pin {name} lacks {sorted(set(values) - found)}")
            continue

        if direction == "output":
            for timing in pin.groups("timing"):
                if timing.simple("timing_type") not in ("rising_edge", "falling_edge"):
                    continue
                clock = clock_ports.get(unquote(timing.simple("related_pin")))
                if clock is None:
                    raise ModelError(f"{name} is clocked by {timing.simple('related_pin')}, which is no clock pin")
                entry = figures["clocks"][clock]
                shift_delay(timing, (entry["early"] + entry["late"]) / 2.0)
                shifted += 1
            continue
        if direction != "input":
            continue
        model_arcs = raw_checks(pin)
        flat_arcs = {(clock, KIND_OF_TYPE[kind], edge) for clock, kind, edge in checks.get(name, {})}
        if name in figures["held"]:
            if model_arcs:
                raise ModelError(f"{name} is held by case analysis but write_timing_model gave it checks")
            continue
        if model_arcs != flat_arcs:
            raise ModelError(f"{name}: write_timing_model checks {sorted(model_arcs)}, "
                             f"the flat block {sorted(flat_arcs)}")
        if nominal:
            continue
        pin.children = [child for child in pin.children
                        if not (child.kind == "group" and child.name == "timing"
                                and child.simple("timing_type") in CHECK_TYPES)]
        for (clock, kind, edge), values in sorted(checks.get(name, {}).items()):
            pin.children.append(check_group(clock, kind, edge, values))
            replaced += 1

    missing = sorted(set(checks) - seen)
    if missing:
        raise ModelError(f"checks of ports that the model lacks: {missing}")

    # A bound that ends without a clock has no arc, so it must never be the
    # worst bound of its pin. Since release 1.4 the fall of core_rst_n reaches
    # no clocked pin, because its assertion acts only through clear pins
    # (timed by make reset-assertion). An edge with no clocked bound of its
    # own is held to the bounds of the pin's other edge.
    for port, endpoint, data_edge, value in figures["unclocked"]:
        recoveries = [values for (clock, kind, edge), values in checks.get(port, {}).items() if kind == "recovery"]
        clocked = [values.get(data_edge) for values in recoveries]
        clocked = [number for number in clocked if number is not None]
        if not clocked:
            clocked = [number for values in recoveries for number in values.values() if number is not None]
        if not clocked or value > max(clocked):
            raise ModelError(f"{port}: the bound to {endpoint} ({value:.3f} ns) has no clock and exceeds "
                             f"every clocked bound of the pin")
    if not shifted:
        raise ModelError("the model has no clock-to-output arc")
    return replaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="write_timing_model output")
    parser.add_argument("figures", help="check figures of the flat block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", required=True, help="library name of the model")
    parser.add_argument("--supplies", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--nominal", action="store_true",
                        help="keep write_timing_model's own checks and insertion delays")
    arguments = parser.parse_args()
    try:
        with open(arguments.raw) as handle:
            library, notes = parse(handle.read(), arguments.raw)
        figures = read_figures(arguments.figures)
        library.args = [arguments.library]
        replaced = rewrite(library, figures, arguments.nominal, arguments.supplies)
    except (ModelError, OSError) as error:
        print(f"ERROR {error}")
        return 1
    for note in notes:
        print(f"note: {note}")
    out = [f"library({arguments.library}) {{"]
    emit(library, 1, out)
    out.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    kind = "nominal checks kept" if arguments.nominal else f"{replaced} check arcs from the flat block"
    print(f"{arguments.out}: corner {figures['corner']}, mode {figures['mode']}, {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
