import argparse
import os
import sys

import klayout.db as db


def def_pins(path):
    """The names of the DEF's pins."""
    names, inside = [], False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[:1] == ["-"]:
                names.append(words[1].replace("\\", ""))
    return names


def lef_macros(paths):
    """The names of the macros that the LEF files define."""
    names = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The platform's technology gives the layer map and the unit. Its LEF
    # paths count from a folder that does not exist here, so the full paths
    # are given instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cells without a layout
    # The SRAM macros have no GDS in the kit. Their cells are left empty, so
    # that the decks take them as black boxes drawn by their LEF pins.
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    macros = lef_macros(args.lef)
    black_boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        name = cell.name.split("$")[0]
        if name not in macros or name in drawn:
            continue
        if not name.startswith("fakeram"):
            sys.exit(f"gds: {cell.name} has no layout in the kit's GDS")
        cell.clear()
        black_boxes.append(cell.name)
    print(f"gds: black boxes {', '.join(sorted(set(black_boxes))) or 'none'}")

    # pin labels
    # Every pin of the DEF needs its name as a label on its own layer and
    # inside its shape, or the trace of the layout can't find the port.
    pins, labelled = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.is_box() or shape.is_polygon():
                    pins.setdefault(info.layer, []).append(shape.bbox())
        if info.name.endswith(".LABEL"):
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labelled.setdefault(shape.text_string, []).append((info.layer, shape.text.x, shape.text.y))
    missing = sorted(set(def_pins(args.def_file)) - set(labelled))
    for name, places in labelled.items():
        if not any(box.contains(db.Point(x, y)) for layer, x, y in places for box in pins.get(layer, [])):
            missing.append(name)
    count = sum(len(places) for places in labelled.values())
    print(f"gds: {count} labels on {sum(len(boxes) for boxes in pins.values())} pin shapes")
    if not count or missing:
        sys.exit(f"gds: labels off their pins: {', '.join(missing[:10]) or 'no labels at all'}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
