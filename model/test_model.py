#!/usr/bin/env python3
"""Self-checks of the reference model. Pass --inject to plant one wrong expectation."""

import cmath
import math
import os
import random
import sys
import traceback
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import serpens_model as sm  # noqa: E402

INJECT = "--inject" in sys.argv
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def full_scale_words(rng, cfg, extreme=False):
    words = []
    for _ in range(cfg.words_in):
        if extreme:
            draw = lambda: rng.choice((-32768, 32767))  # noqa: E731
        else:
            draw = lambda: rng.randint(-32768, 32767)  # noqa: E731
        antennas = [(draw(), draw()) for _ in range(4)]
        words.append(sm.pack_word(antennas))
    return words


def signed_bits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_bounds(result):
    """Every width stated for the datapath, checked outside the model."""
    cfg = result["cfg"]
    assert all(0 <= energy < 1 << 40 for energy in result["E"])
    assert all(0 <= total < 1 << 43 for total in result["G"])
    for s in range(cfg.subbands):
        assert 0 <= result["e"][s] <= 21
        for r in range(8):
            assert result["R"][s][r][r][1] == 0
            for c in range(8):
                assert all(abs(part) < 1 << 36 for part in result["A"][s][r][c])
                assert all(signed_bits(part, 16) for part in result["R"][s][r][c])
                assert result["R"][s][r][c] == sm.conj(result["R"][s][c][r])
        for layer in result["layers"][s]:
            for w in layer["w"]:
                assert all(abs(part) < 1 << 34 for part in sm.components(w))
            for v in layer["v"]:
                assert all(abs(part) <= 1 << 14 for part in sm.components(v))
        if cfg.rank == 2:
            detail = result["deflation"][s]
            assert abs(detail["Dr"]) < 1 << 33
            if detail["Q2"] is not None:
                assert (1 << 15) <= detail["Dm"] <= (1 << 16)
                assert 8192 <= detail["Y"] <= 16384
                assert all(signed_bits(part, 16) for part in sm.components(detail["u"]))
                assert 0 <= detail["n"] <= 63
                for row in detail["Q2"]:
                    assert all(signed_bits(part, 16) for part in sm.components(row))
    for power in result["Pw"]:
        assert all(0 <= value < 1 << 56 for value in power)
    assert all(0 <= word < 1 << 64 for word in result["words"])


# Arithmetic primitives

@test
def rounding():
    cases = {(5, 1): 3, (-5, 1): -3, (4, 1): 2, (-4, 1): -2, (3, 1): 2, (-3, 1): -2,
             (6, 2): 2, (-6, 2): -2, (5, 2): 1, (-5, 2): -1, (7, 0): 7, (-7, 0): -7,
             (0, 5): 0, (-1, 1): -1, (1, 1): 1, (-1, 2): 0}
    for (n, e), expected in cases.items():
        assert sm.rhaz(n, e) == expected, (n, e, sm.rhaz(n, e))
    rng = random.Random(1)
    for _ in range(20000):
        n = rng.randint(-(1 << 40), 1 << 40)
        e = rng.randint(1, 30)
        shifted = (n + (1 << (e - 1)) - (1 if n < 0 else 0)) >> e
        assert sm.rhaz(n, e) == shifted
        exact = Fraction(n, 1 << e)
        assert abs(sm.rhaz(n, e) - exact) <= Fraction(1, 2)
        assert sm.rhaz(-n, e) == -sm.rhaz(n, e)


@test
def configuration():
    assert sm.Config().encode() == sm.RESET_CFG
    assert sm.Config.decode(sm.RESET_CFG) == sm.Config(32, 1, 19, 2, 8)
    legal = 0
    for ports in range(64):
        for step in range(8):
            for rank in range(4):
                for iterations in (0, 3, 4, 9, 16, 17, 31):
                    for subbands in (0, 1, 19, 20, 31):
                        cfg = sm.Config(ports, step, subbands, rank, iterations)
                        assert sm.Config.decode(cfg.encode()) == cfg
                        expected = (ports in (8, 12, 16, 24, 32) and 1 <= step <= 4
                                    and 1 <= subbands <= 19 and rank in (1, 2)
                                    and 4 <= iterations <= 16)
                        assert cfg.legal() == expected
                        assert sm.cfg_legal(cfg.encode()) == expected
                        legal += expected
    assert legal == 5 * 4 * 2 * 3 * 2
    assert sm.Config.decode(0xFFFFFFFF).encode() == 0x7F1F073F


@test
def word_layout():
    rng = random.Random(2)
    for _ in range(1000):
        antennas = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        word = sm.pack_word(antennas)
        assert sm.unpack_word(word) == antennas
        for a, (re, im) in enumerate(antennas):
            assert (word >> (32 * a)) & 0xFFFF == re & 0xFFFF
            assert (word >> (32 * a + 16)) & 0xFFFF == im & 0xFFFF
        rows = antennas + [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                           for _ in range(4)]
        assert sm.unpack_rows(sm.pack_rows(rows)) == rows
        assert sm.pack_rows(rows) & ((1 << 128) - 1) == word


@test
def selection():
    for ports in (8, 12, 16, 24, 32):
        half = ports // 2
        for step in range(1, 5):
            count = -(-ports // (2 * step))
            for m in range(count):
                group = sm.group_ports(m, ports, step)
                first = [(m * step + i) % half for i in range(4)]
                assert group == first + [p + half for p in first]
    energies = [0] * 32
    for p in (8, 9, 10, 11, 24, 25, 26, 27, 12, 13, 14, 15, 28, 29, 30, 31):
        energies[p] = 100
    assert sm.select_group(energies, 32, 4)[0] == 2
    energies = list(range(32))
    assert sm.select_group(energies, 32, 1)[0] == 12


# Normalizer

def expect_normalized(w, v, sh, zero):
    flat_w = sm.components(w)
    flat_v = sm.components(v)
    if zero:
        assert all(x == 0 for x in flat_w) and all(x == 0 for x in flat_v) and sh == 0
        return
    peak_in = max(abs(x) for x in flat_w)
    assert (1 << (13 + sh)) <= peak_in < (1 << (14 + sh)) if sh >= 0 else \
        (1 << 13) <= peak_in << -sh < (1 << 14)
    for x, y in zip(flat_w, flat_v):
        assert abs(y) <= 1 << 14
        assert x * y >= 0, "sign change"
        assert abs(Fraction(x) / Fraction(2) ** sh - y) <= Fraction(1, 2)
    assert (1 << 13) <= max(abs(y) for y in flat_v) <= (1 << 14)


def single(value, position=0, others=0):
    flat = [others] * 16
    flat[position] = value
    return sm.complex_rows(flat)


@test
def normalizer_edges():
    expected = {65535: (16384, 2), 65534: (16384, 2), 65533: (16383, 2), 65536: (8192, 3),
                524280: (16384, 5), 524279: (16384, 5), 524272: (16384, 5),
                524271: (16383, 5), 524281: (16384, 5), 524287: (16384, 5), 524288: (8192, 6),
                -65535: (-16384, 2), -65534: (-16384, 2), -65533: (-16383, 2),
                -524280: (-16384, 5), -524272: (-16384, 5), -524271: (-16383, 5),
                -524288: (-8192, 6),
                8192: (8192, 0), 16383: (16383, 0), 16384: (8192, 1), 16385: (8193, 1),
                1: (8192, -13), -1: (-8192, -13), 12288: (12288, 0)}
    if INJECT:
        expected[65535] = (16383, 2)
    for value, (component, sh) in expected.items():
        for position in (0, 7, 15):
            w = single(value, position)
            v, got_sh, zero = sm.normalize(w)
            assert not zero
            assert (sm.components(v)[position], got_sh) == (component, sh), (value, v, got_sh)
            expect_normalized(w, v, got_sh, zero)

    v, sh, zero = sm.normalize(sm.complex_rows([131071, 65535, -65535] + [0] * 13))
    assert sh == 3 and sm.components(v)[:3] == [16384, 8192, -8192]
    v, sh, zero = sm.normalize(sm.complex_rows([-131071, 65535] + [0] * 14))
    assert sh == 3 and sm.components(v)[:2] == [-16384, 8192]
    v, sh, zero = sm.normalize([(0, 0)] * 8)
    assert zero and sh == 0 and v == [(0, 0)] * 8


@test
def normalizer_random():
    rng = random.Random(3)
    for _ in range(20000):
        bits = rng.randint(1, 34)
        top = (1 << bits) - 1
        flat = [rng.randint(-top, top) for _ in range(16)]
        if rng.random() < 0.3:
            sh = rng.randint(1, 20)
            flat[rng.randrange(16)] = rng.choice((1, -1)) * ((1 << (14 + sh)) - (1 << (sh - 1))
                                                            - rng.randint(-1, 1))
        w = sm.complex_rows(flat)
        v, sh, zero = sm.normalize(w)
        expect_normalized(w, v, sh, zero)


# Power iteration against a float eigensolver

def correlation(x, reference):
    vector = numpy.array([complex(re, im) for re, im in x])
    return abs(numpy.vdot(reference, vector)) / (numpy.linalg.norm(reference)
                                                 * numpy.linalg.norm(vector))


def hermitian(R):
    return numpy.array([[complex(re, im) for re, im in row] for row in R])


@test
def eigenvector():
    """Layer vectors against eigh wherever the eigenvalue gap lets 8 iterations converge."""
    first, second, everything = [], [], []
    for seed in range(40):
        cfg = sm.Config(ports=16, step=1 + seed % 4, subbands=4, rank=2, iterations=8)
        hq = gen_cases.realistic(5000 + seed, cfg, paths=2 + seed % 3)
        result = sm.run_report(gen_cases.to_words(hq), cfg)
        for s in range(cfg.subbands):
            values, vectors = numpy.linalg.eigh(hermitian(result["R"][s]))
            score = correlation(result["layers"][s][0]["x"], vectors[:, -1])
            everything.append(score)
            if values[-2] < 0.7 * values[-1]:
                first.append(score)
            if values[-3] < 0.5 * values[-2] and values[-2] > 0.05 * values[-1]:
                second.append(correlation(result["layers"][s][1]["x"], vectors[:, -2]))
    for scores in (first, second, everything):
        scores.sort()
    eigenvector.figures = ("layer 1 min %.5f median %.7f (%d subbands, %d with any gap, min %.3f), "
                           "layer 2 min %.4f median %.5f (%d)") % (
        first[0], first[len(first) // 2], len(first), len(everything), everything[0],
        second[0], second[len(second) // 2], len(second))
    assert len(first) > 100 and first[0] > 0.99 and first[len(first) // 2] > 0.99999
    assert len(second) > 20 and second[len(second) // 2] > 0.99


@test
def orthogonal_start():
    """An all-ones start would find the weaker eigenvector, the diagonal start finds the first."""
    cfg, words = gen_cases.orthogonal()
    result = sm.run_report(words, cfg)
    ones = numpy.ones(8) / math.sqrt(8)
    scores = []
    for s in range(cfg.subbands):
        R = result["R"][s]
        values, vectors = numpy.linalg.eigh(hermitian(R))
        assert abs(numpy.vdot(ones, vectors[:, -1])) < 0.05
        v = [(1 << 13, 0)] * 8
        for _ in range(cfg.iterations):
            v = sm.normalize(sm.matrix_vector(R, v))[0]
        scores.append((correlation(result["layers"][s][0]["x"], vectors[:, -1]),
                       correlation(v, vectors[:, -1])))
        assert scores[-1][0] > 0.9999 and scores[-1][1] < 0.5
    orthogonal_start.figures = "diagonal start / all-ones start: " + ", ".join(
        "%.6f / %.4f" % pair for pair in scores)


# Quantizer

@test
def phase_sectors():
    rng = random.Random(4)
    points = [(1, 0), (0, 1), (-1, 0), (0, -1), (5, 0), (0, 7), (-3, 0), (0, -9),
              (1, 1), (-1, 1), (-1, -1), (1, -1), ((1 << 29) - 1, 0), (0, -(1 << 29) + 1)]
    for _ in range(50000):
        bits = rng.randint(1, 30)
        top = (1 << bits) - 1
        points.append((rng.randint(-top, top), rng.randint(-top, top)))
    for z in points:
        if z == (0, 0):
            continue
        angle = math.atan2(z[1], z[0])
        expected = round(angle / (math.pi / 4)) % 8
        edge = abs(angle / (math.pi / 4) - math.floor(angle / (math.pi / 4)) - 0.5)
        if edge < 1e-9:
            continue
        assert sm.phase8(z) == expected, (z, sm.phase8(z), expected)
    assert sm.phase8((0, 0)) == 0
    for c in range(8):
        z = cmath.rect(1 << 20, c * math.pi / 4)
        assert sm.phase8((round(z.real), round(z.imag))) == c


@test
def amplitude_thresholds():
    rng = random.Random(5)
    levels = [(7 - k, 2.0 ** -k) for k in range(7)] + [(0, 0.0)]
    trials = []
    for _ in range(50000):
        strongest = rng.randint(1, (1 << 56) - 1)
        power = rng.randint(0, strongest)
        trials.append((power, strongest))
    for scale in (1, 3, 1 << 20):
        for numerator, denominator in ((3, 4), (3, 8), (3, 16), (3, 32), (3, 64), (3, 128),
                                       (1, 128)):
            strongest = denominator * scale
            for delta in (-1, 0, 1):
                trials.append((numerator * scale + delta, strongest))
    for power, strongest in trials:
        ratio = power / strongest
        best = max(levels, key=lambda level: (-abs(ratio - level[1]), level[1]))[0]
        exact = Fraction(power, strongest)
        midpoints = [Fraction(3, 4), Fraction(3, 8), Fraction(3, 16), Fraction(3, 32),
                     Fraction(3, 64), Fraction(3, 128), Fraction(1, 128)]
        if any(abs(exact - point) < Fraction(1, 1 << 40) and exact != point for point in midpoints):
            continue
        if exact in midpoints:
            best = 7 - midpoints.index(exact)
        assert sm.wideband_amplitude(power, strongest) == best, (power, strongest, best)


@test
def subband_amplitude():
    rng = random.Random(6)
    for _ in range(20000):
        xi = (rng.randint(-16384, 16384), rng.randint(-16384, 16384))
        xs = (rng.randint(-16384, 16384), rng.randint(-16384, 16384))
        k1 = rng.randint(1, 7)
        if sm.mag2(xs) == 0:
            continue
        ratio = Fraction(sm.mag2(xi), sm.mag2(xs)) / Fraction(1, 2 ** (7 - k1))
        expected = 1 if abs(ratio - 1) <= abs(ratio - Fraction(1, 2)) else 0
        assert sm.subband_amplitude(xi, xs, k1) == expected


# Whole reports

@test
def bounds_realistic():
    for seed in range(30):
        ports = (8, 12, 16, 24, 32)[seed % 5]
        cfg = sm.Config(ports=ports, step=1 + seed % 4, subbands=1 + seed % 5, rank=1 + seed % 2,
                        iterations=(4, 5, 8, 16)[seed % 4])
        peak = (29000.0, 3000.0, 100.0, 5.0)[seed % 4]
        check_bounds(sm.run_report(gen_cases.to_words(gen_cases.realistic(6000 + seed, cfg,
                                                                            peak=peak)), cfg))


@test
def bounds_full_scale():
    rng = random.Random(7)
    for index in range(6):
        cfg = sm.Config(ports=(8, 32)[index % 2], step=1, subbands=19 if index < 2 else 2,
                        rank=2, iterations=16)
        check_bounds(sm.run_report(full_scale_words(rng, cfg, extreme=index >= 3), cfg))
    cfg = sm.Config(ports=8, step=1, subbands=1, rank=2, iterations=4)
    words = [sm.pack_word([(-32768, -32768)] * 4)] * cfg.words_in
    result = sm.run_report(words, cfg)
    check_bounds(result)
    assert result["e"][0] == 21


@test
def packing():
    rng = random.Random(8)
    for _ in range(500):
        subbands = rng.randint(1, 19)
        layers = [{"istar": rng.randrange(8), "k1": [rng.randrange(8) for _ in range(8)],
                   "k2": [[rng.randrange(2) for _ in range(8)] for _ in range(subbands)],
                   "phase": [[rng.randrange(8) for _ in range(8)] for _ in range(subbands)]}
                  for _ in range(2)]
        m, rank = rng.randrange(16), rng.randint(1, 2)
        words = sm.pack_report(m, rank, subbands, layers)
        fields = sm.unpack_report(words)
        assert (fields["m"], fields["rank"], fields["subbands"]) == (m, rank, subbands)
        for l in range(2):
            assert fields["istar"][l] == layers[l]["istar"]
            assert fields["k1"][l] == layers[l]["k1"]
            assert fields["k2"][l] == layers[l]["k2"]
            assert fields["phase"][l] == layers[l]["phase"]


@test
def degenerate_cases():
    cfg, words = gen_cases.zero_report()
    result = sm.run_report(words, cfg)
    assert result["words"] == [(cfg.subbands << 5) | 1 << 4] + [0] * cfg.subbands
    assert result["int_status"] == 5

    cfg, words = gen_cases.skip()
    result = sm.run_report(words, cfg)
    assert result["deflation"][1]["Q2"] is None and result["int_status"] == 5
    assert result["words"][2] == 0

    cfg = sm.Config(ports=8, step=1, subbands=2, rank=1, iterations=4)
    result = sm.run_report(gen_cases.to_words(gen_cases.realistic(9, cfg)), cfg)
    assert result["int_status"] == 1
    assert result["words"][0] >> 40 == 0 and all(word >> 32 == 0 for word in result["words"][1:])


@test
def ties():
    cfg, words = gen_cases.tie_group()
    result = sm.run_report(words, cfg)
    assert result["G"][2] == result["G"][3] == max(result["G"]) and result["m"] == 2
    cfg, words = gen_cases.tie_coef()
    result = sm.run_report(words, cfg)
    power = result["Pw"][0]
    assert power[0] == power[1] == max(power) and result["istar"][0] == 0
    assert result["k1"][0][1] == 7


@test
def committed_cases():
    """The files in tests/cases still match the model."""
    folder = gen_cases.CASES
    listing = [line.split() for line in open(os.path.join(folder, "cases.txt"))
               if not line.startswith("#")]
    assert len(listing) >= 20

    def hex_lines(name):
        lines = open(os.path.join(folder, name)).read().split("\n")
        assert lines[0].startswith("// generated by model/gen_cases.py")
        return [int(line, 16) for line in lines[1:] if line]

    for name, *numbers in listing:
        ports, step, subbands, rank, iterations, words_in, words_out = map(int, numbers)
        cfg_value, status = hex_lines(name + ".cfg.hex")
        cfg = sm.Config.decode(cfg_value)
        assert cfg == sm.Config(ports, step, subbands, rank, iterations)
        words = hex_lines(name + ".in.hex")
        expected = hex_lines(name + ".out.hex")
        assert len(words) == words_in and len(expected) == words_out
        result = sm.run_report(words, cfg)
        assert result["words"] == expected, name
        assert result["int_status"] == status, name


@test
def normalizer_file():
    lines = open(os.path.join(gen_cases.CASES, "normalizer.hex")).read().split("\n")
    assert lines[0].startswith("// generated by model/gen_cases.py")
    count = 0
    for line in lines[1:]:
        if not line:
            continue
        value = int(line, 16)
        assert len(line) == 227
        zero = value & 0xF
        sh = sm.signed(value >> 4, 8)
        v = [sm.signed(value >> (12 + 16 * j), 16) for j in range(16)]
        w = [sm.signed(value >> (268 + 40 * j), 40) for j in range(16)]
        expect = sm.normalize(sm.complex_rows(w))
        assert (sm.components(expect[0]), expect[1], expect[2]) == (v, sh, bool(zero))
        expect_normalized(sm.complex_rows(w), sm.complex_rows(v), sh, bool(zero))
        count += 1
    assert count > 400


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            where = traceback.extract_tb(error.__traceback__)[-1]
            print("FAIL %s: %s (line %d) %r" % (function.__name__, type(error).__name__,
                                               where.lineno, error))
        else:
            passed += 1
            figures = getattr(function, "figures", "")
            print("pass %s%s" % (function.__name__, "  " + figures if figures else ""))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
