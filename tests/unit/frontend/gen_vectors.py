#!/usr/bin/env python3
"""Stimulus and expected results for the front-end unit bench.

Writes into the output folder:
  stimulus.hex     one line a core cycle: control byte and RE (56 bits)
  descriptors.hex  descriptor words, one 256-bit descriptor a line
  expected.json    transmitted data symbols and expected events per subframe
"""

import json
import pathlib
import sys

import numpy as np

CARRIER = 600
SYMBOLS = 14
DMRS = (2, 5, 8, 11)
DATA = (0, 1, 3, 4, 6, 7, 9, 10, 12)

# Control byte bits
VALID, SYMBOL, SUBFRAME, ABORT, ENABLE, DESC_VALID, STAGING, READY_RANDOM = (1 << b for b in range(8))


def largest_prime_below(n):
    for candidate in range(n - 1, 1, -1):
        if all(candidate % d for d in range(2, int(candidate ** 0.5) + 1)):
            return candidate
    raise ValueError(n)


def pack_descriptor(d):
    words = [0] * 8
    words[0] = d["tag"] | d["first_prb"] << 8 | d["prb_count"] << 14 | d["qam16"] << 20
    words[4] = d["zc_length"] | d["cyclic_shift"] << 10 | d["occ"] << 14
    words[5] = d["q"][0] | d["q"][1] << 10 | d["q"][2] << 20
    words[6] = d["q"][3]
    value = 0
    for i, w in enumerate(words):
        value |= w << (32 * i)
    return value


def dmrs(d, index):
    n = np.arange(12 * d["prb_count"])
    m = n % d["zc_length"]
    q = d["q"][index]
    zc = np.exp(-1j * np.pi * q * m * (m + 1) / d["zc_length"])
    cover = -1.0 if (d["occ"] and index % 2) else 1.0
    return cover * np.exp(2j * np.pi * d["cyclic_shift"] * n / 12) * zc


def constellation(rng, count, qam16):
    if qam16:
        levels = np.array([-3, -1, 1, 3]) / np.sqrt(10)
        return rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return (rng.choice([-1, 1], count) + 1j * rng.choice([-1, 1], count)) / np.sqrt(2)


def channel(rng, kind, symbol):
    k = np.arange(CARRIER)
    taps = []
    for antenna in range(2):
        if kind == "flat":
            base = 0.9 * np.exp(1j * (0.7 + 1.9 * antenna)) * np.ones(CARRIER)
            drift = 0.0
        else:
            delays = (0.0, 7.0, 19.0) if antenna == 0 else (0.0, 4.0, 13.0)
            gains = (0.8, 0.45 * np.exp(1.1j), 0.25 * np.exp(-2.3j)) if antenna == 0 else \
                (0.7 * np.exp(0.4j), 0.5 * np.exp(-0.8j), 0.3 * np.exp(2.0j))
            base = sum(g * np.exp(-2j * np.pi * k * t / CARRIER) for g, t in zip(gains, delays))
            drift = 0.006 * (1 + antenna)
        # Slow linear change in time, which linear interpolation follows
        taps.append(base * (1 + drift * (symbol - 6.5)) * np.exp(1j * drift * symbol))
    return taps


def quantize(value, amplitude):
    return int(np.clip(np.round(value.real * amplitude), -2048, 2047)) & 0xfff, \
        int(np.clip(np.round(value.imag * amplitude), -2048, 2047)) & 0xfff


class Stream:
    def __init__(self):
        self.lines = []
        self.cycle = 0

    def add(self, control, data=0):
        self.lines.append(f"{control:02x}{data:012x}")
        self.cycle += 1


def subframe(stream, rng, scenario, descriptors, expected):
    d = scenario["descriptor"]
    base = ENABLE | (DESC_VALID if scenario.get("queued", True) else 0)
    if scenario.get("random_ready"):
        base |= READY_RANDOM
    period = scenario["period"]
    amplitude = scenario.get("amplitude", 600.0)
    noise = 10 ** (-scenario.get("snr_db", 40) / 20) / np.sqrt(2)
    low = 12 * d["first_prb"]
    points = 12 * d["prb_count"]
    record = {"name": scenario["name"], "tag": d["tag"], "points": points, "qam16": d["qam16"],
              "channel": scenario["channel"], "start_cycle": stream.cycle, "symbols": []}
    if scenario.get("queued", True):
        descriptors.append(pack_descriptor(d))
    for symbol in range(SYMBOLS):
        taps = channel(rng, scenario["channel"], symbol)
        grid = constellation(rng, CARRIER, 0)
        if symbol in DMRS:
            grid[low:low + points] = dmrs(d, DMRS.index(symbol))
        elif symbol in DATA:
            sent = constellation(rng, points, d["qam16"])
            grid[low:low + points] = sent
            record["symbols"].append([[float(v.real), float(v.imag)] for v in sent])
            power = sum(abs(t[low:low + points]) ** 2 for t in taps)
            record.setdefault("gains", []).append(float(np.mean(power / (power + 2 * noise ** 2))))
        length = CARRIER - (1 if scenario.get("short_symbol") == symbol else 0)
        start = stream.cycle
        for k in range(length):
            control = base | VALID
            if k == 0:
                control |= SYMBOL | (SUBFRAME if symbol == 0 else 0)
            if scenario.get("staging_symbol") == symbol - 0.5 and k < 10:
                control |= STAGING
            word = 0
            for antenna in range(2):
                noisy = grid[k] * taps[antenna][k] + noise * (rng.standard_normal() + 1j * rng.standard_normal())
                i, q = quantize(noisy, amplitude)
                word |= (i | q << 12) << (24 * antenna)
            stream.add(control, word)
            if scenario.get("abort_symbol") == symbol and k == 300:
                stream.add(base | ABORT)
            if "re_spacing" in scenario:
                spacing = scenario["re_spacing"]
                idle = int((k + 1) * spacing) - int(k * spacing) - 1
            else:
                idle = int(rng.integers(0, scenario.get("gap", 3) + 1))
            for _ in range(idle):
                stream.add(base)
        while stream.cycle < start + period:
            stream.add(base | (STAGING if scenario.get("staging_symbol") == symbol + 0.5 else 0))
    record["expect"] = scenario["expect"]
    record["evm_limit"] = scenario.get("evm_limit", -25.0)
    expected.append(record)


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(11)

    def descriptor(tag, first_prb, prb_count, qam16, cyclic_shift, occ, roots):
        length = largest_prime_below(12 * prb_count)
        return {"tag": tag, "first_prb": first_prb, "prb_count": prb_count, "qam16": qam16,
                "zc_length": length, "cyclic_shift": cyclic_shift, "occ": occ,
                "q": [r % length or 1 for r in roots]}

    scenarios = [
        {"name": "flat_qpsk_50prb", "channel": "flat", "period": 8100, "gap": 6,
         "descriptor": descriptor(1, 0, 50, 0, 0, 0, (17, 211, 402, 589)), "expect": "good"},
        {"name": "selective_16qam_25prb", "channel": "selective", "period": 8100, "gap": 2, "random_ready": True,
         "descriptor": descriptor(2, 10, 25, 1, 5, 1, (3, 150, 77, 290)), "expect": "good"},
        {"name": "skipped", "channel": "flat", "period": 1500, "gap": 0, "queued": False,
         "descriptor": descriptor(3, 0, 50, 0, 0, 0, (1, 2, 3, 4)), "expect": "skipped"},
        {"name": "short_symbol", "channel": "flat", "period": 8100, "gap": 1, "short_symbol": 3,
         "descriptor": descriptor(4, 5, 20, 0, 2, 0, (5, 9, 13, 17)), "expect": "abort1"},
        {"name": "front_end_reset", "channel": "flat", "period": 8100, "gap": 1, "abort_symbol": 6,
         "descriptor": descriptor(5, 5, 20, 0, 2, 0, (5, 9, 13, 17)), "expect": "abort4"},
        {"name": "staging_overrun", "channel": "flat", "period": 8100, "gap": 1, "staging_symbol": 4.5,
         "descriptor": descriptor(6, 5, 20, 0, 2, 0, (5, 9, 13, 17)), "expect": "abort3"},
        {"name": "selective_qpsk_3prb_edge", "channel": "selective", "period": 8100, "gap": 4, "random_ready": True,
         "descriptor": descriptor(7, 47, 3, 0, 11, 1, (1, 30, 15, 22)), "expect": "good"},
        {"name": "selective_16qam_48prb", "channel": "selective", "period": 8100, "gap": 1,
         "descriptor": descriptor(8, 1, 48, 1, 7, 0, (101, 5, 333, 571)), "expect": "good"},
        {"name": "selective_qpsk_12prb_snr12", "channel": "selective", "period": 8100, "gap": 2, "snr_db": 12,
         "evm_limit": -10.0, "descriptor": descriptor(9, 30, 12, 0, 3, 1, (7, 44, 90, 131)), "expect": "good"},
        # REs at the fe_clk rate and symbol strobes at the smallest legal spacing
        {"name": "fe_rate_50prb_min_spacing", "channel": "selective", "period": 8057, "re_spacing": 7.3242,
         "descriptor": descriptor(10, 0, 50, 1, 4, 1, (29, 388, 17, 560)), "expect": "good"},
        # Front-end reset while the estimator works on DMRS symbol 5
        {"name": "dmrs_reset", "channel": "flat", "period": 8100, "gap": 2, "abort_symbol": 5,
         "descriptor": descriptor(11, 2, 45, 0, 9, 0, (12, 34, 56, 78)), "expect": "abort4"},
        # Every RE of the subframe back to back
        {"name": "burst_50prb", "channel": "selective", "period": 8100, "gap": 0,
         "descriptor": descriptor(12, 0, 50, 0, 6, 0, (101, 202, 303, 404)), "expect": "good"},
    ]

    stream = Stream()
    for _ in range(50):
        stream.add(ENABLE)
    descriptors = []
    expected = []
    for scenario in scenarios:
        subframe(stream, rng, scenario, descriptors, expected)
    for _ in range(3000):
        stream.add(ENABLE)

    (folder / "stimulus.hex").write_text("\n".join(stream.lines) + "\n")
    (folder / "descriptors.hex").write_text("\n".join(f"{v:064x}" for v in descriptors) + "\n")
    (folder / "expected.json").write_text(json.dumps(expected))
    print(f"{stream.cycle} cycles, {len(descriptors)} descriptors")


if __name__ == "__main__":
    main()
