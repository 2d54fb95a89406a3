#!/usr/bin/env python3
import cmath
import math
import os
import sys
import tempfile
import filecmp

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hqr_model as hqr  # noqa: E402
import gen_cases  # noqa: E402


# ROUNDING AND SATURATION

def test_rne_ties_to_even():
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((6, 2), 2), ((10, 2), 2),
             ((-10, 2), -2), ((11, 2), 3), ((-11, 2), -3), ((9, 2), 2), ((14, 2), 4),
             ((4096 * 3 + 2048, 12), 4), ((4096 * 4 + 2048, 12), 4), ((-2049, 12), -1),
             ((-2048, 12), 0), ((2047, 12), 0), ((1234, 0), 1234)]
    for (value, shift), expected in cases:
        assert hqr.rne(value, shift) == expected, (value, shift)


def test_rne_symmetric():
    rng = np.random.default_rng(3)
    for _ in range(2000):
        value = int(rng.integers(-2 ** 40, 2 ** 40))
        shift = int(rng.integers(1, 24))
        assert hqr.rne(-value, shift) == -hqr.rne(value, shift)
        assert abs(hqr.rne(value, shift) - value / 2 ** shift) <= 0.5


def test_saturation():
    assert hqr.sat16(32767) == 32767
    assert hqr.sat16(32768) == 32767
    assert hqr.sat16(-32768) == -32768
    assert hqr.sat16(-32769) == -32768
    assert hqr.sat24(2 ** 23) == 2 ** 23 - 1
    assert hqr.sat24(-2 ** 23 - 5) == -2 ** 23
    events = hqr.new_events()
    hqr.sat16(40000, events, "probe")
    hqr.sat16(100, events, "probe")
    assert events["probe"] == 1


# PIVOT CORDIC

def test_cordic_zero():
    assert hqr.cordic_pivot((0, 0)) == (0, 0, (16384, 0))


def test_cordic_axes_and_diagonals():
    expected = {
        (4096, 0): (262146, 2, (16384, 0)),
        (0, 4096): (262145, 2, (0, 16384)),
        (-4096, 0): (262146, 2, (-16384, 0)),
        (0, -4096): (262146, 2, (0, -16384)),
        (4096, 4096): (370729, 2, (11585, 11585)),
        (-4096, 4096): (370729, 2, (-11585, 11585)),
        (-4096, -4096): (370729, 2, (-11585, -11585)),
        (4096, -4096): (370729, 2, (11585, -11585)),
        (1, 1): (370729, 14, (11585, 11585)),
        (-32768, 0): (524291, 0, (-16384, 0)),
    }
    for r, result in expected.items():
        assert hqr.cordic_pivot(r) == result, r


def test_cordic_accuracy():
    rng = np.random.default_rng(4)
    samples = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, (3000, 2))]
    samples += [(1, 0), (0, -1), (-1, 1), (3, -7), (32767, 1), (-32768, -32768), (1, 32767)]
    for r in samples:
        if r == (0, 0):
            continue
        rm, er, phasor = hqr.cordic_pivot(r)
        magnitude = math.hypot(*r)
        assert 2 ** 14 <= max(abs(r[0]), abs(r[1])) << er or er == 0
        assert abs(rm - magnitude * 2 ** (er + 4)) <= 8, r
        ideal = 16384 * cmath.exp(1j * math.atan2(r[1], r[0]))
        assert abs(complex(*phasor) - ideal) <= 1.5, r


# NORM, SCALE AND RECIPROCAL

def test_isqrt_exact():
    assert hqr.isqrt(2 ** 34) == 2 ** 17
    assert hqr.isqrt(2 ** 36 - 1) == 2 ** 18 - 1
    assert hqr.isqrt(2 ** 35) == 185363
    assert hqr.isqrt(185364 ** 2 - 1) == 185363
    assert hqr.isqrt(185364 ** 2) == 185364
    rng = np.random.default_rng(5)
    for value in rng.integers(2 ** 34, 2 ** 36, 2000):
        root = hqr.isqrt(int(value))
        assert root * root <= value < (root + 1) ** 2


def test_scale_exponent():
    assert hqr.scale_exponent(1) == 13
    assert hqr.scale_exponent(3) == 13
    assert hqr.scale_exponent(4) == 12
    assert hqr.scale_exponent(2 ** 26) == 0
    assert hqr.scale_exponent(2 ** 28 - 1) == 0
    assert hqr.scale_exponent(2 ** 28) == -1
    assert hqr.scale_exponent(2 ** 33) == -3
    assert hqr.scale_exponent(2 ** 34) == -4
    for bits in range(1, 36):
        for sigma2 in (1 << (bits - 1), (1 << bits) - 1):
            s = hqr.scale_exponent(sigma2)
            assert 2 ** 26 <= sigma2 * 4.0 ** s < 2 ** 28, sigma2


def test_reciprocal_power_of_two():
    assert hqr.reciprocal(2 ** 34) == (2 ** 17, 1)
    assert hqr.reciprocal(2 ** 35) == (2 ** 17, 2)
    assert hqr.reciprocal(2 ** 36) == (2 ** 17, 3)
    assert hqr.reciprocal(2 ** 34 + 1) == (2 ** 18 - 1, 2)
    assert hqr.reciprocal(2 ** 35 - 1) == (2 ** 17, 2)
    assert hqr.reciprocal(2 ** 35 + 1) == (2 ** 18 - 1, 3)
    assert hqr.reciprocal(2 ** 36 - 1) == (2 ** 17, 3)
    assert hqr.reciprocal(2 ** 36 + 1) == (2 ** 18 - 1, 4)
    assert hqr.reciprocal(2 ** 37 - 1) == (2 ** 17, 4)
    assert hqr.reciprocal(3 * 2 ** 34) == (174762, 3)


def test_reciprocal_range():
    rng = np.random.default_rng(6)
    for d in [int(v) for v in rng.integers(2 ** 34, 2 ** 37, 3000)] + [2 ** 34, 2 ** 35, 2 ** 36]:
        mb, eb = hqr.reciprocal(d)
        assert 2 ** 17 <= mb < 2 ** 18 and 1 <= eb <= 4
        beta = mb * 2.0 ** -(18 + eb)
        assert 0 <= 2.0 ** 32 / d - beta < 2.0 ** -(18 + eb)


def test_silent_pivot_norms():
    rm, er, phasor = hqr.cordic_pivot((1, 1))
    s, xn, rn, clamped = hqr.scaled_norms(2, rm, er)
    assert (s, xn, rn, clamped) == (13, 185363, 185363, True)
    assert hqr.scaled_pivot(phasor, xn, rn) == (16384, 16384)
    assert hqr.new_pivot_entry(phasor, xn, s) == (-1, -1)


def test_reflector_of_unit_column():
    antenna = [(4096, 0)] + [(0, 0)] * 7
    events = hqr.new_events()
    reflector = hqr.form_reflector(0, (0, 0), antenna, hqr.cordic_pivot((0, 0)), events)
    assert (reflector.s, reflector.xn, reflector.rn, reflector.d) == (1, 2 ** 17, 0, 2 ** 34)
    assert (reflector.mb, reflector.eb) == (2 ** 17, 1)
    assert reflector.v0 == (8192, 0)
    assert reflector.v[0] == (8192, 0) and reflector.v[1] == (0, 0)
    assert reflector.rkk == (-4096, 0)
    assert events["power_of_two"] == 1

    w = hqr.dot(reflector.v0, reflector.v, (0, 0), antenna)
    assert w == (2 ** 25, 0)
    sj = hqr.scale_dot(w, reflector.mb, reflector.eb)
    assert sj == (2048, 0)
    assert hqr.update((0, 0), reflector.v0, sj) == (-4096, 0)
    assert hqr.update((4096, 0), reflector.v[0], sj) == (0, 0)


def test_scaled_antenna_negative_exponent():
    assert hqr.scaled_antenna((12, -12), -3) == (2, -2)
    assert hqr.scaled_antenna((20, -20), -3) == (2, -2)
    assert hqr.scaled_antenna((-3, 5), 2) == (-12, 20)


def test_row_load():
    rows = [[(12, 20), (-12, -20), (4, -4), (32767, -32768), (28, 36), (0, 7), (-7, 9), (1, -1), (8, -8)]] * 8
    loaded = hqr.load_rows(rows)[0]
    assert loaded == [(2, 2), (-2, -2), (0, 0), (4096, -4096), (4, 4), (0, 1), (-1, 1), (0, 0), (1, -1)]


def test_zero_column():
    events = hqr.new_events()
    reflector = hqr.form_reflector(3, (0, 0), [(0, 0)] * 8, hqr.cordic_pivot((0, 0)), events)
    assert reflector.zero and events["zero_column"] == 1
    words = hqr.reflector_words(reflector, 9)
    assert words[0] == (3 << 53) | (9 << 56)
    assert words[1:] == [0, 0, 0, 0]


def test_width_check():
    try:
        hqr.check_width(1 << 39, 40, "probe")
    except hqr.WidthError:
        pass
    else:
        raise AssertionError("40-bit overflow not caught")
    assert hqr.check_width(-(1 << 39), 40, "probe") == -(1 << 39)


# PACKING

def test_pivot_word_layout():
    word = hqr.pivot_word((-2, 3), 0x3FFFF, 4, 7, 11)
    assert word == 0x0BF3FFFF0003FFFE
    assert hqr.pivot_word((1, 0), 1 << 17, 1, 0, 0) == 0x0006000000000001


def test_chain_and_rows_packing():
    rng = np.random.default_rng(7)
    rz = gen_cases.random_rz(rng, 7.9)
    assert hqr.unpack_chain(hqr.pack_chain(rz)) == rz
    beats = hqr.pack_chain(rz)
    assert beats[0] & 0xFFFFFFFF == hqr.pack_entry(rz[0][0])
    assert beats[0] >> 32 == hqr.pack_entry(rz[0][1])
    assert beats[21] >> 32 == hqr.pack_entry(rz[7][8])
    assert beats[4] & 0xFFFFFFFF == hqr.pack_entry(rz[0][8])
    rows = gen_cases.uniform_rows(rng, 1.0)
    words = hqr.pack_rows(rows)
    assert hqr.unpack_rows(words) == rows
    assert words[4 * 2 + 1] >> 32 == hqr.pack_entry(rows[3][2])
    beat = hqr.rows_beats(words)[5]
    assert beat & 0xFFFFFFFF == hqr.pack_entry(rows[4][2])
    assert beat >> 96 == hqr.pack_entry(rows[7][2])


# ACCURACY

ACCURACY_CASES = ["random", "workload", "second_chip", "one_lsb_column", "weak_user",
                  "zero_column", "silent_pivot", "power_of_two"]


def case_reports(name, top):
    jobs, results, events = gen_cases.run_case(name, top)
    reports = [hqr.error_report(job.rz, job.node_rows, rz, job.upstream)
               for job, (rz, _) in zip(jobs, results)]
    return jobs, results, events, reports


def test_accuracy_bound_on_cases():
    for name, top, label in gen_cases.case_labels(ACCURACY_CASES):
        _, _, _, reports = case_reports(name, top)
        for index, report in enumerate(reports):
            assert report["excess"] <= 0, (label, index, report["excess"])


def test_accuracy_bound_on_random_channels():
    rng = np.random.default_rng(8)
    for _ in range(120):
        nodes = int(rng.choice([1, 4, 8, 16]))
        amplitude = float(rng.choice([0.5, 0.2, 0.05]))
        weak = rng.choice(9, int(rng.integers(0, 3)), replace=False)
        level = 10 ** (-float(rng.choice([10, 20, 30, 40])) / 20)
        collinear = rng.random() < 0.3
        upstream = []
        for _ in range(nodes):
            values = gen_cases.uniform_values(rng, amplitude)
            values[:, weak] *= level
            if collinear:
                values[:, 5] = 0.9 * values[:, 4] + 0.01 * gen_cases.uniform_values(rng, amplitude)[:, 0]
            upstream.append(gen_cases.quantize_rows(values))
        job = gen_cases.upstream_job(upstream[:-1], [upstream[-1]])
        rz, _ = hqr.process_matrices(job.rz, job.node_rows[0], 0)
        report = hqr.error_report(job.rz, job.node_rows, rz, job.upstream)
        assert report["excess"] <= 0, (nodes, amplitude, weak, collinear, report["excess"])


def test_typical_error():
    for name, top, label in gen_cases.case_labels(["random", "workload"]):
        _, _, _, reports = case_reports(name, top)
        for report in reports:
            assert report["r_lsb"] <= 16 and report["z_lsb"] <= 16, label
            assert report["whole_lsb"] <= 16, label


def test_full_scale_panel():
    jobs, results, events, reports = case_reports("second_chip", True)
    assert events["v0_sat"] == 0 and events["rkk_sat"] == 0 and events["update_sat"] == 0
    fixed = hqr.to_complex(results[0][0], 4096)
    exact = math.sqrt(128) * 13107 / 32768
    assert abs(abs(fixed[0, 0]) - exact) * 4096 <= 24
    assert abs(abs(fixed[0, 8]) - exact) * 4096 <= 24
    assert np.abs(fixed[1:]).max() * 4096 <= 24
    _, _, node_events, _ = case_reports("second_chip", False)
    assert node_events["v0_sat"] == 0 and node_events["update_sat"] == 0


def test_silent_pivot_keeps_magnitude():
    jobs, results, _, reports = case_reports("silent_pivot", False)
    for job, (rz, _), report in zip(jobs, results, reports):
        k = job.column
        for j in range(k + 1, hqr.COLUMNS):
            magnitude = abs(complex(*rz[k][j])) / 4096
            assert abs(magnitude - 4.0) * 4096 <= hqr.ERROR_FLOOR_LSB, (k, j, rz[k][j])
            assert report["error"][k, j] <= hqr.ERROR_FLOOR_LSB


def test_one_lsb_column_against_half():
    jobs, results, events, reports = case_reports("one_lsb_column", False)
    assert events["s_sat"] == 0 and events["v0_sat"] == 0
    for job, report in zip(jobs, reports):
        if "Q1.15" not in job.note:
            k = job.column
            assert report["error"][k, k + 1] <= hqr.ERROR_FLOOR_LSB, job.note
            assert report["r_lsb"] <= hqr.ERROR_FLOOR_LSB, job.note


# SPECIAL EVENTS

def test_special_events():
    counts = {label: events for name, top, label in gen_cases.case_labels(list(gen_cases.CASE_BUILDERS))
              for events in [gen_cases.run_case(name, top)[2]]}
    assert sum(counts["node_random"].values()) == 0
    assert counts["node_zero_column"]["zero_column"] >= 10
    assert counts["node_power_of_two"]["power_of_two"] >= 20
    saturation = counts["node_saturation"]
    for name in ("rkk_sat", "update_sat", "v0_sat", "s_sat", "scale_minus_four"):
        assert saturation[name] > 0, name
    assert counts["node_silent_pivot"]["rn_clamp"] == 6


def test_zero_jobs_pass_through():
    jobs, results, _ = gen_cases.run_case("zero_column", False)
    for job, (rz, node_words) in zip(jobs, results):
        if job.note in ("all rows zero, R zero", "H zero, y random"):
            assert rz == job.rz
            for k in range(hqr.USERS):
                assert node_words[0][5 * k] == (k << 53) | (job.tag << 56)


# VECTORS ON DISK

def test_vectors_current():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.generate(list(gen_cases.CASE_BUILDERS), folder, verbose=False)
        for _, _, label in gen_cases.case_labels(list(gen_cases.CASE_BUILDERS)):
            fresh = os.path.join(folder, label)
            stored = os.path.join(gen_cases.CASES, label)
            names = sorted(os.listdir(fresh))
            match, mismatch, errors = filecmp.cmpfiles(fresh, stored, names, shallow=False)
            assert not mismatch and not errors, (label, mismatch, errors)


def test_directed_vectors_current():
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
    import gen_directed_cases

    header = gen_cases.HEADER
    try:
        with tempfile.TemporaryDirectory() as folder:
            gen_directed_cases.generate(list(gen_directed_cases.CASE_BUILDERS), folder)
            for name in gen_directed_cases.CASE_BUILDERS:
                fresh = os.path.join(folder, "node_" + name)
                stored = os.path.join(gen_cases.CASES, "node_" + name)
                names = sorted(os.listdir(fresh))
                match, mismatch, errors = filecmp.cmpfiles(fresh, stored, names, shallow=False)
                assert not mismatch and not errors, (name, mismatch, errors)
    finally:
        gen_cases.HEADER = header


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    selected = [(name, function) for name, function in tests
                if len(sys.argv) < 2 or any(word in name for word in sys.argv[1:])]
    failures = 0
    for name, function in selected:
        try:
            function()
        except Exception as error:  # report every failing check, keep going
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
