"""Stimulus and checks of the back-end unit testbench."""
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from psrx_model.coding import rate_match_positions  # noqa: E402
from psrx_model.turbo import qpp_permutation  # noqa: E402

TAG = 0x5A
C_INIT = 0x1234567

# CASES
# decode is the decoder stand-in's llr_busy time a code block; 25,500 is eight iterations at K 6144.
# With early, packet (0,0) comes while the symbols are demapped; its sums then depend on the order
# of arrival only where a position is repeated, which no early case has. With strobe, the next
# subframe starts while the last symbol is still in the demapper, and is refused and aborted.
CASES = {
    "qam16_2cb": {"prbs": 3, "qm": 4, "k": 512, "cbs": 2, "rv": 2, "rv_first": 0, "decode": 3000, "seed": 7,
                  "strobe": 1},
    "qam16_3cb": {"prbs": 3, "qm": 4, "k": 512, "cbs": 3, "rv": 2, "rv_first": 0, "decode": 3000, "seed": 11,
                  "early": 1},
    "qpsk_3cb": {"prbs": 3, "qm": 2, "k": 1056, "cbs": 3, "rv": 1, "rv_first": 3, "decode": 3000, "seed": 13,
                 "strobe": 1},
    "worst": {"prbs": 50, "qm": 4, "k": 6144, "cbs": 3, "rv": 2, "rv_first": 0, "decode": 25500, "seed": 17},
    "worst_rv13": {"prbs": 50, "qm": 4, "k": 6144, "cbs": 3, "rv": 3, "rv_first": 1, "decode": 25500, "seed": 23},
    "qpsk_k40": {"prbs": 3, "qm": 2, "k": 40, "cbs": 2, "rv": 1, "rv_first": 2, "decode": 3000, "seed": 29},
    "aborts": {"prbs": 3, "qm": 4, "k": 512, "cbs": 3, "rv": 2, "rv_first": 0, "decode": 3000, "seed": 19},
}


class Case:
    def __init__(self, name):
        p = CASES[name]
        self.name = name
        self.prbs = p["prbs"]
        self.points = 12 * p["prbs"]
        self.qm = p["qm"]
        self.k = p["k"]
        self.cbs = p["cbs"]
        self.e = 108 * p["prbs"] * p["qm"] // p["cbs"]
        self.rv = p["rv"]
        self.rv_first = p["rv_first"]
        self.decode = p["decode"]
        self.seed = p["seed"]
        self.early = p.get("early", 0)
        self.strobe = p.get("strobe", 0)

    def harq_order(self, cb):
        """Rate-matched index of every value of a packet, in sending order."""
        vectors = self.e // self.qm
        start = cb * vectors
        order = []
        for s in range(9):
            v = start + (s - start) % 9
            while v < start + vectors:
                order += [(v - start) * self.qm + b for b in range(self.qm)]
                v += 9
        return order


# STIMULUS
def write_stimulus(case, folder):
    rng = random.Random(case.seed)
    with open(folder / "case.txt", "w") as f:
        f.write(f"{case.prbs} {case.qm} {case.k} {case.cbs} {case.e} {case.rv} {case.rv_first} {case.decode} "
                f"{case.early} {case.strobe}\n")
    levels = (-3, -1, 1, 3) if case.qm == 4 else (-1, 1)
    amplitude = 4096 / math.sqrt(10) if case.qm == 4 else 4096 / math.sqrt(2)
    with open(folder / "td.txt", "w") as f:
        for _ in range(9):
            gain = rng.randrange(20000, 64000)
            f.write(f"{gain}\n")
            for _ in range(case.points):
                level = gain / 65535 * amplitude
                i = round(rng.choice(levels) * level + rng.gauss(0, 300))
                q = round(rng.choice(levels) * level + rng.gauss(0, 300))
                f.write(f"{i & 0xffff:04x} {q & 0xffff:04x}\n")
    for cb in range(case.cbs):
        for tx in (0, 1):
            if cb == 0 and tx == 1:
                continue
            with open(folder / f"harq_{tx}{cb}.txt", "w") as f:
                for _ in case.harq_order(cb):
                    f.write(f"{rng.randrange(-40, 41) & 0xff:02x}\n")


# GOLD SEQUENCE, DIRECT
def gold(c_init, length):
    nc = 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(nc + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + nc] ^ x2[n + nc] for n in range(length)]


# DEMAPPER LEVELS
def max_log(i, q, gain, qm):
    """Four times the max-log LLRs, positive for a 0."""
    mu = gain / 65535
    if qm == 2:
        a = 4096 / math.sqrt(2)
        scale = 16 * a / (4096 ** 2) / (1 - mu)
        return [z * scale for z in (i, q)]
    a1 = 4096 / math.sqrt(10)
    scale = 16 * a1 / (4096 ** 2) / (1 - mu)
    out = []
    for z in (i, q):
        m = mu * a1
        sign_metric = abs(z) + max(0.0, abs(z) - 2 * m)
        out.append(math.copysign(sign_metric, z) * scale)
    for z in (i, q):
        m = mu * a1
        out.append((2 * m - abs(z)) * scale)
    return out


def signed8(x):
    return x - 256 if x >= 128 else x


def narrow(value):
    r = (value + 2) >> 2
    return max(-31, min(31, r))


# LLR ROW IMAGE
def place(k, image, tails, positions, values):
    d = k + 4
    m = k // 4
    pi = qpp_permutation(k)
    for position, value in zip(positions, values):
        stream, bit = divmod(int(position), d)
        if bit >= k:
            key = stream * 4 + bit - k
            tails[key] = max(-31, min(31, tails[key] + value))
            continue
        if stream == 2:
            quarter, t = divmod(bit, m)
            row = pi[t] % m
            memory = 0 if quarter < 2 else 1
            field = 4 + quarter % 2
        else:
            quarter, row = divmod(bit, m)
            memory = stream
            field = quarter
        key = (memory, row, field)
        image[key] = max(-31, min(31, image.get(key, 0) + value))


def read_rows(path):
    rows = {}
    for line in open(path):
        memory, row, data = line.split()
        rows[(int(memory), int(row))] = int(data, 16)
    return rows


def compare_image(name, image, tails, rows_path, tail_path, m):
    if not rows_path.exists():
        print(f"{name}: no image was written")
        return 1
    rows = read_rows(rows_path)
    errors = 0
    for memory in (0, 1):
        for row in range(m):
            data = rows[(memory, row)]
            if data >> 36:
                errors += 1
                print(f"{name}: memory {'AB'[memory]} row {row}: bits above 35 set")
            for field in range(6):
                got = (data >> (6 * field)) & 63
                got = got - 64 if got >= 32 else got
                want = image.get((memory, row, field), 0)
                if got != want:
                    errors += 1
                    if errors < 8:
                        print(f"{name}: memory {'AB'[memory]} row {row} field {field}: {got}, expected {want}")
    tail_word = int(open(tail_path).read().split()[0], 16)
    for i in range(12):
        got = (tail_word >> (6 * i)) & 63
        got = got - 64 if got >= 32 else got
        if got != tails[i]:
            errors += 1
            print(f"{name}: tail {i}: {got}, expected {tails[i]}")
    return errors


def harq_values(case, folder, tx, cb):
    """(e, value) of a packet in sending order, which is the order of the sums."""
    values = [signed8(int(x, 16)) for x in open(folder / f"harq_{tx}{cb}.txt")]
    return [(e, narrow(v)) for e, v in zip(case.harq_order(cb), values)]


def check_demapper(case, folder):
    """Levels, signs and tags of the soft values; returns the failures and code block 0's values."""
    beats = [line.split() for line in open(folder / "sb.txt")]
    td = [line.split() for line in open(folder / "td.txt")]
    samples = []
    index = 0
    for s in range(9):
        gain = int(td[index][0])
        index += 1
        for _ in range(case.points):
            i, q = (int(x, 16) for x in td[index])
            index += 1
            samples.append((s, i - 65536 if i >= 32768 else i, q - 65536 if q >= 32768 else q, gain))
    sequence = gold(C_INIT, len(samples) * case.qm)
    level_errors = 0
    sign_errors = 0
    tag_errors = 0
    vectors = case.e // case.qm
    cb0_values = {}
    for n, (beat, (s, i, q, gain)) in enumerate(zip(beats, samples)):
        llr = int(beat[0], 16)
        symbol, cb, e = int(beat[1]), int(beat[2]), int(beat[3])
        k = n % case.points
        v = k * 9 + s
        want_cb = min(v // vectors, case.cbs - 1)
        if symbol != s or cb != want_cb or e != (v - want_cb * vectors) * case.qm:
            tag_errors += 1
        if case.qm == 2 and (llr >> 16) != 0:
            tag_errors += 1
        reference = max_log(i, q, gain, case.qm)
        for b in range(case.qm):
            got = signed8((llr >> (8 * b)) & 0xff)
            want = reference[b] * (-1 if sequence[n * case.qm + b] else 1)
            clipped = max(-127.0, min(127.0, want))
            if abs(got - clipped) > 1.5 + 0.02 * abs(clipped):
                level_errors += 1
                if level_errors < 5:
                    print(f"demapper: beat {n} value {b}: {got}, expected {clipped:.1f}")
            if abs(clipped) > 2 and (got > 0) != (clipped > 0):
                sign_errors += 1
            if cb == 0:
                cb0_values[e + b] = got
    failures = 0
    if len(beats) != len(samples):
        print(f"demapper: {len(beats)} beats, expected {len(samples)}")
        failures += 1
    for name, count in (("levels", level_errors), ("signs", sign_errors), ("tags", tag_errors)):
        print(f"demapper {name}: {count} errors")
        failures += count
    return failures, cb0_values


def check_images(case, folder, cb0_values):
    failures = 0
    m = case.k // 4
    for cb in range(case.cbs):
        image = {}
        tails = [0] * 12
        # the bench sends (0,0) after the last symbol, so code block 0 sums this transmission first
        if cb == 0:
            sources = ((case.rv, [(e, narrow(v)) for e, v in cb0_values.items()]),
                       (case.rv_first, harq_values(case, folder, 0, 0)))
        else:
            sources = ((case.rv_first, harq_values(case, folder, 0, cb)), (case.rv, harq_values(case, folder, 1, cb)))
        for rv, pairs in sources:
            positions = rate_match_positions(case.k, len(pairs), rv)
            place(case.k, image, tails, [positions[e] for e, _ in pairs], [v for _, v in pairs])
        errors = compare_image(f"code block {cb}", image, tails, folder / f"ab_cb{cb}.txt",
                               folder / f"tail_cb{cb}.txt", m)
        print(f"code block {cb} image: {errors} errors")
        failures += errors
    return failures


def check(case, folder):
    failures = 0
    if case.name != "aborts":
        demapper_failures, cb0_values = check_demapper(case, folder)
        failures += demapper_failures
    else:
        cb0_values = {}
        for line in open(folder / "sb.txt"):
            llr, _, cb, e = line.split()
            if int(cb) == 0:
                for b in range(case.qm):
                    cb0_values[int(e) + b] = signed8((int(llr, 16) >> (8 * b)) & 0xff)
    failures += check_images(case, folder, cb0_values)
    return failures


if __name__ == "__main__":
    command, name, target = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    case = Case(name)
    if command == "stimulus":
        write_stimulus(case, target)
    else:
        bench = [line.strip() for line in open(target / "bench.txt")]
        failures = check(case, target)
        for line in bench:
            print(line)
            if line.startswith("FAIL"):
                failures += 1
        if not any(line.startswith("PASS") for line in bench):
            print("FAIL the testbench reported nothing")
            failures += 1
        print(f"{name}: " + ("PASS" if failures == 0 else f"FAIL {failures}"))
        sys.exit(1 if failures else 0)
