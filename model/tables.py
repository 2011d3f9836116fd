import math

TABLE_SCALE = 131008
TAYLOR_STEP = 51472

COMP_COEFF = [
    [-1034, -893, 3122, 3347, -7339, -9959, 19443, 58849],
    [-1003, -858, 3036, 3211, -7179, -9506, 19552, 58283],
    [-993, -847, 3008, 3167, -7128, -9361, 19587, 58103],
]


def round_half_away(x):
    if x >= 0:
        return int(math.floor(x + 0.5))
    return -int(math.floor(-x + 0.5))


SIN_TABLE = [round_half_away(TABLE_SCALE * math.sin(2 * math.pi * c / 1024)) for c in range(256)]
COS_TABLE = [round_half_away(TABLE_SCALE * math.cos(2 * math.pi * c / 1024)) for c in range(256)]


def comp_class(h):
    return min(h, 2)
