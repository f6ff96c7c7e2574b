import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prm_model as model

UNITY = model.UNITY_GAIN
T = model.Tags


def subcarrier(k):
    return k - 600 if k < 600 else k - 599


def as_complex(value):
    return complex(value[0], value[1])


# data counts

COUNTS = [
    (T(0, 1, 1), 0, 1200),
    (T(0, 2, 13), 5, 1200),
    (T(0, 1, 0), 0, 800),
    (T(0, 6, 4), 3, 800),
    (T(0, 5, 11), 4, 800),
    (T(0, 0, 5), 1, 1128),
    (T(0, 5, 6), 2, 1128),
    (T(0, 0, 7), 5, 752),
    (T(0, 0, 7), 0, 752),
    (T(0, 0, 8), 3, 1128),
    (T(0, 0, 10), 4, 1128),
    (T(1, 3, 2), 1, 600),
    (T(1, 3, 6), 2, 600),
    (T(1, 3, 10), 3, 600),
    (T(1, 3, 0), 4, 800),
    (T(1, 3, 7), 5, 1200),
]


def check_data_counts(cases):
    errors = []
    for tags, cell_id, expected in cases:
        got = model.data_count(tags, cell_id)
        if got != expected:
            errors.append("%s cell %d: D = %d, expected %d" % (tags, cell_id, got, expected))
    return errors


# gold sequence

def own_gold(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | (((x1 >> 3) ^ x1) & 1) << 30
        x2 = (x2 >> 1) | (((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30
    return bits


def own_mbsfn_reference(tags, mbsfn_id):
    sym = tags.symbol
    ns = 2 * tags.subframe + (1 if sym >= 6 else 0)
    l = sym if sym < 6 else sym - 6
    c_init = 512 * (7 * (ns + 1) + l + 1) * (2 * mbsfn_id + 1) + mbsfn_id
    bits = own_gold(c_init, 2 * 630)
    return [complex(5793 * (1 - 2 * bits[2 * m]), 5793 * (1 - 2 * bits[2 * m + 1])) for m in range(30, 630)]


def check_gold(c_inits, offset=0):
    errors = []
    for c_init in c_inits:
        if model.gold(c_init, 1260) != own_gold(c_init + offset, 1260):
            errors.append("gold sequence differs for c_init %d" % c_init)
    return errors


def check_crs_c_init(cases):
    errors = []
    for tags, cell_id, expected in cases:
        got = model.crs_c_init(tags, cell_id)
        if got != expected:
            errors.append("%s cell %d: c_init %d, expected %d" % (tags, cell_id, got, expected))
    return errors


# precoding

def check_cdd_equal_layers(pairs):
    errors = []
    for x0, x1 in pairs:
        for i in (0, 1, 598, 1199):
            y0, y1 = model.cdd(x0, x1, i)
            if y0 != x0 or y1 != (0, 0):
                errors.append("CDD i %d of %s, %s gives %s, %s" % (i, x0, x1, y0, y1))
    return errors


def check_sfbc_alamouti(precoder, pairs, seed):
    errors = []
    generator = random.Random(seed)
    for x0, x1 in pairs:
        y0a, y1a = precoder(x0, x1, 0)
        y0b, y1b = precoder(x0, x1, 1)
        h0 = cmath.rect(generator.uniform(0.2, 1.5), generator.uniform(-math.pi, math.pi))
        h1 = cmath.rect(generator.uniform(0.2, 1.5), generator.uniform(-math.pi, math.pi))
        ra = h0 * as_complex(y0a) + h1 * as_complex(y1a)
        rb = h0 * as_complex(y0b) + h1 * as_complex(y1b)
        power = abs(h0) ** 2 + abs(h1) ** 2
        x0_hat = (h0.conjugate() * ra + h1 * rb.conjugate()) / power
        x1_hat = (h0.conjugate() * rb - h1 * ra.conjugate()) / power
        if abs(x0_hat - as_complex(x0)) > 1e-6 or abs(x1_hat - as_complex(x1)) > 1e-6:
            errors.append("SFBC pair %s, %s decodes to %s, %s" % (x0, x1, x0_hat, x1_hat))
    return errors


# rotator

def check_rotator(rotator, steps, inputs):
    width = model.ROT_COEF_W
    scale = (1 << (width - 1)) - 1
    lag = 2 * math.pi * 64 / 65536
    errors = []
    for step in steps:
        for x in inputs:
            magnitude = abs(as_complex(x))
            tolerance = 2.0 / scale + 2.0 / magnitude
            for k in range(1200):
                y = as_complex(rotator(x, k, step))
                ideal = as_complex(x) * cmath.exp(2j * math.pi * step * subcarrier(k) / 65536)
                error = cmath.phase(y / ideal)
                ratio = abs(y) / magnitude
                if not -lag - tolerance <= error <= tolerance or abs(ratio - 1) > tolerance:
                    errors.append("step %d k %d x %s: phase error %.5f rad, gain %.5f" % (step, k, x, error, ratio))
    return errors


def model_rotator(x, k, step):
    return model.port_re(x, k, step, UNITY)


def rotator_without_dc_gap(x, k, step):
    return model.apply_gain(model.rotate(x, (step * (k - 600)) % 65536), UNITY)


# mbsfn equalization

def check_mbsfn_equalization(carrier, tags, seed, receiver_mbsfn_id):
    generator = random.Random(seed)
    levels = [-3 * 2600, -2600, 2600, 3 * 2600]
    symbols = [(generator.choice(levels), generator.choice(levels)) for _ in range(600)]
    beats = []
    for j in range(300):
        pair = [symbols[2 * j], symbols[2 * j + 1]]
        beats.append(model.pack_beat(pair + pair))
    output, short, long = model.map_symbol(carrier, tags, beats)
    received = [as_complex(model.unpack_re(word)) for word in output]

    rs_parity = 1 if tags.symbol == 6 else 0
    reference = own_mbsfn_reference(tags, receiver_mbsfn_id)
    pilots = [k for k in range(1200) if k % 2 == rs_parity]
    estimate = {k: received[k] / reference[k // 2] for k in pilots}

    errors = []
    if short or long:
        errors.append("%s: flagged short %d long %d" % (tags, short, long))
    data = [k for k in range(1200) if k % 2 != rs_parity]
    for i, k in enumerate(data):
        if k < pilots[0]:
            left, right = pilots[0], pilots[1]
        elif k > pilots[-1]:
            left, right = pilots[-2], pilots[-1]
        else:
            left, right = k - 1, k + 1
        weight = (subcarrier(k) - subcarrier(left)) / (subcarrier(right) - subcarrier(left))
        channel = estimate[left] + weight * (estimate[right] - estimate[left])
        if abs(channel) < 1e-6:
            errors.append("%s k %d: no channel estimate" % (tags, k))
            continue
        x_hat = received[k] / channel
        x = as_complex(symbols[i])
        if abs(x_hat - x) > 0.015 * abs(x) + 8:
            errors.append("%s k %d: equalized %s, sent %s" % (tags, k, x_hat, x))
    return errors


# runner

def main():
    failures = 0

    def expect(name, errors, must_fail=False):
        nonlocal failures
        ok = bool(errors) if must_fail else not errors
        print("%s  %s%s" % ("pass" if ok else "FAIL", name, " (%d mismatches)" % len(errors) if errors else ""))
        if not ok:
            failures += 1
            for line in errors[:5]:
                print("      " + line)

    generator = random.Random(1)
    values = [-32768, -32767, -12000, -1, 0, 1, 12000, 32767]
    parts = [(generator.choice(values), generator.choice(values)) for _ in range(400)]
    pairs = list(zip(parts[0::2], parts[1::2]))
    equal = [(x0, x0) for x0, _ in pairs]

    # -32768 has no 16-bit negation, so those parts cannot decode exactly
    sfbc_pairs = [(x0, x1) for x0, x1 in pairs if x0[1] != -32768 and x1[0] != -32768]
    steps = [(-32 * 8) % 65536, (-32 * 256) % 65536, 1, 777, 32768, 65535]
    inputs = [(12000, 0), (-7000, 9000), (3000, -11000)]
    crs_figures = [(T(0, 0, 0), 0, 8193), (T(0, 0, 4), 0, 12289)]
    carrier = model.Carrier(cell_id=77, mbsfn_id=201, mode=model.MODE_CDD,
                            step0=(-32 * 8) % 65536, step1=(-32 * 256) % 65536, gain0=0x3000, gain1=0x5000)
    mbsfn_symbols = [T(1, 3, 2), T(1, 3, 6), T(1, 3, 10)]

    print("ROT_COEF_W = %d" % model.ROT_COEF_W)

    expect("data counts", check_data_counts(COUNTS))
    expect("cell RS c_init figures", check_crs_c_init(crs_figures))
    expect("gold sequence against a second implementation", check_gold([0, 1, 8193, 12289, 0x7FFFFFFF]))
    expect("CDD with equal layers", check_cdd_equal_layers(equal))
    expect("SFBC through an Alamouti combiner", check_sfbc_alamouti(model.sfbc, sfbc_pairs, 2))
    expect("rotator phase against a cyclic shift", check_rotator(model_rotator, steps, inputs))
    for tags in mbsfn_symbols:
        expect("MBSFN symbol %d equalized from its own RS" % tags.symbol,
               check_mbsfn_equalization(carrier, tags, 3 + tags.symbol, carrier.mbsfn_id))

    print("each check on a wrong input")
    wrong_counts = [(T(0, 1, 1), 0, 800), (T(0, 0, 7), 0, 1128)]
    unequal = [(x0, (x0[0] ^ 2, x0[1])) for x0, _ in pairs[:20]]

    def sfbc_without_minus(x0, x1, i):
        y0, y1 = model.sfbc(x0, x1, i)
        return y0, (x1[0], x1[1]) if i % 2 == 0 else y1

    expect("data counts reject a wrong count", check_data_counts(wrong_counts), must_fail=True)
    expect("c_init check rejects a wrong figure", check_crs_c_init([(T(0, 0, 4), 0, 8193)]), must_fail=True)
    expect("gold check rejects a shifted c_init", check_gold([8193], offset=1), must_fail=True)
    expect("CDD check rejects unequal layers", check_cdd_equal_layers(unequal), must_fail=True)
    expect("SFBC check rejects y1 = conj(x1)", check_sfbc_alamouti(sfbc_without_minus, sfbc_pairs, 2), must_fail=True)
    expect("rotator check rejects a phase without the DC gap",
           check_rotator(rotator_without_dc_gap, steps[:1], inputs[:1]), must_fail=True)
    expect("MBSFN check rejects a wrong MBSFN_ID",
           check_mbsfn_equalization(carrier, mbsfn_symbols[0], 5, carrier.mbsfn_id + 1), must_fail=True)

    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
