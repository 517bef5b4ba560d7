#!/usr/bin/env python3

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from psrx_model.turbo import qpp_permutation, turbo_decode, turbo_encode  # noqa: E402

CRC24A = 0x864CFB
CRC24B = 0x800063
GAIN = 6


def crc24(bits, polynomial):
    value = 0
    for bit in bits:
        feedback = ((value >> 23) & 1) ^ bit
        value = (value << 1) & 0xFFFFFF
        if feedback:
            value ^= polynomial
    return [(value >> (23 - i)) & 1 for i in range(24)]


def channel(bits, snr_db, rng):
    if snr_db is None:
        return [31 if b == 0 else -31 for b in bits]
    sigma = math.sqrt(1.0 / (2.0 * 10.0 ** (snr_db / 10.0)))
    return [max(-31, min(31, round(((1 - 2 * b) + rng.gauss(0.0, sigma)) * GAIN))) for b in bits]


def rows(k, systematic, parity1, parity2):
    m = k // 4
    pi = qpp_permutation(k)
    row_a = [0] * m
    row_b = [0] * m
    for r in range(m):
        for f in range(4):
            row_a[r] |= (systematic[r + f * m] & 63) << (6 * f)
            row_b[r] |= (parity1[r + f * m] & 63) << (6 * f)
    for s in range(4):
        for t in range(m):
            r = pi[t] % m
            value = (parity2[s * m + t] & 63) << (24 + 6 * (s % 2))
            if s < 2:
                row_a[r] |= value
            else:
                row_b[r] |= value
    return row_a, row_b


def transport_block(name, k, blocks, snr_db, rng, tag, window, abort=0, ready=0):
    """Code blocks of one transport block, each as a dict for the case file."""
    several = blocks > 1
    payload = blocks * (k - 24) - 24 if several else k - 24
    data = [rng.randint(0, 1) for _ in range(payload)]
    message = data + crc24(data, CRC24A)
    tb_bits = []
    out = []
    for c in range(blocks):
        if several:
            part = message[c * (k - 24):(c + 1) * (k - 24)]
            block = part + crc24(part, CRC24B)
        else:
            block = message
        d0, d1, d2 = turbo_encode(block)
        l0, l1, l2 = (channel(d, snr_db, rng) for d in (d0, d1, d2))
        decoded = turbo_decode(k, l0[:k], l1[:k], l2[:k], l0[k:] + l1[k:] + l2[k:], window)
        packet = decoded[:k - 24] if several else decoded
        tb_bits += packet
        cb_ok = crc24(decoded, CRC24B if several else CRC24A) == [0] * 24
        tb_ok = c == blocks - 1 and crc24(tb_bits, CRC24A) == [0] * 24
        wrong = sum(a != b for a, b in zip(decoded, block))
        raw = sum(1 for i in range(k) if (l0[i] < 0) != block[i])
        print(f"{name} cb {c}: K {k}, channel errors {raw}, decoded errors {wrong}, "
              f"cb crc {int(cb_ok)}, tb crc {int(tb_ok)}")
        row_a, row_b = rows(k, l0, l1, l2)
        tail = 0
        for n, value in enumerate(l0[k:] + l1[k:] + l2[k:]):
            tail |= (value & 63) << (6 * n)
        data_bytes = []
        for j in range(len(packet) // 8):
            byte = 0
            for b in packet[8 * j:8 * j + 8]:
                byte = (byte << 1) | b
            data_bytes.append(byte)
        out.append(dict(k=k, cb=c, first=int(c == 0), last=int(c == blocks - 1),
                        crc24b=int(several), tag=tag, abort=abort, ready=ready,
                        tail=tail, row_a=row_a, row_b=row_b, data=data_bytes,
                        cb_ok=int(cb_ok), tb_ok=int(tb_ok), errors=wrong))
    return out


def write(path, cases):
    with open(path, "w") as f:
        for name, blocks in cases:
            for b in blocks:
                f.write(f"block {name} {b['k']} {b['cb']} {b['first']} {b['last']} {b['crc24b']} "
                        f"{b['tag']} {b['abort']} {b['ready']} {b['cb_ok']} {b['tb_ok']} "
                        f"{len(b['data'])}\n")
                f.write(f"{b['tail']:018x}\n")
                for a, r in zip(b["row_a"], b["row_b"]):
                    f.write(f"{a:010x} {r:010x}\n")
                for i in range(0, len(b["data"]), 32):
                    f.write(" ".join(f"{x:02x}" for x in b["data"][i:i + 32]) + "\n")
        f.write("end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--window", type=int, default=16)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    w = args.window

    # abort: 0 none, N > 1 a pulse N cycles after dec_start, 1 after the first beat
    # ready: 0 always ready, 1 three cycles in four, 2 one cycle in 64
    cases = [
        ("k40_clean", transport_block("k40_clean", 40, 1, None, rng, 0x11, w)),
        ("k1056_noisy", transport_block("k1056_noisy", 1056, 1, -3.0, rng, 0x22, w, ready=1)),
        ("k6144_noisy", transport_block("k6144_noisy", 6144, 1, -3.5, rng, 0x33, w)),
        ("tb3_k1056", transport_block("tb3_k1056", 1056, 3, -2.5, rng, 0x44, w, ready=2)),
        ("crc_fail", transport_block("crc_fail", 1056, 1, -7.0, rng, 0x55, w)),
        ("abort_decoding", transport_block("abort_decoding", 1056, 1, 1.0, rng, 0x66, w, abort=3000)),
        ("after_abort", transport_block("after_abort", 40, 1, None, rng, 0x77, w)),
        ("abort_output", transport_block("abort_output", 2048, 1, 1.0, rng, 0x88, w, abort=1, ready=1)),
        ("k512_clean", transport_block("k512_clean", 512, 1, None, rng, 0x99, w)),
        ("k2112_noisy", transport_block("k2112_noisy", 2112, 1, -3.0, rng, 0xAA, w)),
    ]
    write(args.output, cases)


if __name__ == "__main__":
    main()
