#!/usr/bin/env python3
"""Check the front-end bench log against the generated expectations; prints PASS or FAIL."""

import json
import math
import pathlib
import sys

GAIN_TOLERANCE = 0.02


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def main():
    folder = pathlib.Path(sys.argv[1])
    expected = json.loads((folder / "expected.json").read_text())
    events = [line.split() for line in (folder / "frontend.log").read_text().splitlines()]
    failures = []

    windows = [record["start_cycle"] for record in expected] + [math.inf]
    for index, record in enumerate(expected):
        low, high = windows[index], windows[index + 1]
        inside = [e for e in events if low <= int(e[1]) < high]
        starts = [e for e in inside if e[0] == "S"]
        aborts = [e for e in inside if e[0] == "A"]
        skips = [e for e in inside if e[0] == "K"]
        overruns = [e for e in inside if e[0] == "O"]
        beats = [e for e in inside if e[0] == "B"]
        name = record["name"]
        kind = record["expect"]

        if kind == "skipped":
            if len(skips) != 1 or starts or aborts or beats:
                failures.append(f"{name}: expected one skip and nothing else, got {len(skips)} skips, "
                                f"{len(starts)} starts, {len(aborts)} aborts, {len(beats)} beats")
            print(f"{name}: skipped {len(skips)}")
            continue

        if len(starts) != 1 or int(starts[0][2]) != record["tag"]:
            failures.append(f"{name}: expected one start with tag {record['tag']}, got {starts}")

        if kind.startswith("abort"):
            cause = int(kind[5:])
            causes = [int(e[2]) for e in aborts]
            if causes != [cause]:
                failures.append(f"{name}: expected abort cause {cause}, got {causes}")
            if (cause == 3) != (len(overruns) == 1) or len(overruns) > 1:
                failures.append(f"{name}: overrun events {len(overruns)} for cause {cause}")
            print(f"{name}: abort causes {causes}, overrun events {len(overruns)}, beats before it {len(beats)}")
            continue

        if aborts or overruns:
            failures.append(f"{name}: unexpected abort {aborts} or overrun {overruns}")

        # Packets of a good subframe
        packets = []
        current = None
        for e in beats:
            # The gain register is loaded per symbol and read only with the last beat.
            symbol, first, last, points, data = int(e[2]), int(e[3]), int(e[4]), int(e[5]), int(e[7], 16)
            gain = int(e[6]) if last else None
            if first:
                if current is not None:
                    failures.append(f"{name}: packet {current['symbol']} without last")
                current = {"symbol": symbol, "points": points, "samples": [], "begin": int(e[1])}
            if current is None:
                failures.append(f"{name}: beat outside a packet")
                continue
            if symbol != current["symbol"] or points != current["points"]:
                failures.append(f"{name}: symbol or points changed inside packet {current['symbol']}")
            current["samples"].append(complex(signed16(data & 0xffff), signed16(data >> 16)) / 4096.0)
            if last:
                current["gain"] = gain
                current["span"] = int(e[1]) - current["begin"] + 1
                packets.append(current)
                current = None
        if [p["symbol"] for p in packets] != list(range(9)):
            failures.append(f"{name}: packet symbols {[p['symbol'] for p in packets]}")
        worst = -math.inf
        for packet, sent, gain in zip(packets, record["symbols"], record["gains"]):
            reference = [complex(re, im) for re, im in sent]
            if len(packet["samples"]) != record["points"] or packet["points"] != record["points"]:
                failures.append(f"{name}: symbol {packet['symbol']} has {len(packet['samples'])} samples, "
                                f"points {packet['points']}, expected {record['points']}")
                continue
            error = sum(abs(x - s) ** 2 for x, s in zip(packet["samples"], reference))
            power = sum(abs(s) ** 2 for s in reference)
            evm = 10 * math.log10(max(error / power, 1e-12))
            worst = max(worst, evm)
            if evm > record["evm_limit"]:
                failures.append(f"{name}: symbol {packet['symbol']} EVM {evm:.1f} dB")
            if abs(packet["gain"] / 65535 - gain) > GAIN_TOLERANCE:
                failures.append(f"{name}: symbol {packet['symbol']} gain {packet['gain']}, expected {gain * 65535:.0f}")
        gains = [p.get("gain") for p in packets]
        spans = [p["span"] for p in packets]
        print(f"{name}: {len(packets)} symbols of {record['points']} points, worst EVM {worst:.1f} dB, "
              f"gains {min(gains) if gains else None} to {max(gains) if gains else None}, "
              f"longest symbol {max(spans) if spans else None} cycles")

    staging = [e for e in events if e[0] == "T"]
    if len(staging) != 1 or int(staging[0][2]) != 8 or int(staging[0][3]) != 0:
        failures.append(f"staging port: expected 8 reads without error, got {staging}")
    else:
        print(f"staging port: {staging[0][2]} reads, {staging[0][3]} errors")

    for failure in failures:
        print("  " + failure)
    print("PASS" if not failures else "FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
