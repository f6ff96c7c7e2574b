#!/usr/bin/env python3
import argparse
from collections import defaultdict
from pathlib import Path

import kit_update as kit

TOLERANCE = 1e-3


def pairs(words):
    for word in words or []:
        installed, _, derived = word.partition('=')
        if not derived:
            raise SystemExit(f'"{word}" is not INSTALLED=DERIVED')
        yield installed, derived


def check_cells(label, installed, derived, names_of, kinds, faults):
    before = names_of(kit.read_text(installed))
    after = names_of(kit.read_text(derived))
    left = kit.withdrawn_names(kinds, after)
    lost = sorted(set(before) - set(after) - set(kit.withdrawn_names(kinds, before)))
    added = sorted(set(after) - set(before))
    for name in left:
        faults.append(f'withdrawn cell {name} is still in {derived}')
    for name in lost:
        faults.append(f'cell {name} of {installed} is missing from {derived}')
    for name in added:
        faults.append(f'cell {name} in {derived} is not in {installed}')
    if len(after) != len(set(after)):
        faults.append(f'{derived} defines a cell twice')
    removed = len(before) - len(after)
    print(f'{label} {Path(derived).name}: {len(before)} cells, {removed} removed, {len(after)} kept')
    return kit.withdrawn_names(kinds, before)


def judge(ratios, scales, what, faults):
    for layer, values in sorted(ratios['capacitance'].items()):
        expected = scales.get(layer, 1.0)
        if not values:
            print(f'{what} {layer}: every capacitance is zero in both files')
            continue
        low, high = min(values), max(values)
        print(f'{what} {layer}: capacitance ratio {low:.5f} to {high:.5f} over {len(values)} values, expected {expected:.2f}')
        if abs(low - expected) > TOLERANCE * expected or abs(high - expected) > TOLERANCE * expected:
            worst = low if abs(low - expected) > abs(high - expected) else high
            faults.append(f'{what} {layer} capacitance ratio {worst:.4f}, expected {expected:.2f}')
    for layer, values in sorted(ratios['resistance'].items()):
        if any(abs(value - 1.0) > TOLERANCE for value in values):
            faults.append(f'{what} {layer} resistance changed (ratio {min(values):.4f} to {max(values):.4f})')


def ratio(before, after):
    before, after = float(before), float(after)
    if before == 0.0:
        return 1.0 if after == 0.0 else float('inf')
    return after / before


def check_rc(installed, derived, scales, faults):
    before = list(kit.rc_lines(kit.read_text(installed)))
    after = list(kit.rc_lines(kit.read_text(derived)))
    ratios = {'capacitance': defaultdict(list), 'resistance': defaultdict(list)}
    layers = [layer for _, match, layer in before if match]
    if len(before) != len(after) or layers != [layer for _, match, layer in after if match]:
        faults.append(f'{derived} does not set the layers of {installed} in the same order')
        return
    if not layers:
        faults.append(f'no set_layer_rc or set_wire_rc in {installed}')
    for (line, match, layer), (other, other_match, _) in zip(before, after):
        if not match:
            if line.split() != other.split():
                faults.append(f'{derived} changes "{line.strip()}"')
            continue
        ratios['capacitance'][layer].append(ratio(match.group(4), other_match.group(4)))
        ratios['resistance'][layer].append(ratio(match.group(3), other_match.group(3)))
    judge(ratios, scales, 'estimation', faults)


def check_rules(installed, derived, scales, layers, faults):
    before = list(kit.rules_rows(kit.read_text(installed)))
    after = list(kit.rules_rows(kit.read_text(derived)))
    ratios = {'capacitance': defaultdict(list), 'resistance': defaultdict(list)}
    if len(before) != len(after):
        faults.append(f'{derived} has {len(after)} lines, {installed} has {len(before)}')
        return
    for (line, table), (other, other_table) in zip(before, after):
        if table != other_table or (not table and line.split() != other.split()):
            faults.append(f'{derived} differs from {installed} outside the tables at "{other.strip()}"')
            return
        if not table:
            continue
        columns, other_columns = line.split(), other.split()
        if len(columns) != 4 or len(other_columns) != 4 or columns[0] != other_columns[0]:
            faults.append(f'row "{other.strip()}" of {derived} does not match "{line.strip()}"')
            return
        layer = layers[table[0] - 1]
        if table[1] == 'RESOVER':
            ratios['resistance'][layer] += [ratio(a, b) for a, b in zip(columns[1:], other_columns[1:])]
            continue
        ratios['capacitance'][layer] += [ratio(a, b) for a, b in zip(columns[1:3], other_columns[1:3])
                                         if float(a) != 0.0 or float(b) != 0.0]
        ratios['resistance'][layer].append(ratio(columns[3], other_columns[3]))
    missing = [layer for layer in layers if layer not in ratios['capacitance']]
    if missing:
        faults.append(f'no capacitance table in {installed} for {" ".join(missing)}')
    judge(ratios, scales, 'extraction', faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--withdrawn', required=True, nargs='+')
    parser.add_argument('--scale', required=True, nargs='+')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--libs', nargs='+', metavar='INSTALLED=DERIVED')
    parser.add_argument('--lefs', nargs='+', metavar='INSTALLED=DERIVED')
    parser.add_argument('--rc', metavar='INSTALLED=DERIVED')
    parser.add_argument('--rcx', metavar='INSTALLED=DERIVED')
    args = parser.parse_args()
    if not (args.libs or args.lefs or args.rc or args.rcx):
        raise SystemExit('nothing to check')

    scales = kit.parse_scales(args.scale)
    faults = []

    for installed, derived in pairs(args.libs):
        check_cells('Liberty', installed, derived, kit.liberty_cells, args.withdrawn, faults)
    for installed, derived in pairs(args.lefs):
        check_cells('LEF', installed, derived, kit.lef_macros, args.withdrawn, faults)

    for installed, derived in pairs([args.rc] if args.rc else []):
        check_rc(installed, derived, scales, faults)
    layers = kit.routing_layers(args.tech_lef)
    for installed, derived in pairs([args.rcx] if args.rcx else []):
        check_rules(installed, derived, scales, layers, faults)

    for fault in faults:
        print(f'FAIL: {fault}')
    if faults:
        raise SystemExit(f'derived kit check failed: {len(faults)} faults')
    print('derived kit check passed')


if __name__ == '__main__':
    main()
