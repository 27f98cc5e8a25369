import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lin_model as lm  # noqa: E402

N = lm.N
RETRACE = 64
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

META_WORDS = [
    "stimulus lines (stim.hex, one per clk cycle)",
    "expected output words (expect.hex)",
    "register writes (config.hex)",
    "frames expected",
    "STATUS bits that must be set at the end (OVERRUN excluded, the testbench owns it)",
    "TAPS of the expected stream",
    "DISCARDS expected (SHORT_SWEEP count in [15:0], OVERRUN count 0 in [31:16])",
    "FAULTS expected (START_FADE count in [15:0], EXTRA_SAMPLES count in [31:16])",
]


def ratio(value):
    return int(round(value * 65536))


# SWEEP SIGNALS
def synth_sweep(rng, cfg, rate=0.15, bend=0.35, wobble=0.12, total=None, thetas=None,
                amps=(1500, 1300, 1100), noise=2.0, dip=None, faults=(), exact=(), count=N):
    """Returns (samples as count x 8 ints, true long phase from sample 0 in long turns)."""
    r_ms = cfg.r_ms / 65536
    r_lm = cfg.r_lm / 65536
    t = np.arange(count) / N

    # nonlinear chirp, short-arm turns per sample
    psi = rng.uniform(0, 2 * math.pi)
    freq = rng.uniform(1.2, 2.2)
    steps = 1 + bend * ((2 * t - 1) ** 2 - 1 / 3) + wobble * np.sin(2 * math.pi * freq * t + psi)
    if dip is not None:
        start, length, level = dip
        steps[start:start + length] = level
    if total is not None:
        steps *= total / steps[:N - 1].sum()
    else:
        steps *= rate
    assert np.abs(steps).max() < 0.45
    short_rel = np.concatenate(([0.0], np.cumsum(steps[:-1])))

    if thetas is None:
        thetas = rng.uniform(0, 1, 3)
    rel = [short_rel, short_rel * r_ms, short_rel * r_ms * r_lm]

    out = np.zeros((count, 8))
    for arm in range(3):
        level = amps[arm] * (1 + 0.15 * np.sin(2 * math.pi * rng.uniform(0.3, 0.9) * t
                                              + rng.uniform(0, 2 * math.pi)))
        angle = 2 * math.pi * (rel[arm] + thetas[arm])
        out[:, 2 * arm] = level * np.cos(angle)
        out[:, 2 * arm + 1] = level * np.sin(angle)

    # measurement channel, two targets on the long-arm scale
    tone = np.zeros(count, dtype=complex)
    for gain, rho in ((700, rng.uniform(0.02, 0.05)), (300, rng.uniform(0.07, 0.12))):
        tone += gain * np.exp(2j * math.pi * (rho * rel[2] + rng.uniform(0, 1)))
    out[:, 6] = tone.real
    out[:, 7] = tone.imag

    out += rng.normal(0, noise, out.shape)

    # faded samples: (index, arm, amplitude, phase offset in turns)
    for index, arm, amplitude, offset in faults:
        angle = 2 * math.pi * (rel[arm][index] + thetas[arm] + offset)
        out[index, 2 * arm] = amplitude * math.cos(angle)
        out[index, 2 * arm + 1] = amplitude * math.sin(angle)

    samples = np.clip(np.round(out), -2048, 2047).astype(int)

    # samples at an exact CORDIC magnitude: (index, arm, magnitude)
    for index, arm, magnitude in exact:
        angle = rel[arm][index] + thetas[arm]
        samples[index, 2 * arm:2 * arm + 2] = exact_vector(magnitude, angle)
    return samples, rel[2]


def exact_vector(magnitude, angle):
    """I and Q whose CORDIC magnitude is exactly magnitude, nearest in phase to angle (turns)."""
    radius = magnitude / 1.6468
    centre_i = radius * math.cos(2 * math.pi * angle)
    centre_q = radius * math.sin(2 * math.pi * angle)
    best = None
    for i in range(int(centre_i) - 3, int(centre_i) + 4):
        for q in range(int(centre_q) - 3, int(centre_q) + 4):
            phase, mag = lm.cordic(i, q)
            if mag != magnitude:
                continue
            error = abs((phase / 65536 - angle + 0.5) % 1 - 0.5)
            if best is None or error < best[0]:
                best = (error, i, q)
    assert best is not None and best[0] < 0.01, (magnitude, angle, best)
    return best[1], best[2]


# STIMULUS STREAM
class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []

    def idle(self, count, start=False):
        for _ in range(count):
            junk = [int(v) for v in self.rng.integers(-2048, 2048, 8)]
            self.cycles.append((0, 1 if start else 0, junk))

    def samples(self, samples, first_start=True, gap=0.0):
        for n, row in enumerate(samples):
            if n > 0 and gap > 0:
                while self.rng.uniform() < gap:
                    self.idle(1)
            self.cycles.append((1, 1 if (n == 0 and first_start) else 0, [int(v) for v in row]))


# GRID CHOICE
def choose_grid(axes, lead, length, span=2, step_scale=1.0):
    """Offset at sample lead of the earliest sweep, step so each grid step spans at most
    span samples and the grid ends before the last taps."""
    offset = min(axis[lead] for axis in axes)
    step_two = min(min(axis[n + span] - axis[n] for n in range(lead, N - span)) for axis in axes)
    step_fit = min((axis[N - 3] - offset) // (length - 1) for axis in axes)
    step = int(min(step_two * 0.97, step_fit) * step_scale)
    assert step > 0
    return offset, step


# CASES
def case_workload(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(4.0), r_lm=ratio(4.0))
    sweeps = [synth_sweep(rng, cfg) for _ in range(4)]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps]
    # largest lead-in that fits 1,088 cycles: start-up 6 cycles up to 3 taps, 7 above
    lead = 118 if taps <= 3 else 116
    cfg.grid_offset, cfg.grid_step = choose_grid(axes, lead, N)
    st = Stream(rng)
    for samples, _ in sweeps:
        st.samples(samples)
        st.idle(RETRACE)
    notes = ["four back-to-back sweeps of 1,024 samples and 64 idle cycles, fft_ready high",
             "r_ms 4.0, r_lm 4.0, short arm about 0.15 turn per sample"]
    return cfg, st, sweeps, notes


def case_ready(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(4.0), r_lm=ratio(4.0))
    sweeps = [synth_sweep(rng, cfg, rate=0.14) for _ in range(2)]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps]
    cfg.grid_offset, cfg.grid_step = choose_grid(axes, 40, N)
    st = Stream(rng)
    st.samples(sweeps[0][0])
    st.idle(2200)
    st.samples(sweeps[1][0])
    st.idle(RETRACE)
    notes = ["two sweeps 2,200 idle cycles apart for a toggling fft_ready",
             "the first frame is free of overruns while fft_ready is high at least 40% of the time"]
    return cfg, st, sweeps, notes


def case_fades(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(8.0), r_lm=ratio(8.0))
    plans = [
        # short fade reading +0.35 turn, medium fade reading +0.4 turn, long fade
        dict(faults=[(300, 0, 25, 0.35), (600, 1, 25, 0.40), (800, 2, 20, 0.21)]),
        # zero-magnitude short samples
        dict(faults=[(n, 0, 0, 0.0) for n in (200, 201, 202, 203, 204, 517, 700)]),
        # faded sample 0, the sweep is discarded
        dict(faults=[(0, 0, 0, 0.0)]),
        dict(faults=[]),
    ]
    sweeps = [synth_sweep(rng, cfg, rate=0.10, **plan) for plan in plans]
    axes = [lm.sweep(s, cfg)[0] for k, (s, _) in enumerate(sweeps) if k != 2]
    cfg.grid_offset, cfg.grid_step = choose_grid(axes, 48, N)
    st = Stream(rng)
    for samples, _ in sweeps:
        st.samples(samples)
        st.idle(RETRACE)
    notes = ["r_ms 8.0, r_lm 8.0, short arm about 0.10 turn per sample",
             "sweep 0: short sample 300 faded reading +0.35 turn, medium sample 600 faded reading "
             "+0.4 turn, long sample 800 faded",
             "sweep 1: short samples 200 to 204, 517 and 700 at zero",
             "sweep 2: short sample 0 at zero, discarded (START_FADE)",
             "sweep 3: clean"]
    return cfg, st, [sweeps[0], sweeps[1], sweeps[3]], notes


def near_half_thetas(rng, cfg):
    r_ms = cfg.r_ms / 65536
    r_lm = cfg.r_lm / 65536
    theta_s = rng.uniform(0, 1)
    theta_m = (r_ms * theta_s - 0.5 + rng.uniform(-0.02, 0.02)) % 1
    theta_l = (r_lm * theta_m - 0.5 + rng.uniform(-0.02, 0.02)) % 1
    return (theta_s, theta_m, theta_l)


def case_phases(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(6.25), r_lm=ratio(3.5), out_len=0x7FF)
    thetas = [(0.300, 0.375, 0.8125), near_half_thetas(rng, cfg), near_half_thetas(rng, cfg)]
    sweeps = [synth_sweep(rng, cfg, rate=0.12, thetas=th) for th in thetas]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps]
    cfg.grid_offset, cfg.grid_step = choose_grid(axes, 48, N)
    st = Stream(rng)
    for samples, _ in sweeps:
        st.samples(samples)
        st.idle(RETRACE)
    notes = ["r_ms 6.25, r_lm 3.5, OUT_LEN 0x7FF (acts as 1,024)",
             "start phases (short, medium, long) in turns: "
             + "; ".join("%.4f %.4f %.4f" % th for th in thetas),
             "r_ms theta_s - theta_m and r_lm theta_m - theta_l lie within 0.02 of one half"]
    return cfg, st, sweeps, notes


def case_range(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(8.0), r_lm=ratio(8.0))
    inside = (2 ** 14 - 48) / 64
    beyond = (2 ** 14 + 160) / 64
    sweeps = [synth_sweep(rng, cfg, total=inside, bend=0.2, wobble=0.08),
              synth_sweep(rng, cfg, total=beyond, bend=0.2, wobble=0.08)]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps]
    cfg.grid_offset, cfg.grid_step = choose_grid(axes, 48, N)
    st = Stream(rng)
    for samples, _ in sweeps:
        st.samples(samples)
        st.idle(RETRACE)
    notes = ["r_ms 8.0, r_lm 8.0",
             "sweep 0 ends at %.3f short turns (%.1f long turns), inside the range" % (inside, inside * 64),
             "sweep 1 ends at %.3f short turns (%.1f long turns), sets AXIS_RANGE" % (beyond, beyond * 64)]
    return cfg, st, sweeps, notes


def case_errors(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(4.0), r_lm=ratio(4.0))
    sweeps = [synth_sweep(rng, cfg, count=500), synth_sweep(rng, cfg), synth_sweep(rng, cfg)]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps[1:]]
    cfg.grid_offset, cfg.grid_step = choose_grid(axes, 40, N)
    st = Stream(rng)

    # samples before the first sweep start are dropped silently
    st.samples(sweeps[1][0][:5], first_start=False)
    st.idle(3)

    # short sweep with a sweep start that has no valid
    st.samples(sweeps[0][0][:250])
    st.idle(1, start=True)
    st.samples(sweeps[0][0][250:], first_start=False)
    st.idle(20)

    # full sweep and extra samples
    st.samples(sweeps[1][0])
    st.samples(sweeps[2][0][:10], first_start=False)
    st.idle(RETRACE)

    # sweep with gaps in adc_valid
    st.samples(sweeps[2][0], gap=0.15)
    st.idle(RETRACE)
    notes = ["5 valid samples before the first sweep start (dropped, no status)",
             "a 500-sample sweep with an adc_sweep_start without adc_valid at sample 250, "
             "cut by the next sweep start (SHORT_SWEEP)",
             "a full sweep followed by 10 extra valid samples (EXTRA_SAMPLES, counted once)",
             "a full sweep with random gaps in adc_valid"]
    return cfg, st, [sweeps[1], sweeps[2]], notes


def case_edges(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(4.0), r_lm=ratio(4.0), out_len=700)
    sweeps = [synth_sweep(rng, cfg, rate=0.12, dip=(1019, 5, -0.3)),
              synth_sweep(rng, cfg, rate=0.12, dip=(400, 8, -0.3))]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps]
    cfg.grid_offset = -3 * 65536 - 12345
    cfg.grid_step = int(min(axis[N - 1] for axis in axes) / 640)
    st = Stream(rng)
    for samples, _ in sweeps:
        st.samples(samples)
        st.idle(400)
    notes = ["OUT_LEN 700, GRID_OFFSET below P[0], the grid passes P[1023] after about 640 outputs",
             "sweep 0 runs backwards from sample 1019 to its end, so the targets beyond the end meet "
             "a falling last interval",
             "sweep 1 runs backwards for samples 400 to 407, so its axis is not monotonic",
             "the sweeps are 400 idle cycles apart, because the grid step spans up to three samples"]
    return cfg, st, sweeps, notes


def case_edges_len1(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(4.0), r_lm=ratio(4.0), out_len=1)
    sweeps = [synth_sweep(rng, cfg) for _ in range(2)]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps]
    cfg.grid_offset = min(axis[501] for axis in axes) + 1000
    st = Stream(rng)
    for samples, _ in sweeps:
        st.samples(samples)
        st.idle(RETRACE)
    notes = ["OUT_LEN 1, one target near sample 500 in each frame"]
    return cfg, st, sweeps, notes


def case_thresholds(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(4.0), r_lm=ratio(4.0), mag_min=64)
    # every arm meets MAG_MIN exactly and just above it, sample 0 included, and never falls below
    exact = [(0, 1, 64), (0, 2, 65)]
    for arm, base in ((0, 100), (1, 300), (2, 500)):
        exact += [(base + k, arm, 64 + k) for k in range(4)]
        exact += [(base + 100, arm, 64), (base + 101, arm, 64)]
    sweeps = [synth_sweep(rng, cfg, rate=0.12, exact=exact)]
    axes = [lm.sweep(s, cfg)[0] for s, _ in sweeps]
    cfg.grid_offset, cfg.grid_step = choose_grid(axes, 40, N)
    st = Stream(rng)
    for samples, _ in sweeps:
        st.samples(samples)
        st.idle(RETRACE)
    notes = ["MAG_MIN 64; CORDIC magnitudes of exactly 64 to 67 on each arm, and 64 on the medium and "
             "65 on the long arm at sample 0",
             "no sample is below MAG_MIN, so no fade bit may be set"]
    return cfg, st, sweeps, notes


def case_lead_in(rng, taps):
    cfg = lm.Config(enable=1, r_ms=ratio(4.0), r_lm=ratio(4.0), mag_min=64)
    samples, truth = synth_sweep(rng, cfg, rate=0.02)
    axis = lm.sweep(samples, cfg)[0]

    # Samples N - 2 and N - 1 of the measurement lie far apart, so that a target beyond P[N-1]
    # interpolated from the wrong pair of samples comes out one LSB off.
    samples[N - 2, 6] = -1800
    samples[N - 1, 6] = 1800

    # largest lead-in that fits 1,088 cycles, as in case_workload
    last = 119 if taps <= 3 else 117
    cfg.grid_offset = (axis[last - 2] + axis[last]) // 2
    cfg.grid_step = min(axis[n + 2] - axis[n] for n in range(N - 2)) - 1
    stats = {}
    emits, _ = lm.walk(axis, cfg, stats)
    assert stats["lead"] == (last - 3) // 2, stats
    beyond = sum(1 for _, _, limited in emits if limited)

    # three copies of the sweep give three frames with this lead-in
    st = Stream(rng)
    for _ in range(3):
        st.samples(samples)
        st.idle(RETRACE)
    notes = ["three back-to-back copies of one sweep of 1,024 samples, each followed by 64 idle cycles",
             "r_ms 4.0, r_lm 4.0, MAG_MIN 64, short arm about 0.02 turn per sample",
             "GRID_OFFSET half way between P[%d] and P[%d], so every frame has the largest lead-in "
             "of %d walk cycles" % (last - 2, last, stats["lead"]),
             "GRID_STEP one below the smallest P[n+2] - P[n], so the last %d targets lie beyond "
             "P[1023] and set GRID_RANGE" % beyond,
             "measurement I of samples 1,022 and 1,023 is -1,800 and 1,800"]
    return cfg, st, [(samples, truth)] * 3, notes


CASES = {
    "workload": case_workload,
    "ready": case_ready,
    "fades": case_fades,
    "phases": case_phases,
    "range": case_range,
    "errors": case_errors,
    "edges": case_edges,
    "edges_len1": case_edges_len1,
    "thresholds": case_thresholds,
    "lead_in": case_lead_in,
}


# FILE WRITERS
def stim_line(valid, start, data):
    word = (valid << 97) | (start << 96)
    for k, value in enumerate(data):
        word |= (value & 0xFFF) << (12 * (7 - k))
    return "%025x" % word


def write_case(name, taps, out_dir, seed):
    rng = np.random.default_rng(seed)
    cfg, st, sweeps, notes = CASES[name](rng, taps)
    result = lm.stream(st.cycles, cfg, taps)
    frames = result.frames

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "stim.hex"), "w") as f:
        for valid, start, data in st.cycles:
            f.write(stim_line(valid, start, data) + "\n")

    expect_lines = 0
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        for words in frames:
            for k, word in enumerate(words):
                last = 1 if k == len(words) - 1 else 0
                f.write("%09x\n" % ((last << 32) | word))
                expect_lines += 1

    writes = cfg.writes()
    with open(os.path.join(folder, "config.hex"), "w") as f:
        for address, data in writes:
            f.write("%02x%08x\n" % (address, data))

    discards = min(result.short_sweeps, 0xFFFF)
    faults = min(result.start_fades, 0xFFFF) | (min(result.extra_sweeps, 0xFFFF) << 16)
    meta = [len(st.cycles), expect_lines, len(writes), len(frames), result.status, taps,
            discards, faults]
    with open(os.path.join(folder, "meta.hex"), "w") as f:
        for word in meta:
            f.write("%08x\n" % word)

    # axis against the true long-arm phase, and the walk per frame
    assert len(result.sweeps) == len(sweeps)
    walk_cycles = []
    axis_errors = []
    for (_, _, axis, _, _, _), (_, truth) in zip(result.sweeps, sweeps):
        stats = {}
        walk_cycles.append(lm.walk(axis, cfg, stats)[1])
        assert name in ("edges", "edges_len1") or stats.get("gaps", 0) == 0, stats
        axis_errors.append(float(np.abs(np.array(axis) / 65536.0 - truth).max()))
    assert max(axis_errors) < 0.02, axis_errors

    with open(os.path.join(folder, "meta.txt"), "w") as f:
        f.write("Generated by model/gen_cases.py; regenerate rather than edit.\n\n")
        for note in notes:
            f.write(note + "\n")
        f.write("\nmeta.hex words:\n")
        for k, (text, word) in enumerate(zip(META_WORDS, meta)):
            f.write("  [%d] 0x%08x  %s\n" % (k, word, text))
        f.write("\nconfig.hex writes {address, data}, applied in order before the stimulus:\n")
        for address, data in writes:
            f.write("  0x%02x 0x%08x\n" % (address, data))
        f.write("\nstim.hex: {2'b00, valid, sweep_start, ref_s_i, ref_s_q, ref_m_i, ref_m_q, "
                "ref_l_i, ref_l_q, meas_i, meas_q}\n")
        f.write("expect.hex: {3'b000, last, data[31:0]}\n")
        f.write("\nframes: %d\n" % len(frames))
        for k, (first, last, _, _, _, status) in enumerate(result.sweeps):
            f.write("  frame %d: sweep on stimulus lines %d to %d, status 0x%03x, walk %d cycles "
                    "(lead-in and outputs), axis within %.1e long turns of the true phase\n"
                    % (k, first, last, status, walk_cycles[k], axis_errors[k]))

    for file_name in os.listdir(folder):
        assert os.path.getsize(os.path.join(folder, file_name)) < 1 << 20, file_name
    return cfg, result, axis_errors, walk_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    for name in args.cases:
        seed = 1000 + list(CASES).index(name)
        cfg, result, axis_errors, walk_cycles = write_case(name, args.taps, args.out, seed)
        print("%-11s frames %d  status 0x%03x  discards %d  start fades %d  extras %d  walk %s  axis %.1e"
              % (name, len(result.frames), result.status, result.short_sweeps,
                 result.start_fades, result.extra_sweeps, walk_cycles, max(axis_errors)))


if __name__ == "__main__":
    main()
