from dataclasses import dataclass

import numpy as np

from . import channel, coding, descriptor, receiver, transmitter

DEFAULT_DELAYS_NS = (0, 200, 500, 1000)
DEFAULT_POWERS_DB = (0, -3, -6, -9)

# Soft value for a max-log LLR of 1, before the 8-bit limit
SOFT_SCALE = 4


@dataclass
class Subframe:
    block: int
    rv: int
    combine: int = 0
    decode: int = 1


@dataclass
class Case:
    name: str
    summary: str
    seed: int
    prb_count: int
    first_prb: int
    qam16: int
    tbs: int
    subframes: list
    snr_db: float = 20.0
    doppler_hz: float = 400.0
    delays_ns: tuple = DEFAULT_DELAYS_NS
    powers_db: tuple = DEFAULT_POWERS_DB
    static_rays_ns: tuple = ()         # equal static rays in place of the fading channel
    level_db: float = 0.0              # receive level over a unit RE at 512 LSB
    first_symbol_db: float = 0.0       # symbol 0 further up, as before the AGC settles


CASES = [
    Case("workload", "50 PRBs, 16QAM, three code blocks of 6144, RV 0 then a combined RV 2",
         seed=101, prb_count=50, first_prb=0, qam16=1, tbs=18336, snr_db=10.0,
         subframes=[Subframe(0, rv=0, decode=0), Subframe(0, rv=2, combine=1)]),
    Case("qpsk_single", "10 PRBs, QPSK, one code block of 1408, decoded on its first transmission",
         seed=102, prb_count=10, first_prb=13, qam16=0, tbs=1384, snr_db=10.0,
         subframes=[Subframe(0, rv=0)]),
    Case("two_cb", "50 PRBs, 16QAM, two code blocks of 4416, RV 0 then a combined RV 2",
         seed=103, prb_count=50, first_prb=0, qam16=1, tbs=8760, snr_db=6.0,
         subframes=[Subframe(0, rv=0, decode=0), Subframe(0, rv=2, combine=1)]),
    Case("back_to_back", "25 PRBs, 16QAM, two code blocks of 3136 decoded, then at once "
         "its combined RV 3 retransmission decoded", seed=104, prb_count=25, first_prb=20, qam16=1,
         tbs=6200, snr_db=17.0,
         subframes=[Subframe(0, rv=0), Subframe(0, rv=3, combine=1)]),
    Case("small", "3 PRBs at the top of the carrier, QPSK, one code block of 352",
         seed=105, prb_count=3, first_prb=47, qam16=0, tbs=328, snr_db=8.0,
         subframes=[Subframe(0, rv=0)]),
    Case("k768", "6 PRBs, QPSK, one code block of 768", seed=106, prb_count=6, first_prb=30, qam16=0,
         tbs=744, snr_db=8.0, subframes=[Subframe(0, rv=0)]),
    Case("k120", "3 PRBs, QPSK, one code block of 120 sent in RV 1", seed=107, prb_count=3, first_prb=10,
         qam16=0, tbs=96, snr_db=2.0, subframes=[Subframe(0, rv=1)]),
    Case("three_cb", "48 PRBs, 16QAM, three code blocks of 4160, decoded on its first transmission",
         seed=108, prb_count=48, first_prb=1, qam16=1, tbs=12384, snr_db=14.0,
         subframes=[Subframe(0, rv=0)]),
    Case("k2048", "12 PRBs, QPSK, one code block of 2048 at a code rate of 0.79", seed=112, prb_count=12,
         first_prb=6, qam16=0, tbs=2024, snr_db=14.0, subframes=[Subframe(0, rv=0)]),
    Case("full_scale", "40 PRBs, QPSK, one code block of 3008 through two equal static rays, 9.3 dB "
         "over the usual level and symbol 0 a further 27 dB up", seed=122, prb_count=40, first_prb=0, qam16=0,
         tbs=2984, snr_db=45.0, static_rays_ns=(0.0, 1e9 / 990e3), level_db=9.3, first_symbol_db=27.0,
         subframes=[Subframe(0, rv=0)]),
    Case("k6144", "50 PRBs, 16QAM, one code block of 6144, decoded on its first transmission",
         seed=124, prb_count=50, first_prb=0, qam16=1, tbs=6120, snr_db=20.0,
         subframes=[Subframe(0, rv=0)]),
]


def over_limit_descriptors():
    """Descriptors that a push must refuse, and one that it takes.

    Each refused one breaks exactly one limit, because the order in which the
    block checks the limits is not specified.
    """
    def workload_sized(tag):
        return descriptor.build(tag=tag, first_prb=0, prb_count=50, qam16=1, tbs=18336, rv=0,
                                c_init=0x1234, groups=[0, 7, 14, 21], cyclic_shift=0, occ=0)

    def single_block(tag, first_prb=0):
        return descriptor.build(tag=tag, first_prb=first_prb, prb_count=10, qam16=0, tbs=1384, rv=0,
                                c_init=0x1234, groups=[1, 2, 3, 4], cyclic_shift=0, occ=0)

    large_k = workload_sized(0x61)
    large_k.k = 6208
    large_k.tbs = 3 * 6208 - 24 - 3 * 24
    no_blocks = single_block(0x62)
    no_blocks.code_blocks = 0
    short_e = single_block(0x63)
    short_e.e -= 2
    odd_prbs = single_block(0x64)
    odd_prbs.prb_count = 7
    odd_prbs.e = 108 * 7 * 2
    odd_prbs.zc_length = 83
    beyond_carrier = single_block(0x65, first_prb=45)
    return [large_k, no_blocks, short_e, odd_prbs, beyond_carrier, workload_sized(0x60)]


def subframe_descriptors(case, rng):
    """One descriptor for every subframe. A retransmission keeps the tag of its first transmission."""
    per_block = {}
    result = []
    for number, subframe in enumerate(case.subframes):
        if subframe.block not in per_block:
            n_id = int(rng.integers(1, 1 << 16))
            per_block[subframe.block] = {"tag": int(rng.integers(1, 256)), "n_id": n_id,
                                         "rv_first": subframe.rv}
        first = per_block[subframe.block]
        groups = [int(u) for u in rng.integers(0, 30, 4)]
        result.append(descriptor.build(
            tag=first["tag"], first_prb=case.first_prb, prb_count=case.prb_count, qam16=case.qam16,
            tbs=case.tbs, rv=subframe.rv, c_init=(first["n_id"] << 14) + (number << 9) + 510, groups=groups,
            cyclic_shift=int(rng.integers(0, 12)), occ=int(rng.integers(0, 2)),
            combine=subframe.combine, rv_first=first["rv_first"] if subframe.combine else 0,
            decode=subframe.decode))
    return result


@dataclass
class Result:
    descriptors: list
    words: list
    expected: list
    soft: dict
    reference: list
    clipped: int
    sent: list
    quantized: list


def run(case, snr_db=None, fixed=True):
    """Transmit the case through its channel and run the reference receiver on the REs."""
    snr_db = case.snr_db if snr_db is None else snr_db
    rng = np.random.default_rng(case.seed)
    descriptors = subframe_descriptors(case, rng)
    blocks = {}
    for subframe in case.subframes:
        if subframe.block not in blocks:
            blocks[subframe.block] = transmitter.TransportBlock(rng.integers(0, 2, case.tbs))
    if case.static_rays_ns:
        link = channel.StaticRays(rng, case.static_rays_ns)
    else:
        link = channel.Channel(rng, case.delays_ns, case.powers_db, case.doppler_hz)
    noise_rng = np.random.default_rng(case.seed + 1000)

    words = []
    expected = []
    soft = {}
    reference = []
    clipped = 0
    sent_bits = []
    quantized_values = []
    for number, (subframe, desc) in enumerate(zip(case.subframes, descriptors)):
        block = blocks[subframe.block]
        grid = transmitter.subframe_grid(desc, block)
        received = channel.add_noise(noise_rng, link.response(number) * grid[None], snr_db)
        received = received * 10 ** (case.level_db / 20)
        received[:, 0] *= 10 ** (case.first_symbol_db / 20)
        i, q, count = transmitter.quantize(received)
        clipped += count
        subframe_words = transmitter.pack_res(i, q)
        words.append(subframe_words)

        llr, quantized, _ = receiver.soft_values(subframe_words, desc, SOFT_SCALE)
        sent_bits.append(block.codeword(desc.lengths, desc.rv)[coding.channel_order(len(llr), desc.qm)])
        quantized_values.append(quantized)
        for c, (values, narrow) in enumerate(zip(receiver.code_block_values(llr, desc),
                                                 receiver.code_block_values(quantized, desc))):
            soft[(desc.tag, desc.combine, c)] = (values, narrow, desc.rv)

        if not desc.decode:
            continue
        expected.append(block.expected_bytes())
        outcome = {"subframe": number}
        passes = [("float", 0)] + ([("fixed", 1)] if fixed else [])
        for label, index in passes:
            per_block = []
            for c in range(desc.code_blocks):
                sent = [(soft[(desc.tag, 0, c)][index], desc.rv_first if desc.combine else desc.rv)]
                if desc.combine:
                    sent.append((soft[(desc.tag, 1, c)][index], desc.rv))
                per_block.append(sent)
            data, block_ok, transport_ok = receiver.decode(desc, per_block, fixed=bool(index))
            outcome[label] = (bool(np.array_equal(data, expected[-1])), block_ok, transport_ok)
        reference.append(outcome)
    return Result(descriptors, words, expected, soft, reference, clipped, sent_bits, quantized_values)
