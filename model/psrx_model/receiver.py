import math
import sys

import numpy as np

from . import coding, crc, decoder, phy, transmitter, turbo

SMOOTHING_HALF_WIDTH = 3
SOFT_LIMIT = 127
LLR_LIMIT = 31
SISO_WINDOW = 12


def unpack_res(words):
    """(antenna, symbol, subcarrier) complex REs in units of a unit-power RE."""
    words = np.asarray(words, dtype=np.uint64).reshape(phy.SYMBOLS, phy.CARRIER_RES)
    fields = []
    for n in range(4):
        value = ((words >> np.uint64(12 * n)) & np.uint64(0xFFF)).astype(np.int64)
        fields.append(np.where(value >= 2048, value - 4096, value))
    return np.stack([fields[0] + 1j * fields[1], fields[2] + 1j * fields[3]]) / transmitter.RE_SCALE


def smooth(values, half_width):
    """Boxcar over frequency, shortened at the allocation edges."""
    window = np.ones(2 * half_width + 1)
    total = np.apply_along_axis(lambda v: np.convolve(v, window, mode="same"), -1, values)
    count = np.convolve(np.ones(values.shape[-1]), window, mode="same")
    return total / count


# CHANNEL ESTIMATE AND EQUALIZER
def equalize(received, descriptor):
    """Despread symbols (9, 12 N_PRB) scaled to the constellation, and their noise variance."""
    points = 12 * descriptor.prb_count
    allocation = slice(12 * descriptor.first_prb, 12 * descriptor.first_prb + points)
    samples = received[:, :, allocation]

    least_squares = {}
    smoothed = {}
    for d, symbol in enumerate(phy.DMRS_SYMBOLS):
        reference = transmitter.reference_signal(descriptor, d)
        least_squares[symbol] = samples[:, symbol] * np.conj(reference)
        smoothed[symbol] = smooth(least_squares[symbol], SMOOTHING_HALF_WIDTH)

    window = 2 * SMOOTHING_HALF_WIDTH + 1
    residual = np.mean([np.abs(least_squares[s] - smoothed[s]) ** 2 for s in phy.DMRS_SYMBOLS])
    noise = residual / (1 - 1 / window)

    despread = np.empty((len(phy.DATA_SYMBOLS), points), dtype=complex)
    variance = np.empty(len(phy.DATA_SYMBOLS))
    for s, symbol in enumerate(phy.DATA_SYMBOLS):
        first, second = phy.DMRS_PAIRS[symbol]
        fraction = (symbol - first) / (second - first)
        estimate = smoothed[first] + fraction * (smoothed[second] - smoothed[first])
        power = (np.abs(estimate) ** 2).sum(axis=0)
        equalized = (np.conj(estimate) * samples[:, symbol]).sum(axis=0) / (power + noise)
        gain = np.mean(power / (power + noise))
        despread[s] = phy.dft_despread(equalized) / gain
        variance[s] = (1 - gain) / gain
    return despread, variance, noise


# DEMAPPER
def demap(symbols, variance, qm):
    """Max-log LLRs, positive for a 0, in bit order of each modulation symbol."""
    levels, labels = phy.constellation_levels(qm)
    half = qm // 2
    llr = np.empty(symbols.shape + (qm,))
    for dimension, part in enumerate((symbols.real, symbols.imag)):
        distance = (part[..., None] - levels) ** 2
        for j in range(half):
            zero = np.where(labels[:, j] == 0, distance, np.inf).min(axis=-1)
            one = np.where(labels[:, j] == 1, distance, np.inf).min(axis=-1)
            llr[..., dimension + 2 * j] = (one - zero) / variance[:, None]
    return llr.reshape(-1)


def soft_values(words, descriptor, soft_scale):
    """Descrambled LLRs of one subframe in transmission order, float and 8-bit."""
    received = unpack_res(words)
    despread, variance, noise = equalize(received, descriptor)
    g = 108 * descriptor.prb_count * descriptor.qm
    llr = demap(despread, variance, descriptor.qm)
    llr *= 1 - 2 * phy.gold_sequence(descriptor.c_init, g).astype(float)
    quantized = np.clip(np.round(llr * soft_scale), -SOFT_LIMIT, SOFT_LIMIT).astype(np.int64)
    return llr, quantized, noise


def code_block_values(values, descriptor):
    """Split transmission-order values into the rate-matched blocks e of every code block."""
    g = len(values)
    codeword = np.empty_like(values)
    codeword[coding.channel_order(g, descriptor.qm)] = values
    bounds = np.concatenate([[0], np.cumsum(descriptor.lengths)])
    return [codeword[bounds[c]:bounds[c + 1]] for c in range(descriptor.code_blocks)]


# RATE DEMATCHING AND DECODING
def combine(transmissions, k, fixed):
    """Channel LLRs of d0, d1, d2 from (values, rv) pairs, in the order given.

    In the fixed-point pass every 8-bit soft value v becomes (v + 2) >> 2 and
    each addition saturates at 6 bits, as the LLR memories hold them.
    """
    total = np.zeros(3 * (k + 4))
    for values, rv in transmissions:
        positions = coding.rate_match_positions(k, len(values), rv)
        if not fixed:
            np.add.at(total, positions, values)
            continue
        narrow = np.clip(np.floor((values + 2) / 4), -LLR_LIMIT, LLR_LIMIT)
        for position, value in zip(positions, narrow):
            total[position] = min(max(total[position] + value, -LLR_LIMIT), LLR_LIMIT)
    return total.reshape(3, k + 4)


def decode(descriptor, code_block_llrs, fixed=False, iterations=decoder.ITERATIONS):
    """Decode a transport block from per-code-block lists of (values, rv).

    Returns the decoded payload bytes, the CRC24B flags of the code blocks and
    the CRC24A flag.
    """
    k = descriptor.k
    c = descriptor.code_blocks
    streams = np.stack([combine(code_block_llrs[r], k, fixed) for r in range(c)])
    if fixed:
        hard = np.array([fixed_point_decode(block, k, iterations) for block in streams.astype(np.int64)])
    else:
        hard = decoder.turbo_decode(streams, iterations)
    if c == 1:
        block_ok = [crc.check(hard[0], crc.CRC24A)]
        payload = hard[0]
    else:
        block_ok = [crc.check(hard[r], crc.CRC24B) for r in range(c)]
        payload = np.concatenate([hard[r][:k - 24] for r in range(c)])
    transport_ok = crc.check(payload, crc.CRC24A)
    return np.packbits(payload), block_ok, transport_ok


def fixed_point_decode(streams, k, iterations):
    """The decoder of the block, bit-exact, on 6-bit channel LLRs (3, K + 4)."""
    tail = [int(v) for v in streams[:, k:].reshape(-1)]
    try:
        hard = turbo.turbo_decode(k, [int(v) for v in streams[0, :k]], [int(v) for v in streams[1, :k]],
                                  [int(v) for v in streams[2, :k]], tail, SISO_WINDOW, iterations)
    except OverflowError as error:
        print(f"fixed-point decoder, K = {k}: {error}", file=sys.stderr)
        return np.ones(k, dtype=np.uint8)
    return np.array(hard, dtype=np.uint8)

