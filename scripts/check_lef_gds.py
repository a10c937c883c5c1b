#!/usr/bin/env python3
# ==============================================================================
# check_lef_gds.py: block abstract against its layout
# ==============================================================================
import argparse
import os
import sys

import klayout.db as db

OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TILE = 200.0
EXAMPLES = 3


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit layer map
# ------------------------------------------------------------------------------
def read_map(path):
    layers = {}
    outline = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the layer map {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, kinds, number = words[0], words[1].split(","), (int(words[2]), int(words[3]))
        if name == "DIEAREA":
            outline = number
        elif name == "NAME" and words[1].endswith("/PIN"):
            layers.setdefault(words[1][:-len("/PIN")], {})["label"] = number
        elif "NET" in kinds:
            layers.setdefault(name, {})["drawing"] = number
        elif "LEFPIN" in kinds:
            layers.setdefault(name, {})["pin"] = number
    if outline is None:
        raise CheckError(f"{path}: no DIEAREA layer")
    return layers, outline


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
def read_lef(path, dbu):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the LEF {path}: {error.strerror}")
    tokens = [word for line in text.splitlines() for word in line.split("#")[0].split()]
    if "MACRO" not in tokens:
        raise CheckError(f"{path}: no MACRO")
    index = tokens.index("MACRO") + 1
    macro = {"name": tokens[index], "origin": (0, 0), "size": None, "foreign": None, "pins": {}, "obs": []}
    index += 1

    def statement():
        nonlocal index
        start = index
        while tokens[index] != ";":
            index += 1
            if index == len(tokens):
                raise CheckError(f"{path}: the file ends inside a statement")
        index += 1
        return tokens[start:index - 1]

    def coordinate(word):
        try:
            return round(float(word) / dbu)
        except ValueError:
            raise CheckError(f"{path}: '{word}' is not a number")

    def geometry(shapes, closing):
        nonlocal index
        layer = None
        while index < len(tokens):
            word = tokens[index]
            if word == "END" and (closing is None or tokens[index + 1] == closing):
                index += 1 if closing is None else 2
                return
            if word in ("PORT", "END"):
                index += 1
            elif word == "LAYER":
                layer = statement()[1]
            elif word == "RECT":
                values = [coordinate(value) for value in statement()[1:] if value != "MASK"][-4:]
                if layer is None or len(values) != 4:
                    raise CheckError(f"{path}: {macro['name']}: RECT without a layer or four numbers")
                shapes.append((layer, db.Box(*values)))
            elif word in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{path}: {macro['name']}: {word} geometry is not read by this check")
            else:
                statement()
        raise CheckError(f"{path}: {macro['name']} ends early")

    while tokens[index] != "END":
        word = tokens[index]
        if word == "PIN":
            name = tokens[index + 1]
            index += 2
            macro["pins"][name] = []
            geometry(macro["pins"][name], name)
        elif word == "OBS":
            index += 1
            geometry(macro["obs"], None)
        else:
            words = statement()
            if word == "SIZE":
                macro["size"] = (coordinate(words[1]), coordinate(words[3]))
            elif word == "ORIGIN":
                macro["origin"] = (coordinate(words[1]), coordinate(words[2]))
            elif word == "FOREIGN":
                offset = [coordinate(value) for value in words[2:4]] + [0, 0]
                macro["foreign"] = (words[1], offset[0], offset[1])
    if macro["size"] is None:
        raise CheckError(f"{path}: {macro['name']} has no SIZE")
    return macro


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def layer_index(layout, layers, name, purpose):
    number = layers.get(name, {}).get(purpose)
    if number is None:
        raise CheckError(f"the layer map has no {purpose} layer for {name}")
    index = layout.find_layer(*number)
    if index is None:
        raise CheckError(f"the GDS has no layer {number[0]}/{number[1]} ({name} {purpose})")
    return index


def uncovered_area(layout, top, index, cover, threads):
    # Tiles run on several threads. Each tile's result is clipped to the tile,
    # so that no area is counted twice.
    result = db.Region()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(TILE, TILE)
    processor.input("shapes", top.begin_shapes_rec(index))
    processor.input("cover", cover)
    processor.output("uncovered", result)
    processor.queue("_output(uncovered, (shapes - cover) & _tile)")
    processor.execute("uncovered shapes")
    return result.merged()


def microns(box, dbu):
    return str(box.to_dtype(dbu))


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its GDS layout.")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--map", help="layer map (default: the kit's sg13g2.map under $FLOW_HOME)")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--move-pin", nargs=3, metavar=("NAME", "DX", "DY"),
                        help="move the shapes of one LEF pin by DX DY um before comparing")
    arguments = parser.parse_args()

    differences = []
    try:
        # Layer map and inputs
        map_path = arguments.map
        if map_path is None:
            if not os.environ.get("FLOW_HOME"):
                raise CheckError("FLOW_HOME is not set and no --map was given")
            map_path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
        layers, outline_layer = read_map(map_path)

        if not os.path.isfile(arguments.gds):
            raise CheckError(f"cannot read the GDS {arguments.gds}")
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise CheckError(f"cannot read the GDS {arguments.gds}: {error}")
        dbu = layout.dbu
        macro = read_lef(arguments.lef, dbu)
        top = layout.cell(macro["name"])
        if top is None:
            raise CheckError(f"the GDS has no cell {macro['name']}")
        print(f"Layer map  {map_path}")
        print(f"LEF        {arguments.lef}: macro {macro['name']}, {len(macro['pins'])} pins")
        print(f"GDS        {arguments.gds}: cell {top.name}, {top.hierarchy_levels()} levels, dbu {dbu} um")

        # Planted fault
        if arguments.move_pin:
            name, dx, dy = arguments.move_pin
            if name not in macro["pins"]:
                raise CheckError(f"--move-pin: the LEF has no pin {name}")
            try:
                shift = db.Trans(round(float(dx) / dbu), round(float(dy) / dbu))
            except ValueError:
                raise CheckError(f"--move-pin: {dx} {dy} is not a distance in um")
            macro["pins"][name] = [(layer, box.transformed(shift)) for layer, box in macro["pins"][name]]
            print(f"Moved      LEF pin {name} by {dx} {dy} um")

        # Outline
        print()
        origin, size = macro["origin"], macro["size"]
        outline = db.Box(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
        index = layout.find_layer(*outline_layer)
        if index is None:
            raise CheckError(f"the GDS has no layer {outline_layer[0]}/{outline_layer[1]} (DIEAREA)")
        boundaries = [shape.bbox() for shape in top.shapes(index).each()]
        if len(boundaries) != 1:
            raise CheckError(f"the GDS cell {top.name} holds {len(boundaries)} boundary shapes on "
                             f"{outline_layer[0]}/{outline_layer[1]}, expected 1")
        print(f"Outline    LEF {microns(outline, dbu)}, GDS boundary {microns(boundaries[0], dbu)}, "
              f"GDS extent {microns(top.bbox(), dbu)}")
        if boundaries[0] != outline:
            differences.append(f"outline: LEF {microns(outline, dbu)}, GDS boundary {microns(boundaries[0], dbu)}")
        if top.bbox() != outline:
            differences.append(f"outline: GDS extent {microns(top.bbox(), dbu)}, LEF {microns(outline, dbu)}")
        if macro["foreign"] not in (None, (top.name, 0, 0)):
            foreign, x, y = macro["foreign"]
            differences.append(f"outline: FOREIGN {foreign} at {x} {y} dbu, GDS cell {top.name} at 0 0")

        # Pin shapes and labels
        pin_layers = sorted({layer for shapes in macro["pins"].values() for layer, _ in shapes})
        gds_pins = {}
        labels = {}

        # Block pins are top-cell shapes only. Pins and labels in the cells
        # below belong to standard cells and macros.
        for layer in pin_layers:
            gds_pins[layer] = [shape.polygon for shape in top.shapes(layer_index(layout, layers, layer, "pin")).each()
                               if shape.is_box() or shape.is_polygon() or shape.is_path()]
        for layer in sorted(layers):
            present = "label" in layers[layer] and layout.find_layer(*layers[layer]["label"]) is not None
            if layer in pin_layers or present:
                for shape in top.shapes(layer_index(layout, layers, layer, "label")).each(db.Shapes.STexts):
                    labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))

        # Match by coordinates
        for name in sorted(set(labels) - set(macro["pins"])):
            differences.append(f"pin {name}: GDS label on {labels[name][0][0]} but no LEF pin")
        matched = {layer: set() for layer in pin_layers}
        for name, shapes in sorted(macro["pins"].items()):
            own = []
            for layer, box in shapes:
                found = [number for number, polygon in enumerate(gds_pins[layer]) if polygon.is_box()
                         and max(abs(polygon.bbox().left - box.left), abs(polygon.bbox().bottom - box.bottom),
                                 abs(polygon.bbox().right - box.right), abs(polygon.bbox().top - box.top)) <= 1]
                if not found:
                    differences.append(f"pin {name}: LEF {layer} {microns(box, dbu)} matches no GDS pin shape")
                if not outline.contains(box.p1) or not outline.contains(box.p2):
                    differences.append(f"pin {name}: LEF {layer} {microns(box, dbu)} lies outside the outline")
                matched[layer].update(found)
                own += [(layer, gds_pins[layer][number]) for number in found]
            if name not in labels:
                differences.append(f"pin {name}: no GDS label")
            for layer, point in labels.get(name, []):
                if layer not in {shape_layer for shape_layer, _ in shapes}:
                    differences.append(f"pin {name}: GDS label on {layer}, LEF pin on "
                                       f"{', '.join(sorted({shape_layer for shape_layer, _ in shapes}))}")
                elif not any(layer == own_layer and polygon.inside(point) for own_layer, polygon in own):
                    differences.append(f"pin {name}: GDS label at ({point.to_dtype(dbu)}) lies on no {layer} pin shape "
                                       "that matches the LEF pin")
        # GDS pin shapes left over
        for layer in pin_layers:
            for number, polygon in enumerate(gds_pins[layer]):
                if number not in matched[layer]:
                    names = [name for name, points in labels.items() for label_layer, point in points
                             if label_layer == layer and polygon.inside(point)]
                    differences.append(f"pin {' '.join(names) or '(unlabelled)'}: GDS {layer} pin shape "
                                       f"{microns(polygon.bbox(), dbu)} matches no LEF pin shape")

        # Pin figures per layer
        print()
        print(f"Pins       {len(macro['pins'])} in the LEF, {len(labels)} labelled in the GDS")
        print(f"  {'Layer':<10} {'Pins':>6} {'LEF shapes':>11} {'GDS shapes':>11} {'Matched':>8}")
        for layer in pin_layers:
            names = [name for name, shapes in macro["pins"].items() if layer in {shape[0] for shape in shapes}]
            rectangles = sum(1 for shapes in macro["pins"].values() for shape in shapes if shape[0] == layer)
            print(f"  {layer:<10} {len(names):>6} {rectangles:>11} {len(gds_pins[layer]):>11} {len(matched[layer]):>8}")

        # Obstructions
        # write_abstract_lef -bloat_occupied_layers writes one OBS rectangle of
        # the whole outline on every layer that holds shapes, pins included. On
        # such a LEF this part finds only shapes outside the outline, and OBS on
        # a layer that the GDS leaves empty.
        print()
        print("Obstructions, GDS drawing shapes of the flattened cell outside the LEF OBS and pin shapes")
        print(f"  {'Layer':<10} {'GDS':>7} {'OBS shapes':>11} {'Uncovered um2':>14}  Examples")
        for layer in OBS_LAYERS + sorted({layer for layer, _ in macro["obs"]} - set(OBS_LAYERS)):
            index = layer_index(layout, layers, layer, "drawing")

            # OBS and pin access
            cover = db.Region()
            for obs_layer, box in macro["obs"]:
                if obs_layer == layer:
                    cover.insert(box)
            obs_count = cover.count()
            for shapes in macro["pins"].values():
                for pin_layer, box in shapes:
                    if pin_layer == layer:
                        cover.insert(box)
            if layer in gds_pins:
                cover.insert(gds_pins[layer])
            uncovered = uncovered_area(layout, top, index, cover, arguments.threads)
            area = uncovered.area() * dbu * dbu
            polygons = sorted(uncovered.each(), key=lambda polygon: -polygon.area())[:EXAMPLES]
            examples = " ".join(microns(polygon.bbox(), dbu) for polygon in polygons)
            number = layers[layer]["drawing"]
            print(f"  {layer:<10} {number[0]:>4}/{number[1]:<2} {obs_count:>11} {area:>14.3f}  {examples}".rstrip())
            if area > 0:
                differences.append(f"obstruction {layer}: {area:.3f} um2 of GDS shapes outside the LEF OBS, "
                                   f"for example {examples}")
            if obs_count and top.begin_shapes_rec(index).at_end():
                differences.append(f"obstruction {layer}: LEF OBS on a layer without GDS shapes")
    except CheckError as error:
        print(f"ERROR {error}")
        print("LEF GDS CHECK ERROR: the comparison could not run")
        return 2

    print()
    for difference in differences:
        print(f"DIFF {difference}")
    if differences:
        print(f"LEF GDS CHECK FAIL: {len(differences)} differences")
        return 1
    print("LEF GDS CHECK PASS: 0 differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
