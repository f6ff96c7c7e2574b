import gzip
import re
from pathlib import Path

CELL_START = r'^[ \t]*cell\s*\(\s*"?{name}"?\s*\)\s*\{{'
LIBERTY_CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)
LEF_MACRO = re.compile(r'^MACRO\s+(\S+)\s*$', re.M)
BRACE_TOKEN = re.compile(r'[{}]|"(?:\\.|[^"\\])*"|/\*.*?\*/', re.S)
LAYER_RC = re.compile(r'^(set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+)(\S+)(.*)$')
WIRE_RC = re.compile(r'^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+)(\S+)(.*)$')
RULES_TABLE = re.compile(r'^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b')


def read_text(path):
    path = Path(path)
    if path.suffix == '.gz':
        with gzip.open(path, 'rt') as stream:
            return stream.read()
    return path.read_text()


def write_text(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.suffix == '.gz':
        # mtime 0 keeps the output byte-identical from run to run
        with open(path, 'wb') as raw, gzip.GzipFile(fileobj=raw, mode='wb', mtime=0) as stream:
            stream.write(text.encode())
    else:
        path.write_text(text)


def parse_scales(words):
    scales = {}
    for word in words:
        layer, _, factor = word.partition('=')
        if not factor:
            raise SystemExit(f'capacitance scale "{word}" is not LAYER=FACTOR')
        scales[layer] = float(factor)
    return scales


def liberty_cells(text):
    return LIBERTY_CELL.findall(text)


def lef_macros(text):
    return LEF_MACRO.findall(text)


def cell_suffix(name):
    return name.rsplit('_', 1)[-1]


def is_withdrawn(name, kinds):
    return name.rsplit('_ASAP7_75t_', 1)[0] in kinds


def withdrawn_names(kinds, cells):
    return sorted(name for name in cells if is_withdrawn(name, kinds))


def liberty_cell_span(text, name):
    start = re.search(CELL_START.format(name=re.escape(name)), text, re.M)
    if not start:
        raise SystemExit(f'cell {name} not found')
    depth = 0
    for token in BRACE_TOKEN.finditer(text, start.end() - 1):
        if token.group() == '{':
            depth += 1
        elif token.group() == '}':
            depth -= 1
            if depth == 0:
                end = token.end()
                if text[end:end + 1] == '\n':
                    end += 1
                return start.start(), end
    raise SystemExit(f'cell {name} has no closing brace')


def lef_macro_span(text, name):
    start = re.search(rf'^MACRO\s+{re.escape(name)}\s*$', text, re.M)
    end = re.search(rf'^END\s+{re.escape(name)}\s*\n(\s*\n)?', text[start.end():] if start else '', re.M)
    if not start or not end:
        raise SystemExit(f'macro {name} not found whole')
    return start.start(), start.end() + end.end()


def cut(text, spans):
    for first, last in sorted(spans, reverse=True):
        text = text[:first] + text[last:]
    return text


def routing_layers(tech_lef):
    layers = []
    name = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) > 1:
            name = words[1]
        elif words[:2] == ['TYPE', 'ROUTING'] and name not in layers:
            layers.append(name)
    return layers


def rc_lines(text):
    for line in text.splitlines():
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer:
            yield line, layer, layer.group(2)
        elif wire:
            yield line, wire, 'wire'
        else:
            yield line, None, None


def rules_rows(text):
    table = None
    in_dist = False
    for line in text.splitlines():
        head = RULES_TABLE.match(line)
        if head:
            table = (int(head.group(1)), head.group(2))
        if line.startswith('DIST count'):
            in_dist = True
        elif line.startswith('END DIST'):
            in_dist = False
        elif in_dist:
            yield line, table
            continue
        yield line, None
