"""Stimulus and checks of the back-end unit testbench."""
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from psrx_model.coding import rate_match_positions  # noqa: E402
from psrx_model.turbo import qpp_permutation  # noqa: E402

PRBS = 3
POINTS = 12 * PRBS
QM = 4
K = 512
C = 2
E = 108 * PRBS * QM // C
RV = 2
RV_FIRST = 0
TAG = 0x5A
C_INIT = 0x1234567
SEED = 7


# STIMULUS
def descriptor():
    return {"tag": TAG, "prbs": PRBS, "qam16": int(QM == 4), "rv": RV, "rv_first": RV_FIRST,
            "combine": 1, "decode": 1, "c_init": C_INIT, "k": K, "code_blocks": C, "e": E, "gamma": 0}


def harq_order(cb):
    """Rate-matched index of every value of a packet, in sending order."""
    vectors = E // QM
    start = cb * vectors
    order = []
    for s in range(9):
        v = start + (s - start) % 9
        while v < start + vectors:
            order += [(v - start) * QM + b for b in range(QM)]
            v += 9
    return order


def write_stimulus(folder):
    rng = random.Random(SEED)
    with open(folder / "td.txt", "w") as f:
        for s in range(9):
            gain = rng.randrange(20000, 64000)
            f.write(f"{gain}\n")
            for _ in range(POINTS):
                level = gain / 65535 * 4096 / math.sqrt(10)
                i = round(rng.choice((-3, -1, 1, 3)) * level + rng.gauss(0, 300))
                q = round(rng.choice((-3, -1, 1, 3)) * level + rng.gauss(0, 300))
                f.write(f"{i & 0xffff:04x} {q & 0xffff:04x}\n")
    for tx, cb in ((0, 0), (0, 1), (1, 1)):
        with open(folder / f"harq_{tx}{cb}.txt", "w") as f:
            for _ in harq_order(cb):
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
def max_log(i, q, gain):
    """Four times the max-log LLRs of the 16QAM bits, positive for a 0."""
    mu = gain / 65535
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
    rows = read_rows(rows_path)
    errors = 0
    for memory in (0, 1):
        for row in range(m):
            data = rows[(memory, row)]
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


def check(folder):
    failures = 0

    # soft values and their tags
    beats = [line.split() for line in open(folder / "sb.txt")]
    td = [line.split() for line in open(folder / "td.txt")]
    samples = []
    index = 0
    for s in range(9):
        gain = int(td[index][0])
        index += 1
        for _ in range(POINTS):
            i, q = (int(x, 16) for x in td[index])
            index += 1
            samples.append((s, i - 65536 if i >= 32768 else i, q - 65536 if q >= 32768 else q, gain))
    sequence = gold(C_INIT, len(samples) * QM)
    level_errors = 0
    sign_errors = 0
    tag_errors = 0
    vectors = E // QM
    cb0_values = {}
    for n, (beat, (s, i, q, gain)) in enumerate(zip(beats, samples)):
        llr = int(beat[0], 16)
        symbol, cb, e = int(beat[1]), int(beat[2]), int(beat[3])
        k = n % POINTS
        v = k * 9 + s
        want_cb = min(v // vectors, C - 1)
        if symbol != s or cb != want_cb or e != (v - want_cb * vectors) * QM:
            tag_errors += 1
        reference = max_log(i, q, gain)
        for b in range(QM):
            got = signed8((llr >> (8 * b)) & 0xff)
            want = reference[b] * (-1 if sequence[n * QM + b] else 1)
            clipped = max(-127.0, min(127.0, want))
            if abs(got - clipped) > 1.5 + 0.02 * abs(clipped):
                level_errors += 1
                if level_errors < 5:
                    print(f"demapper: beat {n} value {b}: {got}, expected {clipped:.1f}")
            if abs(clipped) > 2 and (got > 0) != (clipped > 0):
                sign_errors += 1
            if cb == 0:
                cb0_values[e + b] = got
    if len(beats) != len(samples):
        print(f"demapper: {len(beats)} beats, expected {len(samples)}")
        failures += 1
    for name, count in (("levels", level_errors), ("signs", sign_errors), ("tags", tag_errors)):
        print(f"demapper {name}: {count} errors")
        failures += count

    # code block 0: this transmission from the demapper, the first from the soft-bit input
    m = K // 4
    image = {}
    tails = [0] * 12
    order = sorted(cb0_values)
    harq_values = [signed8(int(x, 16)) for x in open(folder / "harq_00.txt")]
    place(K, image, tails, rate_match_positions(K, len(harq_values), RV_FIRST),
          [narrow(x) for x in [harq_values[harq_order(0).index(e)] for e in range(len(harq_values))]])
    place(K, image, tails, rate_match_positions(K, E, RV), [narrow(cb0_values[e]) for e in order])
    errors = compare_image("code block 0", image, tails, folder / "ab_cb0.txt", folder / "tail_cb0.txt", m)
    print(f"code block 0 image: {errors} errors")
    failures += errors

    # code block 1 through staging
    image = {}
    tails = [0] * 12
    for tx, rv in ((0, RV_FIRST), (1, RV)):
        values = [signed8(int(x, 16)) for x in open(folder / f"harq_{tx}1.txt")]
        by_e = dict(zip(harq_order(1), values))
        place(K, image, tails, rate_match_positions(K, len(values), rv), [narrow(by_e[e]) for e in range(len(values))])
    errors = compare_image("code block 1", image, tails, folder / "ab_cb1.txt", folder / "tail_cb1.txt", m)
    print(f"code block 1 image: {errors} errors")
    failures += errors
    return failures


if __name__ == "__main__":
    target = pathlib.Path(sys.argv[2])
    if sys.argv[1] == "stimulus":
        write_stimulus(target)
    else:
        bench = [line.strip() for line in open(target / "bench.txt")]
        failures = check(target)
        for line in bench:
            print(line)
            if line.startswith("FAIL"):
                failures += 1
        print("PASS" if failures == 0 else f"FAIL {failures}")
        sys.exit(1 if failures else 0)
