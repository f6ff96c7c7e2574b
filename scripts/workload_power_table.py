#!/usr/bin/env python3
"""Table of the flow's power report of one level at each stage, against sign-off.

Each stage's TSV comes from flow/workload_power.tcl. The figure that
sign-off adds for each macro or block is added here too: for an SRAM the
specification's planned figure (power.macro_mw of the sign-off settings),
for a hardened lane its own sign-off figure (power_mw of its report.json).
A sign-off report.json, when given, adds its figures as the last row.
"""
import argparse
import json
import sys
import tomllib
from pathlib import Path

COLUMNS = ['sequential_mw', 'combinational_mw', 'clock_mw', 'macro_views_mw']


def fail(message):
    sys.exit(f"workload power table: {message}")


def read_stage(path):
    lines = path.read_text().splitlines()
    if len(lines) != 2:
        fail(f"{path} holds {len(lines)} lines, not a header and one row")
    header, row = lines[0].split('\t'), lines[1].split('\t')
    if len(header) != len(row):
        fail(f"{path}: {len(row)} fields against {len(header)} names")
    fields = dict(zip(header, row))
    try:
        figures = {name: float(fields[name]) for name in COLUMNS + ['total_mw']}
    except (KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    words = fields['macros'].split()
    if len(words) % 2:
        fail(f"{path}: macro counts not in pairs")
    macros = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    parts = sum(figures[name] for name in COLUMNS)
    if abs(parts - figures['total_mw']) > 0.01:
        fail(f"{path}: groups add up to {parts:.4f} mW, the total is {figures['total_mw']:.4f}")
    return fields['stage'], figures, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('tsv', nargs='+', type=Path, help="stages' TSVs, in flow order")
    parser.add_argument('--planned', type=Path, help='sign-off settings with power.macro_mw')
    parser.add_argument('--block', action='append', default=[], metavar='MASTER=FOLDER',
                        help="a hardened block and the sign-off folder of its own run")
    parser.add_argument('--views', default='SRAM views', help='heading of the macro views column')
    parser.add_argument('--added', default='SRAM planned', help='heading of the added figures column')
    parser.add_argument('--signoff', type=Path, help="sign-off folder of the same lane, for its figures")
    parser.add_argument('--title', required=True)
    args = parser.parse_args()

    planned_mw = {}
    if args.planned:
        planned_mw = tomllib.loads(args.planned.read_text()).get('power', {}).get('macro_mw')
        if not planned_mw:
            fail(f"{args.planned} has no power.macro_mw")
    for entry in args.block:
        master, _, folder = entry.partition('=')
        if not master or not folder:
            fail(f"--block {entry}: not MASTER=FOLDER")
        try:
            planned_mw[master] = json.loads((Path(folder) / 'report.json').read_text())['figures']['power_mw']
        except (OSError, KeyError, ValueError) as error:
            fail(f"--block {entry}: no power_mw in its report.json ({error})")
    if not planned_mw:
        fail("neither --planned nor --block gives a figure to add")

    rows = []
    for path in args.tsv:
        stage, figures, macros = read_stage(path)
        unplanned = sorted(set(macros) - set(planned_mw))
        if unplanned:
            fail(f"{path}: no planned figure for {' '.join(unplanned)}")
        planned = sum(planned_mw[master] * count for master, count in macros.items())
        rows.append([stage] + [figures[name] for name in COLUMNS] + [planned, figures['total_mw'] + planned])

    if args.signoff:
        report = json.loads((args.signoff / 'report.json').read_text())
        figures = report.get('figures', {})
        try:
            macro_views = figures['macro_power_mw'] - planned
            rows.append(['sign-off', figures['sequential_power_mw'], figures['combinational_power_mw'],
                         figures['clock_power_mw'], macro_views, planned, figures['power_mw']])
        except KeyError as error:
            fail(f"{args.signoff}/report.json has no figure {error}")

    head = ['Stage', 'Flip-flops', 'Logic', 'Clock', args.views, args.added, 'Total']
    # a figure that rounds to zero is shown without its sign
    body = [[row[0]] + [f"{value if abs(value) >= 0.005 else 0.0:.2f}" for value in row[1:]] for row in rows]
    widths = [max(len(line[index]) for line in [head] + body) for index in range(len(head))]
    rule = '  '.join('=' * width for width in widths)
    print(args.title)
    print()
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for line in body:
        print('  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
