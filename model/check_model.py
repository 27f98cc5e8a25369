import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lin_model as lm  # noqa: E402
import gen_cases as gc  # noqa: E402

# budgets, in the unit named
AXIS_VS_DOUBLE = 2.0 ** -10     # long turns, same ADC words through a double-precision datapath
AXIS_VS_TRUE = 0.02             # long turns, noisy ADC words against the noise-free long-arm phase
WEIGHT_NORM_ULPS = 6            # 2^-16, sum and reciprocal, against v_i / S of the model's own v
WEIGHT_ULPS = 40                # 2^-16, against v_i / (v_s + v_m + v_l) from exact magnitudes and ratios

# Normalization: x keeps 16 bits of S (2 units), y1 is within 1.5 units and n_s / x is below 2
# (3 units), n_s and the last product add 1.5 units.
# e_m and e_l keep 1/16 of a magnitude LSB, so at m = 64 and a ratio of 1.0 a square is off by up
# to 2/1024 relative, which moves a weight near one half by up to 32 units.
OUTPUT_LSB = 2.0                # 1/16 ADC LSB, against double-precision Lagrange at the exact fraction

failures = []


def check(name, ok, text):
    print("%-6s %-34s %s" % ("ok" if ok else "FAIL", name, text))
    if not ok:
        failures.append(name)


# TABLES
def check_tables():
    atan = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18) for i in range(16)]
    check("cordic angle table", atan == lm.ATAN, "A_i against atan(2^-i)")
    seed = [int(math.floor(2 ** 23 / (128 + j + 0.5) + 0.5)) for j in range(128)]
    check("reciprocal seed table", seed == lm.SEED, "SEED[0] %d, SEED[127] %d" % (lm.SEED[0], lm.SEED[127]))


# TRUNCATED MULTIPLIER
MULTIPLIERS = [
    # name, a width, b width, K, a signed, b signed
    ("R1 R3 MULS 32x24 K16", 32, 24, 16, True, False),
    ("ab MULU 20x20 K16", 20, 20, 16, False, False),
    ("W1 e_m MULU 14x20 K12", 14, 20, 12, False, False),
    ("W1 e_l MULU 14x24 K12", 14, 24, 12, False, False),
    ("W2 v_m MULU 22x22 K8", 22, 22, 8, False, False),
    ("W2 v_l MULU 26x26 K8", 26, 26, 8, False, False),
    ("W5 t0 MULU 16x16 K14", 16, 16, 14, False, False),
    ("W6 y1 MULU 16x18 K17", 16, 18, 17, False, False),
    ("W7 w MULU 18x16 K17", 18, 16, 17, False, False),
    ("C2 MULS 32x17 K16", 32, 17, 16, True, False),
    ("Lagrange MULSS 24x24 K16", 24, 24, 16, True, True),
]


def operand(rng, width, signed):
    kind = rng.random()
    if signed:
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    else:
        low, high = 0, (1 << width) - 1
    if kind < 0.05:
        return low
    if kind < 0.10:
        return high
    if kind < 0.20:
        # dense low bits stress the dropped columns
        return max(low, min(high, (rng.randint(low, high) | ((1 << (width // 2)) - 1))))
    return rng.randint(low, high)


def faithful_errors(spec, trials, corr=None, seed=7):
    _, a_w, b_w, k, a_s, b_s = spec
    rng = random.Random(seed)
    bad = 0
    worst = 0.0
    for _ in range(trials):
        a = operand(rng, a_w, a_s)
        b = operand(rng, b_w, b_s)
        r = lm.mul_trunc(a, b, a_w, b_w, k, a_signed=a_s, b_signed=b_s, corr=corr)
        exact = a * b
        # faithful: (r - 1) 2^K < a b < (r + 1) 2^K
        if not ((r - 1) << k) < exact < ((r + 1) << k):
            bad += 1
        worst = max(worst, abs(r - exact / 2.0 ** k))
    return bad, worst


def check_multipliers(trials=20000):
    for spec in MULTIPLIERS:
        bad, worst = faithful_errors(spec, trials)
        corr = lm.correction(spec[1], spec[2], spec[3])
        check(spec[0], bad == 0, "C = %d, worst |err| %.4f ulp, %d of %d unfaithful"
              % (corr, worst, bad, trials))


def array_product(a, b, a_w, b_w, k, a_s, b_s, g=4):
    # partial-product bits one by one, as the array is built
    a_u = a + (1 << (a_w - 1)) if a_s else a
    b_u = b + (1 << (b_w - 1)) if b_s else b
    total = 0
    dropped = 0
    for i in range(a_w):
        for j in range(b_w):
            if i + j >= k - g:
                total += (((a_u >> i) & 1) & ((b_u >> j) & 1)) << (i + j)
            else:
                dropped += 1 << (i + j)
    if a_s:
        total -= b_u << (a_w - 1)
    if b_s:
        total -= a_u << (b_w - 1)
    if a_s and b_s:
        total += 1 << (a_w + b_w - 2)
    step = 1 << (k - g)
    corr = -(-dropped // step) * step
    return (total + corr) >> k


def check_bit_array(trials=300):
    rng = random.Random(3)
    bad = 0
    for spec in MULTIPLIERS:
        _, a_w, b_w, k, a_s, b_s = spec
        for _ in range(trials):
            a = operand(rng, a_w, a_s)
            b = operand(rng, b_w, b_s)
            if lm.mul_trunc(a, b, a_w, b_w, k, a_signed=a_s, b_signed=b_s) != \
                    array_product(a, b, a_w, b_w, k, a_s, b_s):
                bad += 1
    check("multiplier against bit array", bad == 0,
          "%d of %d products differ from the bit-by-bit array" % (bad, trials * len(MULTIPLIERS)))


def check_wrong_constant(trials=20000):
    # a correction of 0 must be caught by the same check
    spec = MULTIPLIERS[0]
    bad, worst = faithful_errors(spec, trials, corr=0)
    check("wrong constant C = 0 is caught", bad > 0, "%s: worst |err| %.4f ulp, %d of %d unfaithful"
          % (spec[0], worst, bad, trials))


# WEIGHTS
def check_reciprocal():
    over = 0
    worst = 0.0
    largest = 0
    for x in range(1 << 15, 1 << 16):
        y0 = lm.SEED[(x >> 8) & 0x7F]
        t0 = lm.wrap(lm.mulu(x, y0, 16, 16, 14), 18, False)
        t1 = ((1 << 18) - t0) & ((1 << 18) - 1)
        y1_full = lm.mulu(y0, t1, 16, 18, 17)
        exact = 2.0 ** 31 / x
        largest = max(largest, y1_full)
        if y1_full > exact:
            over += 1
        worst = max(worst, abs(y1_full - exact))
    check("Newton reciprocal y1", largest < 1 << 16,
          "all 32,768 x: worst |y1 - 1/x| %.3f ulp, largest y1 %d, y1 above 1/x for %d x"
          % (worst, largest, over))


def check_weights(trials=20000):
    rng = random.Random(11)
    worst = 0.0
    worst_norm = 0.0
    worst_sum = 0
    for k in range(trials):
        r_ms = rng.randint(1 << 16, (16 << 16) - 1)
        r_lm = rng.randint(1 << 16, (16 << 16) - 1)
        mag_min = 64
        if k % 2:
            mags = [rng.choice([rng.randint(0, 63), rng.randint(64, 4769), rng.randint(64, 400)])
                    for _ in range(3)]
        else:
            # small medium magnitude at a weight near one half, where e_m's 1/16 step shows most
            m_m = rng.randint(64, 128)
            mags = [max(64, int(m_m * r_ms / 65536)), m_m, rng.randint(0, 63)]
        detail = {}
        w_s, w_m = lm.weights(*mags, r_ms, r_lm, mag_min, detail)
        a = r_ms / 65536
        b = r_lm / 65536
        v = [mags[0] ** 2, (mags[1] * a) ** 2, (mags[2] * a * b) ** 2]
        v = [vi if m >= mag_min else 0.0 for vi, m in zip(v, mags)]
        total = sum(v)
        if total == 0:
            continue
        worst = max(worst, abs(w_s - v[0] / total * 65536), abs(w_m - v[1] / total * 65536))
        norm = [detail["v_s"] / detail["s"] * 65536, detail["v_m"] / detail["s"] * 65536]
        worst_norm = max(worst_norm, abs(w_s - norm[0]), abs(w_m - norm[1]))
        worst_sum = max(worst_sum, w_s + w_m)
    check("weights normalization", worst_norm < WEIGHT_NORM_ULPS,
          "worst |w - v/S| %.3f ulp of 2^-16 from the model's own v (budget %d)"
          % (worst_norm, WEIGHT_NORM_ULPS))
    check("weights against exact", worst < WEIGHT_ULPS,
          "worst |w - v/S| %.3f ulp of 2^-16 from exact magnitudes and ratios (budget %d), "
          "largest w_s + w_m %d" % (worst, WEIGHT_ULPS, worst_sum))


# PHASE AXIS
def double_axis(samples, cfg, trace):
    """Same algorithm in double precision on the same ADC words, with the model's fade decisions."""
    a = cfg.r_ms / 65536
    b = cfg.r_lm / 65536
    out = []
    u = [0.0, 0.0, 0.0]
    prev = [0.0, 0.0, 0.0]
    step = 0.0
    for n, (row, tr) in enumerate(zip(samples, trace)):
        faded = [m < cfg.mag_min for m in tr["mag"]]
        phase = [(math.atan2(row[2 * k + 1], row[2 * k]) / (2 * math.pi)) % 1 for k in range(3)]
        mag = [math.hypot(row[2 * k], row[2 * k + 1]) for k in range(3)]
        if n == 0:
            u = [0.0, 0.0, 0.0]
            prev = phase[:]
            step = 0.0
        else:
            for k in range(3):
                if k == 0 and faded[0]:
                    u[0] += step
                    prev[0] = (prev[0] + step) % 1
                    continue
                d = ((phase[k] - prev[k] + 0.5) % 1) - 0.5
                u[k] += d
                prev[k] = phase[k]
                if k == 0:
                    step = d
        a_s = a * u[0]
        r_m = u[1] + math.floor(a_s - u[1] + 0.5)
        b_s = b * a_s
        c_m = b * r_m
        ref = b_s if faded[1] else c_m
        r_l = u[2] + math.floor(ref - u[2] + 0.5)
        v = [mag[0] ** 2, (mag[1] * a) ** 2, (mag[2] * a * b) ** 2]
        v = [0.0 if f else vi for vi, f in zip(v, faded)]
        total = sum(v)
        w = [0.0, 0.0] if total == 0 else [v[0] / total, v[1] / total]
        out.append(r_l + w[0] * (b_s - r_l) + w[1] * (c_m - r_l))
    return np.array(out)


def axis_errors(samples, truth, cfg, skip=()):
    trace = []
    axis, _, status = lm.sweep(samples, cfg, trace)
    model = np.array(axis) / 65536.0
    ref = double_axis(samples, cfg, trace)
    keep = np.ones(len(axis), bool)
    keep[list(skip)] = False
    vs_double = np.abs(model - ref)[keep].max()
    vs_true = np.abs(model - truth)[keep].max()
    return vs_double, vs_true, status, model


def check_axis():
    rng = np.random.default_rng(5)
    configs = [("4.0 / 4.0", 4.0, 4.0, 0.15), ("6.25 / 3.5", 6.25, 3.5, 0.12),
               ("8.0 / 8.0", 8.0, 8.0, 0.20), ("16.0 / 16.0", 15.99, 15.99, 0.05)]
    for name, r_ms, r_lm, rate in configs:
        cfg = lm.Config(enable=1, r_ms=gc.ratio(r_ms), r_lm=gc.ratio(r_lm))
        worst_double = 0.0
        worst_true = 0.0
        for _ in range(4):
            thetas = gc.near_half_thetas(rng, cfg)
            samples, truth = gc.synth_sweep(rng, cfg, rate=rate, thetas=thetas)
            vs_double, vs_true, status, _ = axis_errors(samples, truth, cfg)
            worst_double = max(worst_double, vs_double)
            worst_true = max(worst_true, vs_true)
            assert status == 0
        check("axis r_ms r_lm " + name,
              worst_double < AXIS_VS_DOUBLE and worst_true < AXIS_VS_TRUE,
              "vs double %.2e, vs true %.2e long turns (4 sweeps, start phases near 0.5)"
              % (worst_double, worst_true))


def check_fades():
    rng = np.random.default_rng(9)
    cfg = lm.Config(enable=1, r_ms=gc.ratio(8.0), r_lm=gc.ratio(8.0))

    # short arm 0.10 turn per sample, one faded sample reading +0.35 turn
    samples, truth = gc.synth_sweep(rng, cfg, rate=0.10, faults=[(300, 0, 25, 0.35)])
    _, _, status, model = axis_errors(samples, truth, cfg)
    err = np.abs(model - truth)
    check("short fade +0.35 turn", status == lm.FADE_S and err[301:].max() < AXIS_VS_TRUE,
          "error at the faded sample %.2e, next sample %.2e, rest %.2e long turns"
          % (err[300], err[301], err[302:].max()))

    # medium arm faded one sample reading 0.4 turn high
    samples, truth = gc.synth_sweep(rng, cfg, rate=0.10, faults=[(600, 1, 25, 0.40)])
    _, _, status, model = axis_errors(samples, truth, cfg)
    err = np.abs(model - truth)
    check("medium fade +0.4 turn", status == lm.FADE_M and err.max() < AXIS_VS_TRUE,
          "error at the faded sample %.2e, whole sweep %.2e long turns" % (err[600], err.max()))

    # the same medium fade without the rule slips the long count
    cfg_trace = []
    lm.sweep(samples, cfg, cfg_trace)
    t = cfg_trace[600]
    k_l = lm.round_turn(lm.wrap32(t["c_m"] - t["u"][2]))
    slip = (lm.wrap32(t["u"][2] + (k_l << 16)) - t["r_l"]) >> 16
    print("       without the medium rule the long count at sample 600 would move by %d turns" % slip)

    # zeroed short samples
    zeros = [(n, 0, 0, 0.0) for n in (200, 201, 202, 203, 204, 517, 700)]
    samples, truth = gc.synth_sweep(rng, cfg, rate=0.10, faults=zeros)
    vs_double, vs_true, status, _ = axis_errors(samples, truth, cfg)
    check("zeroed short samples", status == lm.FADE_S and vs_true < AXIS_VS_TRUE,
          "vs double %.2e, vs true %.2e long turns" % (vs_double, vs_true))


def check_range():
    rng = np.random.default_rng(13)
    cfg = lm.Config(enable=1, r_ms=gc.ratio(8.0), r_lm=gc.ratio(8.0))
    inside, truth = gc.synth_sweep(rng, cfg, total=(2 ** 14 - 48) / 64, bend=0.2, wobble=0.08)
    _, vs_true, status, model = axis_errors(inside, truth, cfg)
    check("range top, inside", status == 0 and vs_true < AXIS_VS_TRUE,
          "axis ends at %.1f long turns, vs true %.2e, status 0x%03x" % (model[-1], vs_true, status))
    beyond, truth = gc.synth_sweep(rng, cfg, total=(2 ** 14 + 160) / 64, bend=0.2, wobble=0.08)
    _, _, status, model = axis_errors(beyond, truth, cfg)
    check("range beyond", status == lm.AXIS_RANGE,
          "axis ends at %.1f long turns, status 0x%03x" % (model[-1], status))


# RESAMPLER
def check_resampler():
    rng = np.random.default_rng(17)
    cfg = lm.Config(enable=1, r_ms=gc.ratio(4.0), r_lm=gc.ratio(4.0))
    samples, _ = gc.synth_sweep(rng, cfg)
    axis, meas, _ = lm.sweep(samples, cfg)
    cfg.grid_offset, cfg.grid_step = gc.choose_grid([axis], 64, lm.N)
    m_i = np.array([lm.wrap(w >> 16, 16) for w in meas], float)
    m_q = np.array([lm.wrap(w, 16) for w in meas], float)

    for taps in range(2, 7):
        detail = []
        words, _ = lm.resample(axis, meas, cfg, taps, detail)
        xs = lm.nodes(taps)
        worst = 0.0
        for word, d in zip(words, detail):
            if d["range"]:
                continue
            j = d["j"]
            mu = (d["target"] - axis[j]) / (axis[j + 1] - axis[j])
            weights = []
            for m in range(taps):
                value = 1.0
                for n in range(taps):
                    if n != m:
                        value *= (mu - xs[n]) / (xs[m] - xs[n])
                weights.append(value)
            index = [j + x for x in xs]
            exact_i = sum(w * m_i[x] for w, x in zip(weights, index)) * 16
            exact_q = sum(w * m_q[x] for w, x in zip(weights, index)) * 16
            worst = max(worst, abs(lm.wrap(word >> 16, 16) - exact_i), abs(lm.wrap(word, 16) - exact_q))
        check("resampler TAPS %d" % taps, worst < OUTPUT_LSB,
              "worst |out - exact| %.3f LSB of 1/16 ADC LSB over %d outputs" % (worst, len(words)))


def check_walk():
    # one output per cycle once the lead-in is done
    rng = np.random.default_rng(19)
    cfg = lm.Config(enable=1, r_ms=gc.ratio(4.0), r_lm=gc.ratio(4.0))
    axes = [lm.sweep(gc.synth_sweep(rng, cfg)[0], cfg)[0] for _ in range(3)]
    cfg.grid_offset, cfg.grid_step = gc.choose_grid(axes, 64, lm.N)
    worst = 0
    for axis in axes:
        emits, cycles = lm.walk(axis, cfg)
        lead = emits[0][0] // 2
        worst = max(worst, cycles - lead - len(emits))
    check("walk one output per cycle", worst <= 1, "cycles beyond lead-in and outputs: %d" % worst)


def main():
    check_tables()
    check_multipliers()
    check_bit_array()
    check_wrong_constant()
    check_reciprocal()
    check_weights()
    check_axis()
    check_fades()
    check_range()
    check_resampler()
    check_walk()
    print("model check %s" % ("FAILED: " + ", ".join(failures) if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
