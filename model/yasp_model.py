"""Bit-exact reference model of the Yurimaguas-ASP resampler and fit engine."""

import math

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
SUM_BITS = 40
CORDIC_BITS = 25
RECIP_MIN = 1 << 17

RES_FIRST = 0x20
RES_LAST = 0x53
RES_WORDS = RES_LAST - RES_FIRST + 1

INFO_SINGULAR = 1 << 3
INFO_AMPLITUDE = 1 << 4
INFO_CORRECTION = 1 << 5


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitlen(value):
    assert value >= 0
    return value.bit_length()


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


# Constant tables

def sine_table():
    return [math.floor(32767 * math.sin(math.pi / 2 * (i + 0.5) / 512) + 0.5) for i in range(512)]


def atan_table():
    return [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5) for i in range(16)]


def cordic_gain():
    gain = 1.0
    for i in range(16):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain


def cordic_kinv():
    return math.floor(32767 * 65536 / cordic_gain() + 0.5)


TABLE = sine_table()
ATAN = atan_table()
KINV = cordic_kinv()


# Configuration decode

def decode_scan_len(word):
    length = word & 0x3FF
    if length == 0 or length > 512:
        return 512
    return length


def decode_passes(word):
    passes = word & 0x7
    return min(4, max(1, passes))


def decode_period(low, high):
    return max(RECIP_MIN, ((high & MASK16) << 16) | (low & MASK16))


# Interpolator

def interpolate_raw(pm, p0, p1, p2, t):
    c1 = p1 - pm
    c2 = 2 * pm - 5 * p0 + 4 * p1 - p2
    c3 = -pm + 3 * p0 - 3 * p1 + p2
    acc = c3
    acc = ((acc * t) >> 12) + c2
    acc = ((acc * t) >> 12) + c1
    acc = ((acc * t) >> 12) + 2 * p0
    return (acc + 1) >> 1


def interpolate(pm, p0, p1, p2, t):
    assert 0 <= t < 4096
    y = interpolate_raw(pm, p0, p1, p2, t)
    if y > 32767:
        return 32767, True
    if y < -32767:
        return -32767, True
    return y, False


# Phase and table

def phase(pos, ref, recip):
    dpos = signed(pos - ref, 32)
    ph1 = ((dpos * recip) & MASK32) >> 16
    ph3 = (3 * ph1) & MASK16
    return ph1, ph3


def cos_sin(ph, table=TABLE):
    quadrant = (ph >> 14) & 3
    index = (ph >> 5) & 511
    direct = table[index]
    mirror = table[511 - index]
    if quadrant == 0:
        return mirror, direct
    if quadrant == 1:
        return -direct, mirror
    if quadrant == 2:
        return -mirror, -direct
    return direct, -mirror


# Sums of one pass

BASIS_KEYS = ("n", "Sc", "Ss", "Scc", "Sss", "Scs")
CHANNEL_KEYS = ("Sy", "Syc", "Sys")


def order_of(channel):
    return channel // 4


def check_sum(value):
    assert -(1 << (SUM_BITS - 1)) <= value < (1 << (SUM_BITS - 1)), "40-bit sum overflow"


def accumulate(points, ref, recip):
    """One pass over the written points. points: list of (pos, samples[8])."""
    count = len(points)
    split = count // 2
    basis = [[dict.fromkeys(BASIS_KEYS, 0) for half in range(2)] for order in range(2)]
    channel = [[dict.fromkeys(CHANNEL_KEYS, 0) for half in range(2)] for ch in range(8)]

    for k, (pos, samples) in enumerate(points):
        half = 0 if k < split else 1
        phases = phase(pos, ref, recip)
        for order in range(2):
            c, s = cos_sin(phases[order])
            sums = basis[order][half]
            sums["n"] += 1
            sums["Sc"] += c
            sums["Ss"] += s
            sums["Scc"] += c * c
            sums["Sss"] += s * s
            sums["Scs"] += c * s
            for ch in range(4 * order, 4 * order + 4):
                y = samples[ch]
                sums_y = channel[ch][half]
                sums_y["Sy"] += y
                sums_y["Syc"] += y * c
                sums_y["Sys"] += y * s

    for table in (basis, channel):
        for per_half in table:
            for sums in per_half:
                for value in sums.values():
                    check_sum(value)

    span = 0
    if count:
        span = signed(signed(points[-1][0] - ref, 32) - signed(points[0][0] - ref, 32), 32)
    return {"basis": basis, "channel": channel, "span": span}


def channel_sums(pass_sums, ch, half=None):
    """Solver input of one channel: one half, or both halves added (half None)."""
    order = order_of(ch)
    halves = (0, 1) if half is None else (half,)
    sums = dict.fromkeys(BASIS_KEYS + CHANNEL_KEYS, 0)
    for h in halves:
        for key in BASIS_KEYS:
            sums[key] += pass_sums["basis"][order][h][key]
        for key in CHANNEL_KEYS:
            sums[key] += pass_sums["channel"][ch][h][key]
    for value in sums.values():
        check_sum(value)
    return sums


# Solve

def cordic_vector(u, v):
    if u < 0:
        x, y, z = -u, -v, 0x8000
    else:
        x, y, z = u, v, 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = signed(x, CORDIC_BITS)
        y = signed(y, CORDIC_BITS)
        z &= MASK16
    return z, x


def solve_steps(sums):
    """Every intermediate value of one solve, for checking an implementation step by step."""
    n = sums["n"]
    Sc, Ss = sums["Sc"], sums["Ss"]
    Sy = sums["Sy"]
    A = n * (sums["Scc"] >> 8) - ((Sc * Sc) >> 8)
    B = n * (sums["Scs"] >> 8) - ((Sc * Ss) >> 8)
    C = n * (sums["Sss"] >> 8) - ((Ss * Ss) >> 8)
    P = n * (sums["Syc"] >> 8) - ((Sy * Sc) >> 8)
    Q = n * (sums["Sys"] >> 8) - ((Sy * Ss) >> 8)

    e1 = max(0, bitlen(max(abs(A), abs(B), abs(C))) - 23)
    a, b, c = A >> e1, B >> e1, C >> e1
    e2 = max(0, bitlen(max(abs(P), abs(Q))) - 23)
    p, q = P >> e2, Q >> e2

    D = a * c - b * b
    U = c * p - b * q
    V = a * q - b * p
    singular = n < 3 or a <= 0 or c <= 0 or D <= 0 or D < ((a * c) >> 8)

    e3 = max(0, bitlen(max(abs(U), abs(V))) - 22)
    u, v = U >> e3, V >> e3

    steps = dict(A=A, B=B, C=C, P=P, Q=Q, e1=e1, a=a, b=b, c=c, e2=e2, p=p, q=q,
                 D=D, U=U, V=V, e3=e3, u=u, v=v, singular=singular)
    if singular:
        steps.update(theta=0, amp=0, mag=None, num=None, e4=None, d=None, t=None)
        return steps

    theta, mag = cordic_vector(u, v)
    num = (mag * KINV) >> 16
    e4 = max(0, bitlen(D) - 24)
    d = D >> e4
    t = e3 + e2 - e1 - e4
    if t >= 0:
        amp = (num << t) // d
    else:
        amp = num // (d << -t)
    amp = min(65535, amp)
    steps.update(theta=theta, amp=amp, mag=mag, num=num, e4=e4, d=d, t=t)
    return steps


def solve(sums):
    steps = solve_steps(sums)
    return steps["singular"], steps["theta"], steps["amp"]


# Period correction and pass control

def period_correction(theta0, theta1, span, ref_ch, recip):
    """Returns (new recip, flagged)."""
    dphi = signed(theta1 - theta0, 16)
    if abs(dphi) > 16384 or span == 0:
        return recip, True
    multiple = 1 if order_of(ref_ch) == 0 else 3
    step = trunc_div(dphi * (1 << 17), multiple * span)
    updated = recip - step
    if updated < RECIP_MIN or updated >= (1 << 32):
        return recip, True
    return updated, False


def fit(points, config, dropped=0, saturated=0, trace=None):
    """Fit one scan. points: list of (pos, samples[8]) in address order.

    config holds passes (1..4), ref_ch, amp_min, period (clamped) and corr_en.
    Returns the result bank as a dict of named fields; bank_words() orders it.
    trace, if a list, receives (pass, recip used) for every pass run.
    """
    count = len(points)
    recip = config["period"]
    ref_ch = config["ref_ch"]
    amp_min = config["amp_min"]
    flags = 0
    result = {"points": count, "dropped": dropped, "saturated": saturated}

    if count == 0:
        result.update(info=0, period=recip, ref=0, amp=[0] * 8, phase=[0] * 8,
                      pos=[0] * 8, asym=[0] * 4)
        return result

    ref = points[count // 2][0] & MASK32
    passes_used = 0
    for pass_number in range(1, config["passes"] + 1):
        pass_sums = accumulate(points, ref, recip)
        passes_used = pass_number
        if trace is not None:
            trace.append((pass_number, recip))
        if pass_number == config["passes"] or not config["corr_en"]:
            break

        half0 = solve(channel_sums(pass_sums, ref_ch, 0))
        half1 = solve(channel_sums(pass_sums, ref_ch, 1))
        if half0[0] or half1[0]:
            flags |= INFO_SINGULAR
            break
        if half0[2] < amp_min or half1[2] < amp_min:
            flags |= INFO_AMPLITUDE
            break
        recip, flagged = period_correction(half0[1], half1[1], pass_sums["span"], ref_ch, recip)
        if flagged:
            flags |= INFO_CORRECTION
            break

    period1 = (1 << 48) // recip
    period3 = period1 // 3
    amps, thetas, positions = [], [], []
    valid_bits = 0
    for ch in range(8):
        singular, theta, amp = solve(channel_sums(pass_sums, ch))
        amps.append(amp)
        thetas.append(theta)
        if singular:
            positions.append(ref)
        else:
            period_k = period1 if order_of(ch) == 0 else period3
            positions.append((ref + ((signed(theta, 16) * period_k) >> 32)) & MASK32)
        if not singular and amp >= amp_min:
            valid_bits |= 1 << ch

    asym = [(thetas[4 + color] - 3 * thetas[color]) & MASK16 for color in range(4)]
    result.update(info=(valid_bits << 8) | flags | passes_used, period=recip, ref=ref,
                  amp=amps, phase=thetas, pos=positions, asym=asym)
    return result


def bank_words(result):
    """Registers 0x20 to 0x53 in address order."""
    words = [0] * RES_WORDS

    def put(address, value):
        words[address - RES_FIRST] = value & MASK16

    put(0x20, result["info"])
    put(0x21, result["points"] & 0x3FF)
    put(0x22, result["dropped"] & 0x3FF)
    put(0x23, result["saturated"] & 0x3FF)
    put(0x24, result["period"])
    put(0x25, result["period"] >> 16)
    put(0x26, result["ref"])
    put(0x27, result["ref"] >> 16)
    for ch in range(8):
        put(0x30 + 4 * ch, result["amp"][ch])
        put(0x31 + 4 * ch, result["phase"][ch])
        put(0x32 + 4 * ch, result["pos"][ch])
        put(0x33 + 4 * ch, result["pos"][ch] >> 16)
    for color in range(4):
        put(0x50 + color, result["asym"][color])
    return words


# Link level

EVENT_ADC_A_MALFORMED = 1
EVENT_ADC_B_MALFORMED = 2
EVENT_POS_MALFORMED = 3
EVENT_ADC_A_MISSING = 4
EVENT_ADC_B_MISSING = 5


def resolve_count(latch, newest):
    """Full sample count of a latch time from the newest valid count of an ADC."""
    d = signed((latch >> 12) - (newest & 0xF), 4)
    return (newest + d) & MASK16


def scan_link(config, s0, adc, pos_frames, offset, events):
    """Points written per scan under the testbench timing.

    adc: list of 8-tuples of signed samples, entry i is sample count s0 + i.
    pos_frames: list of (position, latch time); frame j latches at s0 + offset + 2j.
    Returns a list of scans, each {"points", "dropped", "saturated"}; a scan
    not completed by the frames sent is left out.
    """
    scan_len = config["scan_len"]
    lost = {0: set(), 1: set()}
    malformed_pos = set()
    for kind, arg in events:
        if kind in (EVENT_ADC_A_MALFORMED, EVENT_ADC_A_MISSING):
            lost[0].add(arg)
        elif kind in (EVENT_ADC_B_MALFORMED, EVENT_ADC_B_MISSING):
            lost[1].add(arg)
        elif kind == EVENT_POS_MALFORMED:
            malformed_pos.add(arg)
        else:
            raise ValueError("unknown event type %d" % kind)

    def delivered(link, index):
        return 0 <= index < len(adc) and index not in lost[link]

    # A lost or malformed ADC frame clears that history before the next sample
    # is stored, so a tap is usable exactly when it was delivered itself.
    def newest_valid(link, index):
        for i in range(index, max(-1, index - 8), -1):
            if delivered(link, i):
                return i
            if i in lost[link]:
                return None
        return None

    received = [j for j in range(len(pos_frames)) if j not in malformed_pos]
    scans = []
    for start in range(0, len(received) - scan_len + 1, scan_len):
        points = []
        saturated = 0
        for j in received[start:start + scan_len]:
            position, latch = pos_frames[j]
            index = offset + 2 * j
            newest = newest_valid(0, index)
            if newest is None:
                newest = newest_valid(1, index)
            if newest is None:
                continue
            count = resolve_count(latch, (s0 + newest) & MASK16)
            assert count == (s0 + index) & MASK16, "latch time does not resolve to its sample"
            taps = range(index - 1, index + 3)
            if not all(delivered(link, i) for link in (0, 1) for i in taps):
                continue
            fraction = latch & 0xFFF
            samples = []
            clipped = False
            for ch in range(8):
                y, sat = interpolate(*(adc[i][ch] for i in taps), fraction)
                samples.append(y)
                clipped |= sat
            saturated += clipped
            points.append((position & MASK32, samples))
        scans.append({"points": points, "dropped": scan_len - len(points), "saturated": saturated})
    return scans


def fit_config(words):
    """Fit configuration from the config.mem words."""
    return {
        "scan_len": decode_scan_len(words[0]),
        "passes": decode_passes(words[1]),
        "ref_ch": words[2] & 0x7,
        "amp_min": words[3] & MASK16,
        "period": decode_period(words[4], words[5]),
        "corr_en": bool(words[6] & 0x80),
    }


# Scan sets

FRAME_CYCLES = 23


def fitted_scans(scan_len, scan_count, fit_free, fit_done, write_latency=60):
    """Indices of the scans that get a set, for back-to-back scans of scan_len frames.

    A fit frees its set fit_free cycles after it takes it and commits its
    results fit_done cycles after it; the engine takes the oldest full set
    when idle. Time counts core cycles from the first position frame.
    """
    free_at = [0, 0]
    full = []
    previous = 1
    engine_idle_at = 0
    taken = []
    for k in range(scan_count):
        start = FRAME_CYCLES * scan_len * k
        end = FRAME_CYCLES * (scan_len * (k + 1) - 1) + write_latency

        # Fits that can start before this scan starts
        while full and max(engine_idle_at, full[0][0]) <= start:
            ready, fit_set = full.pop(0)
            begin = max(engine_idle_at, ready)
            free_at[fit_set] = begin + fit_free
            engine_idle_at = begin + fit_done

        def is_free(candidate):
            return free_at[candidate] <= start and all(s != candidate for _, s in full)

        choice = None
        if is_free(previous ^ 1):
            choice = previous ^ 1
        elif is_free(previous):
            choice = previous
        if choice is None:
            continue
        previous = choice
        free_at[choice] = float("inf")
        full.append((end, choice))
        taken.append(k)
    return taken
