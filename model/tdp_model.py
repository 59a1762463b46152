import math

COLUMNS = 160
K_ROOT_HALF = 46341
GAIN_INVERSE = 39797
SEED = [round(2 ** 18 / (257 + 2 * i)) for i in range(128)]
ATAN = [round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
DEFAULT_WEIGHTS = [255] * 15 + [0]


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


class Flags:
    def __init__(self):
        self.saturated = False

    def sat(self, value, bits):
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        if value > high:
            self.saturated = True
            return high
        if value < low:
            self.saturated = True
            return low
        return value


def bitlength(value):
    return value.bit_length()


# configuration

class Config:
    def __init__(self, weights=None, rows=480, west_edge=True, east_edge=True, prior=1024, threshold=0):
        self.weights = list(weights) if weights is not None else list(DEFAULT_WEIGHTS)
        self.rows = rows
        self.west_edge = west_edge
        self.east_edge = east_edge
        self.prior = prior
        self.threshold = threshold


# gradient unit

def differential(pixel):
    return [[pixel[s][0] - pixel[s][2], pixel[s][1] - pixel[s][3]] for s in range(2)]


def gradient(window, config):
    # window[row][column] with row, column in 0..2, each a pixel [s][k]
    diffs = [[differential(window[r][c]) for c in range(3)] for r in range(3)]
    centre = window[1][1]
    weights = [[min(config.weights[centre[s][j] >> 8], config.weights[centre[s][j + 2] >> 8])
                for j in range(2)] for s in range(2)]

    gx = [[0, 0], [0, 0]]
    for s in range(2):
        for j in range(2):
            east = diffs[0][2][s][j] + 2 * diffs[1][2][s][j] + diffs[2][2][s][j]
            west = diffs[0][0][s][j] + 2 * diffs[1][0][s][j] + diffs[2][0][s][j]
            gx[s][j] = rnd(east - west, 3)

    gmax = max(abs(gx[s][j]) for s in range(2) for j in range(2))
    exponent = min(4, max(-8, bitlength(gmax) - 8))
    coefficient = [[0, 0], [0, 0]]
    for s in range(2):
        sign = -1 if s == 0 else 1
        for j in range(2):
            coefficient[s][j] = max(-255, min(255, rnd(sign * gx[s][j], exponent)))

    d = diffs[1][1]
    pd = [[weights[s][j] * d[s][j] for j in range(2)] for s in range(2)]
    pg = [[weights[s][j] * coefficient[s][j] for j in range(2)] for s in range(2)]
    pgg = [[pg[s][j] * coefficient[s][j] for j in range(2)] for s in range(2)]
    pgd = [[pg[s][j] * d[s][j] for j in range(2)] for s in range(2)]

    flags = Flags()
    w00, w01, w10, w11 = weights[0][0], weights[0][1], weights[1][0], weights[1][1]
    sums = {
        "A11": (2 * w00 + w10 + w11) << 8,
        "A22": (2 * w01 + w10 + w11) << 8,
        "A12": (w10 - w11) << 8,
        "A13": 2 * pg[0][0] + rnd(K_ROOT_HALF * (pg[1][0] - pg[1][1]), 15),
        "A23": 2 * pg[0][1] + rnd(K_ROOT_HALF * (pg[1][0] + pg[1][1]), 15),
        "A33": rnd(pgg[0][0] + pgg[0][1] + pgg[1][0] + pgg[1][1], 8),
        "B1": rnd((pd[0][0] << 16) + K_ROOT_HALF * (pd[1][0] - pd[1][1]), 19),
        "B2": rnd((pd[0][1] << 16) + K_ROOT_HALF * (pd[1][0] + pd[1][1]), 19),
        "B3": flags.sat(rnd(pgd[0][0] + pgd[0][1] + pgd[1][0] + pgd[1][1], 11), 20),
    }
    return {
        "sums": sums,
        "exponent": exponent,
        "gx": gx,
        "d": d,
        "weights": weights,
        "zero_weight": min(w00, w01, w10, w11) == 0,
        "saturated": flags.saturated,
    }


# reciprocal and multiply-accumulate

def mac(flags, sigma, x, y, c, shift):
    return flags.sat(rnd(sigma * x * y + (c << shift), shift), 20)


def normalise(d):
    exponent = bitlength(d) - 1
    return d << (18 - exponent), exponent


def newton(flags, mantissa):
    index = (mantissa >> 11) & 127
    seed = SEED[index] << 8
    error = mac(flags, -1, mantissa, seed, 1 << 18, 18)
    return mac(flags, 1, seed, error, seed, 18)


def reciprocal(flags, d):
    if d <= 0:
        flags.saturated = True
        return 0, 0
    mantissa, exponent = normalise(d)
    return newton(flags, mantissa), exponent


# motion estimator

def motion(products, config):
    flags = Flags()
    d = products["d"]
    weights = products["weights"]
    gx = products["gx"]
    exponent = products["exponent"]
    rotated = [rnd(K_ROOT_HALF * (d[1][0] - d[1][1]), 16), rnd(K_ROOT_HALF * (d[1][0] + d[1][1]), 16)]
    numerator = 0
    denominator = 0
    for j in range(2):
        if weights[0][j] != 0 and weights[1][0] != 0 and weights[1][1] != 0:
            temporal = rotated[j] - d[0][j]
            numerator += gx[0][j] * temporal
            denominator += gx[0][j] * gx[0][j]

    term = 0
    if denominator > 0:
        power = bitlength(denominator) - 1
        if power <= 18:
            mantissa = denominator << (18 - power)
        else:
            mantissa = rnd(denominator, power - 18)
            if mantissa == 1 << 19:
                mantissa = 1 << 18
                power += 1
        inverse = newton(flags, mantissa)
        term = flags.sat(rnd(numerator * inverse, power + 9 - exponent), 20)

    return {
        "term": term,
        "prior_a": config.prior,
        "prior_b": rnd(config.prior * term, 13),
        "saturated": flags.saturated,
    }


# solver lane

def lane_solve(sums, prior):
    f = Flags()
    a11, a22, a12 = sums["A11"], sums["A22"], sums["A12"]
    a13, a23 = sums["A13"], sums["A23"]
    a33 = f.sat(sums["A33"] + prior["prior_a"], 20)
    b1, b2 = sums["B1"], sums["B2"]
    b3 = f.sat(sums["B3"] + prior["prior_b"], 20)

    r1, p1 = reciprocal(f, a11)
    l21 = mac(f, 1, a12, r1, 0, p1)
    l31 = mac(f, 1, a13, r1, 0, p1)
    y1 = mac(f, 1, b1, r1, 0, p1 + 2)
    d2 = mac(f, -1, l21, a12, a22, 18)
    u32 = mac(f, -1, l21, a13, a23, 18)
    z2 = mac(f, -1, l21, b1, b2, 18)
    d3p = mac(f, -1, l31, a13, a33, 19)
    z3p = mac(f, -1, l31, b1, b3, 18)

    r2, p2 = reciprocal(f, d2)
    l32 = mac(f, 1, u32, r2, 0, p2)
    y2 = mac(f, 1, z2, r2, 0, p2 + 2)
    d3 = mac(f, -1, l32, u32, d3p, 19)
    z3 = mac(f, -1, l32, z2, z3p, 18)

    r3, p3 = reciprocal(f, d3)
    x3 = mac(f, 1, z3, r3, 0, p3 + 5)
    x2 = mac(f, -1, l32, x3, y2, 16)
    x1p = mac(f, -1, l21, x2, y1, 18)
    x1 = mac(f, -1, l31, x3, x1p, 16)
    return {"I": x1, "Q": x2, "V": x3, "saturated": f.saturated}


# output stage

def output(solution, exponent, config, flag_bits=0):
    f = Flags()
    x = solution["I"] << 2
    y = solution["Q"] << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i in range(16):
        xs, ys = rnd(x, i), rnd(y, i)
        if y >= 0:
            x, y, z = x + ys, y - xs, z + ATAN[i]
        else:
            x, y, z = x - ys, y + xs, z - ATAN[i]
    phase = (((z % (1 << 20)) + 8) >> 4) % (1 << 16)
    amplitude = rnd(x * GAIN_INVERSE, 19)
    if amplitude > 0xFFFF:
        amplitude = 0xFFFF
        f.saturated = True
    velocity = f.sat(rnd(solution["V"], 1 + exponent), 16)

    flags = flag_bits
    if f.saturated or solution["saturated"]:
        flags |= 1 << 5
    if amplitude < config.threshold:
        flags |= 1 << 8
    return phase | (amplitude << 16) | ((velocity & 0xFFFF) << 32) | (flags << 48)


def pixel_result(window, config, flag_bits):
    products = gradient(window, config)
    prior = motion(products, config)
    solution = lane_solve(products["sums"], prior)
    if products["saturated"] or prior["saturated"]:
        solution["saturated"] = True
    if products["zero_weight"]:
        flag_bits |= 1 << 1
    return output(solution, products["exponent"], config, flag_bits)


# whole block

def row_results(above, row, below, config, flag_bits, west=None, east=None, mismatch=(False, False)):
    # above, row, below: lists of 160 pixels; west/east: (above, row, below) neighbour edge pixels or None
    results = []
    for column in list(range(1, COLUMNS)) + [0]:
        bits = flag_bits
        window = []
        for source, side in ((above, 0), (row, 1), (below, 2)):
            line = []
            for offset in (-1, 0, 1):
                c = column + offset
                if c < 0:
                    if west is not None and not mismatch[0]:
                        line.append(west[side])
                    else:
                        line.append(source[0])
                elif c >= COLUMNS:
                    if east is not None and not mismatch[1]:
                        line.append(east[side])
                    else:
                        line.append(source[COLUMNS - 1])
                else:
                    line.append(source[c])
            window.append(line)
        if column == 0:
            bits |= 1
            if west is None or mismatch[0]:
                bits |= 1 << 2
            if mismatch[0]:
                bits |= 1 << 4
        if column == COLUMNS - 1:
            if east is None or mismatch[1]:
                bits |= 1 << 3
            if mismatch[1]:
                bits |= 1 << 4
        results.append(pixel_result(window, config, bits))
    return results


def block(frames, config, west_frames=None, east_frames=None, mismatches=None):
    # frames: list of frames, each a list of rows of 160 pixels [s][k]; the stream is flushed at its end
    results = []
    for f, frame in enumerate(frames):
        rows = len(frame)
        for r in range(rows):
            above = frame[max(r - 1, 0)]
            below = frame[min(r + 1, rows - 1)]
            bits = 0
            if r == 0:
                bits |= 1 << 6
            if r == rows - 1:
                bits |= 1 << 7
            west = east = None
            if west_frames is not None and not config.west_edge:
                column = [west_frames[f][i][COLUMNS - 1] for i in range(rows)]
                west = (column[max(r - 1, 0)], column[r], column[min(r + 1, rows - 1)])
            if east_frames is not None and not config.east_edge:
                column = [east_frames[f][i][0] for i in range(rows)]
                east = (column[max(r - 1, 0)], column[r], column[min(r + 1, rows - 1)])
            mismatch = (False, False)
            if mismatches is not None:
                mismatch = mismatches.get((f, r), (False, False))
            results.extend(row_results(above, frame[r], below, config, bits, west, east, mismatch))
    return results


def pack_pixel(pixel):
    word = 0
    for s in range(2):
        for k in range(4):
            word |= pixel[s][k] << (12 * (4 * s + k))
    return word
