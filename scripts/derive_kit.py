#!/usr/bin/env python3
import argparse
from collections import defaultdict
from pathlib import Path

import kit_update as kit


def derive_cells(files, out_dir, kinds, names_of, span_of):
    texts = {path: kit.read_text(path) for path in files}
    found = defaultdict(list)
    suffixes = set()
    for path, text in texts.items():
        for name in names_of(text):
            suffixes.add(kit.cell_suffix(name))
            if kit.is_withdrawn(name, kinds):
                found[name].append(path)

    missing = [f'{kind}_ASAP7_75t_{suffix}' for kind in kinds for suffix in sorted(suffixes)
               if f'{kind}_ASAP7_75t_{suffix}' not in found]
    if missing:
        raise SystemExit(f'withdrawn cells not found in {", ".join(map(str, files))}: {" ".join(missing)}')
    doubled = [name for name, paths in found.items() if len(paths) > 1]
    if doubled:
        raise SystemExit(f'withdrawn cells defined more than once: {" ".join(sorted(doubled))}')

    removed = {}
    for path, text in texts.items():
        names = kit.withdrawn_names(kinds, names_of(text))
        kit.write_text(out_dir / Path(path).name, kit.cut(text, [span_of(text, name) for name in names]))
        removed[path] = names
    return removed


def scale_rc(source, target, scales):
    lines = []
    for line, match, layer in kit.rc_lines(kit.read_text(source)):
        if match and layer in scales:
            capacitance = float(match.group(4)) * scales[layer]
            line = f'{match.group(1)}{capacitance:.6E}{match.group(5)}'
        lines.append(line)
    kit.write_text(target, '\n'.join(lines) + '\n')


def scale_rules(source, target, scales, layers):
    lines = []
    for line, table in kit.rules_rows(kit.read_text(source)):
        if table and table[1] != 'RESOVER':
            factor = scales.get(layers[table[0] - 1], 1.0)
            columns = line.split()
            # columns are spacing, coupling, fringe and resistance
            columns[1:3] = [f'{float(value) * factor:.6g}' for value in columns[1:3]]
            line = ' '.join(columns)
        lines.append(line)
    kit.write_text(target, '\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--withdrawn', required=True, nargs='+')
    parser.add_argument('--scale', required=True, nargs='+')
    parser.add_argument('--corner', action='append', nargs='+', required=True, metavar=('NAME', 'LIB'))
    parser.add_argument('--lefs', required=True, nargs='+')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--rc', required=True)
    parser.add_argument('--rcx', required=True)
    args = parser.parse_args()

    scales = kit.parse_scales(args.scale)
    layers = kit.routing_layers(args.tech_lef)
    unknown = set(scales) - set(layers) - {'wire'}
    if unknown:
        raise SystemExit(f'no routing layer {" ".join(sorted(unknown))} in {args.tech_lef}')

    report = []
    for corner, *libs in args.corner:
        removed = derive_cells(libs, args.out / 'lib', args.withdrawn, kit.liberty_cells, kit.liberty_cell_span)
        report += [f'{corner} {Path(path).name} {len(names)} {" ".join(names)}' for path, names in removed.items()]
    removed = derive_cells(args.lefs, args.out / 'lef', args.withdrawn, kit.lef_macros, kit.lef_macro_span)
    report += [f'LEF {Path(path).name} {len(names)} {" ".join(names)}' for path, names in removed.items()]

    scale_rc(args.rc, args.out / Path(args.rc).name, scales)
    scale_rules(args.rcx, args.out / Path(args.rcx).name, scales, layers)

    kit.write_text(args.out / 'removed.txt', '\n'.join(report) + '\n')
    for line in report:
        print(*line.split()[:3])


if __name__ == '__main__':
    main()
