from tables import COMP_COEFF, COS_TABLE, SIN_TABLE, TAYLOR_STEP, comp_class

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK38 = (1 << 38) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK80 = (1 << 80) - 1
HALF48 = 1 << 47
INDEX_RATE = 68.75e6
PREFILTER_STEP = 0x66666666
STEP_MIN = 0x40000000
STEP_MAX = 0x80000000


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def sat(value, width):
    top = (1 << (width - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def sat24(value):
    return sat(value, 24)


def sat16(value):
    return sat(value, 16)


def not_before(a, b):
    # a is at or after b in modular index order
    return ((a - b) & MASK48) < HALF48


# SINE AND COSINE
def sincos(theta):
    quadrant = (theta >> 46) & 3
    coarse = (theta >> 38) & 255
    fine = (theta >> 28) & 1023
    m = (fine * TAYLOR_STEP) >> 10
    s = SIN_TABLE[coarse]
    c = COS_TABLE[coarse]
    s0 = s + ((c * m) >> 23)
    c0 = c - ((s * m) >> 23)
    if quadrant == 0:
        return s0, c0
    if quadrant == 1:
        return c0, -s0
    if quadrant == 2:
        return -s0, -c0
    return -c0, s0


# MIXER
def mix(sample_i, sample_q, sine, cosine):
    product_i = sample_i * cosine + sample_q * sine
    product_q = sample_q * cosine - sample_i * sine
    return (product_i + (1 << 13)) >> 14, (product_q + (1 << 13)) >> 14


# CHAIN CONSTANTS
def decimation(rcode, h):
    return (8 << rcode) << h


def comb_shift(rcode):
    return 3 * (rcode + 3) - 3


def prefilter_on(step, h):
    return step > PREFILTER_STEP and h != 6


def comb_scale(value, shift):
    return sat24((signed(value, 38) + (1 << (shift - 1))) >> shift)


def halfband(history):
    # history[-1] is the newest input x[2m]
    return sat24((-history[-1] + 9 * history[-3] + 16 * history[-4] + 9 * history[-5] - history[-7] + 16) >> 5)


def farrow(y0, y1, y2, y3, mu):
    a3 = -y0 + 3 * y1 - 3 * y2 + y3
    a2 = 3 * y0 - 6 * y1 + 3 * y2
    a1 = -2 * y0 - 3 * y1 + 6 * y2 - y3
    v2 = ((a3 * mu) >> 16) + a2
    v1 = ((v2 * mu) >> 16) + a1
    v0 = (v1 * mu) >> 16
    return sat24(y1 + ((v0 * 10923 + 32768) >> 16))


def compensation(history, coefficients):
    # history holds z[2q-15] .. z[2q], newest last
    total = 0
    for j in range(8):
        total += coefficients[j] * (history[15 - j] + history[j])
    return sat24((total + (1 << 16)) >> 17)


def output_round(value):
    return sat16((value + 32) >> 6)


def sample_word(out_i, out_q):
    return ((out_q & MASK16) << 16) | (out_i & MASK16)


def coefficients_for(h):
    return COMP_COEFF[comp_class(h)]


# TAGS
def group_delay(rcode, h, step):
    r = 8 << rcode
    d = r << h
    pre = prefilter_on(step, h)
    whole_halves = 3 * (r - 1) + 2 * 3 * r * ((1 << h) - 1) + (2 * 3 * d if pre else 0)
    return (whole_halves << 31) + 72 * step * d


def origin_tag(n_first, rcode, h, step):
    return ((n_first << 32) - group_delay(rcode, h, step)) & MASK80


def tag_step(rcode, h, step):
    return 16 * step * decimation(rcode, h)


# PACKETS
def header(sequence, subband, gap, late, restart, count, drops, tag):
    word = sequence & MASK16
    word |= (subband & 31) << 16
    word |= (gap & 1) << 24
    word |= (late & 1) << 25
    word |= (restart & 1) << 26
    word |= (count & 255) << 32
    word |= min(drops, 255) << 40
    word |= ((tag >> 32) & MASK48) << 48
    word |= (tag & MASK32) << 96
    return word


def payload_beats(words):
    padded = list(words) + [0] * (28 - len(words))
    beats = []
    for b in range(7):
        beat = 0
        for lane_word in range(4):
            beat |= (padded[4 * b + lane_word] & MASK32) << (32 * lane_word)
        beats.append(beat)
    return beats
