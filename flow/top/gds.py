import argparse
import os
import sys

import klayout.db as db


def read_layouts(paths):
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return layouts


def main():
    parser = argparse.ArgumentParser(description="Merge the routed top with the cell and lane layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="standard cell layouts")
    parser.add_argument("--block", nargs="+", required=True, help="layouts of the hardened blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit's technology gives the layer map and the unit. The reader takes
    # LEF paths from the DEF's folder, so every LEF is named in full.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    cells = read_layouts(args.gds)
    blocks = read_layouts(args.block)
    config.macro_layouts = cells + blocks

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # each block must come with its own routing, not as an empty outline
    for block in blocks:
        name = block.top_cell().name
        index = layout.cell_by_name(name)
        if index is None:
            sys.exit(f"gds: the top places no {name}")
        merged = layout.cell(index)
        expected = block.top_cell().dbbox()
        if merged.dbbox() != expected or merged.child_cells() == 0:
            sys.exit(f"gds: {name} was not taken from its layout ({merged.dbbox()} against {expected})")
        print(f"gds: {name} merged, {merged.child_cells()} cells below it")

    # every cell that the top places needs a layout; what lies inside a block
    # is that block's own matter
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"gds: cells without a layout: {', '.join(empty[:10])}")

    # pin labels
    # A port is found by its name on the pin layer, so every DEF pin must have
    # its label inside one of its shapes.
    pins = {}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(".PIN"):
            pins[info.layer] = db.Region(top.shapes(index))
        elif info.name.endswith(".LABEL"):
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.append((info.layer, shape.text_string, shape.text.x, shape.text.y))
    placed = set()
    for layer, name, x, y in labels:
        region = pins.get(layer)
        if region is not None and not region.interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).is_empty():
            placed.add(name)
    with open(args.def_file) as text:
        section = text.read().split("\nPINS ", 1)[1].split("\nEND PINS", 1)[0]
    ports = {line.split()[1].replace("\\", "") for line in section.splitlines() if line.strip().startswith("- ")}
    missing = sorted(ports - placed)
    print(f"gds: {len(placed)} of {len(ports)} ports labelled on their pins")
    if missing:
        sys.exit(f"gds: ports without a label on their pin: {', '.join(missing[:10])}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
