#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

RECONCILE_PCT = 0.5
LARGE_GATE_SHARE = 0.02

# valid and enable registers of each pipeline stage, in pipeline order
# bit: one register of one bit; onehot: a register whose bits are never high
# together; nonempty: a FIFO count, high while the FIFO holds an entry;
# pin and port: a pin or port of the netlist. A * in a register name stands
# for the copies of a unit.
SIGNALS = {
    'prm_lane': [
        ('input', '``lyr_`` port register', 'bit', 'u_input.port_valid'),
        ('input', 'input FIFO holds a beat', 'nonempty', 'u_input.u_input_fifo.count'),
        ('input', 'layer-buffer write', 'bit', 'u_input.buf_we'),
        ('input', 'layer-buffer read', 'bit', 'u_input.read_issued'),
        ('input', 'layer-buffer chip enable', 'bit', 'u_input.buf_ce'),
        ('input', 'prefetch holds a word', 'nonempty', 'u_input.u_prefetch0.count'),
        ('mapper', '``m1_valid``', 'bit', 'u_mapper.m1_valid'),
        ('precoder', '``p_valid``', 'bit', 'u_precoder.p_valid'),
        ('rotator', '``a_valid``', 'bit', 'u_rotator.a_valid'),
        ('rotator', '``b_valid``', 'bit', 'u_rotator.b_valid'),
        ('rotator', '``c_valid``', 'bit', 'u_rotator.c_valid'),
        ('rotator', '``out_valid``', 'bit', 'u_rotator.out_valid'),
        ('grid writer', '``write_ce``, any bank', 'onehot', 'u_writer.write_ce'),
        ('grid reader', '``read_ce``, any bank', 'onehot', 'u_reader.read_ce'),
        ('grid reader', 'word FIFO holds a word', 'nonempty', 'u_reader.u_words.count'),
        ('grid reader', '``grd_`` port register (``grd_valid``)', 'bit', 'u_reader.u_grd_port.main_valid'),
    ],
    'prm_top': [
        ('distributor', 'input skid at the pins', 'bit', 'u_distributor.u_input_skid.main_valid'),
        ('distributor', 'first strip stage, any carrier', 'onehot', 'u_distributor.lyr_valid_stage'),
        ('distributor', 'second strip stage (``lyr_valid``), any carrier', 'onehot', 'u_distributor.lyr_valid'),
        ('distributor', 'start record (``record_valid``), any carrier', 'onehot', 'u_distributor.record_valid'),
        ('reserved positions', 'subcarrier walk (``busy``), per lane', 'bit', 'u_rsv_gen_*.busy'),
        ('reserved positions', 'class skid (``rsv_valid``), per lane', 'bit', 'u_rsv_gen_*.u_class_skid.main_valid'),
        ('merge', 'stage skid, per lane', 'bit', 'u_merge_*.u_stage_skid.main_valid'),
        ('output', 'pin FIFO holds a beat (``tvalid``), per lane', 'nonempty', 'u_merge_*.u_pin_fifo.count'),
        ('APB', '``apb_psel``', 'port', 'apb_psel'),
        ('APB', '``apb_penable``', 'port', 'apb_penable'),
    ],
}

# copies of a unit shown as one row of the unit table
UNIT_GROUPS = {
    'prm_lane': [(r'u_grid_p\d_b\d_bank\d', 'u_grid_p*_b*_bank*'), (r'u_layer_buf\d', 'u_layer_buf*')],
    'prm_top': [(r'u_merge_\d', 'u_merge_*'), (r'u_rsv_gen_\d', 'u_rsv_gen_*')],
}

# macro groups: name pattern, enable pin
MACRO_GROUPS = {
    'prm_lane': [
        ('grid banks 0', r'u_grid_p\d_b\d_bank0\.u_macro', 'ce_in'),
        ('grid banks 1', r'u_grid_p\d_b\d_bank1\.u_macro', 'ce_in'),
        ('grid banks 2', r'u_grid_p\d_b\d_bank2\.u_macro', 'ce_in'),
        ('layer buffers', r'u_layer_buf\d\.u_macro', 'ce_in'),
    ],
    'prm_top': [
        ('lanes', r'u_lane_\d', None),
    ],
}

MACRO_WORD = {'prm_lane': 'SRAM macros', 'prm_top': 'lanes'}

PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
CLOCKED = re.compile(r'^(DFF|SDF|ASYNC_DFF|ICG)')
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
NO_UNIT = '(no unit)'


def fail(message):
    sys.exit(f'power breakdown: FAIL, {message}')


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f'{where}: "{text}" is not a number')


def read_activity(path):
    """{pin or port: (toggles per second, share high)}, names without escapes and with . between levels."""
    activity = {}
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            activity[match[1].replace('\\', '')] = (number(match[2], f'{path}:{index}'), number(match[3], f'{path}:{index}'))
            continue
        # the loop that applies the values closes the file
        trailer = lines[index - 1:]
        if (not line.startswith('foreach ') or not any('set_power_pin_activity' in text for text in trailer)
                or any(ACTIVITY_LINE.match(text) for text in trailer)):
            fail(f'{path}:{index} is not an activity line')
        break
    if not activity:
        fail(f'{path} holds no activity')
    return activity


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        fail(f'{path} has no instance table header')
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f'{path}:{index} has {len(fields)} fields')
        rows[fields[0]] = (fields[1], *(number(field, f'{path}:{index}') for field in fields[2:]))
    return rows


def read_gating(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'kind', 'clock']:
        fail(f'{path} has no clock gating header')
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 4 or fields[2] not in ('flop', 'gate', 'macro', 'buffer', 'inverter'):
            fail(f'{path}:{index} is not a clock gating row')
        rows[fields[0]] = (fields[2], fields[3])
    return rows


def liberty_group(text, head):
    match = re.search(head, text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    fail(f'unbalanced braces after {match[0]}')


def clock_pin_energy(libs, cell):
    """(joules per toggle of the clock pin, name of the clock pin), or None where no Liberty has the cell."""
    for path in libs:
        text = re.sub(r'/\*.*?\*/', '', path.read_text(), flags=re.S)
        body = liberty_group(text, r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{')
        if body is None:
            continue
        volts = re.search(r'\bvoltage_unit\s*:\s*"?1(m?)V"?', text)
        load = re.search(r'\bcapacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)', text, re.I)
        if not volts or not load:
            fail(f'{path} states no voltage_unit or capacitive_load_unit')
        scale = (1e-3 if volts[1] else 1.0) ** 2 * (1e-12 if load[1].lower() == 'pf' else 1e-15)
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            group = liberty_group(body[pin.start():], r'\bpin\s*\(\s*"?\w+"?\s*\)\s*\{')
            if not re.search(r'\bclock\s*:\s*true', group):
                continue
            if not re.search(r'\binternal_power\s*\(', group):
                return 0.0, None
            energies = []
            for edge in ('rise_power', 'fall_power'):
                table = liberty_group(group, r'\b' + edge + r'\s*\([^)]*\)\s*\{')
                values = re.search(r'values\s*\(([^)]*)\)', table or '')
                if not values:
                    fail(f'{cell} has no {edge} on its clock pin {pin[1]}')
                numbers = {float(value) for value in re.findall(r'[-\d.eE+]+', values[1])}
                if len(numbers) != 1:
                    fail(f'the {edge} of {cell}/{pin[1]} depends on the slew, so its share cannot be taken')
                energies.append(numbers.pop() * scale)
            return sum(energies) / 2, pin[1]
        return 0.0, None
    return None


def first_level(name):
    return name.split('.', 1)[0] if '.' in name else None


def grouped(unit, level):
    for pattern, label in UNIT_GROUPS[level]:
        if re.fullmatch(pattern, unit):
            return label
    return unit


def table(title, header, rows, widths=None):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1']
    if widths:
        lines.append('   :widths: ' + ' '.join(str(width) for width in widths))
    lines.append('')
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}'.rstrip())
        lines += [f'     - {cell}'.rstrip() for cell in row[1:]]
    return '\n'.join(lines) + '\n'


def literal(name):
    return name if name.startswith('(') or ' ' in name else f'``{name}``'


def mw(watts):
    return f'{watts * 1e3:.3f}'


def percent(share, digits=1):
    return f'{100 * share:.{digits}f}%'


def register_bits(gating, activity):
    """{register name: [share high of each bit]} of every flip-flop, from its output pin."""
    registers = defaultdict(list)
    for name, (kind, _) in gating.items():
        if kind != 'flop':
            continue
        register = name.split('$', 1)[0]
        register = re.sub(r'\[\d+\]$', '', register)
        if f'{name}.QN' in activity:
            share = 1.0 - activity[f'{name}.QN'][1]
        elif f'{name}.Q' in activity:
            share = activity[f'{name}.Q'][1]
        else:
            fail(f'the activity has no output pin of {name}')
        registers[register].append(share)
    return registers


def signal_share(mode, name, registers, activity):
    """(low, high) bounds of the share high of each copy that the name matches."""
    if mode in ('pin', 'port'):
        if name not in activity:
            fail(f'the activity has no {mode} {name}')
        return [(activity[name][1], activity[name][1])]
    copies = sorted(register for register in registers if fnmatch.fnmatchcase(register, name))
    if not copies:
        fail(f'no register {name} in the netlist')
    bounds = []
    for copy in copies:
        bits = registers[copy]
        if mode == 'bit':
            if len(bits) != 1:
                fail(f'{copy} has {len(bits)} bits, not one')
            bounds.append((bits[0], bits[0]))
        elif mode == 'onehot':
            if sum(bits) > 1.0 + 1e-6:
                fail(f'the bits of {copy} are high together')
            bounds.append((sum(bits), sum(bits)))
        else:
            bounds.append((max(bits), min(1.0, sum(bits))))
    return bounds


def shown_share(bounds):
    low = sum(bound[0] for bound in bounds) / len(bounds)
    high = sum(bound[1] for bound in bounds) / len(bounds)
    text = percent(low, 2) if high - low < 5e-5 else f'{percent(low, 2)} to {percent(high, 2)}'
    least = min(bound[0] for bound in bounds)
    most = max(bound[1] for bound in bounds)
    if len(bounds) > 1 and most - least >= 5e-5:
        text += f' (copies {percent(least, 2)} to {percent(most, 2)})'
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('signoff', type=Path, help='sign-off result folder')
    parser.add_argument('--gating', type=Path, required=True, help='table of scripts/clock_gating.tcl')
    parser.add_argument('--planned', type=Path, help='sign-off settings with power.macro_mw')
    parser.add_argument('--block', action='append', default=[], metavar='MASTER=FOLDER',
                        help='hardened block that counts with the power of its own sign-off')
    args = parser.parse_args()

    report_path = args.signoff / 'report.json'
    if not report_path.is_file():
        fail(f'{report_path} is missing')
    report = json.loads(report_path.read_text())
    level = report.get('top')
    if level not in SIGNALS:
        fail(f'no signal list for the level {level}')
    figures = report['figures']
    for key in ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
                'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'workload_ns', 'period_ns'):
        if key not in figures:
            fail(f'{report_path} has no figure {key}')

    instances = read_instances(args.signoff / 'power' / 'instances.tsv')
    activity = read_activity(args.signoff / 'activity' / 'activity.tcl')
    gating = read_gating(args.gating)
    libs = sorted((args.signoff / 'power').glob('*.lib'))
    if missing := sorted(set(gating) - set(instances)):
        fail(f'{len(missing)} instances of the clock gating table are not in instances.tsv, e.g. {missing[0]}')
    if missing := sorted(name for name, row in instances.items() if CLOCKED.match(row[0]) and name not in gating):
        fail(f'{len(missing)} flip-flops and clock gates are not in the clock gating table, e.g. {missing[0]}')

    # power added to macros beyond their Liberty
    added_mw = {}
    added_label = {}
    if args.planned:
        planned = tomllib.loads(args.planned.read_text()).get('power', {}).get('macro_mw', {})
        for master, value in planned.items():
            added_mw[master] = float(value)
            added_label[master] = 'planned'
    for word in args.block:
        master, _, folder = word.partition('=')
        block_report = Path(folder) / 'report.json'
        if not folder or not block_report.is_file():
            fail(f'--block {word} names no sign-off folder with a report.json')
        added_mw[master] = json.loads(block_report.read_text())['figures']['power_mw']
        added_label[master] = 'own run'

    # kind and unit of each instance
    kinds = {}
    for name, (cell, *_) in instances.items():
        kind = gating.get(name, (None,))[0]
        if kind == 'inverter':
            kind = 'buffer'
        kinds[name] = kind or ('physical' if PHYSICAL.match(cell) else 'logic')
    for name, kind in kinds.items():
        if kind == 'macro' and instances[name][0] not in added_mw and clock_pin_energy(libs, instances[name][0]) is None:
            fail(f'{name} is a {instances[name][0]}, which has neither a Liberty view nor an added power')
        if kind != 'macro' and instances[name][0] in added_mw:
            fail(f'{name} is a {instances[name][0]} that the clock gating table does not give as a macro')

    driven = defaultdict(list)
    for name, (kind, clock) in gating.items():
        if kind in ('flop', 'gate', 'macro'):
            driven[clock].append(name)

    def unit_of(name):
        unit = first_level(name)
        if unit is None and kinds[name] == 'macro':
            unit = name
        if unit is None and kinds[name] == 'gate':
            units = {unit_of(item) for item in driven[name]}
            unit = units.pop() if len(units) == 1 else 'several units'
        return unit or NO_UNIT

    units = {name: unit_of(name) for name in instances}
    total_w = {name: row[4] + added_mw.get(row[0], 0.0) / 1e3 for name, row in instances.items()}
    total = sum(total_w.values())
    reported = figures['power_mw'] / 1e3
    cycles = figures['workload_ns'] / figures['period_ns']
    out = []
    out.append(f'Sign-off folder ``{args.signoff}``, design {report.get("name")}, verdict {report.get("verdict")}. '
               f'The workload lasts {figures["workload_ns"]:,.0f} ns, {cycles:,.0f} cycles of '
               f'{figures["period_ns"] * 1e3:.0f} ps. Shares high are taken over the whole workload.\n')

    # report figures against the breakdown
    sums = {kind: sum(total_w[name] for name in instances if kinds[name] == kind)
            for kind in ('macro', 'buffer', 'gate', 'flop', 'logic', 'physical')}
    parts = [sum(row[column] for row in instances.values()) for column in (1, 2, 3)]
    rows = [
        ['total (power_mw)', f'{figures["power_mw"]:.3f}', mw(total)],
        ['internal, timer only', f'{figures["internal_power_mw"]:.3f}', mw(parts[0])],
        ['switching, timer only', f'{figures["switching_power_mw"]:.3f}', mw(parts[1])],
        ['leakage, timer only', f'{figures["leakage_power_mw"]:.3f}', mw(parts[2])],
        ['clock (tree and gates)', f'{figures["clock_power_mw"]:.3f}', mw(sums['buffer'] + sums['gate'])],
        ['sequential (flip-flops)', f'{figures["sequential_power_mw"]:.3f}', mw(sums['flop'])],
        ['combinational (other logic)', f'{figures["combinational_power_mw"]:.3f}', mw(sums['logic'] + sums['physical'])],
        ['macro', f'{figures["macro_power_mw"]:.3f}', mw(sums['macro'])],
    ]
    out.append(table(f'Power figures of {level} (mW)', ['Figure', 'report.json', 'This breakdown'], rows))
    difference = total - reported
    out.append(f'The breakdown sums to {mw(total)} mW, {difference * 1e3:+.4f} mW '
               f'({100 * difference / reported:+.3f}%) from the report\'s power_mw. Internal, switching and '
               f'leakage power are the timer\'s alone, without the power added to macros.\n')
    notes = report.get('checks', {}).get('power', {}).get('notes', [])
    if notes:
        out.append('Notes of the sign-off\'s power check:\n\n' + ''.join(f'* {note}\n' for note in notes))

    # by kind and by unit
    macro_masters = sorted({instances[name][0] for name in instances if kinds[name] == 'macro'})
    liberty_w = sum(instances[name][4] for name in instances if kinds[name] == 'macro')
    added_w = sum(added_mw.get(instances[name][0], 0.0) / 1e3 for name in instances if kinds[name] == 'macro')
    count = defaultdict(int)
    for name in instances:
        count[kinds[name]] += 1
    sources = sorted({added_label[master] for master in macro_masters if master in added_mw})
    macro_word = MACRO_WORD[level]
    added_text = ', '.join(f'{master} {added_mw[master]:.4g} mW' for master in macro_masters if master in added_mw)
    rows = [
        [f'{macro_word}, Liberty at the workload', count['macro'], mw(liberty_w), percent(liberty_w / total)],
        [f'{macro_word}, {" and ".join(sources) or "added"} ({added_text or "none"})', '', mw(added_w), percent(added_w / total)],
        ['clock buffers and inverters', count['buffer'], mw(sums['buffer']), percent(sums['buffer'] / total)],
        ['clock gates', count['gate'], mw(sums['gate']), percent(sums['gate'] / total)],
        ['flip-flops', count['flop'], mw(sums['flop']), percent(sums['flop'] / total)],
        ['other logic', count['logic'], mw(sums['logic']), percent(sums['logic'] / total)],
        ['fillers, taps and edge cells', count['physical'], mw(sums['physical']), percent(sums['physical'] / total)],
        ['total', len(instances), mw(total), percent(1.0)],
    ]
    out.append(table(f'Power by kind of cell, {level}', ['Kind', 'Cells', 'mW', 'Share'], rows, [50, 12, 12, 10]))

    by_unit = defaultdict(lambda: [0, 0, 0.0, set()])
    for name in instances:
        if kinds[name] == 'physical':
            continue
        unit = grouped(units[name], level)
        if unit == NO_UNIT and kinds[name] == 'buffer':
            unit = 'clock tree'
        row = by_unit[unit]
        row[0] += 1
        row[1] += kinds[name] == 'flop'
        row[2] += total_w[name]
        row[3].add(units[name])
    rows = []
    for unit, (cells, flops, watts, members) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        label = f'{literal(unit)} ({len(members)})' if len(members) > 1 else literal(unit)
        rows.append([label, cells, flops, mw(watts), percent(watts / total)])
    out.append(table(f'Power by unit, {level}', ['Unit', 'Cells', 'Flip-flops', 'mW', 'Share'], rows, [40, 12, 12, 12, 10]))
    out.append('Cells that synthesis left without a hierarchical name (most combinational logic), the buffers '
               'added by the layout and the spare cells are counted under (no unit). A clock gate is counted '
               'with the unit whose flip-flops it drives.\n')

    # macros: enable, clock pin and adder
    rows = []
    seen = set()
    for label, pattern, enable in MACRO_GROUPS[level]:
        members = sorted(name for name in instances if kinds[name] == 'macro' and re.fullmatch(pattern, name))
        if not members:
            fail(f'no macro matches {pattern}')
        seen.update(members)
        masters = {instances[name][0] for name in members}
        if len(masters) != 1:
            fail(f'the macros {pattern} are of several masters')
        master = masters.pop()
        energy = clock_pin_energy(libs, master)
        liberty_each = sum(instances[name][4] for name in members) / len(members)
        leakage_each = sum(instances[name][3] for name in members) / len(members)
        clock_each = 0.0
        if energy and energy[1]:
            keys = [f'{name}.{energy[1]}' for name in members]
            if missing := [key for key in keys if key not in activity]:
                fail(f'the activity has no clock pin {missing[0]}')
            clock_each = sum(activity[key][0] for key in keys) / len(keys) * energy[0]
        enable_text = ''
        if enable:
            keys = [f'{name}.{enable}' for name in members]
            if missing := [key for key in keys if key not in activity]:
                fail(f'the activity has no enable pin {missing[0]}')
            enable_text = percent(sum(activity[key][1] for key in keys) / len(keys), 2)
        rows.append([label, f'{len(members)} {master}', enable_text or 'not applicable', mw(liberty_each),
                     mw(clock_each), mw(leakage_each), f'{added_mw.get(master, 0.0):.3f}'])
    if unlisted := sorted(name for name in instances if kinds[name] == 'macro' and name not in seen):
        fail(f'{len(unlisted)} macros are in no macro group, e.g. {unlisted[0]}')
    out.append(table(f'Macros of {level}, per macro (mW)',
                     ['Group', 'Macros', 'Enable high', 'Liberty', 'of it clock pin', 'of it leakage', 'Added'], rows))

    # clock gates by unit
    gates = [name for name in gating if gating[name][0] == 'gate']
    gate_duty = {}
    for gate in gates:
        if f'{gate}.ENA' not in activity:
            fail(f'the activity has no enable pin {gate}.ENA')
        gate_duty[gate] = activity[f'{gate}.ENA'][1]
    gate_flops = {gate: [name for name in driven[gate] if gating[name][0] == 'flop'] for gate in gates}
    by_unit = defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (kind, clock) in gating.items():
        unit = grouped(units[name], level)
        if kind == 'flop':
            by_unit[unit][0] += 1
            if clock in gate_duty:
                by_unit[unit][1] += 1
                by_unit[unit][3] += gate_duty[clock]
        elif kind == 'gate':
            by_unit[unit][2] += 1
    rows = []
    for unit, (flops, behind, count_gates, weighted) in sorted(by_unit.items(), key=lambda item: -item[1][0]):
        if not flops and not count_gates:
            continue
        rows.append([literal(unit), flops, behind, percent(behind / flops) if flops else '', count_gates,
                     percent(weighted / behind) if behind else ''])
    flops = sum(row[0] for row in by_unit.values())
    behind = sum(row[1] for row in by_unit.values())
    weighted = sum(row[3] for row in by_unit.values())
    rows.append(['total', flops, behind, percent(behind / flops), len(gates), percent(weighted / behind) if behind else ''])
    out.append(table(f'Clock gating of {level}', ['Unit', 'Flip-flops', 'Behind a gate', 'Share', 'Gates',
                                                   'Mean enable'], rows, [34, 12, 12, 10, 10, 12]))
    nested = [gate for gate in gates if gating[gate][1] in gate_duty]
    out.append('The mean enable is the share of time that the ENA pin of the nearest gate is high, weighted by '
               'the flip-flops behind each gate.'
               + (f' {len(nested)} gates sit behind another gate, whose enable is not taken into account.' if nested else '')
               + '\n')
    largest = [gate for gate in sorted(gates, key=lambda gate: -len(gate_flops[gate]))
               if len(gate_flops[gate]) >= LARGE_GATE_SHARE * behind][:5]
    rows = [[literal(gate), literal(units[gate]), len(gate_flops[gate]), percent(gate_duty[gate], 2)] for gate in largest]
    if rows:
        out.append(table(f'Clock gates of {level} with at least {percent(LARGE_GATE_SHARE, 0)} of the gated flip-flops',
                         ['Gate', 'Unit', 'Flip-flops', 'Enable high'], rows))

    # valid shares of the pipeline
    registers = register_bits(gating, activity)
    rows = []
    for stage, label, mode, name in SIGNALS[level]:
        bounds = signal_share(mode, name, registers, activity)
        rows.append([stage, label, f'``{name}``', shown_share(bounds)])
    out.append(table(f'Valid and enable shares of {level}', ['Stage', 'Signal', 'Register or pin', 'High'], rows,
                     [16, 34, 36, 14]))

    print('\n'.join(out))
    if abs(difference) > RECONCILE_PCT / 100 * reported:
        fail(f'the breakdown misses the report\'s power_mw by {100 * difference / reported:+.3f}%, '
             f'more than {RECONCILE_PCT}%')
    print(f'power breakdown: passed, {level} within {RECONCILE_PCT}% of power_mw', file=sys.stderr)


if __name__ == '__main__':
    main()
