#!/usr/bin/env python3
"""Self-test of the plane setup model."""

import argparse
import random
import sys
from fractions import Fraction

import check_recip
import gen_cases
import plane_setup_model as model
from fp32 import (NEGATIVE_ZERO, ONE, exponent_field, fma, from_float, multiply, negate, round_fraction, subtract,
                  to_fraction)
from reciprocal import reciprocal

TOLERANCE = Fraction(1, 1 << 17)
GRID_EDGE = (model.GRID_LIMIT << model.GRID_BITS) - 1


def well_formed(rng, count):
    """Random triangle whose doubled area is at least a quarter of its longest edge squared."""
    while True:
        vertices = gen_cases.random_vertices(rng, count)
        x = [to_fraction(words[0]) for words in vertices]
        y = [to_fraction(words[1]) for words in vertices]
        area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0])
        longest = max((x[i] - x[j]) ** 2 + (y[i] - y[j]) ** 2 for i in range(3) for j in range(i))
        if abs(area) > longest / 4:
            return vertices


def check_planes_at_vertices():
    """Every plane evaluates back to u*q at the vertices, relative to its terms' size."""
    failures = []
    rng = random.Random(11)
    for _ in range(150):
        vertices = well_formed(rng, 5)
        record = model.triangle_record(model.Triangle(5, vertices))
        planes = [record.plane_q] + record.planes
        for k, plane in enumerate(planes):
            a, b, c = (to_fraction(word) for word in plane)
            for words in vertices:
                x, y = to_fraction(words[0]), to_fraction(words[1])
                u = 1 if k == 0 else to_fraction(words[2 + k])
                target = u * to_fraction(words[2])
                scale = abs(a * x) + abs(b * y) + abs(c) + abs(target)
                if abs(a * x + b * y + c - target) > TOLERANCE * scale:
                    failures.append("plane %d off at (%s, %s)" % (k, float(x), float(y)))
    return failures


def check_first_plane_steps():
    """The eleven operations written out for one small triangle."""
    vertices = gen_cases.point_vertices([(1.0, 2.0), (5.0, 2.0), (1.0, 10.0)], [1.0, 0.5, 0.25],
                                        [[from_float(2.0)], [from_float(6.0)], [from_float(10.0)]])
    record = model.triangle_record(model.Triangle(1, vertices))

    # u/w = 2, 3, 2.5 at the vertices, so A = 1/4, B = 1/16, C = 2 - 1/4 - 1/8
    expected = (from_float(0.25), from_float(0.0625), from_float(1.625))
    failures = []
    if record.planes[0] != expected:
        failures.append("plane %s, expected %s" % (record.planes[0], expected))
    if record.plane_q != (from_float(-0.125), from_float(-0.09375), from_float(1.3125)):
        failures.append("1/w plane %s" % (record.plane_q,))
    return failures


def naive_area(vertices):
    x = [words[0] for words in vertices]
    y = [words[1] for words in vertices]
    dx1, dy1 = subtract(x[1], x[0]), subtract(y[1], y[0])
    dx2, dy2 = subtract(x[2], x[0]), subtract(y[2], y[0])
    return fma(dx1, dy2, negate(multiply(dx2, dy1)))


def check_degenerate_rules():
    """The two zero-area triangles, the overflow, NaN and range rules, and record contents."""
    rng = random.Random(13)
    beats = gen_cases.degenerate(rng)
    triangles, errors = model.parse_stream(beats)
    records, _ = model.run_stream(beats)
    expected = [True, False, True, True, False, True, True, True, True, False] + [True] * 5
    failures = []
    if [record.degenerate for record in records] != expected or errors:
        failures.append("degenerate flags %s" % [record.degenerate for record in records])
    for record in records:
        if record.degenerate and (record.count or record.plane_q != model.ZERO_PLANE or record.planes):
            failures.append("degenerate record carries data")

    # the residue a plain product difference leaves on the zero-area pair
    residues = [naive_area(triangles[i].vertices) for i in (0, 2)]
    if [abs(to_fraction(residue)) for residue in residues] != [Fraction(11, 256), Fraction(767, 32768)]:
        failures.append("plain product differences %s" % residues)
    return failures


def grid_word(steps, rng):
    if steps == 0:
        return rng.choice([0, NEGATIVE_ZERO])
    return round_fraction(Fraction(steps, 1 << model.GRID_BITS))


def grid_triangle(steps, rng):
    """Positions in whole grid steps as x and y words, one list per vertex."""
    return [[grid_word(x, rng), grid_word(y, rng)] for x, y in steps]


def step_range(origin, direction):
    """Multiples t of direction that keep origin + t * direction on the grid."""
    if direction == 0:
        return -GRID_EDGE, GRID_EDGE
    low, high = -GRID_EDGE - origin, GRID_EDGE - origin
    if direction < 0:
        low, high = -high, -low
        direction = -direction
    return -(-low // direction), high // direction


def collinear_steps(rng):
    """Three points in grid steps on one line, with deltas of any size and origins out to the corners."""
    if rng.random() < 0.3:
        origin = [rng.choice([-1, 1]) * (GRID_EDGE - rng.randrange(8)) for _ in range(2)]
    else:
        origin = [rng.randint(-GRID_EDGE, GRID_EDGE) for _ in range(2)]

    # mostly a direction with room for three distinct points
    while True:
        direction = [rng.choice([-1, 1]) * rng.getrandbits(rng.randint(1, 24)) for _ in range(2)]
        if rng.random() < 0.1:
            direction[rng.randrange(2)] = 0
        low, high = -GRID_EDGE, GRID_EDGE
        for axis in range(2):
            axis_low, axis_high = step_range(origin[axis], direction[axis])
            low, high = max(low, axis_low), min(high, axis_high)
        if high - low >= 2 or rng.random() < 0.1:
            break

    # ends of the range for the longest deltas, now and then zero for a coincident pair
    multiples = rng.sample([low, high, rng.randint(low, high), rng.randint(low, high)], 2)
    if rng.random() < 0.1:
        multiples[0] = 0
    points = [tuple(origin)] + [(origin[0] + t * direction[0], origin[1] + t * direction[1]) for t in multiples]
    rng.shuffle(points)
    return points


def exact_area(steps):
    (x0, y0), (x1, y1), (x2, y2) = steps
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)


def check_grid_collinear():
    """Exactly collinear positions on the grid give 2a of exactly zero and a degenerate triangle."""
    rng = random.Random(23)
    failures = []
    residues = 0
    for _ in range(5000):
        steps = collinear_steps(rng)
        positions = grid_triangle(steps, rng)
        vertices = [words + [ONE] for words in positions]
        _, area = model.doubled_area([words[0] for words in positions], [words[1] for words in positions])
        if exact_area(steps) != 0 or not all(model.on_grid(*words) for words in positions):
            failures.append("bad collinear triangle %s" % (steps,))
        elif area & 0x7FFFFFFF or not model.triangle_constants(vertices).degenerate:
            failures.append("collinear %s: 2a %08X" % (steps, area))
        residues += bool(naive_area(vertices) & 0x7FFFFFFF)

    # most draws must need the compensation
    if residues < 2000:
        failures.append("%d of 5000 collinear triangles leave a plain product residue" % residues)
    return failures


def check_grid_near_collinear():
    """One step off a line, 2a keeps its sign and the edge terms stay finite, so only a zero area is degenerate."""
    rng = random.Random(29)
    cases = []
    for _ in range(3000):
        steps = collinear_steps(rng)
        vertex, axis = rng.randrange(3), rng.randrange(2)
        point = list(steps[vertex])
        point[axis] += rng.choice([-1, 1])
        if abs(point[axis]) <= GRID_EDGE:
            steps[vertex] = tuple(point)
            cases.append(steps)

    # smallest area under the longest edges (a d - b c = 1), and the largest area
    a, b = (1 << 24) - 3, (1 << 24) - 5
    d = pow(a, -1, b)
    c = (a * d - 1) // b
    corner = -GRID_EDGE
    cases.append([(corner, corner), (corner + a, corner + b), (corner + c, corner + d)])
    cases.append([(corner, corner), (GRID_EDGE, corner), (corner, GRID_EDGE)])

    failures = []
    for steps in cases:
        area = exact_area(steps)
        if area == 0:
            continue
        positions = grid_triangle(steps, rng)
        _, word = model.doubled_area([words[0] for words in positions], [words[1] for words in positions])
        constants = model.triangle_constants([words + [ONE] for words in positions])
        found = to_fraction(word)
        if (found < 0) != (area < 0) or not Fraction(1, 1 << 16) <= abs(found) <= 2 ** 33 or constants.degenerate:
            failures.append("%s: exact 2a %d steps, found %s" % (steps, area, float(found)))
        terms = (constants.ea1, constants.ea2, constants.eb1, constants.eb2)
        if max(exponent_field(term) for term in terms) > 127 + 32:
            failures.append("%s: edge term at 2^33 or above" % (steps,))
    return failures


def check_off_grid_collinear():
    """Off the grid the deltas round, so collinear vertices can leave a tiny area and a normal triangle."""
    positions = [[round_fraction(Fraction(1, 1 << 24)), round_fraction(Fraction(3, 1 << 24))],
                 [from_float(1.0), from_float(3.0)], [from_float(2.0), from_float(6.0)]]
    _, area = model.doubled_area([words[0] for words in positions], [words[1] for words in positions])
    constants = model.triangle_constants([words + [ONE] for words in positions])
    failures = []
    if model.on_grid(*positions[0]):
        failures.append("(2^-24, 3 * 2^-24) taken as on the grid")
    if to_fraction(area) != Fraction(1, 1 << 23) or constants.degenerate:
        failures.append("2a %s, degenerate %s, expected 2^-23 and a normal triangle" % (to_fraction(area),
                                                                                    constants.degenerate))
    return failures


def check_format_errors():
    """Each format error rule on its own, and the designed errors set."""
    rng = random.Random(17)
    good = model.pack_triangle(gen_cases.random_vertices(rng, 3))
    header = [(5, False)] + [(0, False)] * 11
    cases = {
        "clean": (good + good, 2, 0),
        "count zero": ([(0, False), (1, False), (2, True)] + good, 1, 1),
        "count 33": ([(33, False), (9, True)] + good, 1, 1),
        "header with last": ([(3, True)] + good, 1, 1),
        "early last": (good[:4] + [(0, True)] + good, 1, 1),
        "missing last": (good[:-1] + [(good[-1][0], False)] + [(7, False), (8, True)] + good, 1, 1),
        "missing last swallows": (good[:-1] + [(good[-1][0], False)] + good + good, 1, 1),
        "ignored bits": (model.pack_triangle(gen_cases.random_vertices(random.Random(17), 3), (1 << 58) - 1,
                                             0xFFFFFFFF), 1, 0),
        "unfinished": (good + header[:5], 1, 0),
    }
    failures = []
    for name, (beats, records, errors) in cases.items():
        found = model.run_stream(beats)
        if (len(found[0]), found[1]) != (records, errors):
            failures.append("%s: %d records %d errors" % (name, len(found[0]), found[1]))
    if model.run_stream(cases["ignored bits"][0])[0] != model.run_stream(good)[0]:
        failures.append("ignored bits change the record")

    beats, designed = gen_cases.errors(random.Random(1005))
    if model.run_stream(beats)[1] != designed:
        failures.append("errors set gives %d format errors, %d designed" % (model.run_stream(beats)[1], designed))
    return failures


def check_span():
    """u recovered at the vertices of the 4,096-texel triangles stays within 1/64 texel."""
    worst = gen_cases.span_report()
    return [] if worst < 1 / 64 else ["span error %.4f texel" % worst]


def check_reciprocal_samples():
    """Reciprocal against RN(1/d) on random d across the whole exponent range."""
    rng = random.Random(19)
    failures = []
    for _ in range(3000):
        d = rng.getrandbits(1) << 31 | rng.randint(1, 252) << 23 | rng.getrandbits(23)
        nearest = round_fraction(1 / to_fraction(d))
        if abs(reciprocal(d) - nearest) > 1:
            failures.append("1/%08X = %08X, nearest %08X" % (d, reciprocal(d), nearest))
    if reciprocal(ONE) != ONE:
        failures.append("1/1 is not 1")
    return failures


CHECKS = [check_planes_at_vertices, check_first_plane_steps, check_degenerate_rules, check_grid_collinear,
          check_grid_near_collinear, check_off_grid_collinear, check_format_errors, check_span, check_reciprocal_samples]


def plain_reciprocal(d, table=None):
    return reciprocal(d, check_recip.plain_table(64))


def plain_sum(x, y):
    return x


FAULTS = {
    "plain64": ("reciprocal", plain_reciprocal),
    "plain-area": ("add", plain_sum),
}


def run(show):
    failed = 0
    for check in CHECKS:
        failures = check()
        failed += bool(failures)
        if show:
            print("%-28s %s" % (check.__name__, "FAIL" if failures else "ok"))
            for failure in failures[:3]:
                print("    " + failure)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), help="break the model in a known way")
    arguments = parser.parse_args()

    # a broken model must fail
    if arguments.fault:
        name, replacement = FAULTS[arguments.fault]
        setattr(model, name, replacement)
        failed = run(True)
        print("FAIL" if failed else "PASS", "with fault", arguments.fault)
        return 1 if failed else 0

    failed = run(True)
    missed = []
    for fault, (name, replacement) in FAULTS.items():
        original = getattr(model, name)
        setattr(model, name, replacement)
        caught = run(False)
        setattr(model, name, original)
        print("fault %-10s caught by %d checks" % (fault, caught))
        if not caught:
            missed.append(fault)
    ok = not failed and not missed
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
