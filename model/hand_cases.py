# Hand-worked pair cases

import shell_model

EMPTY = (255, 0)
WHOLE = (0, 255)

# Coordinates u, v and h are x/4, y/4 and z/4 at shift 0.
UNIT_FRAME = ((0, 0, 0), ((16384, 0, 0), (0, 16384, 0), (0, 0, 16384)), 0)

# Heights are 3z/64 and u, v are x/16 and y/16 at shift 2.
GRAZING_FRAME = ((0, 0, 0), ((16384, 0, 0), (0, 16384, 0), (0, 0, 12288)), 2)


def hand_case(name, origin, direction, t0, t1, slabs=None, expected=None,
              default_slab=(1, 0), default_code=EMPTY, frame=UNIT_FRAME, level=3,
              default_level=3, enables=0xFF, reject=False):
    slabs = slabs or {}
    expected = expected or {}
    all_slabs = [slabs.get(sub, default_slab) for sub in range(64)]
    return {
        "name": name,
        "ray": shell_model.Ray(origin, direction, t0, t1),
        "header": shell_model.Header(frame[0], frame[1], frame[2], level),
        "heights": [shell_model.pack_heights(all_slabs[8 * k:8 * k + 8]) for k in range(8)],
        "default_level": default_level,
        "enables": enables,
        "expected": [expected.get(sub, default_code) for sub in range(64)],
        "reject": reject,
    }


ONE = 1 << 16
RISING_SLABS = {0: (16, 32), 1: (64, 100), 2: (0, 64), 3: (65, 80), 4: (10, 10),
                5: (32, 16), 6: (0, 0), 7: (200, 255), 8: (60, 64)}
RISING_CODES = {0: (64, 128), 1: (255, 255), 2: WHOLE, 3: EMPTY, 4: (40, 40),
                5: EMPTY, 6: (0, 0), 7: EMPTY, 8: (240, 255)}
UP = (0, 0, 256)

HAND_CASES = [
    # Height 64 quanta over the segment, so the reciprocal is exact
    hand_case("rising", (100, 100, 0), UP, 0, ONE, RISING_SLABS, RISING_CODES),
    # Rate 100 quanta, rlo 5242 and rhi 5243
    hand_case("rising rounded", (100, 100, 0), (0, 0, 400), 0, ONE,
              {0: (25, 50), 1: (100, 100)}, {0: (63, 128), 1: (255, 255)}),
    hand_case("falling", (100, 100, 256), (0, 0, -256), 0, ONE,
              {0: (16, 32), 1: (0, 0), 2: (64, 64), 3: (100, 200)},
              {0: (128, 192), 1: (255, 255), 2: (0, 0), 3: EMPTY}),
    hand_case("level", (100, 100, 100), (40, 0, 0), 0, ONE,
              {0: (20, 30), 1: (25, 25), 2: (26, 40), 3: (0, 24)},
              {0: WHOLE, 1: WHOLE, 2: EMPTY, 3: EMPTY}),
    hand_case("reversed segment", (100, 100, 0), UP, ONE, 0, default_slab=(0, 255),
              reject=True),
    hand_case("reject u", (-4, 100, 0), UP, 0, ONE, default_slab=(0, 255), reject=True),
    hand_case("keep u rounded to zero", (-1, 100, 0), UP, 0, ONE, {0: (16, 32)},
              {0: (64, 128)}),
    hand_case("keep u one end inside", (-4, 100, 0), (8, 0, 256), 0, ONE, {0: (16, 32)},
              {0: (64, 128)}),
    hand_case("reject v", (100, -4, 0), UP, 0, ONE, default_slab=(0, 255), reject=True),
    hand_case("reject u + v", (516, 512, 0), UP, 0, ONE, default_slab=(0, 255), reject=True),
    hand_case("keep u + v on the edge", (512, 512, 0), UP, 0, ONE, {0: (16, 32)},
              {0: (64, 128)}),
    hand_case("reject wins over disabled lane", (-4, 100, 0), UP, 0, ONE,
              default_slab=(0, 255), enables=0x00, reject=True),
    hand_case("disabled lane", (100, 100, 0), UP, 0, ONE, {1: (200, 255)},
              {8 * b: WHOLE for b in range(8)}, enables=0xFE),
    hand_case("level 1", (100, 100, 0), UP, 0, ONE, default_slab=(0, 64),
              expected={sub: WHOLE for sub in range(4)}, level=1, enables=0xEF),
    hand_case("level 2", (100, 100, 0), UP, 0, ONE, default_slab=(0, 64),
              expected={sub: WHOLE for sub in range(16)}, level=2),
    hand_case("default level 0 taken as 3", (100, 100, 0), UP, 0, ONE,
              default_slab=(0, 64), default_code=WHOLE, level=0, default_level=0),
    hand_case("default level 2", (100, 100, 0), UP, 0, ONE, default_slab=(0, 64),
              expected={sub: WHOLE for sub in range(16)}, level=0, default_level=2),
    hand_case("header level over default", (100, 100, 0), UP, 0, ONE,
              default_slab=(0, 64), default_code=WHOLE, level=3, default_level=1),
    # Exact rate 3/4 quantum per unit t rounds to [0, 1], heights 12 to 18
    hand_case("grazing", (160, 160, 256), (0, 0, 16), 0, 8 * ONE,
              {0: (15, 16), 1: (19, 30), 2: (21, 30), 3: (0, 11), 4: (0, 12)},
              {0: WHOLE, 1: WHOLE, 2: EMPTY, 3: EMPTY, 4: WHOLE}, frame=GRAZING_FRAME),
]
