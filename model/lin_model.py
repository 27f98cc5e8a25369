from dataclasses import dataclass

N = 1024

# STATUS BITS
FADE_S = 1 << 0
FADE_M = 1 << 1
FADE_L = 1 << 2
START_FADE = 1 << 3
SHORT_SWEEP = 1 << 4
EXTRA_SAMPLES = 1 << 5
OVERRUN = 1 << 6
AXIS_RANGE = 1 << 7
GRID_RANGE = 1 << 8

# REGISTER OFFSETS
REG_CTRL = 0x04
REG_R_MS = 0x08
REG_R_LM = 0x0C
REG_MAG_MIN = 0x10
REG_GRID_OFFSET = 0x14
REG_GRID_STEP = 0x18
REG_OUT_LEN = 0x1C


@dataclass
class Config:
    enable: int = 0
    r_ms: int = 0x40000
    r_lm: int = 0x40000
    mag_min: int = 0x40
    grid_offset: int = 0
    grid_step: int = 0x10000
    out_len: int = 0x400

    def writes(self):
        return [
            (REG_R_MS, self.r_ms & 0xFFFFFF),
            (REG_R_LM, self.r_lm & 0xFFFFFF),
            (REG_MAG_MIN, self.mag_min & 0x3FFF),
            (REG_GRID_OFFSET, self.grid_offset & 0xFFFFFFFF),
            (REG_GRID_STEP, self.grid_step & 0xFFFFFFFF),
            (REG_OUT_LEN, self.out_len & 0x7FF),
            (REG_CTRL, self.enable & 1),
        ]


# WIDTH HELPERS
def wrap(value, width, signed=True):
    value &= (1 << width) - 1
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def wrap32(value):
    return wrap(value, 32)


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


# TRUNCATED MULTIPLIER
def dropped_max(a_w, b_w, cut):
    total = 0
    for column in range(cut):
        count = 0
        for i in range(min(a_w, column + 1)):
            if column - i < b_w:
                count += 1
        total += count << column
    return total


def correction(a_w, b_w, k, g=4):
    cut = k - g
    if cut <= 0:
        return 0
    step = 1 << cut
    return -(-dropped_max(a_w, b_w, cut) // step) * step


def kept_sum(a_u, b_u, cut):
    # rows of a_u from bit cut upwards are kept whole
    if cut <= 0:
        return a_u * b_u
    total = (a_u >> cut << cut) * b_u
    for i in range(cut):
        if (a_u >> i) & 1:
            total += (b_u >> (cut - i) << (cut - i)) << i
    return total


def mul_trunc(a, b, a_w, b_w, k, g=4, a_signed=False, b_signed=False, corr=None):
    if a_signed:
        assert -(1 << (a_w - 1)) <= a < (1 << (a_w - 1))
        a_u = a + (1 << (a_w - 1))
    else:
        assert 0 <= a < (1 << a_w)
        a_u = a
    if b_signed:
        assert -(1 << (b_w - 1)) <= b < (1 << (b_w - 1))
        b_u = b + (1 << (b_w - 1))
    else:
        assert 0 <= b < (1 << b_w)
        b_u = b

    total = kept_sum(a_u, b_u, k - g)

    # exact offset rows
    if a_signed and b_signed:
        total += -(b_u << (a_w - 1)) - (a_u << (b_w - 1)) + (1 << (a_w + b_w - 2))
    elif a_signed:
        total += -(b_u << (a_w - 1))
    elif b_signed:
        total += -(a_u << (b_w - 1))

    if corr is None:
        corr = correction(a_w, b_w, k, g)
    return (total + corr) >> k


def mulu(a, b, a_w, b_w, k):
    return mul_trunc(a, b, a_w, b_w, k)


def muls(a, b, a_w, b_w, k):
    return mul_trunc(a, b, a_w, b_w, k, a_signed=True)


def mulss(a, b, a_w, b_w, k):
    return mul_trunc(a, b, a_w, b_w, k, a_signed=True, b_signed=True)


# CORDIC
ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
        163, 81, 41, 20, 10, 5, 3, 1]


def cordic(i, q):
    x = i * 8
    y = q * 8

    # fold
    if x >= 0:
        z = 0
    elif y >= 0:
        x, y, z = y, -x, 1 << 16
    else:
        x, y, z = -y, x, 3 << 16

    for it in range(16):
        if y >= 0:
            x, y, z = x + (y >> it), y - (x >> it), z + ATAN[it]
        else:
            x, y, z = x - (y >> it), y + (x >> it), z - ATAN[it]
        x = wrap(x, 18)
        y = wrap(y, 18)
        z &= (1 << 18) - 1

    phase = ((z + 2) >> 2) & 0xFFFF
    mag = min(x >> 3, 16383)
    return phase, mag


# UNWRAP
class Unwrapper:
    def __init__(self, short=False):
        self.short = short
        self.u = 0
        self.q = 0
        self.e = 0

    def step(self, phase, first, faded=False):
        """Returns (U, repeated)."""
        if first:
            self.u = 0
            self.q = phase
            self.e = 0
            return self.u, False

        # short arm repeats its step below MAG_MIN
        if self.short and faded:
            self.u = wrap32(self.u + self.e)
            self.q = (self.q + self.e) & 0xFFFF
            return self.u, True

        d = wrap((phase - self.q) & 0xFFFF, 16)
        self.u = wrap32(self.u + d)
        self.q = phase
        self.e = d
        return self.u, False


# RESOLUTION
def round_turn(x):
    return (x + (1 << 15)) >> 16


def resolve(u_s, u_m, u_l, r_ms, r_lm, fade_m):
    """Returns (R_l, B_s, C_m, axis_range, R_m)."""
    # R1
    a_full = muls(u_s, r_ms, 32, 24, 16)
    a_s = wrap32(a_full)

    # R2
    k_m = round_turn(wrap32(a_s - u_m))
    r_m = wrap32(u_m + (k_m << 16))

    # R3
    b_full = muls(a_s, r_lm, 32, 24, 16)
    b_s = wrap32(b_full)
    c_m = wrap32(muls(r_m, r_lm, 32, 24, 16))

    # R4, a faded medium sample does not place the long count
    ref = b_s if fade_m else c_m
    k_l = round_turn(wrap32(ref - u_l))
    r_l = wrap32(u_l + (k_l << 16))

    limit = 1 << 30
    out_of_range = not (-limit <= a_full < limit and -limit <= b_full < limit)
    return r_l, b_s, c_m, out_of_range, r_m


# WEIGHTS
def _seed(j):
    den = 257 + 2 * j
    return ((1 << 25) + den) // (2 * den)


SEED = [_seed(j) for j in range(128)]


def ratio_product(r_ms, r_lm):
    a_c = min(r_ms, (1 << 20) - 1)
    b_c = min(r_lm, (1 << 20) - 1)
    return a_c, b_c, wrap(mulu(a_c, b_c, 20, 20, 16), 24, False)


def weights(m_s, m_m, m_l, r_ms, r_lm, mag_min, detail=None):
    """Returns (w_s, w_m), each unsigned Q1.16."""
    a_c, _, ab = ratio_product(r_ms, r_lm)

    # W1
    e_m = wrap(mulu(m_m, a_c, 14, 20, 12), 22, False)
    e_l = wrap(mulu(m_l, ab, 14, 24, 12), 26, False)

    # W2
    v_s = m_s * m_s
    v_m = wrap(mulu(e_m, e_m, 22, 22, 8), 36, False)
    v_l = wrap(mulu(e_l, e_l, 26, 26, 8), 44, False)
    if m_s < mag_min:
        v_s = 0
    if m_m < mag_min:
        v_m = 0
    if m_l < mag_min:
        v_l = 0

    # W3
    s = v_s + v_m + v_l
    assert s < 1 << 45

    # W4 normalize
    z = 45 - s.bit_length()
    shift = min(z, 44)
    mask45 = (1 << 45) - 1
    s_n = (s << shift) & mask45
    x = s_n >> 29
    n_s = ((v_s << shift) & mask45) >> 27
    n_m = ((v_m << shift) & mask45) >> 27

    # W5 seed
    y0 = SEED[(x >> 8) & 0x7F]
    t0 = wrap(mulu(x, y0, 16, 16, 14), 18, False)

    # W6 Newton step
    t1 = ((1 << 18) - t0) & ((1 << 18) - 1)
    y1 = wrap(mulu(y0, t1, 16, 18, 17), 16, False)

    # W7
    w_s = wrap(mulu(n_s, y1, 18, 16, 17), 17, False)
    w_m = wrap(mulu(n_m, y1, 18, 16, 17), 17, False)
    if s == 0:
        w_s = 0
        w_m = 0

    if detail is not None:
        detail.update(v_s=v_s, v_m=v_m, v_l=v_l, s=s, x=x, y0=y0, y1=y1)
    return w_s, w_m


# COMBINER
def combine(r_l, b_s, c_m, w_s, w_m):
    d_s = wrap32(b_s - r_l)
    d_m = wrap32(c_m - r_l)
    f_s = wrap32(muls(d_s, w_s, 32, 17, 16))
    f_m = wrap32(muls(d_m, w_m, 32, 17, 16))
    return wrap32(r_l + f_s + f_m)


# ONE SWEEP ON THE WRITE SIDE
def meas_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def sweep(samples, cfg, trace=None):
    """samples: up to 1,024 tuples (s_i, s_q, m_i, m_q, l_i, l_q, meas_i, meas_q).
    Returns (axis, meas words, status bits set)."""
    arms = [Unwrapper(short=True), Unwrapper(), Unwrapper()]
    axis = []
    meas = []
    status = 0

    for n, sample in enumerate(samples):
        sample = [int(v) for v in sample]
        first = n == 0
        phases = []
        mags = []
        for arm in range(3):
            p, m = cordic(sample[2 * arm], sample[2 * arm + 1])
            phases.append(p)
            mags.append(m)
        faded = [m < cfg.mag_min for m in mags]

        # events
        if first and any(faded):
            status |= START_FADE
        if not first:
            if faded[0]:
                status |= FADE_S
            if faded[1]:
                status |= FADE_M
            if faded[2]:
                status |= FADE_L

        u = [arms[arm].step(phases[arm], first, faded[arm])[0] for arm in range(3)]
        r_l, b_s, c_m, out_of_range, r_m = resolve(u[0], u[1], u[2], cfg.r_ms, cfg.r_lm, faded[1])
        if out_of_range:
            status |= AXIS_RANGE
        w_s, w_m = weights(mags[0], mags[1], mags[2], cfg.r_ms, cfg.r_lm, cfg.mag_min)
        p = combine(r_l, b_s, c_m, w_s, w_m)

        axis.append(p)
        meas.append(meas_word(sample[6], sample[7]))
        if trace is not None:
            trace.append(dict(phase=phases, mag=mags, u=u, r_m=r_m, r_l=r_l, b_s=b_s,
                              c_m=c_m, w_s=w_s, w_m=w_m, p=p))
    return axis, meas, status


# RESAMPLER
def out_length(out_len):
    value = out_len & 0x7FF
    return min(max(value, 1), N)


def walk(axis, cfg, stats=None):
    """Returns ([(j, target, j_limited)], walk cycles)."""
    length = out_length(cfg.out_len)
    step = cfg.grid_step & 0xFFFFFFFF
    target = wrap32(cfg.grid_offset)

    def below(t, x):
        return True if x > N - 1 else t < axis[x]

    emits = []
    i = 0
    cycles = 0
    while len(emits) < length:
        cycles += 1
        if below(target, i + 1):
            j = i
        elif below(target, i + 2):
            j = i + 1
        elif below(target, i + 3):
            j = i + 2
        else:
            i += 2
            if stats is not None:
                key = "lead" if not emits else "gaps"
                stats[key] = stats.get(key, 0) + 1
            continue
        limited = j > N - 2
        j = min(j, N - 2)
        emits.append((j, target, limited))
        i = j
        target = wrap32(target + step)
    return emits, cycles


def frac(num, den):
    """Returns (mu, clamped)."""
    if den <= 0 or num < 0:
        return 0, True
    if num >= den:
        return 65535, True

    # restoring division, one quotient bit per stage
    rem = num
    mu = 0
    for _ in range(16):
        rem <<= 1
        mu <<= 1
        if rem >= den:
            rem -= den
            mu |= 1
    return mu, False


def nodes(taps):
    low = (taps - 1) // 2
    return [m - low for m in range(taps)]


def lagrange_constants(taps):
    xs = nodes(taps)
    consts = []
    for m in range(taps):
        prod = 1
        for n in range(taps):
            if n != m:
                prod *= xs[m] - xs[n]
        # no ties occur for these node sets
        consts.append(round((1 << 16) / prod))
    return consts


def mul24(a, b):
    return wrap(mulss(a, b, 24, 24, 16), 24)


def lagrange(mu, taps):
    xs = nodes(taps)
    consts = lagrange_constants(taps)
    f = [mu - (x << 16) for x in xs]

    # prefix and suffix products
    pre = [None] * taps
    suf = [None] * taps
    pre[1] = f[0]
    for m in range(2, taps):
        pre[m] = mul24(pre[m - 1], f[m - 1])
    suf[taps - 2] = f[taps - 1]
    for m in range(taps - 3, -1, -1):
        suf[m] = mul24(suf[m + 1], f[m + 1])

    g = [None] * taps
    g[0] = suf[0]
    g[taps - 1] = pre[taps - 1]
    for m in range(1, taps - 1):
        g[m] = mul24(pre[m], suf[m])

    return [mul24(g[m], consts[m]) for m in range(taps)]


def interp(weights_l, taps_i, taps_q):
    s_i = sum(w * v for w, v in zip(weights_l, taps_i))
    s_q = sum(w * v for w, v in zip(weights_l, taps_q))
    out_i = sat((s_i + (1 << 11)) >> 12, 16)
    out_q = sat((s_q + (1 << 11)) >> 12, 16)
    return out_i, out_q


def resample(axis, meas, cfg, taps=4, detail=None):
    """Returns (output words, GRID_RANGE flag)."""
    assert 2 <= taps <= 6
    assert len(axis) == N and len(meas) == N
    emits, _ = walk(axis, cfg)
    xs = nodes(taps)
    words = []
    grid_range = False

    for j, target, limited in emits:
        num = wrap32(target - axis[j])
        den = wrap32(axis[j + 1] - axis[j])
        mu, clamped = frac(num, den)

        index = [j + x for x in xs]
        tap_clamped = any(x < 0 or x > N - 1 for x in index)
        index = [min(max(x, 0), N - 1) for x in index]
        taps_i = [wrap(meas[x] >> 16, 16) for x in index]
        taps_q = [wrap(meas[x], 16) for x in index]

        out_i, out_q = interp(lagrange(mu, taps), taps_i, taps_q)
        words.append(meas_word(out_i, out_q))
        if limited or clamped or tap_clamped:
            grid_range = True
        if detail is not None:
            detail.append(dict(j=j, target=target, mu=mu, range=limited or clamped or tap_clamped))
    return words, grid_range


# STREAM OF INPUT CYCLES
@dataclass
class StreamResult:
    sweeps: list          # (first cycle, last cycle, axis, meas, frame words, status)
    status: int
    short_sweeps: int
    start_fades: int
    extra_sweeps: int

    @property
    def frames(self):
        return [s[4] for s in self.sweeps]


def stream(cycles, cfg, taps=4):
    """cycles: list of (valid, sweep_start, 8 samples). Configuration is constant.
    Returns the sweeps that complete, their frames and the status the stream must set.
    Overrun depends on the resampler's timing and is left to the testbench."""
    status = 0
    short_sweeps = 0
    start_fades = 0
    extra_sweeps = 0
    done = []

    running = False
    samples = []
    first_cycle = 0
    extra_seen = False

    def close_partial():
        nonlocal status, start_fades
        _, _, st = sweep(samples, cfg)
        status |= st
        if st & START_FADE:
            start_fades += 1

    for cycle, (valid, start, data) in enumerate(cycles):
        if not valid:
            continue

        if start:
            if not cfg.enable:
                continue
            if running and len(samples) < N:
                status |= SHORT_SWEEP
                short_sweeps += 1
                close_partial()
            running = True
            samples = [tuple(data)]
            first_cycle = cycle
            extra_seen = False
        elif running and len(samples) < N:
            samples.append(tuple(data))
        elif running:
            if not extra_seen:
                status |= EXTRA_SAMPLES
                extra_sweeps += 1
                extra_seen = True
            continue
        else:
            continue

        if len(samples) == N:
            axis, meas, st = sweep(samples, cfg)
            status |= st
            if st & START_FADE:
                start_fades += 1
            else:
                words, grid_range = resample(axis, meas, cfg, taps)
                if grid_range:
                    st |= GRID_RANGE
                    status |= GRID_RANGE
                done.append((first_cycle, cycle, axis, meas, words, st))

    # a sweep still running at the end leaves its events
    if running and len(samples) < N:
        close_partial()

    return StreamResult(done, status, short_sweeps, start_fades, extra_sweeps)
