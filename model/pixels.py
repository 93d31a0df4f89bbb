import numpy as np

WINDOW_LINES = 32
WINDOW_COLUMNS = 1024
UNKNOWN = -1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# BLEND
def weight(coverage):
    return coverage + (coverage >> 3)


def blend(video, coverage, level1, level2):
    """Blend one line. video and coverage are byte arrays of equal length."""
    video = video.astype(np.int64)
    a1 = weight(coverage.astype(np.int64) & 15)
    a2 = weight(coverage.astype(np.int64) >> 4)
    first = (video * (16 - a1) + level1 * a1 + 8) >> 4
    return (first * (16 - a2) + level2 * a2 + 8) >> 4


# COORDINATES
def line_coefficients(a, y):
    """c[i] for line y from the 4x4 signed coefficients a[i][j]."""
    c = []
    for i in range(4):
        t = a[i][3]
        t = a[i][2] + ((t * y) >> 10)
        t = a[i][1] + ((t * y) >> 10)
        c.append(a[i][0] + ((t * y) >> 10))
    return c


def forward_differences(c, width):
    """Coordinates of pixels 0 to width-1 as the engine steps them."""
    mask = (1 << 54) - 1
    acc = (c[0] << 30) & mask
    d1 = ((c[1] << 20) + (c[2] << 10) + c[3]) & mask
    d2 = ((c[2] << 11) + 6 * c[3]) & mask
    d3 = (6 * c[3]) & mask
    out = []
    for _ in range(width):
        out.append(signed(acc >> 30, 24))
        acc = (acc + d1) & mask
        d1 = (d1 + d2) & mask
        d2 = (d2 + d3) & mask
    return out


def direct_coordinate(c, x):
    """floor(2^12 * sum c[i] X^i) modulo 2^24, with c in units of 2^-12."""
    total = (c[0] << 30) + (c[1] * x << 20) + (c[2] * x * x << 10) + c[3] * x * x * x
    return signed(total >> 30, 24)


def coefficient_matrix(words):
    """4x4 signed matrix a[i][j] from 16 register words indexed 4i+j."""
    return [[signed(words[4 * i + j], 24) for j in range(4)] for i in range(4)]


# FETCH AND CURVE
def fetch(window, u, v):
    """Bilinear samples for coordinate arrays; UNKNOWN where a used cell is unknown."""
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    ui = u >> 12
    vi = v >> 12
    fu = (u >> 8) & 15
    fv = (v >> 8) & 15
    row0 = vi % WINDOW_LINES
    row1 = (vi + 1) % WINDOW_LINES
    col0 = ui % WINDOW_COLUMNS
    col1 = (ui + 1) % WINDOW_COLUMNS
    p00 = window[row0, col0].astype(np.int64)
    p01 = window[row0, col1].astype(np.int64)
    p10 = window[row1, col0].astype(np.int64)
    p11 = window[row1, col1].astype(np.int64)
    unknown = ((p00 < 0) & ((16 - fu) * (16 - fv) > 0)) | ((p01 < 0) & (fu * (16 - fv) > 0)) \
        | ((p10 < 0) & ((16 - fu) * fv > 0)) | ((p11 < 0) & (fu * fv > 0))
    h0 = p00 * (16 - fu) + p01 * fu
    h1 = p10 * (16 - fu) + p11 * fu
    s = h0 * (16 - fv) + h1 * fv
    sample = (s + 32) >> 6
    return np.where(unknown, UNKNOWN, sample)


def curve(sample, points):
    points = np.asarray(points, dtype=np.int64)
    known = sample >= 0
    safe = np.where(known, sample, 0)
    segment = safe >> 6
    position = safe & 63
    low = points[segment]
    high = points[segment + 1]
    video = low + (((high - low) * position) >> 6)
    return np.where(known, video, UNKNOWN)
