# Shell model tests

import pathlib
import random
import subprocess
import sys
import tempfile
import time
import types
import unittest
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402
import hand_cases  # noqa: E402
import shell_model  # noqa: E402

MODEL_PATH = pathlib.Path(shell_model.__file__)
EMPTY = (255, 0)
WHOLE = (0, 255)

PROPERTY_SEED = 7001
PROPERTY_CASES = 4000
GRID_CASES = 400
CLAMP_CASES = 400


def report(text):
    print(f"  {text}", file=sys.stderr, flush=True)


# Directed cases
DIRECTED = hand_cases.HAND_CASES
ONE = hand_cases.ONE


def directed_failures(model, cases=DIRECTED):
    failures = []
    for case in cases:
        ray = model.pack_ray(case["ray"])
        header = model.pack_header(case["header"])
        result = model.pair_result(ray, header, case["heights"], case["default_level"],
                                   case["enables"])
        codes = result.codes()
        for sub, (got, want) in enumerate(zip(codes, case["expected"])):
            if got != want:
                failures.append(f"{case['name']}: subtriangle {sub} gave {got}, expected {want}")
        if result.reject != case["reject"]:
            failures.append(f"{case['name']}: reject {result.reject}")
    return failures


# Exact rational check
def exact_lines(ray, header):
    """Each of u, v, h as alpha + beta k over steps k, in exact fractions."""
    s = 16 + header.shift
    offset = [ray.origin[i] - header.origin[i] for i in range(3)]
    lines = []
    for row in header.basis:
        a = sum(row[i] * offset[i] for i in range(3))
        c = sum(row[i] * ray.direction[i] for i in range(3))
        alpha = Fraction(a * 65536 + ray.t0 * c, 1 << (s + 16))
        beta = Fraction((ray.t1 - ray.t0) * c, 1 << (s + 24))
        lines.append((alpha, beta))
    return lines


def limit(interval, alpha, beta, bound, above):
    low, high = interval
    if beta == 0:
        inside = alpha >= bound if above else alpha <= bound
        return interval if inside else (Fraction(1), Fraction(0))
    root = (bound - alpha) / beta
    if (beta > 0) == above:
        return max(low, root), high
    return low, min(high, root)


def triangle_steps(lines):
    (ua, ub), (va, vb), _ = lines
    interval = (Fraction(0), Fraction(256))
    interval = limit(interval, ua, ub, 0, True)
    interval = limit(interval, va, vb, 0, True)
    return limit(interval, ua + va, ub + vb, 256, False)


def slab_steps(lines, interval, hmin, hmax):
    height_alpha, height_beta = lines[2]
    interval = limit(interval, height_alpha, height_beta, hmin, True)
    return limit(interval, height_alpha, height_beta, hmax, False)


def covers(code, low, high):
    lower, upper = code
    return lower <= upper and lower <= low and high <= upper + 1


def property_failures(model, cases, limit_failures=5):
    """Cases whose exact slab crossing is not covered by the interval.

    The exact steps in the slab and in the triangle form one interval, so
    checking its ends (the exact crossing points) covers every step.
    """
    failures = []
    stats = {"slabs": 0, "met": 0, "crossed": 0}
    for case in cases:
        if case.ray.t1 < case.ray.t0:
            continue
        result = model.pair_result(model.pack_ray(case.ray), model.pack_header(case.header),
                                   case.heights, 3, 0xFF)
        codes = result.codes()
        lines = exact_lines(case.ray, case.header)
        triangle = triangle_steps(lines)
        if triangle[0] > triangle[1]:
            continue
        slabs = [slab for word in case.heights for slab in model.unpack_heights(word)]
        for sub, (hmin, hmax) in enumerate(slabs):
            stats["slabs"] += 1
            low, high = slab_steps(lines, triangle, hmin, hmax)
            if low > high:
                continue
            stats["met"] += 1
            if low > triangle[0] or high < triangle[1]:
                stats["crossed"] += 1
            if not covers(codes[sub], low, high):
                failures.append(f"{case.kind} {case.ray} {case.header} subtriangle {sub}"
                                f" slab {hmin}..{hmax} steps {float(low):.4f}..{float(high):.4f}"
                                f" code {codes[sub]}")
                if len(failures) >= limit_failures:
                    return failures, stats
    return failures, stats


def grid_failures(model, cases, points_per_step=4):
    """Direct check at every point of a fine grid of steps, in integers."""
    failures = []
    checked = 0
    points = 256 * points_per_step
    for case in cases:
        if case.ray.t1 < case.ray.t0:
            continue
        ray, header = case.ray, case.header
        result = model.pair_result(model.pack_ray(ray), model.pack_header(header),
                                   case.heights, 3, 0xFF)
        codes = result.codes()
        s = 16 + header.shift
        scale = (1 << (s + 16)) * points
        offset = [ray.origin[i] - header.origin[i] for i in range(3)]
        starts = []
        slopes = []
        for row in header.basis:
            a = sum(row[i] * offset[i] for i in range(3))
            c = sum(row[i] * ray.direction[i] for i in range(3))
            starts.append((a * 65536 + ray.t0 * c) * points)
            slopes.append((ray.t1 - ray.t0) * c)
        slabs = [slab for word in case.heights for slab in model.unpack_heights(word)]
        for n in range(points + 1):
            u, v, h = (starts[r] + n * slopes[r] for r in range(3))
            if u < 0 or v < 0 or u + v > 256 * scale:
                continue
            for sub, (hmin, hmax) in enumerate(slabs):
                if hmin * scale <= h <= hmax * scale:
                    checked += 1
                    lower, upper = codes[sub]
                    if not (lower <= upper and points_per_step * lower <= n
                            <= points_per_step * (upper + 1)):
                        failures.append(f"{case.kind} subtriangle {sub} step"
                                        f" {n / points_per_step} code {codes[sub]}")
                        return failures, checked
    return failures, checked


def clamp_failures(model, cases):
    """Slabs whose lane codes change when the pair terms are not clamped."""
    failures = []
    active = 0
    rng = random.Random(3)
    for case in cases:
        terms = model.pair_terms(model.pack_ray(case.ray), model.pack_header(case.header))
        if (terms.gterm_e != terms.gterm_e_raw or terms.gterm_x != terms.gterm_x_raw
                or terms.level_hi != terms.height_high >> 16
                or terms.level_lo != -((-terms.height_low) >> 16)):
            active += 1
        for hmin in range(256):
            for hmax in (hmin, 255, rng.randint(hmin, 255)):
                clamped = model.lane_values(terms, hmin, hmax, True)
                raw = model.lane_values(terms, hmin, hmax, False)
                if (clamped.lower, clamped.upper) != (raw.lower, raw.upper):
                    failures.append(f"{case.kind} slab {hmin}..{hmax}: clamped"
                                    f" {(clamped.lower, clamped.upper)} raw {(raw.lower, raw.upper)}")
                    return failures, active
    return failures, active


PROPERTY_KINDS = ["random", "rising", "falling", "grazing", "level", "exact", "exact", "wild"]


def property_cases(seed=PROPERTY_SEED, count=PROPERTY_CASES):
    rng = random.Random(seed)
    return [gen_vectors.make_case(rng, PROPERTY_KINDS[i % len(PROPERTY_KINDS)])
            for i in range(count)]


_CASES = {}


def cached_cases(count=PROPERTY_CASES):
    if count not in _CASES:
        _CASES[count] = property_cases(count=count)
    return _CASES[count]


# Broken models
def mutant(old, new):
    source = MODEL_PATH.read_text()
    if source.count(old) != 1:
        raise AssertionError(f"mutation site not found once: {old!r}")
    name = "shell_model_mutant"
    module = types.ModuleType(name)
    sys.modules[name] = module
    try:
        exec(compile(source.replace(old, new), f"<mutant {new}>", "exec"), module.__dict__)
    finally:
        del sys.modules[name]
    return module


PROPERTY_MUTANTS = [
    ("rlo rounded up", "terms.rlo = (1 << 24) // terms.mup",
     "terms.rlo = -((-(1 << 24)) // terms.mup)"),
    ("rhi rounded down", "terms.rhi = -((-(1 << 24)) // terms.mdn)",
     "terms.rhi = (1 << 24) // terms.mdn"),
    ("a_hi rounded down", "a_hi = tuple(cl(x, s) for x in A)",
     "a_hi = tuple(fl(x, s) for x in A)"),
    ("entry term rounded down", "terms.gterm_e_raw = cl(H0[1], terms.eb)",
     "terms.gterm_e_raw = fl(H0[1], terms.eb)"),
    ("level range from one end", "terms.height_high = max(H0[1], H1[1])",
     "terms.height_high = H0[1]"),
]

GRID_MUTANTS = [
    PROPERTY_MUTANTS[-1],
    ("lower code one step late", "lower = min(255, fl(ke, 16))",
     "lower = min(255, fl(ke, 16) + 1)"),
]

DIRECTED_MUTANTS = [
    ("disabled lane before reject", "    if terms.reject:\n        return EMPTY\n",
     "    if terms.reject and enabled:\n        return EMPTY\n"),
    ("default level 0 taken as 2", "return code if code else 3", "return code if code else 2"),
    ("level 1 with 8 subtriangles", "return subtriangle < 4", "return subtriangle < 8"),
    ("u + v edge inclusive", "U0[0] + V0[0] > SEGMENT_END and U1[0] + V1[0] > SEGMENT_END",
     "U0[0] + V0[0] >= SEGMENT_END and U1[0] + V1[0] >= SEGMENT_END"),
    ("upper code one step late", "upper = min(255, fl(kx, 16))",
     "upper = min(255, fl(kx + 65535, 16))"),
]

CLAMP_MUTANTS = [
    ("entry term clamp too low", "TERM_MAX = 532480", "TERM_MAX = 100000"),
    ("level clamp too narrow", "LEVEL_MIN = -1", "LEVEL_MIN = 10"),
]


class FieldTest(unittest.TestCase):
    def test_ray_fields(self):
        word = (5 | (0xFFFFFC << 24) | (7 << 48) | (0x800000 << 72) | (1 << 96)
                | (0xFFFFFF << 120) | (0x010000 << 144) | (0xFFFFFF << 168))
        ray = shell_model.unpack_ray(word)
        self.assertEqual(ray.origin, (5, -4, 7))
        self.assertEqual(ray.direction, (-(1 << 23), 1, -1))
        self.assertEqual((ray.t0, ray.t1), (65536, (1 << 24) - 1))
        self.assertEqual(shell_model.pack_ray(ray), word)

    def test_header_fields(self):
        word = (1 << 0) | (2 << 24) | (0xFFFFFD << 48)
        for index, value in enumerate([10, -1, 12, 13, 14, 15, 16, 17, -32768]):
            word |= (value & 0xFFFF) << (72 + 16 * index)
        word |= (31 << 216) | (2 << 221) | (1 << 223) | (1 << 255)
        header = shell_model.unpack_header(word)
        self.assertEqual(header.origin, (1, 2, -3))
        self.assertEqual(header.basis, ((10, -1, 12), (13, 14, 15), (16, 17, -32768)))
        self.assertEqual((header.shift, header.level), (31, 2))

    def test_height_fields(self):
        word = (0x0102 << 0) | (0xFF00 << 112)
        slabs = shell_model.unpack_heights(word)
        self.assertEqual(slabs[0], (2, 1))
        self.assertEqual(slabs[7], (0, 255))

    def test_lanes_below_eight(self):
        case = DIRECTED[0]
        full = shell_model.pair_result(case["ray"], case["header"], case["heights"]).codes()
        for lanes in (2, 4):
            result = shell_model.pair_result(case["ray"], case["header"], case["heights"],
                                             lanes=lanes)
            self.assertEqual(len(result.beats), 64 // lanes)
            self.assertEqual(result.codes(), full)
        enables = [0xFF] * 8
        enables[5] = 0xFE
        result = shell_model.pair_result(case["ray"], case["header"], case["heights"],
                                         lane_enables=enables, tile=5)
        self.assertEqual(result.codes()[0], WHOLE)


class DirectedTest(unittest.TestCase):
    def test_directed_cases(self):
        for case in DIRECTED:
            with self.subTest(case["name"]):
                failures = directed_failures(shell_model, [case])
                report(f"{case['name']}: {'ok' if not failures else 'FAIL'}")
                self.assertEqual(failures, [])

    def test_grazing_terms(self):
        case = DIRECTED[-1]
        terms = shell_model.pair_terms(case["ray"], case["header"])
        self.assertEqual((terms.c_lo[2], terms.c_hi[2]), (0, 1))
        self.assertEqual((terms.Dlo, terms.Dhi, terms.case), (0, 8 * ONE, "level"))

    def test_rounded_reciprocal(self):
        terms = shell_model.pair_terms(DIRECTED[1]["ray"], DIRECTED[1]["header"])
        self.assertEqual((terms.eb, terms.es, terms.mup, terms.mdn), (11, 11, 3200, 3200))
        self.assertEqual((terms.rlo, terms.rhi), (5242, 5243))


class PropertyTest(unittest.TestCase):
    def test_reciprocal_ranges(self):
        checked = 0
        for case in cached_cases():
            terms = shell_model.pair_terms(case.ray, case.header)
            if terms.case == shell_model.LEVEL or terms.reversed:
                continue
            checked += 1
            self.assertGreaterEqual(terms.Dsmall, 1 << 16)
            self.assertGreaterEqual(min(terms.eb, terms.es), 5)
            self.assertTrue((1 << 11) <= terms.mup <= (1 << 12))
            self.assertTrue((1 << 11) <= terms.mdn < (1 << 12))
            self.assertTrue((1 << 12) <= terms.rlo <= (1 << 13))
            self.assertTrue((1 << 12) < terms.rhi <= (1 << 13))
        report(f"{checked} reciprocals within their stated ranges")
        self.assertGreater(checked, 1000)

    def test_conservative_bound(self):
        start = time.time()
        failures, stats = property_failures(shell_model, cached_cases(), limit_failures=20)
        report(f"{PROPERTY_CASES} cases, {stats['slabs']} slabs, {stats['met']} met,"
               f" {stats['crossed']} crossed inside the segment,"
               f" {len(failures)} failures, {time.time() - start:.1f} s")
        self.assertGreater(stats["crossed"], 10000)
        self.assertEqual(failures, [])

    def test_fine_grid(self):
        start = time.time()
        failures, checked = grid_failures(shell_model, cached_cases()[:GRID_CASES])
        report(f"{GRID_CASES} cases on a grid of quarter steps, {checked} points in a slab,"
               f" {len(failures)} failures, {time.time() - start:.1f} s")
        self.assertGreater(checked, 100000)
        self.assertEqual(failures, [])

    def test_clamps_do_not_change_results(self):
        start = time.time()
        failures, active = clamp_failures(shell_model, cached_cases()[:CLAMP_CASES])
        report(f"{CLAMP_CASES} cases, {active} with a clamp active,"
               f" {len(failures)} failures, {time.time() - start:.1f} s")
        self.assertGreater(active, 20)
        self.assertEqual(failures, [])


class MutantTest(unittest.TestCase):
    def test_property_check_catches_mutants(self):
        cases = cached_cases()
        for name, old, new in PROPERTY_MUTANTS:
            with self.subTest(name):
                failures, _ = property_failures(mutant(old, new), cases, limit_failures=1)
                report(f"{name}: {'caught' if failures else 'MISSED'}")
                self.assertTrue(failures)

    def test_grid_check_catches_mutants(self):
        cases = cached_cases()[:GRID_CASES]
        for name, old, new in GRID_MUTANTS:
            with self.subTest(name):
                failures, _ = grid_failures(mutant(old, new), cases)
                report(f"{name}: {'caught' if failures else 'MISSED'}")
                self.assertTrue(failures)

    def test_directed_cases_catch_mutants(self):
        for name, old, new in DIRECTED_MUTANTS:
            with self.subTest(name):
                failures = directed_failures(mutant(old, new))
                report(f"{name}: {'caught' if failures else 'MISSED'}")
                self.assertTrue(failures)

    def test_clamp_check_catches_mutants(self):
        cases = cached_cases()[:CLAMP_CASES]
        for name, old, new in CLAMP_MUTANTS:
            with self.subTest(name):
                failures, _ = clamp_failures(mutant(old, new), cases)
                report(f"{name}: {'caught' if failures else 'MISSED'}")
                self.assertTrue(failures)


class VectorTest(unittest.TestCase):
    def run_generator(self, *arguments):
        script = MODEL_PATH.parent / "gen_vectors.py"
        return subprocess.run([sys.executable, str(script), *arguments],
                              capture_output=True, text=True, timeout=120)

    def test_committed_vectors_match(self):
        result = self.run_generator("--check")
        report(result.stdout.strip().replace("\n", "; "))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_check_fails_on_changed_vectors(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = pathlib.Path(scratch)
            gen_vectors.generate(folder)
            path = folder / gen_vectors.VECTOR_FILE
            lines = path.read_text().splitlines()
            lines[-1] = lines[-1][:-1] + ("0" if lines[-1][-1] != "0" else "1")
            path.write_text("\n".join(lines) + "\n")
            result = self.run_generator("--check", "--out", str(folder))
            report(f"changed vector file: exit {result.returncode}")
            self.assertEqual(result.returncode, 1)

    def test_vector_file_layout(self):
        path = gen_vectors.ROOT / "tests" / "cases" / gen_vectors.VECTOR_FILE
        self.assertTrue(path.is_file(), path)
        self.assertLess(path.stat().st_size, 1 << 20)
        words = [line for line in path.read_text().splitlines() if not line.startswith("//")]
        self.assertTrue(all(len(word) == 32 for word in words))
        header = int(words[0], 16)
        count = header & 0xFFFFFFFF
        per_case = header >> 32
        self.assertEqual(len(words), 1 + count * per_case)

        # Replay every case from its own words
        for index in range(count):
            block = [int(word, 16) for word in words[1 + index * per_case:1 + (index + 1) * per_case]]
            ray = block[0] | (block[1] << 128)
            header_word = block[2] | (block[3] << 128)
            control = block[12]
            result = shell_model.pair_result(ray, header_word, block[4:12],
                                             (control >> 8) & 3, control & 0xFF)
            self.assertEqual((control >> 24) & 1, int(result.reject))
            self.assertEqual((control >> 32) & 0x7F, result.hits)
            for beat in result.beats:
                word = block[13 + beat.group]
                self.assertEqual([(word >> (8 * j)) & 0xFF for j in range(8)], beat.lower)
                self.assertEqual([(word >> (64 + 8 * j)) & 0xFF for j in range(8)], beat.upper)
        report(f"{count} cases of {per_case} words replayed")


if __name__ == "__main__":
    unittest.main(verbosity=2)
