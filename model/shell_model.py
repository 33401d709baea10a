# Shell tester reference model

from dataclasses import dataclass

SUBTRIANGLES = 64
GROUPS = 8
SLOTS = 8
EMPTY = (255, 0)
WHOLE = (0, 255)

SEGMENT_END = 1 << 24
ENTRY_BEYOND = 1 << 26
NUMERATOR_LIMIT = 1 << 13
RATE_QUANTUM = 1 << 16

# The pair terms are clamped to the range in which a lane can still tell
# its numerator classes apart, so the lane results do not depend on them.
TERM_MIN = -8193
TERM_MAX = 532480
LEVEL_MIN = -1
LEVEL_MAX = 256

RISING = "rising"
FALLING = "falling"
LEVEL = "level"


# Rounding helpers
def fl(x, e):
    return x >> e


def cl(x, e):
    return -((-x) >> e)


def bitlen(x):
    return x.bit_length()


def clamp(x, low, high):
    return max(low, min(high, x))


# Bit fields
def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def put(value, low, width):
    return (value & ((1 << width) - 1)) << low


@dataclass(frozen=True)
class Ray:
    origin: tuple
    direction: tuple
    t0: int
    t1: int


@dataclass(frozen=True)
class Header:
    origin: tuple
    basis: tuple
    shift: int
    level: int


def unpack_ray(word):
    origin = tuple(signed(field(word, 24 * i, 24), 24) for i in range(3))
    direction = tuple(signed(field(word, 72 + 24 * i, 24), 24) for i in range(3))
    return Ray(origin, direction, field(word, 144, 24), field(word, 168, 24))


def pack_ray(ray):
    word = 0
    for i in range(3):
        word |= put(ray.origin[i], 24 * i, 24)
        word |= put(ray.direction[i], 72 + 24 * i, 24)
    word |= put(ray.t0, 144, 24)
    word |= put(ray.t1, 168, 24)
    return word


def unpack_header(word):
    origin = tuple(signed(field(word, 24 * i, 24), 24) for i in range(3))
    basis = tuple(
        tuple(signed(field(word, 72 + 48 * row + 16 * col, 16), 16) for col in range(3))
        for row in range(3)
    )
    return Header(origin, basis, field(word, 216, 5), field(word, 221, 2))


def pack_header(header):
    word = 0
    for i in range(3):
        word |= put(header.origin[i], 24 * i, 24)
    for row in range(3):
        for col in range(3):
            word |= put(header.basis[row][col], 72 + 48 * row + 16 * col, 16)
    word |= put(header.shift, 216, 5)
    word |= put(header.level, 221, 2)
    return word


def unpack_heights(word):
    return [(field(word, 16 * j, 8), field(word, 16 * j + 8, 8)) for j in range(SLOTS)]


def pack_heights(slabs):
    word = 0
    for j, (hmin, hmax) in enumerate(slabs):
        word |= put(hmin, 16 * j, 8)
        word |= put(hmax, 16 * j + 8, 8)
    return word


# Subdivision level
def resolve_level(code, default_level):
    if code == 0:
        code = default_level & 3
    return code if code else 3


def present(subtriangle, level):
    if level == 1:
        return subtriangle < 4
    if level == 2:
        return subtriangle < 16
    return True


@dataclass
class PairTerms:
    s: int
    A: tuple
    C: tuple
    a_lo: tuple
    a_hi: tuple
    c_lo: tuple
    c_hi: tuple
    U0: tuple
    V0: tuple
    H0: tuple
    U1: tuple
    V1: tuple
    H1: tuple
    reversed: bool
    reject: bool
    Dlo: int
    Dhi: int
    case: str
    Dbig: int = 0
    Dsmall: int = 0
    eb: int = 0
    es: int = 0
    mup: int = 0
    mdn: int = 0
    rlo: int = 0
    rhi: int = 0
    gterm_e_raw: int = 0
    gterm_x_raw: int = 0
    gterm_e: int = 0
    gterm_x: int = 0
    height_low: int = 0
    height_high: int = 0
    level_lo: int = 0
    level_hi: int = 0


def pair_terms(ray, header):
    if isinstance(ray, int):
        ray = unpack_ray(ray)
    if isinstance(header, int):
        header = unpack_header(header)

    # Map the ray into the frame
    offset = [ray.origin[i] - header.origin[i] for i in range(3)]
    A = tuple(sum(header.basis[r][i] * offset[i] for i in range(3)) for r in range(3))
    C = tuple(sum(header.basis[r][i] * ray.direction[i] for i in range(3)) for r in range(3))
    s = 16 + header.shift
    a_lo = tuple(fl(x, s) for x in A)
    a_hi = tuple(cl(x, s) for x in A)
    c_lo = tuple(fl(x, s) for x in C)
    c_hi = tuple(cl(x, s) for x in C)

    # Form the segment ends
    ends = []
    for t in (ray.t0, ray.t1):
        ends.append(tuple(((a_lo[r] << 16) + t * c_lo[r], (a_hi[r] << 16) + t * c_hi[r])
                          for r in range(3)))
    (U0, V0, H0), (U1, V1, H1) = ends

    # Reject the pair
    reversed_segment = ray.t1 < ray.t0
    outside_u = U0[1] < 0 and U1[1] < 0
    outside_v = V0[1] < 0 and V1[1] < 0
    outside_w = U0[0] + V0[0] > SEGMENT_END and U1[0] + V1[0] > SEGMENT_END
    reject = reversed_segment or outside_u or outside_v or outside_w

    # Classify the height rate
    Dlo = H1[0] - H0[0]
    Dhi = H1[1] - H0[1]
    if Dlo >= RATE_QUANTUM:
        case = RISING
    elif Dhi <= -RATE_QUANTUM:
        case = FALLING
    else:
        case = LEVEL

    terms = PairTerms(s, A, C, a_lo, a_hi, c_lo, c_hi, U0, V0, H0, U1, V1, H1,
                      reversed_segment, reject, Dlo, Dhi, case)

    # Bound the height range for level pairs
    terms.height_low = min(H0[0], H1[0])
    terms.height_high = max(H0[1], H1[1])
    terms.level_hi = clamp(fl(terms.height_high, 16), LEVEL_MIN, LEVEL_MAX)
    terms.level_lo = clamp(cl(terms.height_low, 16), LEVEL_MIN, LEVEL_MAX)
    if case == LEVEL:
        return terms

    # Skip the reciprocal of a reversed segment. Its rate bounds can cross
    # (Dhi < Dlo), so Dsmall can fall below 2^16 and es below zero, and
    # every lane is empty anyway.
    if reversed_segment:
        return terms

    # Form the directed reciprocal
    terms.Dbig = max(abs(Dlo), abs(Dhi))
    terms.Dsmall = min(abs(Dlo), abs(Dhi))
    terms.eb = bitlen(terms.Dbig) - 12
    terms.es = bitlen(terms.Dsmall) - 12
    terms.mup = cl(terms.Dbig, terms.eb)
    terms.mdn = fl(terms.Dsmall, terms.es)
    terms.rlo = (1 << 24) // terms.mup
    terms.rhi = -((-(1 << 24)) // terms.mdn)

    # Form the pair terms of the lane numerators
    if case == RISING:
        terms.gterm_e_raw = cl(H0[1], terms.eb)
        terms.gterm_x_raw = fl(H0[0], terms.es)
    else:
        terms.gterm_e_raw = fl(H0[0], terms.eb)
        terms.gterm_x_raw = cl(H0[1], terms.es)
    terms.gterm_e = clamp(terms.gterm_e_raw, TERM_MIN, TERM_MAX)
    terms.gterm_x = clamp(terms.gterm_x_raw, TERM_MIN, TERM_MAX)
    return terms


@dataclass
class LaneValues:
    Ne: int
    Nx: int
    Ke: int
    Kx: int
    lower: int
    upper: int


def lane_values(terms, hmin, hmax, clamped=True):
    """Computed interval of one slab, before the lane state rules.

    With clamped=False the raw pair terms and the unscaled level compare
    are used, which must give the same codes.
    """
    if terms.case == LEVEL:
        if clamped:
            meets = hmin <= terms.level_hi and hmax >= terms.level_lo
        else:
            meets = (hmin << 16) <= terms.height_high and (hmax << 16) >= terms.height_low
        lower, upper = WHOLE if meets else EMPTY
        return LaneValues(0, 0, 0, 0, lower, upper)

    # Form the numerators
    gterm_e = terms.gterm_e if clamped else terms.gterm_e_raw
    gterm_x = terms.gterm_x if clamped else terms.gterm_x_raw
    pmin = hmin << 16
    pmax = hmax << 16
    if terms.case == RISING:
        ne = fl(pmin, terms.eb) - gterm_e
        nx = cl(pmax, terms.es) - gterm_x
    else:
        ne = gterm_e - cl(pmax, terms.eb)
        nx = gterm_x - fl(pmin, terms.es)

    # Bound the entry and exit steps
    if ne <= 0:
        ke = 0
    elif ne < NUMERATOR_LIMIT:
        ke = ne * terms.rlo
    else:
        ke = ENTRY_BEYOND
    if nx >= NUMERATOR_LIMIT:
        kx = SEGMENT_END
    elif nx >= 0:
        kx = min(nx * terms.rhi, SEGMENT_END)
    else:
        kx = -1

    # Code the interval
    if nx < 0 or ke > kx:
        lower, upper = EMPTY
    else:
        lower = min(255, fl(ke, 16))
        upper = min(255, fl(kx, 16))
    return LaneValues(ne, nx, ke, kx, lower, upper)


def lane_interval(terms, level, enabled, subtriangle, hmin, hmax, clamped=True):
    if terms.reject:
        return EMPTY
    if not present(subtriangle, level):
        return EMPTY
    if not enabled:
        return WHOLE
    if hmin > hmax:
        return EMPTY
    values = lane_values(terms, hmin, hmax, clamped)
    return values.lower, values.upper


@dataclass
class Beat:
    group: int
    lower: list
    upper: list
    hits: int


@dataclass
class PairResult:
    level: int
    reject: bool
    beats: list
    hits: int

    def codes(self):
        """(lower, upper) of every subtriangle, in subtriangle order."""
        return [pair for beat in self.beats for pair in zip(beat.lower, beat.upper)]


def tile_enables(lane_enables, tile):
    if isinstance(lane_enables, int):
        return lane_enables
    return lane_enables[tile]


def pair_result(ray, header, height_words, default_level=3, lane_enables=0xFF,
                lanes=8, tile=0, clamped=True):
    """Every beat of one pair.

    lane_enables is the tile's own L-bit mask or a list with one mask per
    tile, from which entry ``tile`` is taken.
    """
    if lanes not in (2, 4, 8):
        raise ValueError("lanes must be 2, 4 or 8")
    if isinstance(ray, int):
        ray = unpack_ray(ray)
    if isinstance(header, int):
        header = unpack_header(header)
    terms = pair_terms(ray, header)
    level = resolve_level(header.level, default_level)
    enables = tile_enables(lane_enables, tile)
    slabs = [unpack_heights(word) for word in height_words]

    beats = []
    for b in range(SUBTRIANGLES // lanes):
        lower = []
        upper = []
        for j in range(lanes):
            subtriangle = b * lanes + j
            hmin, hmax = slabs[subtriangle // SLOTS][subtriangle % SLOTS]
            enabled = (enables >> j) & 1
            code = lane_interval(terms, level, enabled, subtriangle, hmin, hmax, clamped)
            lower.append(code[0])
            upper.append(code[1])
        hits = sum(1 for low, high in zip(lower, upper) if low <= high)
        beats.append(Beat(b, lower, upper, hits))
    return PairResult(level, terms.reject, beats, sum(beat.hits for beat in beats))


def pair_trace(ray, header, height_words, default_level=3, lane_enables=0xFF,
               lanes=8, tile=0):
    """Intermediate values of one pair, for debugging against the RTL."""
    if isinstance(ray, int):
        ray = unpack_ray(ray)
    if isinstance(header, int):
        header = unpack_header(header)
    terms = pair_terms(ray, header)
    result = pair_result(ray, header, height_words, default_level, lane_enables,
                         lanes, tile)
    slabs = [slab for word in height_words for slab in unpack_heights(word)]
    lane_list = []
    for subtriangle, (hmin, hmax) in enumerate(slabs):
        lane_list.append((subtriangle, hmin, hmax, lane_values(terms, hmin, hmax)))
    return terms, result, lane_list


def format_trace(ray, header, height_words, default_level=3, lane_enables=0xFF,
                 lanes=8, tile=0):
    terms, result, lane_list = pair_trace(ray, header, height_words, default_level,
                                          lane_enables, lanes, tile)
    lines = []
    for name in ("A", "C", "a_lo", "a_hi", "c_lo", "c_hi"):
        lines.append(f"{name} = {' '.join(str(x) for x in getattr(terms, name))}")
    for name in ("U0", "V0", "H0", "U1", "V1", "H1"):
        low, high = getattr(terms, name)
        lines.append(f"{name}_lo = {low} {name}_hi = {high}")
    lines.append(f"s = {terms.s} reversed = {int(terms.reversed)} reject = {int(terms.reject)}")
    lines.append(f"Dlo = {terms.Dlo} Dhi = {terms.Dhi} case = {terms.case}")
    if terms.case != LEVEL:
        lines.append(f"Dbig = {terms.Dbig} Dsmall = {terms.Dsmall} eb = {terms.eb} es = {terms.es}")
        lines.append(f"mup = {terms.mup} mdn = {terms.mdn} rlo = {terms.rlo} rhi = {terms.rhi}")
        lines.append(f"gterm_e = {terms.gterm_e} gterm_x = {terms.gterm_x}"
                     f" (unclamped {terms.gterm_e_raw} {terms.gterm_x_raw})")
    lines.append(f"level_lo = {terms.level_lo} level_hi = {terms.level_hi}")
    lines.append(f"level = {result.level} hits = {result.hits}")
    codes = result.codes()
    for (subtriangle, hmin, hmax, values), (lower, upper) in zip(lane_list, codes):
        if terms.case == LEVEL:
            computed = f"level {values.lower} {values.upper}"
        else:
            computed = f"Ne {values.Ne} Nx {values.Nx} Ke {values.Ke} Kx {values.Kx}"
        lines.append(f"sub {subtriangle:2d} h {hmin:3d} {hmax:3d} {computed}"
                     f" -> {lower} {upper}")
    return "\n".join(lines)
