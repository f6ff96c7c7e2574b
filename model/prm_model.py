import math
import os
import re
from collections import namedtuple

NUM_RE = 1200
RS_AMP = 5793
UNITY_GAIN = 0x4000
GOLD_NC = 1600

CLASS_DATA = 0
CLASS_CRS0 = 1
CLASS_CRS1 = 2
CLASS_MBSFN_RS = 3
CLASS_SYNC = 4
CLASS_PBCH = 5

MODE_SFBC = 0
MODE_CDD = 1

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "prm_pkg.sv")

Carrier = namedtuple("Carrier", "cell_id mbsfn_id mode step0 step1 gain0 gain1")
Tags = namedtuple("Tags", "mbsfn subframe symbol")


def read_rot_coef_w(path=PACKAGE):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*localparam\s+int\s+ROT_COEF_W\s*=\s*(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise RuntimeError("no ROT_COEF_W in " + path)


ROT_COEF_W = read_rot_coef_w()


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# registers and tags

def carrier_from_registers(cfg, step, gain):
    return Carrier(
        cell_id=cfg & 0x1FF,
        mbsfn_id=(cfg >> 16) & 0xFF,
        mode=(cfg >> 24) & 1,
        step0=step & 0xFFFF,
        step1=(step >> 16) & 0xFFFF,
        gain0=gain & 0xFFFF,
        gain1=(gain >> 16) & 0xFFFF,
    )


def carrier_registers(carrier):
    cfg = (carrier.cell_id & 0x1FF) | (carrier.mbsfn_id & 0xFF) << 16 | (carrier.mode & 1) << 24
    step = (carrier.step0 & 0xFFFF) | (carrier.step1 & 0xFFFF) << 16
    gain = (carrier.gain0 & 0xFFFF) | (carrier.gain1 & 0xFFFF) << 16
    return cfg, step, gain


def tags_value(tags):
    return (tags.mbsfn & 1) << 8 | (tags.subframe & 0xF) << 4 | (tags.symbol & 0xF)


def tags_from_value(value):
    return Tags(mbsfn=(value >> 8) & 1, subframe=(value >> 4) & 0xF, symbol=value & 0xF)


# reserved positions

def re_class(k, tags, cell_id):
    sym = tags.symbol
    sf = tags.subframe
    v_shift = cell_id % 6

    if tags.mbsfn and sym >= 2:
        if sym in (2, 10) and k % 2 == 0:
            return CLASS_MBSFN_RS
        if sym == 6 and k % 2 == 1:
            return CLASS_MBSFN_RS
        return CLASS_DATA

    crs_symbols = (0,) if tags.mbsfn else (0, 4, 7, 11)
    if sym in crs_symbols:
        l = sym % 7
        v0 = 0 if l == 0 else 3
        v1 = 3 if l == 0 else 0
        if k % 6 == (v0 + v_shift) % 6:
            return CLASS_CRS0
        if k % 6 == (v1 + v_shift) % 6:
            return CLASS_CRS1

    centre = 564 <= k <= 635
    if sf in (0, 5) and sym in (5, 6) and centre:
        return CLASS_SYNC
    if sf == 0 and 7 <= sym <= 10 and centre:
        return CLASS_PBCH
    return CLASS_DATA


def symbol_classes(tags, cell_id):
    return [re_class(k, tags, cell_id) for k in range(NUM_RE)]


def data_count(tags, cell_id):
    return symbol_classes(tags, cell_id).count(CLASS_DATA)


def beats_needed(tags, cell_id, mode):
    data = data_count(tags, cell_id)
    per_beat = 2 if mode == MODE_CDD else 4
    return (data + per_beat - 1) // per_beat


def subcarrier(k):
    return k - 600 if k < 600 else k - 599


# gold sequence and reference values

def gold(c_init, length):
    total = GOLD_NC + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(length)]


def crs_c_init(tags, cell_id):
    ns = 2 * tags.subframe + (1 if tags.symbol >= 7 else 0)
    l = tags.symbol % 7
    return (1 << 10) * (7 * (ns + 1) + l + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def mbsfn_c_init(tags, mbsfn_id):
    sym = tags.symbol
    ns = 2 * tags.subframe + (1 if sym >= 6 else 0)
    l = sym if sym < 6 else sym - 6
    return (1 << 9) * (7 * (ns + 1) + l + 1) * (2 * mbsfn_id + 1) + mbsfn_id


def reference_values(c_init, offset, count):
    bits = gold(c_init, 2 * (offset + count))
    values = []
    for m in range(offset, offset + count):
        values.append((RS_AMP * (1 - 2 * bits[2 * m]), RS_AMP * (1 - 2 * bits[2 * m + 1])))
    return values


def cell_rs(tags, cell_id):
    return reference_values(crs_c_init(tags, cell_id), 10, 200)


def mbsfn_rs(tags, mbsfn_id):
    return reference_values(mbsfn_c_init(tags, mbsfn_id), 30, 600)


# precoding

def cdd(x0, x1, i):
    y0 = tuple(sat16((a + b + 1) >> 1) for a, b in zip(x0, x1))
    d = tuple(sat16((a - b + 1) >> 1) for a, b in zip(x0, x1))
    y1 = d if i % 2 == 0 else tuple(sat16(-v) for v in d)
    return y0, y1


def sfbc(x0, x1, i):
    if i % 2 == 0:
        return x0, (sat16(-x1[0]), x1[1])
    return x1, (x0[0], sat16(-x0[1]))


# rotator and gain

def sine_table(width=ROT_COEF_W):
    scale = (1 << (width - 1)) - 1
    table = []
    for t in range(257):
        exact = scale * math.sin(2 * math.pi * t / 1024)
        fraction = exact - math.floor(exact)
        # a tie decided by floating-point noise would make the table depend on the host
        if abs(fraction - 0.5) < 1e-9:
            raise ArithmeticError("sine table entry %d is too close to a tie" % t)
        table.append(int(math.floor(exact + 0.5)))
    return table


_SINE = {}


def coefficients(phi, width=ROT_COEF_W):
    if width not in _SINE:
        _SINE[width] = sine_table(width)
    table = _SINE[width]
    a = (phi & 0xFFFF) >> 6
    q = a >> 8
    r = a % 256
    if q == 0:
        return table[256 - r], table[r]
    if q == 1:
        return -table[r], table[256 - r]
    if q == 2:
        return -table[256 - r], -table[r]
    return table[r], -table[256 - r]


def rotator_phase(step, k):
    return (step * subcarrier(k)) % 65536


def rotate(x, phi, width=ROT_COEF_W):
    c, s = coefficients(phi, width)
    half = 1 << (width - 2)
    zr = (x[0] * c - x[1] * s + half) >> (width - 1)
    zi = (x[0] * s + x[1] * c + half) >> (width - 1)
    return zr, zi


def apply_gain(z, gain):
    return tuple(sat16((v * gain + (1 << 13)) >> 14) for v in z)


def port_re(x, k, step, gain, width=ROT_COEF_W):
    return apply_gain(rotate(x, rotator_phase(step, k), width), gain)


# words and beats

def pack_re(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16


def unpack_re(word):
    return signed16(word), signed16(word >> 16)


def pack_beat(symbols):
    beat = 0
    for index, value in enumerate(symbols):
        beat |= pack_re(value) << (32 * index)
    return beat


def layer_symbols(beats, count):
    layer0 = []
    layer1 = []
    for beat in beats[:count]:
        layer0 += [unpack_re(beat), unpack_re(beat >> 32)]
        layer1 += [unpack_re(beat >> 64), unpack_re(beat >> 96)]
    return layer0, layer1


# one symbol

def map_symbol(carrier, tags, beats, width=ROT_COEF_W):
    classes = symbol_classes(tags, carrier.cell_id)
    data = classes.count(CLASS_DATA)
    needed = beats_needed(tags, carrier.cell_id, carrier.mode)
    short = len(beats) < needed
    long = len(beats) > needed

    layer0, layer1 = layer_symbols(beats, needed)
    zero = (0, 0)
    missing = 2 * needed - len(layer0)
    layer0 += [zero] * missing
    layer1 += [zero] * missing

    crs = cell_rs(tags, carrier.cell_id)
    mrs = mbsfn_rs(tags, carrier.mbsfn_id) if tags.mbsfn else None

    port0 = []
    port1 = []
    i = 0
    for k in range(NUM_RE):
        kind = classes[k]
        if kind == CLASS_DATA:
            if carrier.mode == MODE_CDD:
                y0, y1 = cdd(layer0[i], layer1[i], i)
            else:
                y0, y1 = sfbc(layer0[i // 2], layer1[i // 2], i)
            i += 1
        elif kind == CLASS_CRS0:
            y0, y1 = crs[k // 6], zero
        elif kind == CLASS_CRS1:
            y0, y1 = zero, crs[k // 6]
        elif kind == CLASS_MBSFN_RS:
            y0, y1 = mrs[k // 2], zero
        else:
            y0, y1 = zero, zero
        port0.append(port_re(y0, k, carrier.step0, carrier.gain0, width))
        port1.append(port_re(y1, k, carrier.step1, carrier.gain1, width))
    assert i == data

    output = [pack_re(port0[k]) | pack_re(port1[k]) << 32 for k in range(NUM_RE)]
    return output, short, long
