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


# BORDER LEVEL (ECO DESIGN)
LINES_HELD_ABOVE = 14
LINES_HELD_BELOW = 15
FAR_PIXELS = 1024  # a coordinate this far out is named far in the border runs


def held_lines(y, v_active):
    """First and last source line that display line y may read."""
    return max(0, y - LINES_HELD_ABOVE), min(v_active - 1, y + LINES_HELD_BELOW)


def neighbour_flags(u, v, y, h_active, v_active):
    """Line and column tests of the four neighbours, on the integer parts before any modulo."""
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    ui = u >> 12
    vi = v >> 12
    first, last = held_lines(y, v_active)
    lines_out = [(line < first) | (line > last) for line in (vi, vi + 1)]
    columns_out = [(column < 0) | (column > h_active - 1) for column in (ui, ui + 1)]
    return {"ui": ui, "vi": vi, "fu": (u >> 8) & 15, "fv": (v >> 8) & 15, "first": first,
            "last": last, "lines_out": lines_out, "columns_out": columns_out}


def outside_pixels(flags):
    """Pixels with an outside neighbour of non-zero weight."""
    lines_out = flags["lines_out"]
    columns_out = flags["columns_out"]
    return lines_out[0] | columns_out[0] | ((flags["fu"] > 0) & columns_out[1]) \
        | ((flags["fv"] > 0) & lines_out[1])


def fetch_border(window, u, v, y, h_active, v_active, level):
    """Bilinear samples with every outside neighbour at the border level."""
    flags = neighbour_flags(u, v, y, h_active, v_active)
    ui, vi, fu, fv = flags["ui"], flags["vi"], flags["fu"], flags["fv"]
    rows = ((vi % WINDOW_LINES, flags["lines_out"][0]),
            ((vi + 1) % WINDOW_LINES, flags["lines_out"][1]))
    columns = ((ui % WINDOW_COLUMNS, flags["columns_out"][0]),
               ((ui + 1) % WINDOW_COLUMNS, flags["columns_out"][1]))
    weights_u = (16 - fu, fu)
    weights_v = (16 - fv, fv)
    total = np.zeros(len(ui), dtype=np.int64)
    unknown = np.zeros(len(ui), dtype=bool)
    for row_index, (row, row_out) in enumerate(rows):
        line_sum = np.zeros(len(ui), dtype=np.int64)
        for column_index, (column, column_out) in enumerate(columns):
            out = row_out | column_out
            cell = window[row, column].astype(np.int64)
            value = np.where(out, level, cell)
            weight = weights_u[column_index] * weights_v[row_index]
            unknown |= (value < 0) & (weight > 0)
            line_sum += value * weights_u[column_index]
        total += line_sum * weights_v[row_index]
    sample = (total + 32) >> 6
    return np.where(unknown, UNKNOWN, sample), outside_pixels(flags)


def border_kinds(flags, y, h_active, v_active):
    """Per-pixel situations that the border cases name, for counting."""
    ui, vi, fu, fv = flags["ui"], flags["vi"], flags["fu"], flags["fv"]
    used_lines = ((vi, np.ones(len(vi), dtype=bool)), (vi + 1, fv > 0))
    used_columns = ((ui, np.ones(len(ui), dtype=bool)), (ui + 1, fu > 0))
    outside = outside_pixels(flags)
    kinds = {"outside": outside}

    def any_line(test):
        return (test(used_lines[0][0]) & used_lines[0][1]) | (test(used_lines[1][0])
                                                              & used_lines[1][1])

    def any_column(test):
        return (test(used_columns[0][0]) & used_columns[0][1]) | (test(used_columns[1][0])
                                                                  & used_columns[1][1])

    top = y - LINES_HELD_ABOVE
    bottom = y + LINES_HELD_BELOW
    kinds["window_above"] = any_line(lambda line: (line >= 0) & (line < top))
    kinds["window_below"] = any_line(lambda line: (line <= v_active - 1) & (line > bottom))
    kinds["frame_top"] = any_line(lambda line: line < 0)
    kinds["frame_bottom"] = any_line(lambda line: line > v_active - 1)
    kinds["left"] = any_column(lambda column: column < 0)
    kinds["right"] = any_column(lambda column: column > h_active - 1)
    kinds["far_left"] = any_column(lambda column: column <= -FAR_PIXELS)
    kinds["far_right"] = any_column(lambda column: column >= FAR_PIXELS)
    kinds["far_lines"] = any_line(lambda line: (line <= -FAR_PIXELS) | (line >= FAR_PIXELS))
    kinds["first_line"] = outside & (y == 0)

    # an outside pixel that still reads a window cell
    first, last = flags["first"], flags["last"]
    inside_used = np.zeros(len(ui), dtype=bool)
    for line, line_used in used_lines:
        for column, column_used in used_columns:
            inside_used |= line_used & column_used & (line >= first) & (line <= last) \
                & (column >= 0) & (column <= h_active - 1)
    kinds["mixed"] = outside & inside_used
    kinds["first_column_mixed"] = (ui == -1) & (fu > 0) & ~flags["lines_out"][0]
    kinds["last_column_mixed"] = (ui == h_active - 1) & (fu > 0) & ~flags["lines_out"][0]
    kinds["last_column_unweighted"] = (ui == h_active - 1) & (fu == 0) & ~outside
    kinds["top_edge_line"] = ~outside & (top >= 0) & any_line(lambda line: line == top)
    kinds["bottom_edge_line"] = ~outside & (bottom <= v_active - 1) \
        & any_line(lambda line: line == bottom)
    return kinds
