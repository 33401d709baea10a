#!/usr/bin/env python3
# Golden vector generator

"""Write the golden vectors of the shell tester from the reference model.

tests/cases/golden_vectors.hex is read with $readmemh into an array of
128-bit words. Word 0 holds the case count in bits 31:0 and the words per
case (21) in bits 63:32. Case c then takes words 1 + 21c to 21 + 21c:

====  ==========================================================
Word  Content
====  ==========================================================
0     ray record bits 127:0
1     ray record bits 191:128 in bits 63:0
2     frame header bits 127:0 (header bank 0)
3     frame header bits 255:128 (header bank 1)
4-11  height word of group 0 to 7 (height bank 0 to 7)
12    bits 7:0 lane enables of the tile, bits 9:8 default level,
      bits 17:16 resolved level, bit 24 reject,
      bits 38:32 non-empty intervals of the pair
13-20 beat 0 to 7: bits 63:0 lower codes and bits 127:64 upper
      codes, lane j at bits 8j + 7 to 8j of each half
====  ==========================================================

The vectors are at L = 8, so beat b holds subtriangles 8b to 8b + 7.
tests/cases/golden_intermediate.txt lists the intermediate values of the
first cases. Run with --check to compare the committed files with a fresh
run, which exits 1 on any difference.
"""

import argparse
import filecmp
import math
import pathlib
import random
import sys
import tempfile
from dataclasses import dataclass

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hand_cases  # noqa: E402
import shell_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
VECTOR_FILE = "golden_vectors.hex"
TRACE_FILE = "golden_intermediate.txt"
WORDS_PER_CASE = 21
CASE_COUNT = 400
TRACE_COUNT = 50
SEED = 20261222

COORD_MIN = -(1 << 23)
COORD_MAX = (1 << 23) - 1
T_MAX = (1 << 24) - 1


@dataclass
class Case:
    kind: str
    ray: model.Ray
    header: model.Header
    heights: list
    default_level: int = 3
    lane_enables: int = 0xFF


# Frame construction
def determinant(m):
    return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
            - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
            + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))


def solve(m, target):
    det = determinant(m)
    result = []
    for col in range(3):
        replaced = [list(row) for row in m]
        for row in range(3):
            replaced[row][col] = target[row]
        result.append(determinant(replaced) / det)
    return result


def random_basis(rng, low_exponent=4, high_exponent=15):
    while True:
        rows = []
        for _ in range(3):
            scale = 1 << rng.randint(low_exponent, high_exponent)
            rows.append(tuple(rng.randint(-scale, min(scale, 32768) - 1) for _ in range(3)))
        norms = [math.sqrt(sum(x * x for x in row)) for row in rows]
        if min(norms) == 0:
            continue
        if abs(determinant(rows)) >= 0.1 * norms[0] * norms[1] * norms[2]:
            return tuple(rows)


def in_range(values, low=COORD_MIN, high=COORD_MAX):
    return all(low <= v <= high for v in values)


def place_ray(rng, basis, shift, start, end, t0, t1, grain=1):
    """Origin, direction and frame origin for the wanted frame coordinates.

    start and end are (u, v, h) at t0 and t1. Rounding to integers moves
    them slightly, which does not matter here. Returns None when a field
    does not fit.
    """
    scale = 1 << (16 + shift)
    span = (t1 - t0) / 65536 if t1 != t0 else 1.0
    rate = [(end[r] - start[r]) / span for r in range(3)]
    at_zero = [start[r] - rate[r] * t0 / 65536 for r in range(3)]
    direction = [grain * round(x * scale / grain) for x in solve(basis, rate)]
    offset = [grain * round(x * scale / grain) for x in solve(basis, at_zero)]
    if not in_range(direction) or not in_range(offset, COORD_MIN // 2, COORD_MAX // 2):
        return None
    origin = [rng.randint(COORD_MIN // 2, COORD_MAX // 2) for _ in range(3)]
    frame = [origin[i] - offset[i] for i in range(3)]
    if not in_range(frame):
        return None
    return model.Ray(tuple(origin), tuple(direction), t0, t1), tuple(frame)


def random_segment(rng, shortest=1 / 64, longest=128):
    span = math.exp(rng.uniform(math.log(shortest), math.log(longest)))
    length = max(1, int(span * 65536))
    t0 = rng.randint(0, max(0, T_MAX - length))
    return t0, min(T_MAX, t0 + length)


def random_point(rng, height_low=-40, height_high=300):
    return [rng.uniform(-40, 290), rng.uniform(-40, 290), rng.uniform(height_low, height_high)]


# Height slabs
def exact_heights(ray, header):
    terms = model.pair_terms(ray, header)
    scale = float(1 << (terms.s + 16))
    return [(terms.A[2] * 65536 + t * terms.C[2]) / scale for t in (ray.t0, ray.t1)]


def random_slab(rng, low, high):
    low, high = min(low, high), max(low, high)
    choice = rng.random()
    if choice < 0.05:
        return 0, 255
    if choice < 0.10:
        hmin = rng.randint(0, 255)
        return hmin, rng.randint(0, hmin)
    if choice < 0.18:
        return rng.randint(0, 255), rng.randint(0, 255)
    centre = rng.uniform(low - 10, high + 10)
    hmin = int(clamp_float(centre - rng.expovariate(1 / 6), 0, 255))
    hmax = int(clamp_float(centre + rng.expovariate(1 / 6), hmin, 255))
    if rng.random() < 0.1:
        hmax = hmin
    return hmin, hmax


def clamp_float(x, low, high):
    return max(low, min(high, x))


def random_heights(rng, ray, header):
    low, high = exact_heights(ray, header)
    return [model.pack_heights([random_slab(rng, low, high) for _ in range(8)])
            for _ in range(8)]


# Case kinds
def general_ray(rng, kind="random"):
    while True:
        shift = rng.randint(0, 14)
        basis = random_basis(rng)
        t0, t1 = random_segment(rng)
        start = random_point(rng)
        end = random_point(rng)
        if kind == "rising":
            end[2] = start[2] + rng.uniform(2, 300)
        elif kind == "falling":
            end[2] = start[2] - rng.uniform(2, 300)
        elif kind == "grazing":
            span = (t1 - t0) / 65536
            end[2] = start[2] + rng.uniform(-1.2, 1.2) * min(span, 1.0) * rng.random()
            if rng.random() < 0.5:
                t0, t1 = random_segment(rng, 4, 200)
                end[2] = start[2] + rng.uniform(-0.99, 0.99) * (t1 - t0) / 65536
        placed = place_ray(rng, basis, shift, start, end, t0, t1)
        if placed:
            ray, frame = placed
            return ray, model.Header(frame, basis, shift, 3)


def level_ray(rng):
    while True:
        shift = rng.randint(0, 10)
        basis = random_basis(rng, 4, 12)
        t0, t1 = random_segment(rng, 1 / 16, 64)
        height_row = basis[2]
        limit = 1 << rng.randint(0, 8)
        axis = [rng.randint(-limit, limit) for _ in range(3)]
        direction = (height_row[1] * axis[2] - height_row[2] * axis[1],
                     height_row[2] * axis[0] - height_row[0] * axis[2],
                     height_row[0] * axis[1] - height_row[1] * axis[0])
        start = random_point(rng)
        at_zero = solve(basis, start)
        scale = 1 << (16 + shift)
        offset = [round(x * scale) for x in at_zero]
        offset = [offset[i] - direction[i] * t0 // 65536 for i in range(3)]
        if not in_range(direction) or not in_range(offset, COORD_MIN // 2, COORD_MAX // 2):
            continue
        origin = [rng.randint(COORD_MIN // 2, COORD_MAX // 2) for _ in range(3)]
        frame = [origin[i] - offset[i] for i in range(3)]
        if in_range(frame):
            ray = model.Ray(tuple(origin), direction, t0, t1)
            return ray, model.Header(tuple(frame), basis, shift, 3)


def exact_ray(rng):
    """A frame whose mapping needs no rounding, so the lane rounding is tight.

    The basis entries are multiples of 2^12 and the offsets and directions
    multiples of 2^(s - 12), so every A and C is a multiple of 2^s.
    """
    while True:
        shift = rng.randint(0, 6)
        small = tuple(tuple(rng.randint(-8, 7) for _ in range(3)) for _ in range(3))
        if determinant(small) == 0:
            continue
        basis = tuple(tuple(4096 * x for x in row) for row in small)
        t0 = 65536 * rng.randint(0, 16)
        if rng.random() < 0.5:
            t0 += rng.randint(0, 65535)
        t1 = min(T_MAX, t0 + int(65536 * math.exp(rng.uniform(math.log(1 / 32), math.log(64)))))
        start = random_point(rng, -10, 270)
        end = random_point(rng, -10, 270)
        placed = place_ray(rng, basis, shift, start, end, t0, t1, grain=1 << (4 + shift))
        if placed:
            ray, frame = placed
            return ray, model.Header(frame, basis, shift, 3)


def wild_ray(rng):
    ray = model.unpack_ray(rng.getrandbits(192))
    header = model.unpack_header(rng.getrandbits(221))
    return ray, model.Header(header.origin, header.basis, header.shift, 3)


def rejected_ray(rng):
    while True:
        shift = rng.randint(0, 8)
        basis = random_basis(rng)
        t0, t1 = random_segment(rng)
        start = random_point(rng)
        end = random_point(rng)
        edge = rng.randint(0, 2)
        if edge < 2:
            start[edge] = rng.uniform(-60, -0.5)
            end[edge] = rng.uniform(-60, -0.5)
        else:
            start[0] = 256 + rng.uniform(0.5, 60) - start[1]
            end[0] = 256 + rng.uniform(0.5, 60) - end[1]
        placed = place_ray(rng, basis, shift, start, end, t0, t1)
        if placed:
            ray, frame = placed
            return ray, model.Header(frame, basis, shift, 3)


RAY_KINDS = {
    "random": lambda rng: general_ray(rng),
    "rising": lambda rng: general_ray(rng, "rising"),
    "falling": lambda rng: general_ray(rng, "falling"),
    "grazing": lambda rng: general_ray(rng, "grazing"),
    "level": level_ray,
    "exact": exact_ray,
    "wild": wild_ray,
    "rejected": rejected_ray,
}


def make_case(rng, kind):
    ray, header = RAY_KINDS[kind](rng)
    heights = random_heights(rng, ray, header)
    return Case(kind, ray, header, heights)


def vector_cases(seed=SEED, count=CASE_COUNT):
    rng = random.Random(seed)
    kinds = ["random", "random", "rising", "rising", "falling", "falling", "grazing",
             "level", "exact", "exact", "wild", "rejected"]

    # Start with the hand-worked cases
    cases = []
    for hand in hand_cases.HAND_CASES:
        cases.append(Case("hand " + hand["name"], hand["ray"], hand["header"], hand["heights"],
                          hand["default_level"], hand["enables"]))

    for index in range(count - len(cases)):
        case = make_case(rng, kinds[index % len(kinds)])

        # Vary the segment direction, level and lane enables
        ray, header = case.ray, case.header
        if rng.random() < 0.05:
            ray = model.Ray(ray.origin, ray.direction, ray.t1, ray.t0)
            case.kind = "reversed"
        level_code = rng.choice([0, 0, 1, 2, 3, 3])
        header = model.Header(header.origin, header.basis, header.shift, level_code)
        case.ray = ray
        case.header = header
        case.default_level = rng.randint(0, 3)
        if rng.random() < 0.3:
            case.lane_enables = rng.getrandbits(8)
        cases.append(case)
    return cases


# Output files
LAYOUT = """\
One 128-bit word a line. Word 0: bits 31:0 case count, bits 63:32 words a case.
Case c takes words 1 + 21c to 21 + 21c, at L = 8:
  0     ray record bits 127:0
  1     ray record bits 191:128 in bits 63:0
  2, 3  frame header bits 127:0 and 255:128
  4-11  height words of groups 0 to 7
  12    7:0 lane enables, 9:8 default level, 17:16 resolved level,
        24 reject, 38:32 non-empty intervals
  13-20 beats 0 to 7, lower codes in 63:0 and upper codes in 127:64,
        lane j at 8j + 7 to 8j of each half"""


def hex_word(value):
    return f"{value:032x}"


def case_words(case):
    ray = model.pack_ray(case.ray)
    header = model.pack_header(case.header)
    result = model.pair_result(ray, header, case.heights, case.default_level,
                               case.lane_enables)
    words = [ray & ((1 << 128) - 1), ray >> 128, header & ((1 << 128) - 1), header >> 128]
    words += case.heights
    control = case.lane_enables | (case.default_level << 8) | (result.level << 16)
    control |= (int(result.reject) << 24) | (result.hits << 32)
    words.append(control)
    for beat in result.beats:
        lower = sum(code << (8 * j) for j, code in enumerate(beat.lower))
        upper = sum(code << (8 * j) for j, code in enumerate(beat.upper))
        words.append(lower | (upper << 64))
    assert len(words) == WORDS_PER_CASE
    return words


def write_vectors(folder, cases):
    lines = ["// Generated by model/gen_vectors.py from the reference model."
             " Regenerate with: python3 model/gen_vectors.py"]
    lines += ["// " + line for line in LAYOUT.splitlines()]
    lines.append(hex_word(len(cases) | (WORDS_PER_CASE << 32)))
    for index, case in enumerate(cases):
        lines.append(f"// case {index} {case.kind}")
        lines += [hex_word(word) for word in case_words(case)]
    (folder / VECTOR_FILE).write_text("\n".join(lines) + "\n")


def write_trace(folder, cases):
    blocks = ["Intermediate values of the first golden vector cases, generated by"
              " model/gen_vectors.py.\n"]
    for index, case in enumerate(cases[:TRACE_COUNT]):
        ray = model.pack_ray(case.ray)
        header = model.pack_header(case.header)
        text = model.format_trace(ray, header, case.heights, case.default_level,
                                  case.lane_enables)
        blocks.append(f"case {index} {case.kind}\n"
                      f"ray = {ray:048x}\nheader = {header:064x}\n"
                      f"default_level = {case.default_level}"
                      f" lane_enables = {case.lane_enables:02x}\n{text}\n")
    (folder / TRACE_FILE).write_text("\n".join(blocks))


def generate(folder):
    cases = vector_cases()
    write_vectors(folder, cases)
    write_trace(folder, cases)
    return cases


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        generate(scratch)
        failed = False
        for name in (VECTOR_FILE, TRACE_FILE):
            committed = folder / name
            if not committed.is_file():
                print(f"FAIL {committed}: missing")
                failed = True
            elif not filecmp.cmp(committed, scratch / name, shallow=False):
                print(f"FAIL {committed}: differs from the model")
                failed = True
            else:
                print(f"ok   {committed}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare the committed files with a fresh run")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    if args.check:
        return check(args.out)
    args.out.mkdir(parents=True, exist_ok=True)
    cases = generate(args.out)
    rejected = sum(1 for case in cases if case_words(case)[12] >> 24 & 1)
    print(f"wrote {len(cases)} cases ({rejected} rejected) to {args.out / VECTOR_FILE}")
    print(f"wrote {min(TRACE_COUNT, len(cases))} traces to {args.out / TRACE_FILE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
