import math

import numpy as np

CARRIER_RES = 600
SYMBOLS = 14
DMRS_SYMBOLS = (2, 5, 8, 11)
DATA_SYMBOLS = (0, 1, 3, 4, 6, 7, 9, 10, 12)
GUARD_SYMBOL = 13

# Estimates used for each data symbol, by linear interpolation in time
DMRS_PAIRS = {0: (2, 5), 1: (2, 5), 3: (2, 5), 4: (2, 5), 6: (5, 8), 7: (5, 8),
              9: (8, 11), 10: (8, 11), 12: (8, 11)}


# SCRAMBLING SEQUENCE
def gold_sequence(c_init, length):
    """Pseudo-random sequence c(n) of TS 36.211 section 7.2."""
    offset = 1600
    total = offset + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    x2[:31] = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1[offset:total] ^ x2[offset:total]


# MODULATION
def modulate(bits, qm):
    """QPSK and 16QAM of TS 36.211 sections 7.1.2 and 7.1.3."""
    b = np.asarray(bits, dtype=np.int64).reshape(-1, qm)
    if qm == 2:
        return ((1 - 2 * b[:, 0]) + 1j * (1 - 2 * b[:, 1])) / math.sqrt(2)
    i = (1 - 2 * b[:, 0]) * (1 + 2 * b[:, 2])
    q = (1 - 2 * b[:, 1]) * (1 + 2 * b[:, 3])
    return (i + 1j * q) / math.sqrt(10)


def constellation_levels(qm):
    """Levels of one dimension and the bits that select them, for the demapper."""
    if qm == 2:
        levels = np.array([1, -1]) / math.sqrt(2)
        return levels, np.array([[0], [1]])
    levels = np.array([1, 3, -1, -3]) / math.sqrt(10)
    return levels, np.array([[0, 0], [0, 1], [1, 0], [1, 1]])


# TRANSFORM PRECODING
def dft_spread(symbols, points):
    return np.fft.fft(symbols.reshape(-1, points), axis=1) / math.sqrt(points)


def dft_despread(samples):
    return np.fft.ifft(samples, axis=-1) * math.sqrt(samples.shape[-1])


# DMRS
def largest_prime_below(n):
    for candidate in range(n - 1, 1, -1):
        if all(candidate % d for d in range(2, int(math.isqrt(candidate)) + 1)):
            return candidate
    raise ValueError(n)


def zc_root(group, zc_length):
    """Root q for sequence group u and base sequence number 0, TS 36.211 section 5.5.1.1."""
    return math.floor(zc_length * (group + 1) / 31 + 0.5)


def dmrs(q, zc_length, cyclic_shift, cover, points):
    n = np.arange(points)
    m = n % zc_length
    base = np.exp(-1j * np.pi * q * m * (m + 1) / zc_length)
    return cover * np.exp(2j * np.pi * cyclic_shift * n / 12) * base


def cover_sign(occ, dmrs_index):
    return -1 if occ and dmrs_index % 2 else 1
