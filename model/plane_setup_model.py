"""Bit-exact model of plane_setup: stream parsing, triangle constants and planes."""

from collections import namedtuple

from fp32 import ONE, add, exponent_field, fma, multiply, negate, subtract, to_fraction
from reciprocal import SEED_TABLE, reciprocal

MAX_COUNT = 32

# position grid, 2^-8 steps below 2^15
GRID_BITS = 8
GRID_LIMIT = 1 << 15

Triangle = namedtuple("Triangle", "count vertices")
Constants = namedtuple("Constants", "x0 y0 q ea1 ea2 eb1 eb2 degenerate")
Record = namedtuple("Record", "count degenerate plane_q planes")
ZERO_PLANE = (0, 0, 0)


def pairs_per_vertex(count):
    return (3 + count + 1) // 2


def pack_triangle(vertices, header_extra=0, filler=0):
    """Beats (data, last) of one triangle; vertices are lists of words x, y, q, s0 ...

    header_extra goes into the header's ignored bits [63:6] and filler into an unused high half.
    """
    count = len(vertices[0]) - 3
    pairs = pairs_per_vertex(count)
    beats = [(header_extra << 6 | (count & 0x3F), False)]
    for words in vertices:
        padded = list(words) + [filler] * (2 * pairs - len(words))
        for j in range(pairs):
            beats.append((padded[2 * j + 1] << 32 | padded[2 * j], False))
    beats[-1] = (beats[-1][0], True)
    return beats


def skip_past_last(beats, position):
    while position < len(beats) and not beats[position][1]:
        position += 1
    return position + 1


def parse_stream(beats):
    """Return the accepted triangles and the number of format errors."""
    triangles = []
    errors = 0
    position = 0
    while position < len(beats):
        data, last = beats[position]
        count = data & 0x3F

        # header checks
        if last:
            errors += 1
            position += 1
            continue
        if count == 0 or count > MAX_COUNT:
            errors += 1
            position = skip_past_last(beats, position + 1)
            continue

        # body with vtx_last on exactly its final beat
        length = 3 * pairs_per_vertex(count)
        body = beats[position + 1:position + 1 + length]
        early = [j for j, (_, flag) in enumerate(body[:-1]) if flag]
        if early:
            errors += 1
            position += 2 + early[0]
            continue
        if len(body) < length:
            break
        if not body[-1][1]:
            errors += 1
            position = skip_past_last(beats, position + 1 + length)
            continue

        words = []
        for data, _ in body:
            words += [data & 0xFFFFFFFF, data >> 32]
        size = 2 * pairs_per_vertex(count)
        vertices = [words[v * size:v * size + 3 + count] for v in range(3)]
        triangles.append(Triangle(count, vertices))
        position += 1 + length
    return triangles, errors


def grid_word(word):
    if exponent_field(word) == 255:
        return False
    steps = to_fraction(word) * (1 << GRID_BITS)
    return steps.denominator == 1 and abs(steps) < GRID_LIMIT << GRID_BITS


def on_grid(x, y):
    """Whether a position lies on the grid, where every edge delta is exact.

    Denormals read as zero and so count as on the grid.
    """
    return grid_word(x) and grid_word(y)


def doubled_area(x, y):
    """Edge deltas (dx1, dy1, dx2, dy2) and the compensated doubled area."""
    dx1 = subtract(x[1], x[0])
    dy1 = subtract(y[1], y[0])
    dx2 = subtract(x[2], x[0])
    dy2 = subtract(y[2], y[0])
    w = multiply(dx2, dy1)
    e = fma(negate(dx2), dy1, w)
    f = fma(dx1, dy2, negate(w))
    return (dx1, dy1, dx2, dy2), add(f, e)


def triangle_constants(vertices, table=SEED_TABLE):
    x = [words[0] for words in vertices]
    y = [words[1] for words in vertices]
    q = [words[2] for words in vertices]

    (dx1, dy1, dx2, dy2), d = doubled_area(x, y)
    if exponent_field(d) == 0 or exponent_field(d) >= 253:
        return Constants(x[0], y[0], q, 0, 0, 0, 0, True)

    # scaled edge terms
    r = reciprocal(d, table)
    ea1 = multiply(dy2, r)
    ea2 = multiply(negate(dy1), r)
    eb1 = multiply(negate(dx2), r)
    eb2 = multiply(dx1, r)
    degenerate = any(exponent_field(term) == 255 for term in (ea1, ea2, eb1, eb2))
    return Constants(x[0], y[0], q, ea1, ea2, eb1, eb2, degenerate)


def plane(u, constants):
    """The eleven operations for one scalar with vertex values u; returns (A, B, C)."""
    p = [multiply(u[i], constants.q[i]) for i in range(3)]
    d1 = subtract(p[1], p[0])
    d2 = subtract(p[2], p[0])
    t = multiply(d1, constants.ea1)
    a = fma(d2, constants.ea2, t)
    t2 = multiply(d1, constants.eb1)
    b = fma(d2, constants.eb2, t2)
    t3 = fma(negate(a), constants.x0, p[0])
    c = fma(negate(b), constants.y0, t3)
    return a, b, c


def triangle_record(triangle, table=SEED_TABLE):
    constants = triangle_constants(triangle.vertices, table)
    if constants.degenerate:
        return Record(0, True, ZERO_PLANE, [])
    plane_q = plane([ONE, ONE, ONE], constants)
    planes = [plane([words[3 + k] for words in triangle.vertices], constants) for k in range(triangle.count)]
    return Record(triangle.count, False, plane_q, planes)


def run_stream(beats, table=SEED_TABLE):
    """Records in arrival order and the number of format errors of a beat list."""
    triangles, errors = parse_stream(beats)
    return [triangle_record(triangle, table) for triangle in triangles], errors


def plane_value(plane_words, x, y):
    """Exact value of A*x + B*y + C for finite words."""
    a, b, c = (to_fraction(word) for word in plane_words)
    return a * to_fraction(x) + b * to_fraction(y) + c


def vertex_texel_errors(triangle, record, k):
    """u recovered at each vertex as P_u / P_q, minus the vertex's u, as exact rationals."""
    errors = []
    for words in triangle.vertices:
        x, y, u = words[0], words[1], words[3 + k]
        recovered = plane_value(record.planes[k], x, y) / plane_value(record.plane_q, x, y)
        errors.append(recovered - to_fraction(u))
    return errors

