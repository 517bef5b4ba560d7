import math

import numpy as np

from . import crc
from .turbo import qpp_sizes, turbo_encode

MAX_K = 6144
CRC_LENGTH = 24
COLUMNS = 32
DATA_SYMBOLS = 9

# Inter-column permutation of the sub-block interleaver, table 5.1.4-1
COLUMN_PERMUTATION = (0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
                      1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31)


# CODE BLOCK SEGMENTATION
def segment(tbs):
    """Return (C, K, L) for a transport block of tbs bits, section 5.1.2.

    The receiver supports equal code blocks without filler bits only, so any
    other outcome of the segmentation is an error here.
    """
    b = tbs + CRC_LENGTH
    if b <= MAX_K:
        c, l = 1, 0
    else:
        l = CRC_LENGTH
        c = math.ceil(b / (MAX_K - l))
    b_prime = b + c * l
    k_plus = min(k for k in qpp_sizes() if c * k >= b_prime)
    filler = c * k_plus - b_prime
    if filler:
        raise ValueError(f"A = {tbs} needs {filler} filler bits")
    return c, k_plus, l


def code_blocks(transport_block):
    a = len(transport_block)
    c, k, l = segment(a)
    with_crc = crc.attach(transport_block, crc.CRC24A)
    if c == 1:
        return [with_crc]
    size = k - l
    return [crc.attach(with_crc[r * size:(r + 1) * size], crc.CRC24B) for r in range(c)]


# RATE MATCHING
def circular_buffer(k):
    """Positions of the circular buffer w in the array [d0, d1, d2], -1 for a dummy bit.

    Sub-block interleaving and bit collection of section 5.1.4.1.1 and 5.1.4.1.2.
    """
    d = k + 4
    rows = math.ceil(d / COLUMNS)
    k_pi = rows * COLUMNS
    dummies = k_pi - d

    y = np.full((3, k_pi), -1, dtype=np.int64)
    for stream in range(3):
        y[stream, dummies:] = stream * d + np.arange(d)

    permutation = np.array(COLUMN_PERMUTATION)
    matrix = y[:2].reshape(2, rows, COLUMNS)[:, :, permutation]
    v01 = matrix.transpose(0, 2, 1).reshape(2, k_pi)
    index = np.arange(k_pi)
    v2 = y[2][(permutation[index // rows] + COLUMNS * (index % rows) + 1) % k_pi]

    w = np.empty(3 * k_pi, dtype=np.int64)
    w[:k_pi] = v01[0]
    w[k_pi::2] = v01[1]
    w[k_pi + 1::2] = v2
    return w, rows


def rate_match_positions(k, e, rv):
    """Positions in [d0, d1, d2] of the E rate-matched bits, section 5.1.4.1.2."""
    w, rows = circular_buffer(k)
    n_cb = len(w)
    k0 = rows * (2 * math.ceil(n_cb / (8 * rows)) * rv + 2)
    valid = w[np.roll(np.arange(n_cb), -k0)]
    valid = valid[valid >= 0]
    repeats = math.ceil(e / len(valid))
    return np.tile(valid, repeats)[:e]


def rm_lengths(g, qm, c):
    """E of every code block for G coded bits, and gamma."""
    g_prime = g // qm
    gamma = g_prime % c
    lengths = [qm * (g_prime // c) if r < c - gamma else qm * math.ceil(g_prime / c) for r in range(c)]
    return lengths, gamma


def encode_codeword(blocks, lengths, rv):
    parts = []
    for block, e in zip(blocks, lengths):
        streams = np.concatenate([np.array(s, dtype=np.uint8) for s in turbo_encode(list(block))])
        parts.append(streams[rate_match_positions(len(block), e, rv)])
    return np.concatenate(parts)


# CHANNEL INTERLEAVER
def channel_order(g, qm):
    """Codeword bit index of every transmitted bit, data symbol by data symbol.

    Vector k * 9 + s of the codeword goes to modulation symbol k of data symbol s.
    """
    vectors = g // qm
    per_symbol = vectors // DATA_SYMBOLS
    s, k, b = np.meshgrid(np.arange(DATA_SYMBOLS), np.arange(per_symbol), np.arange(qm), indexing="ij")
    return ((k * DATA_SYMBOLS + s) * qm + b).reshape(-1)


def packet_sizes(lengths, qm, prb_count):
    """Soft values of code block c in data symbol s, as [s][c]."""
    per_symbol = 12 * prb_count
    starts = np.concatenate([[0], np.cumsum(lengths)]) // qm
    vector = np.arange(per_symbol)[None, :] * DATA_SYMBOLS + np.arange(DATA_SYMBOLS)[:, None]
    sizes = np.zeros((DATA_SYMBOLS, len(lengths)), dtype=np.int64)
    for c in range(len(lengths)):
        sizes[:, c] = ((vector >= starts[c]) & (vector < starts[c + 1])).sum(axis=1) * qm
    return sizes
