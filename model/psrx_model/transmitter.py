import numpy as np

from . import coding, phy

RE_SCALE = 512
RE_LIMIT = 2047


class TransportBlock:
    """One transport block with its turbo-coded code blocks, kept for every transmission."""

    def __init__(self, bits):
        self.bits = np.asarray(bits, dtype=np.uint8)
        self.blocks = coding.code_blocks(self.bits)
        self.streams = [np.concatenate([np.array(s, dtype=np.uint8) for s in coding.turbo_encode(list(b))])
                        for b in self.blocks]

    def codeword(self, lengths, rv):
        k = len(self.blocks[0])
        return np.concatenate([s[coding.rate_match_positions(k, e, rv)] for s, e in zip(self.streams, lengths)])

    def expected_bytes(self):
        payload = np.concatenate([b[:len(b) - (24 if len(self.blocks) > 1 else 0)] for b in self.blocks])
        return np.packbits(payload)


def subframe_grid(descriptor, block):
    """The 14 x 600 REs that the transmitter sends for one subframe, before the channel."""
    qm = descriptor.qm
    points = 12 * descriptor.prb_count
    g = 108 * descriptor.prb_count * qm

    codeword = block.codeword(descriptor.lengths, descriptor.rv)
    sent = codeword[coding.channel_order(g, qm)]
    sent ^= phy.gold_sequence(descriptor.c_init, g)
    spread = phy.dft_spread(phy.modulate(sent, qm), points)

    grid = np.zeros((phy.SYMBOLS, phy.CARRIER_RES), dtype=complex)
    allocation = slice(12 * descriptor.first_prb, 12 * descriptor.first_prb + points)
    for s, symbol in enumerate(phy.DATA_SYMBOLS):
        grid[symbol, allocation] = spread[s]
    for d, symbol in enumerate(phy.DMRS_SYMBOLS):
        grid[symbol, allocation] = reference_signal(descriptor, d)
    return grid


def reference_signal(descriptor, d):
    return phy.dmrs(descriptor.q[d], descriptor.zc_length, descriptor.cyclic_shift,
                    phy.cover_sign(descriptor.occ, d), 12 * descriptor.prb_count)


# RE QUANTIZATION
def quantize(received):
    """12-bit I and Q of both antennas; a unit-power RE is 512 LSB, so 12 dB of headroom is left."""
    scaled = np.round(received * RE_SCALE)
    clipped = int((np.abs(scaled.real) > RE_LIMIT).sum() + (np.abs(scaled.imag) > RE_LIMIT).sum())
    i = np.clip(scaled.real, -RE_LIMIT - 1, RE_LIMIT).astype(np.int64)
    q = np.clip(scaled.imag, -RE_LIMIT - 1, RE_LIMIT).astype(np.int64)
    return i, q, clipped


def pack_res(i, q):
    """48-bit words of fe_re_data from (antenna, symbol, subcarrier) arrays."""
    fields = [i[0], q[0], i[1], q[1]]
    word = np.zeros(i.shape[1:], dtype=np.uint64)
    for n, value in enumerate(fields):
        word |= (value.astype(np.uint64) & np.uint64(0xFFF)) << np.uint64(12 * n)
    return word.reshape(-1)
