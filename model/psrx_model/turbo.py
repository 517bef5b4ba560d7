# QPP INTERLEAVER PARAMETERS
# Table 5.1.3-3: K, f1, f2
_QPP_TABLE = (
    (40, 3, 10), (48, 7, 12), (56, 19, 42), (64, 7, 16),
    (72, 7, 18), (80, 11, 20), (88, 5, 22), (96, 11, 24),
    (104, 7, 26), (112, 41, 84), (120, 103, 90), (128, 15, 32),
    (136, 9, 34), (144, 17, 108), (152, 9, 38), (160, 21, 120),
    (168, 101, 84), (176, 21, 44), (184, 57, 46), (192, 23, 48),
    (200, 13, 50), (208, 27, 52), (216, 11, 36), (224, 27, 56),
    (232, 85, 58), (240, 29, 60), (248, 33, 62), (256, 15, 32),
    (264, 17, 198), (272, 33, 68), (280, 103, 210), (288, 19, 36),
    (296, 19, 74), (304, 37, 76), (312, 19, 78), (320, 21, 120),
    (328, 21, 82), (336, 115, 84), (344, 193, 86), (352, 21, 44),
    (360, 133, 90), (368, 81, 46), (376, 45, 94), (384, 23, 48),
    (392, 243, 98), (400, 151, 40), (408, 155, 102), (416, 25, 52),
    (424, 51, 106), (432, 47, 72), (440, 91, 110), (448, 29, 168),
    (456, 29, 114), (464, 247, 58), (472, 29, 118), (480, 89, 180),
    (488, 91, 122), (496, 157, 62), (504, 55, 84), (512, 31, 64),
    (528, 17, 66), (544, 35, 68), (560, 227, 420), (576, 65, 96),
    (592, 19, 74), (608, 37, 76), (624, 41, 234), (640, 39, 80),
    (656, 185, 82), (672, 43, 252), (688, 21, 86), (704, 155, 44),
    (720, 79, 120), (736, 139, 92), (752, 23, 94), (768, 217, 48),
    (784, 25, 98), (800, 17, 80), (816, 127, 102), (832, 25, 52),
    (848, 239, 106), (864, 17, 48), (880, 137, 110), (896, 215, 112),
    (912, 29, 114), (928, 15, 58), (944, 147, 118), (960, 29, 60),
    (976, 59, 122), (992, 65, 124), (1008, 55, 84), (1024, 31, 64),
    (1056, 17, 66), (1088, 171, 204), (1120, 67, 140), (1152, 35, 72),
    (1184, 19, 74), (1216, 39, 76), (1248, 19, 78), (1280, 199, 240),
    (1312, 21, 82), (1344, 211, 252), (1376, 21, 86), (1408, 43, 88),
    (1440, 149, 60), (1472, 45, 92), (1504, 49, 846), (1536, 71, 48),
    (1568, 13, 28), (1600, 17, 80), (1632, 25, 102), (1664, 183, 104),
    (1696, 55, 954), (1728, 127, 96), (1760, 27, 110), (1792, 29, 112),
    (1824, 29, 114), (1856, 57, 116), (1888, 45, 354), (1920, 31, 120),
    (1952, 59, 610), (1984, 185, 124), (2016, 113, 420), (2048, 31, 64),
    (2112, 17, 66), (2176, 171, 136), (2240, 209, 420), (2304, 253, 216),
    (2368, 367, 444), (2432, 265, 456), (2496, 181, 468), (2560, 39, 80),
    (2624, 27, 164), (2688, 127, 504), (2752, 143, 172), (2816, 43, 88),
    (2880, 29, 300), (2944, 45, 92), (3008, 157, 188), (3072, 47, 96),
    (3136, 13, 28), (3200, 111, 240), (3264, 443, 204), (3328, 51, 104),
    (3392, 51, 212), (3456, 451, 192), (3520, 257, 220), (3584, 57, 336),
    (3648, 313, 228), (3712, 271, 232), (3776, 179, 236), (3840, 331, 120),
    (3904, 363, 244), (3968, 375, 248), (4032, 127, 168), (4096, 31, 64),
    (4160, 33, 130), (4224, 43, 264), (4288, 33, 134), (4352, 477, 408),
    (4416, 35, 138), (4480, 233, 280), (4544, 357, 142), (4608, 337, 480),
    (4672, 37, 146), (4736, 71, 444), (4800, 71, 120), (4864, 37, 152),
    (4928, 39, 462), (4992, 127, 234), (5056, 39, 158), (5120, 39, 80),
    (5184, 31, 96), (5248, 113, 902), (5312, 41, 166), (5376, 251, 336),
    (5440, 43, 170), (5504, 21, 86), (5568, 43, 174), (5632, 45, 176),
    (5696, 45, 178), (5760, 161, 120), (5824, 89, 182), (5888, 323, 184),
    (5952, 47, 186), (6016, 23, 94), (6080, 47, 190), (6144, 263, 480),
)

_QPP = {k: (f1, f2) for k, f1, f2 in _QPP_TABLE}


def qpp_sizes():
    return [k for k, _, _ in _QPP_TABLE]


def qpp_parameters(k):
    if k not in _QPP:
        raise ValueError(f"K = {k} is not a turbo code block size")
    return _QPP[k]


def qpp_permutation(k):
    f1, f2 = qpp_parameters(k)
    return [(f1 * i + f2 * i * i) % k for i in range(k)]


# CONSTITUENT ENCODER
# g0 = 1 + D^2 + D^3 (feedback), g1 = 1 + D + D^3 (parity), all-zero start state.
def _constituent(bits):
    r0 = r1 = r2 = 0
    parity = []
    for c in bits:
        w = c ^ r1 ^ r2
        parity.append(w ^ r0 ^ r2)
        r0, r1, r2 = w, r0, r1
    tail_x = []
    tail_z = []
    for _ in range(3):
        x = r1 ^ r2
        tail_x.append(x)
        tail_z.append(r0 ^ r2)
        r0, r1, r2 = 0, r0, r1
    return parity, tail_x, tail_z


def turbo_encode(bits):
    """Return d0, d1, d2 of K + 4 bits each.

    A filler bit may be given as None. It enters both encoders as 0, and d0 and
    d1 carry None at its position, as section 5.1.3.2.1 asks.
    """
    k = len(bits)
    pi = qpp_permutation(k)
    c = [0 if b is None else int(b) & 1 for b in bits]
    z, x_tail, z_tail = _constituent(c)
    z2, x2_tail, z2_tail = _constituent([c[pi[i]] for i in range(k)])

    d0 = [None if b is None else c[i] for i, b in enumerate(bits)]
    d1 = [None if b is None else z[i] for i, b in enumerate(bits)]
    d2 = list(z2)

    # Trellis termination, section 5.1.3.2.2
    d0 += [x_tail[0], z_tail[1], x2_tail[0], z2_tail[1]]
    d1 += [z_tail[0], x_tail[2], z2_tail[0], x2_tail[2]]
    d2 += [x_tail[1], z_tail[2], x2_tail[1], z2_tail[2]]
    return d0, d1, d2


# FIXED-POINT DECODER
# Bit-exact with psrx_turbo_decoder: four SISOs on quarters of M = K / 4 steps,
# sliding windows with the partial window first, a backward training recursion
# over the next window from equal metrics, state metrics handed across quarter
# boundaries from the previous half-iteration of the same constituent, and
# 10-bit wrap-around metrics.
# The model keeps exact integers; the hardware holds the same values modulo 1024,
# which gives the same decisions while every compared difference stays below 512.
# Systematic plus a-priori is clipped to +-48 for that, and the start metrics of
# states other than 0 are only 64 below state 0. Alpha in the alpha buffer and
# the metrics handed across quarter boundaries lose their two low bits, and the
# stored alpha differences saturate at 5 bits.

METRIC_BITS = 10
ALPHA_START = -64
EXTRINSIC_LIMIT = 255
LSA_LIMIT = 48
STORED_DROP = 2
ALPHA_LIMIT = 15


def _trellis():
    forward = []
    for state in range(8):
        r0, r1, r2 = state >> 2, (state >> 1) & 1, state & 1
        for u in (0, 1):
            w = u ^ r1 ^ r2
            p = w ^ r0 ^ r2
            forward.append((state, (w << 2) | (r0 << 1) | r1, u, p))
    return forward


TRELLIS = _trellis()


def _gamma(u, p, lsa, lp):
    return (lsa if u == 0 else 0) + (lp if p == 0 else 0)


def _check(values):
    if max(values) - min(values) >= 1 << (METRIC_BITS - 1):
        raise OverflowError("metric difference beyond the modulo range")


def _alpha_step(alpha, lsa, lp):
    out = [None] * 8
    for s, n, u, p in TRELLIS:
        value = alpha[s] + _gamma(u, p, lsa, lp)
        if out[n] is None:
            out[n] = value
        else:
            _check([out[n], value])
            out[n] = max(out[n], value)
    return out


def _beta_step(beta, lsa, lp):
    out = [None] * 8
    for s, n, u, p in TRELLIS:
        value = beta[n] + _gamma(u, p, lsa, lp)
        if out[s] is None:
            out[s] = value
        else:
            _check([out[s], value])
            out[s] = max(out[s], value)
    return out


def _extrinsic(alpha, beta, lp):
    best = [None, None]
    terms = []
    for s, n, u, p in TRELLIS:
        value = alpha[s] + beta[n] + (lp if p == 0 else 0)
        terms.append(value)
        best[u] = value if best[u] is None else max(best[u], value)
    _check(terms)
    return best[0] - best[1]


def _stored_alpha(alpha):
    """Alpha as the hardware stores it: differences to state 0 without their
    STORED_DROP low bits, saturated at ALPHA_LIMIT and read back at the middle
    of the dropped range."""
    half = 1 << (STORED_DROP - 1)
    kept = [max(-ALPHA_LIMIT - 1, min(ALPHA_LIMIT, (a - alpha[0]) >> STORED_DROP)) for a in alpha[1:]]
    return [0] + [(q << STORED_DROP) + half for q in kept]


def _stored_beta(beta):
    """Beta as the hardware hands it over: without its STORED_DROP low bits,
    read back at the middle of the dropped range."""
    half = 1 << (STORED_DROP - 1)
    return [((b >> STORED_DROP) << STORED_DROP) + half for b in beta]


def tail_beta(x, z):
    """State metrics at step K of one constituent from its three tail steps."""
    beta = []
    for state in range(8):
        r0, r1, r2 = state >> 2, (state >> 1) & 1, state & 1
        steps = ((r1 ^ r2, r0 ^ r2), (r0 ^ r1, r1), (r0, r0))
        beta.append(sum(_gamma(u, p, x[i], z[i]) for i, (u, p) in enumerate(steps)))
    return beta


def _quarter(lsa, lp, window, alpha_start, beta_end, decide):
    """One SISO pass. beta_end starts the backward pass over the last window."""
    m = len(lsa)
    windows = -(-m // window)
    offset = windows * window - m

    alpha = [alpha_start]
    for t in range(m):
        alpha.append(_alpha_step(alpha[t], lsa[t], lp[t]))

    extrinsic = [0] * m
    beta_start = None
    for j in range(windows):
        end = (j + 1) * window - offset
        if j == windows - 1:
            beta = beta_end
        else:
            beta = [0] * 8
            for t in range(end + window - 1, end - 1, -1):
                beta = _beta_step(beta, lsa[t], lp[t])
        for t in range(end - 1, max(0, j * window - offset) - 1, -1):
            extrinsic[t] = _extrinsic(_stored_alpha(alpha[t]), beta, lp[t])
            beta = _beta_step(beta, lsa[t], lp[t])
        if j == 0:
            beta_start = beta
    if decide:
        out = [1 if lsa[t] + extrinsic[t] < 0 else 0 for t in range(m)]
    else:
        out = []
        for value in extrinsic:
            value -= value >> 2
            out.append(max(-EXTRINSIC_LIMIT, min(EXTRINSIC_LIMIT, value)))
    return out, alpha[m], beta_start


def _quarter_beta_start(lsa, lp, window, beta_end):
    m = len(lsa)
    windows = -(-m // window)
    offset = windows * window - m
    end = window - offset
    if windows == 1:
        beta = beta_end
    else:
        beta = [0] * 8
        for t in range(end + window - 1, end - 1, -1):
            beta = _beta_step(beta, lsa[t], lp[t])
    for t in range(end - 1, -1, -1):
        beta = _beta_step(beta, lsa[t], lp[t])
    return beta


def turbo_decode(k, systematic, parity1, parity2, tail, window=16, iterations=8):
    """Decode one code block of 6-bit LLRs (positive for a 0).

    systematic and parity1 are in natural order, parity2 in interleaved order,
    and tail holds the twelve tail LLRs d0, d1, d2 at positions K to K + 3.
    Returns the K hard decisions.
    """
    m = k // 4
    windows = -(-m // window)
    length = m - (windows - 1) * window
    pi = qpp_permutation(k)
    d0, d1, d2 = tail[0:4], tail[4:8], tail[8:12]
    end_beta = (tail_beta((d0[0], d2[0], d1[1]), (d1[0], d0[1], d2[1])),
                tail_beta((d0[2], d2[2], d1[3]), (d1[2], d0[3], d2[3])))
    uniform = [0] * 8
    first_alpha = [0] + [ALPHA_START] * 7
    handed_alpha = [[uniform] * 3, [uniform] * 3]
    handed_beta = [[uniform] * 3, [uniform] * 3]

    # A quarter's start metrics are handed to its left neighbour at read step
    # 2 W + L - 1. A use at a later step sees the value of the same half.
    captured = 2 * window + length - 1
    fresh_end = (windows + 1) * window - 1 > captured

    apriori = [0] * k
    for half in range(2 * iterations):
        interleaved = half % 2 == 0
        constituent = 1 if interleaved else 0
        last = half == 2 * iterations - 1
        inputs = []
        for s in range(4):
            positions = [s * m + t for t in range(m)]
            natural = [pi[i] for i in positions] if interleaved else positions
            lsa = [max(-LSA_LIMIT, min(LSA_LIMIT, systematic[n] + apriori[n])) for n in natural]
            lp = [parity2[i] for i in positions] if interleaved else [parity1[i] for i in positions]
            inputs.append((natural, lsa, lp))

        old_beta = handed_beta[constituent] + [end_beta[constituent]]
        new_beta = [None] * 3
        for s in range(1, 4):
            _, lsa, lp = inputs[s]
            new_beta[s - 1] = _stored_beta(_quarter_beta_start(lsa, lp, window, old_beta[s]))
        new_apriori = [0] * k
        new_alpha = [None] * 3
        for s in range(4):
            natural, lsa, lp = inputs[s]
            alpha_start = first_alpha if s == 0 else handed_alpha[constituent][s - 1]
            if s == 3:
                end = end_beta[constituent]
            else:
                end = new_beta[s] if fresh_end else old_beta[s]
            out, alpha_out, _ = _quarter(lsa, lp, window, alpha_start, end, last)
            if s < 3:
                new_alpha[s] = _stored_alpha(alpha_out)
            for t, n in enumerate(natural):
                new_apriori[n] = out[t]
        handed_alpha[constituent] = new_alpha
        handed_beta[constituent] = new_beta
        apriori = new_apriori
    return apriori
