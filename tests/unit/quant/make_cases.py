#!/usr/bin/env python3
"""Writes the quantizer and report packer unit cases from the reference model.

Each case gives the block exponents, the coefficient bank rows, the layer
vector stream of the eigen phase and the report words that the model expects.
Cases come from the report cases in tests/cases (run through the whole model)
and from layer vectors made here for the corners of the quantizer.
"""

import argparse
import collections
import glob
import math
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
import serpens_model as sm  # noqa: E402

ROWS = 8
MAX_SUBBANDS = 19
LIMIT = 1 << 14
ZERO = [(0, 0)] * ROWS


class Case:
    def __init__(self, name, rank, subbands, group, exponents, vectors):
        self.name = name
        self.rank = rank
        self.subbands = subbands
        self.group = group
        self.exponents = list(exponents)
        self.vectors = vectors
        self.ready = 100
        self.start = 1
        self.gaps = None
        self.abort = 0
        self.expected = None


def expected_words(case):
    e = case.exponents[:case.subbands]
    e_min = min(e)
    layers = []
    for layer in range(2):
        if layer < case.rank:
            vectors = case.vectors[layer]
            power = sm.wideband_power(vectors, e, e_min)
            layers.append(sm.quantize_layer(power, vectors))
        else:
            layers.append(sm.quantize_layer([0] * ROWS, [ZERO] * case.subbands))
    return sm.pack_report(case.group, case.rank, case.subbands, layers), layers


def normalized(rng, scale=1 << 20):
    """A vector as the eigen engine leaves it, peak component 2^13 to 2^14."""
    raw = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(ROWS)]
    vector, _, zero = sm.normalize(raw)
    return ZERO if zero else vector


def turn(z):
    """z times j"""
    return (-z[1], z[0])


def filler_exponents(rng, exponents):
    """Entries past the report's subbands hold stale values that must not count."""
    return exponents + [rng.randint(0, 31) for _ in range(MAX_SUBBANDS - len(exponents))]


# Cases from the whole model

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def report_cases():
    cases = []
    for path in sorted(glob.glob(os.path.join(REPOSITORY, "tests", "cases", "*.cfg.hex"))):
        name = os.path.basename(path)[:-len(".cfg.hex")]
        cfg = sm.Config.decode(read_hex(path)[0])
        words = read_hex(os.path.join(os.path.dirname(path), name + ".in.hex"))
        out = read_hex(os.path.join(os.path.dirname(path), name + ".out.hex"))
        result = sm.run_report(words, cfg)
        if result["words"] != out:
            raise SystemExit("model disagrees with tests/cases/%s.out.hex" % name)
        vectors = [[result["layers"][s][layer]["x"] for s in range(cfg.subbands)]
                   for layer in range(cfg.rank)]
        rng = random.Random(name)
        case = Case("report_" + name, cfg.rank, cfg.subbands, result["m"],
                    filler_exponents(rng, result["e"]), vectors)
        case.expected = result["words"]
        cases.append(case)
    return cases


# Cases made from layer vectors

def random_case(rng, name, rank, subbands, zero_odds=0.0):
    exponents = [rng.randint(0, 21) for _ in range(subbands)]
    vectors = [[ZERO if rng.random() < zero_odds else normalized(rng) for _ in range(subbands)]
               for _ in range(rank)]
    return Case(name, rank, subbands, rng.randint(0, 15), filler_exponents(rng, exponents),
                vectors)


def zero_cases(rng):
    cases = []
    case = random_case(rng, "zero_report", 2, 3)
    case.vectors = [[ZERO] * 3, [ZERO] * 3]
    cases.append(case)

    case = random_case(rng, "zero_layer2", 2, 6)
    case.vectors[1] = [ZERO] * 6
    cases.append(case)

    case = random_case(rng, "zero_subbands", 2, 9)
    for s in (0, 4, 8):
        case.vectors[0][s] = ZERO
        case.vectors[1][s] = ZERO
    case.vectors[1][2] = ZERO
    case.vectors[1][6] = ZERO
    cases.append(case)

    case = random_case(rng, "rank1_one_subband", 1, 1)
    cases.append(case)

    case = random_case(rng, "one_coefficient", 2, 4)
    for s in range(4):
        only = [(0, 0)] * ROWS
        only[5] = (rng.choice((-1, 1)) * LIMIT, 0) if s % 2 else (0, -LIMIT)
        case.vectors[0][s] = only
        case.vectors[1][s] = ZERO
    cases.append(case)
    return cases


def tie_cases(rng):
    cases = []

    # rows 0 and 1 equal in every subband and strongest
    case = random_case(rng, "tie_first", 2, 5)
    for layer in range(2):
        for s in range(5):
            vector = list(case.vectors[layer][s])
            vector[0] = (LIMIT, -LIMIT // 3)
            vector[1] = turn(vector[0])
            case.vectors[layer][s] = vector
    cases.append(case)

    # row 5 leads after subband 0, row 2 draws level after subband 1
    case = random_case(rng, "tie_overtake", 1, 3)
    case.exponents[:3] = [4, 4, 6]
    small = [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(ROWS)]
    first = [list(small) for _ in range(3)]
    first[0][5] = (16000, 3000)
    first[0][2] = (-5000, 12000)
    first[1][2] = (3000, -16000)
    first[1][5] = (12000, 5000)
    first[2][2] = (700, -200)
    first[2][5] = (-200, -700)
    case.vectors[0] = first
    cases.append(case)

    # every row the same power
    case = random_case(rng, "tie_all", 2, 2)
    for layer in range(2):
        for s in range(2):
            base = (rng.randint(8192, LIMIT), rng.randint(0, 8192))
            vector = []
            z = base
            for _ in range(ROWS):
                vector.append(z)
                z = turn(z)
            case.vectors[layer][s] = vector
    cases.append(case)
    return cases


def squares(rng, total, count):
    """count components, each at most 2^14, whose squares add up to total."""
    for _ in range(100000):
        left = total
        parts = []
        for _ in range(count - 2):
            top = min(LIMIT, math.isqrt(left))
            part = rng.randint(0, top)
            parts.append(part)
            left -= part * part
        for a in range(min(LIMIT, math.isqrt(left)), -1, -1):
            b2 = left - a * a
            b = math.isqrt(b2)
            if b * b == b2 and b <= LIMIT:
                parts += [a, b]
                rng.shuffle(parts)
                return [part * rng.choice((-1, 1)) for part in parts]
            if a * a < left // 2:
                break
    raise RuntimeError("no square split of %d" % total)


def level_case(rng, name, ratios, unit):
    """Powers of rows 1 to 7 set to exact fractions of row 0 across four subbands."""
    subbands = 4
    vectors = [[[(0, 0)] * ROWS for _ in range(subbands)]]
    for i, ratio in enumerate(ratios):
        total = ratio(unit)
        parts = squares(rng, total, 2 * subbands)
        for s in range(subbands):
            vectors[0][s][i] = (parts[2 * s], parts[2 * s + 1])
    case = Case(name, 1, subbands, rng.randint(0, 15),
                filler_exponents(rng, [9] * subbands), vectors)
    return case


def level_cases(rng):
    # P* = 128 u; each row sits on or just off one of the k1 tests
    first = [lambda u: 128 * u, lambda u: 96 * u, lambda u: 96 * u - 1, lambda u: 48 * u,
             lambda u: 24 * u - 1, lambda u: 3 * u, lambda u: u, lambda u: u - 1]
    second = [lambda u: 128 * u, lambda u: 24 * u, lambda u: 12 * u, lambda u: 12 * u - 1,
              lambda u: 6 * u, lambda u: 6 * u - 1, lambda u: 3 * u - 1, lambda u: 48 * u - 1]
    third = [lambda u: 128 * u, lambda u: 128 * u, lambda u: 96 * u + 1, lambda u: 24 * u + 1,
             lambda u: u + 1, lambda u: 0, lambda u: 2 * u, lambda u: 1]
    cases = []
    for index, ratios in enumerate((first, second, third)):
        unit = rng.randint(1 << 18, 1 << 21)
        cases.append(level_case(rng, "levels_%d" % index, ratios, unit))
    return cases


def phase_points():
    """Points just either side of the pi/8 and 3 pi/8 edges, and on the axes."""
    pell = [(3363, 2378), (8119, 5741), (1393, 985), (577, 408)]
    points = []
    for d, v in pell:
        points.append((d + v, v))
        points.append((v, d + v))
    points += [(14000, 0), (11000, 11000), (0, 0), (1, 0), (2, 1), (5, 2)]
    return points


def rotated(z, quarter):
    for _ in range(quarter % 4):
        z = turn(z)
    return z


def phase_cases(rng):
    cases = []
    points = phase_points()
    references = [(LIMIT, 0), (0, LIMIT), (-LIMIT, 0), (0, -LIMIT)]
    for index, reference in enumerate(references):
        subbands = 4
        vectors = [[], []]
        for layer in range(2):
            for s in range(subbands):
                vector = [reference]
                for i in range(1, ROWS):
                    point = points[(s * 7 + i + layer * 3) % len(points)]
                    vector.append(rotated(point, s + i + layer + index))
                vectors[layer].append(vector)
        case = Case("phase_axes_%d" % index, 2, subbands, index,
                    filler_exponents(rng, [3, 3, 3, 3]), vectors)
        cases.append(case)

    # |z| at its largest, 2^29, from components of 2^14 on both parts
    subbands = 4
    vectors = [[], []]
    for layer in range(2):
        for s in range(subbands):
            reference = rotated((LIMIT, LIMIT if (s + layer) % 2 else -LIMIT), s)
            vector = [reference]
            for i in range(1, ROWS):
                choice = [rotated(reference, i), (LIMIT, 0), (0, -LIMIT), (-LIMIT, -LIMIT),
                          (LIMIT, -LIMIT), reference, (-LIMIT, LIMIT)][(i + s + layer) % 7]
                vector.append(choice)
            vectors[layer].append(vector)
    cases.append(Case("phase_extremes", 2, subbands, 5, filler_exponents(rng, [0, 1, 2, 3]),
                      vectors))

    # references off the axes, with the point placed by search next to an edge
    for index in range(3):
        subbands = 6
        vectors = [[]]
        for s in range(subbands):
            angle = rng.uniform(0, 2 * math.pi)
            reference = (round(LIMIT * math.cos(angle)), round(LIMIT * math.sin(angle)))
            vector = [reference]
            for i in range(1, ROWS):
                vector.append(near_edge(rng, reference))
            vectors[0].append(vector)
        case = Case("phase_edges_%d" % index, 1, subbands, index,
                    filler_exponents(rng, [rng.randint(0, 3) for _ in range(subbands)]), vectors)
        cases.append(case)
    return cases


def near_edge(rng, reference):
    """A coefficient whose z lies next to a sector edge: a neighbour has another phase."""
    while True:
        edge = (2 * rng.randint(0, 7) + 1) * math.pi / 8
        radius = rng.uniform(3000, LIMIT - 2)
        angle = edge + math.atan2(reference[1], reference[0]) + rng.uniform(-1e-4, 1e-4)
        centre = (round(radius * math.cos(angle)), round(radius * math.sin(angle)))
        candidates = []
        for dr in range(-2, 3):
            for di in range(-2, 3):
                point = (centre[0] + dr, centre[1] + di)
                if max(abs(point[0]), abs(point[1])) <= LIMIT:
                    candidates.append(point)
        phases = {sm.phase8(sm.cmul_conj(point, reference)) for point in candidates}
        if len(phases) > 1:
            for point in candidates:
                here = sm.phase8(sm.cmul_conj(point, reference))
                right = (point[0] + 1, point[1])
                up = (point[0], point[1] + 1)
                if (sm.phase8(sm.cmul_conj(right, reference)) != here
                        or sm.phase8(sm.cmul_conj(up, reference)) != here):
                    return point


def amplitude_case(rng, index):
    """Subband 3 has rows on either side of the subband amplitude test."""
    subbands = 4
    for _ in range(100):
        vectors = [[normalized(rng) for _ in range(subbands)]]
        exponents = [12, 12, 12, 0]
        case = Case("amplitude_%d" % index, 1, subbands, index,
                    filler_exponents(rng, exponents), vectors)
        _, layers = expected_words(case)
        star = layers[0]["istar"]
        k1 = layers[0]["k1"]
        edge = list(vectors[0][3])
        reference = edge[star]
        for i in range(ROWS):
            if i == star or k1[i] == 0:
                continue
            target = 3 * sm.mag2(reference) / (4 << (7 - k1[i]))
            edge[i] = closest_power(rng, target, rng.choice((-1, 1)))
        vectors[0][3] = edge
        _, again = expected_words(case)
        if again[0]["k1"] == k1 and again[0]["istar"] == star:
            return case
    raise RuntimeError("no stable amplitude case")


def closest_power(rng, target, side):
    """A point whose |x|^2 is the nearest integer sum of squares above or below target."""
    best = None
    for re in range(0, min(LIMIT, math.isqrt(int(target)) + 2) + 1,
                    max(1, math.isqrt(int(target)) // 400)):
        left = target - re * re
        if left < 0:
            break
        im = math.isqrt(int(left))
        for candidate in (im, im + 1):
            power = re * re + candidate * candidate
            if (power - target) * side > 0:
                gap = abs(power - target)
                if best is None or gap < best[0]:
                    best = (gap, re, candidate)
    if best is None:
        return (0, 0)
    _, re, im = best
    return (re * rng.choice((-1, 1)), im * rng.choice((-1, 1)))


# Stream timing

def stream_timing(rng, case, tight):
    gaps = []
    for s in range(case.subbands):
        for layer in range(case.rank):
            zero = sm.is_zero(case.vectors[layer][s])
            if zero:
                gaps.append(1 if tight else rng.randint(1, 6))
            else:
                gaps.append(8 if tight else rng.randint(8, 40))
    return gaps


def garbage_rows(rng, case):
    """Rows the eigen engine did not write this report hold old contents."""
    rows = {}
    for s in range(case.subbands):
        for layer in range(2):
            if layer < case.rank:
                rows[2 * s + layer] = sm.pack_rows(case.vectors[layer][s])
            else:
                rows[2 * s + layer] = rng.getrandbits(256)
    return rows


def tally(case, layers, counts):
    """Counts the corners that a case reaches, for the summary line."""
    e = case.exponents[:case.subbands]
    for layer in range(case.rank):
        quant = layers[layer]
        vectors = case.vectors[layer]
        if quant["zero_layer"]:
            counts["zero layers"] += 1
            continue
        power = sm.wideband_power(vectors, e, min(e))
        peak = power[quant["istar"]]
        if power.count(peak) > 1:
            counts["ties for i*"] += 1
        for i in range(ROWS):
            counts["k1=%d" % quant["k1"][i]] += 1
            for scale, ratio in ((4, 3), (8, 3), (16, 3), (32, 3), (64, 3), (128, 3), (128, 1)):
                if scale * power[i] == ratio * peak and i != quant["istar"]:
                    counts["k1 tests met exactly"] += 1
        for s, x in enumerate(vectors):
            if sm.is_zero(x):
                counts["zero vectors"] += 1
                continue
            star = x[quant["istar"]]
            for i in range(ROWS):
                if i == quant["istar"] or quant["k1"][i] == 0:
                    continue
                z = sm.cmul_conj(x[i], star)
                here = sm.phase8(z)
                counts["phase=%d" % here] += 1
                if z[0] == 0 or z[1] == 0:
                    counts["z on an axis"] += 1
                neighbours = [(x[i][0] + 1, x[i][1]), (x[i][0] - 1, x[i][1]),
                              (x[i][0], x[i][1] + 1), (x[i][0], x[i][1] - 1)]
                if any(sm.phase8(sm.cmul_conj(n, star)) != here for n in neighbours):
                    counts["z next to an edge"] += 1
                left = 4 * sm.mag2(x[i]) << (7 - quant["k1"][i])
                right = 3 * sm.mag2(star)
                if right and abs(left - right) * 1000 <= right:
                    counts["subband amplitude within 0.1%"] += 1


def write(cases, path, rng, corrupt):
    lines = ["# generated by tests/unit/quant/make_cases.py"]
    counts = collections.Counter()
    target = next(number for number in range(len(cases) // 2, len(cases))
                  if cases[number].abort == 0)
    for number, case in enumerate(cases):
        words, layers = expected_words(case)
        tally(case, layers, counts)
        counts["rank %d" % case.rank] += 1
        if case.expected is not None and case.expected != words:
            raise SystemExit("%s: quantizer functions disagree with run_report" % case.name)
        if corrupt and number == target:
            words = list(words)
            words[-1] ^= 1 << 35
        gaps = case.gaps or stream_timing(rng, case, False)
        lines.append("case %s %d %d %d %d %d %d" % (case.name, case.rank, case.subbands,
                                                    case.group, case.ready, case.start,
                                                    case.abort))
        lines.append("exponent " + " ".join(str(e) for e in case.exponents)
                     + " %d" % min(case.exponents[:case.subbands]))
        for address, row in sorted(garbage_rows(rng, case).items()):
            lines.append("row %d %064x" % (address, row))
        index = 0
        for s in range(case.subbands):
            for layer in range(case.rank):
                vector = case.vectors[layer][s]
                lines.append("vec %d %d %d %d %064x" % (s, layer, int(sm.is_zero(vector)),
                                                        gaps[index], sm.pack_rows(vector)))
                index += 1
        for word in words:
            lines.append("word %016x" % word)
        lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=12, help="random vector cases")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, so that the bench must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = []
    full = random_case(rng, "full_ready", 2, 19)
    full.gaps = stream_timing(rng, full, True)
    cases.append(full)

    cases += report_cases()
    cases += zero_cases(rng)
    cases += tie_cases(rng)
    cases += level_cases(rng)
    cases += phase_cases(rng)
    cases += [amplitude_case(rng, index) for index in range(3)]
    for index in range(args.random):
        rank = rng.choice((1, 2))
        cases.append(random_case(rng, "random_%d" % index, rank, rng.randint(1, 19),
                                 rng.choice((0.0, 0.0, 0.1, 0.3))))

    aborted = random_case(rng, "reset_midway", 2, 7)
    aborted.abort = 3
    cases.insert(len(cases) // 2, aborted)

    for number, case in enumerate(cases):
        if number == 0:
            continue
        case.ready = rng.choice((100, 100, 80, 50, 20, 5))
        case.start = rng.randint(1, 12)
    counts = write(cases, args.output, rng, args.corrupt)
    print("%d cases written to %s" % (len(cases), args.output))
    print(", ".join("%s %d" % item for item in sorted(counts.items())))


if __name__ == "__main__":
    main()
