#!/usr/bin/env python3
"""Self-tests of the reference model: python3 model/test_model.py [--self-check-bad]"""

import math
import os
import random
import sys
from decimal import Decimal, getcontext

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import yasp_model as model

getcontext().prec = 50
RECIP = 268435


# Exact references for the float-built constants

def decimal_pi():
    def atan_inverse(x):
        x = Decimal(x)
        term = 1 / x
        total = term
        square = x * x
        k = 1
        while True:
            term /= -square
            step = term / (2 * k + 1)
            if abs(step) < Decimal(10) ** -45:
                return total
            total += step
            k += 1

    return 4 * (4 * atan_inverse(5) - atan_inverse(239))


def decimal_sin(angle):
    total = Decimal(0)
    term = angle
    k = 1
    while abs(term) > Decimal(10) ** -45:
        total += term
        term *= -angle * angle / ((k + 1) * (k + 2))
        k += 2
    return total


def decimal_atan(x):
    if x == 1:
        return decimal_pi() / 4
    total = Decimal(0)
    term = x
    k = 0
    while abs(term) > Decimal(10) ** -45:
        total += term / (2 * k + 1)
        term *= -x * x
        k += 1
    return total


def round_half_up(value):
    return int((value + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))


# Synthetic scans

def sine_points(amp, theta_turns, offset, count=512, step=312.5, start=1000, recip_true=RECIP,
                recip_model=None, noise=0.0, seed=0):
    """Points whose channels follow amp * cos(phase - theta) in the model's own phase."""
    rng = random.Random(seed)
    points = []
    for k in range(count):
        pos = round(start + k * step) & model.MASK32
        turns = model.signed(pos - start, 32) * recip_true / 2 ** 32
        samples = []
        for ch in range(8):
            multiple = 1 if ch < 4 else 3
            value = offset + amp * math.cos(2 * math.pi * (multiple * turns - theta_turns))
            samples.append(max(-32767, min(32767, round(value + rng.gauss(0, noise)))))
        points.append((pos, samples))
    return points


def config(passes=4, ref_ch=0, amp_min=64, period=RECIP, corr_en=True):
    return {"passes": passes, "ref_ch": ref_ch, "amp_min": amp_min, "period": period,
            "corr_en": corr_en, "scan_len": 512}


def phase_error(measured, truth):
    return model.signed(measured - truth, 16)


# Checks, each fed one wrong input when bad is set

def check_table(bad):
    failures = []
    table = list(model.TABLE)
    if bad:
        table[300] = 32768
    if max(table) != 32767:
        failures.append("largest entry %d" % max(table))
    values = set()
    for ph in range(65536):
        values.update(model.cos_sin(ph, table))
    if -32768 in values or max(abs(v) for v in values) > 32767:
        failures.append("a cosine or sine reaches -32768")
    largest = max(abs(a * b) for a in table for b in table)
    if largest >= 1 << 30:
        failures.append("table product %d reaches 2^30" % largest)
    if max(table) * 32767 >= 1 << 30:
        failures.append("table times sample reaches 2^30")
    if 256 * 32767 * 32767 >= 1 << 39:
        failures.append("a half-scan sum can pass 40 bits")
    return failures


def check_constants(bad):
    failures = []
    pi = decimal_pi()
    table = list(model.TABLE)
    if bad:
        table[17] += 1
    for i in range(512):
        exact = round_half_up(32767 * decimal_sin(pi / 2 * (Decimal(i) + Decimal("0.5")) / 512))
        if table[i] != exact:
            failures.append("T[%d] = %d, exact %d" % (i, table[i], exact))
    for i in range(16):
        exact = round_half_up(decimal_atan(Decimal(2) ** -i) / (2 * pi) * 65536)
        if model.ATAN[i] != exact:
            failures.append("ATAN[%d] = %d, exact %d" % (i, model.ATAN[i], exact))
    gain_square = Decimal(1)
    for i in range(16):
        gain_square *= 1 + Decimal(2) ** (-2 * i)
    exact = round_half_up(32767 * 65536 / gain_square.sqrt())
    if model.KINV != exact:
        failures.append("KINV %d, exact %d" % (model.KINV, exact))
    return failures


def check_interpolate(bad):
    failures = []

    def wrapping(pm, p0, p1, p2, t):
        return model.signed(model.interpolate_raw(pm, p0, p1, p2, t), 16), False

    interpolate = wrapping if bad else model.interpolate
    examples = [
        ((20000, 32767, 32767, 20000, 2048), (32767, True)),
        ((-20000, -32768, -32768, -20000, 2048), (-32767, True)),
        ((0, -32768, 0, 0, 0), (-32767, True)),
        ((5, -7, 100, 3, 0), (-7, False)),
        ((-300, 0, 300, 600, 1024), (75, False)),
        ((1000, 2000, 3000, 4000, 4095), (3000, False)),
        ((0, 0, 1000, 0, 2048), (563, False)),
    ]
    for taps, expected in examples:
        got = interpolate(*taps)
        if got != expected:
            failures.append("interpolate%s = %s, expected %s" % (taps, got, expected))
    if model.interpolate_raw(20000, 32767, 32767, 20000, 2048) != 34363:
        failures.append("R8 example before saturation is not 34363")

    rng = random.Random(5)
    for _ in range(20000):
        taps = [rng.randint(-16000, 16000) for _ in range(4)]
        t = rng.randrange(4096)
        u = t / 4096
        pm, p0, p1, p2 = taps
        cubic = p0 + 0.5 * u * ((p1 - pm) + u * ((2 * pm - 5 * p0 + 4 * p1 - p2)
                                                 + u * (-pm + 3 * p0 - 3 * p1 + p2)))
        y, _ = interpolate(*taps, t)
        if abs(y - cubic) > 1.5:
            failures.append("interpolate%s = %d, Catmull-Rom %.2f" % (tuple(taps + [t]), y, cubic))
            break
    return failures


def check_cordic(bad):
    failures = []
    rng = random.Random(7)
    cases = [(1 << 22) - 1, -(1 << 22)]
    vectors = [(u, v) for u in cases for v in cases]
    vectors += [(rng.randint(-(1 << 22), (1 << 22) - 1), rng.randint(-(1 << 22), (1 << 22) - 1))
                for _ in range(5000)]
    for u, v in vectors:
        theta, mag = model.cordic_vector(u, v)
        truth = math.atan2(-v if bad else v, u) / (2 * math.pi) * 65536
        if abs((theta - truth + 32768) % 65536 - 32768) > 4:
            failures.append("cordic(%d, %d) theta %d, atan2 %.1f" % (u, v, theta, truth))
            break
        if abs(mag - model.cordic_gain() * math.hypot(u, v)) > 16:
            failures.append("cordic(%d, %d) magnitude %d" % (u, v, mag))
            break
        if max(abs(mag), 1) >= 1 << 24:
            failures.append("cordic(%d, %d) near the 25-bit limit" % (u, v))
            break
    return failures


def check_solve(bad):
    failures = []
    settings = [(10000, 0.10, 300), (30000, 0.40, -1000), (100, 0.75, 20), (2500, 0.999, 0),
                (16000, 0.5, 5000), (64, 0.26, -32), (32000, 0.0, 0)]
    for amp, theta_turns, offset in settings:
        for count, step in ((512, 311.37), (37, 297.1), (64, 2011.3)):
            points = sine_points(amp, theta_turns, offset, count=count, step=step)
            sums = model.accumulate(points, points[0][0], RECIP)
            truth_theta = round(theta_turns * 65536) & model.MASK16
            if bad:
                truth_theta = (truth_theta + 40) & model.MASK16
            # Sample rounding limits small amplitudes, and 37 points cover
            # less than a period, which costs conditioning.
            several_periods = count >= 64
            amp_limit = 3 + (0 if several_periods else amp // 1000)
            phase_limit = 5 + 1000 // amp + (0 if several_periods else 3)
            for ch in (0, 4):
                singular, theta, got_amp = model.solve(model.channel_sums(sums, ch))
                if singular:
                    failures.append("noiseless fit singular (amp %d, %d points)" % (amp, count))
                    continue
                if abs(got_amp - amp) > amp_limit or abs(phase_error(theta, truth_theta)) > phase_limit:
                    failures.append("amp %d theta %d: got %d, %d (%d points, channel %d)"
                                    % (amp, truth_theta, got_amp, theta, count, ch))
    return failures


def check_singular(bad):
    failures = []
    scans = {
        "one point": sine_points(10000, 0.1, 0, count=1),
        "two points": sine_points(10000, 0.1, 0, count=2),
        "still stage": sine_points(10000, 0.1, 0, count=64, step=0.0),
        "three close phases": sine_points(10000, 0.1, 0, count=3, step=1.0),
    }
    if bad:
        scans["moving stage"] = sine_points(10000, 0.1, 0, count=64)
    for name, points in scans.items():
        sums = model.accumulate(points, points[len(points) // 2][0], RECIP)
        singular, theta, amp = model.solve(model.channel_sums(sums, 0))
        if not singular or theta or amp:
            failures.append("%s not singular" % name)
        result = model.fit(points, config())
        if result["info"] >> 8:
            failures.append("%s reports a valid channel" % name)
        if result["pos"] != [result["ref"]] * 8:
            failures.append("%s positions are not the reference" % name)
        if not result["info"] & model.INFO_SINGULAR:
            failures.append("%s has no singular flag" % name)

    dark = sine_points(0, 0.1, 200, count=128, noise=3.0)
    result = model.fit(dark, config())
    if result["info"] & 0x3F != (model.INFO_AMPLITUDE | 1):
        failures.append("dark reference gives info %04x" % result["info"])
    empty = model.fit([], config())
    if empty["info"] != 0:
        failures.append("empty scan gives info %04x" % empty["info"])
    return failures


def check_correction(bad):
    failures = []
    for error in (0.01, -0.02, 0.04):
        recip_true = round(RECIP * (1 + error))
        points = sine_points(8000, 0.3, 100, recip_true=recip_true, noise=2.0, seed=3)
        trace = []
        result = model.fit(points, config(corr_en=not bad), trace=trace)
        if result["info"] & 0xFF != 4:
            failures.append("error %.2f: info %04x" % (error, result["info"]))
        if abs(result["period"] - recip_true) > 3:
            failures.append("error %.2f: recip %d, mark %d" % (error, result["period"], recip_true))
        if not bad and abs(trace[-1][1] - recip_true) > abs(trace[0][1] - recip_true) // 100:
            failures.append("error %.2f: passes %s" % (error, trace))

    far = sine_points(8000, 0.3, 100, recip_true=round(RECIP * 1.08))
    result = model.fit(far, config())
    if not result["info"] & model.INFO_CORRECTION or result["period"] != RECIP:
        failures.append("8 %% error gives info %04x recip %d" % (result["info"], result["period"]))
    return failures


def check_near_wrap(bad):
    failures = []
    saved = model.phase

    def absolute_phase(pos, ref, recip):
        ph1 = ((pos * recip) & model.MASK32) >> 16
        return ph1, (3 * ph1) & model.MASK16

    if bad:
        model.phase = absolute_phase
    try:
        base = sine_points(9000, 0.2, 50, count=256, noise=3.0, seed=9)
        for shift in ((1 << 31) - 41000, 0x80000000, 0xDEADBEEF):
            moved = [((pos + shift) & model.MASK32, samples) for pos, samples in base]
            near = model.fit(base, config())
            far = model.fit(moved, config())
            if far["ref"] != (near["ref"] + shift) & model.MASK32:
                failures.append("shift %08x: reference not shifted" % shift)
            if far["phase"] != near["phase"] or far["amp"] != near["amp"] or far["period"] != near["period"]:
                failures.append("shift %08x: phase or amplitude changed" % shift)
            expected = [(p + shift) & model.MASK32 for p in near["pos"]]
            if far["pos"] != expected:
                failures.append("shift %08x: positions not shifted exactly" % shift)
    finally:
        model.phase = saved
    return failures


def check_link(bad):
    failures = []
    rng = random.Random(4)
    adc = [[rng.randint(-2000, 2000) for _ in range(8)] for _ in range(80)]
    offset = 4
    s0 = 0xFFFA
    frames = [(1000 + 300 * j, (((s0 + offset + 2 * j) & 0xF) << 12) | 0x800) for j in range(30)]
    link_config = {"scan_len": 10}

    clean = model.scan_link(link_config, s0, adc, frames, offset, [])
    if [s["dropped"] for s in clean] != [0, 0, 0]:
        failures.append("clean link drops points")

    for kind in (model.EVENT_ADC_A_MALFORMED, model.EVENT_ADC_B_MISSING):
        for lost in (21, 22, 31):
            scans = model.scan_link(link_config, s0, adc, frames, offset, [(kind, lost)])
            written = {p[0] for s in scans for p in s["points"]}
            dropped = {1000 + 300 * j for j in range(30) if 1000 + 300 * j not in written}
            window = range(lost - 1, lost + 3) if bad else range(lost - 2, lost + 2)
            expected = {1000 + 300 * j for j in range(30) if offset + 2 * j in window}
            if dropped != expected:
                failures.append("lost sample %d drops %s" % (lost, sorted(dropped)))

    scans = model.scan_link(link_config, s0, adc, frames, offset, [(model.EVENT_POS_MALFORMED, 4)])
    if len(scans) != 2 or scans[0]["points"][-1][0] != frames[10][0] or scans[0]["dropped"]:
        failures.append("malformed position frame not skipped")
    return failures


CHECKS = [check_table, check_constants, check_interpolate, check_cordic, check_solve,
          check_singular, check_correction, check_near_wrap, check_link]


def main():
    bad = "--self-check-bad" in sys.argv[1:]
    broken = 0
    for check in CHECKS:
        try:
            failures = check(bad)
        except AssertionError as error:
            failures = ["assertion: %s" % error]
        name = check.__name__[len("check_"):]
        if bad:
            status = "detected" if failures else "MISSED"
            broken += not failures
        else:
            status = "FAIL" if failures else "pass"
            broken += bool(failures)
        print("%-12s %s" % (name, status))
        for failure in failures[:3]:
            print("    " + failure)
    if broken:
        print("%d check(s) %s" % (broken, "missed their bad input" if bad else "failed"))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
