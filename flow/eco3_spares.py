#!/usr/bin/env python3
"""ECO 3: places spare clusters on the free sites of a final DEF.

Reads the start DEF (fillers are taken as free) and the cell sizes from the
kit's LEF, puts one cluster on each point of a square grid over the core
that stays clear of the macros and their halos, and a denser group around
the flops of the configuration port's slave. Each cell of a cluster takes
the free span nearest its point; nothing that the DEF places moves.

Writes:
  --edits  Tcl for flow/eco3.tcl: spare_cell and spare_tie calls
  --list   the spare list: one row a spare instance (the generator's output,
           which the hand-off carries and the project's scripts read)
  --report counts and area by type, by group and by nearest unit

Every input of a cluster's cells is held by the cluster's tie-low or
tie-high cell; outputs stay open. The constant output ports' buffers each
get a tie-low of their own beside them.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

VT = "_ASAP7_75t_R"
# (role, master, pins held low, pins held high). Regular threshold voltage,
# but for the flop: the design's own scan flop, SDFHx1 in the low threshold
# voltage, since the flow reads only that sequential library.
FLOP_VT = "_ASAP7_75t_L"
CLUSTER = [
    ("tielo", "TIELOx1", [], []),
    ("tiehi", "TIEHIx1", [], []),
    ("inv", "INVx1", ["A"], []),
    ("nand2", "NAND2x1", [], ["A", "B"]),
    ("nor2", "NOR2x1", ["A", "B"], []),
    ("aoi22", "AOI22x1", [], ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22x1", ["A1", "A2", "B1", "B2"], []),
    ("xor2", "XOR2x2", ["A", "B"], []),   # XNOR2x2 in odd clusters
    ("buf", "BUFx2", ["A"], []),
    ("sdfh", "SDFHx1", ["CLK", "D", "SE", "SI"], []),
]
TIE_OUT = {"TIELOx1": "L", "TIEHIx1": "H"}


def fail(message):
    print(f"FAIL eco3_spares: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            m = re.match(r"^MACRO (\S+)", line)
            if m:
                name = m.group(1)
                continue
            m = re.match(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes


def read_def(path):
    rows, comps, pins = [], [], {}
    units = None
    section = None
    pending = ""
    for line in open(path):
        if units is None:
            m = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if m:
                units = int(m.group(1))
        if line.startswith("ROW "):
            f = line.split()
            rows.append({"x": int(f[3]), "y": int(f[4]), "orient": f[5], "n": int(f[7]), "step": int(f[11])})
            continue
        if line.startswith("COMPONENTS "):
            section = "comp"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if section == "comp":
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                m = re.match(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                if m:
                    comps.append((m.group(1), m.group(2), int(m.group(4)), int(m.group(5)), m.group(6)))
                elif "UNPLACED" not in pending:
                    fail(f"unparsed component: {pending.strip()[:120]}")
                pending = ""
    if units is None or not rows or not comps:
        fail(f"{path} has no units, rows or components")
    return units, rows, comps


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--lef", nargs="+", required=True)
    ap.add_argument("--pitch", type=float, required=True, help="grid pitch, um")
    ap.add_argument("--tile-share", type=float, required=True,
                    help="least placeable share of a tile that gets a cluster")
    ap.add_argument("--halo", type=float, required=True, help="keep-out around each macro, um")
    ap.add_argument("--config-pattern", required=True, help="regex of the configuration port's flops")
    ap.add_argument("--config-offsets", type=float, required=True,
                    help="spacing of the 3 x 3 group around the configuration port's flops, um")
    ap.add_argument("--config-radius", type=float, required=True)
    ap.add_argument("--port-buffers", nargs="*", default=[], help="constant output buffers that get a tie each")
    ap.add_argument("--keep-tie", default="", help="the start's shared tie stays on this buffer")
    ap.add_argument("--edits", required=True)
    ap.add_argument("--list", required=True)
    ap.add_argument("--report", required=True)
    args = ap.parse_args()

    sizes = read_lef_sizes(args.lef)
    dbu, rows, comps = read_def(args.def_file)

    # OCCUPANCY
    # Each row holds its taken site intervals; fillers are free.
    row_of = defaultdict(list)
    for r in rows:
        row_of[r["y"]].append(r)
    taken = defaultdict(list)
    macros = []
    flops = []
    placed = {}
    for name, master, x, y, orient in comps:
        if master.startswith("FILLER"):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        w, h = sizes[master]
        wd, hd = round(w * dbu), round(h * dbu)
        if orient in ("E", "W", "FE", "FW"):
            wd, hd = hd, wd
        placed[name] = (master, x, y, wd, hd)
        if master.startswith("fakeram"):
            macros.append((x, y, x + wd, y + hd))
        else:
            taken[y].append((x, x + wd))
            if master.startswith(("SDFH", "DFF", "DHL", "DLL")) and not name.startswith("_"):
                flops.append((name, x + wd / 2, y + hd / 2))
    halo = round(args.halo * dbu)
    keepout = [(a - halo, b - halo, c + halo, d + halo) for a, b, c, d in macros]
    row_height = round(0.27 * dbu)
    for y, rlist in row_of.items():
        for box in keepout:
            if box[1] < y + row_height and box[3] > y:
                taken[y].append((box[0], box[2]))
    for y in taken:
        taken[y].sort()

    def free_at(y, x0, x1):
        for a, b in taken[y]:
            if a < x1 and b > x0:
                return False
            if a >= x1:
                break
        return True

    def place(master, gx, gy, reach):
        """Nearest free site span for master to point (gx, gy), in dbu."""
        w = round(sizes[master][0] * dbu)
        best = None
        for y, rlist in row_of.items():
            if abs(y - gy) > reach:
                continue
            for r in rlist:
                x_lo, x_hi = r["x"], r["x"] + r["n"] * r["step"]
                if x_hi - x_lo < w:
                    continue
                k0 = round((gx - w / 2 - x_lo) / r["step"])
                for dk in range(0, 400):
                    found = False
                    for k in ((k0 + dk, k0 - dk) if dk else (k0,)):
                        x = x_lo + k * r["step"]
                        if x < x_lo or x + w > x_hi:
                            continue
                        if free_at(y, x, x + w):
                            d = abs(x + w / 2 - gx) + abs(y + row_height / 2 - gy)
                            if best is None or d < best[0]:
                                best = (d, x, y, r["orient"])
                            found = True
                    if found or (best and dk * r["step"] > best[0]):
                        break
        if best is None:
            fail(f"no free site for {master} within {reach / dbu} um of ({gx / dbu:.2f}, {gy / dbu:.2f})")
        _, x, y, orient = best
        taken[y].append((x, x + w))
        taken[y].sort()
        return x, y, orient

    # GRID
    # The core in square tiles of the pitch. A tile whose placeable share
    # (outside the macros and their keep-out) is at least --tile-share gets
    # a cluster
    # at the centre of its placeable part, or at its placeable point nearest
    # that centre, so that the channels between macros get their share.
    xs = [r["x"] for r in rows]
    xe = [r["x"] + r["n"] * r["step"] for r in rows]
    ys = [r["y"] for r in rows]
    core = (min(xs), min(ys), max(xe), max(ys) + row_height)
    pitch = round(args.pitch * dbu)
    nx = math.ceil((core[2] - core[0]) / pitch)
    ny = math.ceil((core[3] - core[1]) / pitch)
    ox = core[0] - (nx * pitch - (core[2] - core[0])) // 2
    oy = core[1] - (ny * pitch - (core[3] - core[1])) // 2
    margin = round(1.0 * dbu)
    sample = round(0.5 * dbu)

    def placeable(x, y):
        if not (core[0] + margin <= x <= core[2] - margin and core[1] + margin <= y <= core[3] - margin):
            return False
        return not any(b[0] - margin <= x <= b[2] + margin and b[1] - margin <= y <= b[3] + margin for b in keepout)

    points = []
    for j in range(ny):
        for i in range(nx):
            tx, ty = ox + i * pitch, oy + j * pitch
            grid = [(tx + a * sample + sample // 2, ty + b * sample + sample // 2)
                    for a in range(pitch // sample) for b in range(pitch // sample)]
            free = [p for p in grid if placeable(*p)]
            if len(free) < len(grid) * args.tile_share:
                continue
            mx = sum(p[0] for p in free) / len(free)
            my = sum(p[1] for p in free) / len(free)
            gx, gy = min(free, key=lambda p: (p[0] - mx) ** 2 + (p[1] - my) ** 2)
            points.append(("grid", gx, gy))

    config = [(x, y) for n, x, y in flops if re.search(args.config_pattern, n.replace("\\", ""))]
    if not config:
        fail(f"no flop matches {args.config_pattern}")
    cx = sum(x for x, _ in config) / len(config)
    cy = sum(y for _, y in config) / len(config)
    step = round(args.config_offsets * dbu)
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            # Kept inside the core: the slave sits by the south edge.
            gx = min(max(cx + i * step, core[0] + margin), core[2] - margin)
            gy = min(max(cy + j * step, core[1] + margin), core[3] - margin)
            points.append(("config", gx, gy))

    # NEAREST UNIT
    # The top-level unit of the nearest flop that keeps its name.
    def unit_near(x, y):
        name = min(flops, key=lambda f: (f[1] - x) ** 2 + (f[2] - y) ** 2)[0]
        return name.replace("\\", "").split(".")[0]

    def dist_config(x, y):
        return min(math.hypot(x - a, y - b) for a, b in config) / dbu

    edits = ["# Generated by flow/eco3_spares.py from " + args.def_file + ": the spare clusters of ECO 3.",
             "# spare_cell NAME MASTER X Y ORIENT (dbu); spare_tie NET TIE/PIN {INST/PIN ...}"]
    spares = []
    reach = round(6.0 * dbu)
    for k, (group, gx, gy) in enumerate(points):
        cname = f"spare_c{k:03d}"
        cells = {}
        for role, master, low, high in CLUSTER:
            if role == "xor2" and k % 2:
                master, role = "XNOR2x2", "xnor2"
            master += FLOP_VT if role == "sdfh" else VT
            x, y, orient = place(master, gx, gy, reach)
            inst = f"{cname}_{role}"
            cells[role] = (inst, low, high)
            edits.append(f"spare_cell {inst} {master} {x} {y} {orient}")
            w = round(sizes[master][0] * dbu)
            xc, yc = x + w / 2, y + row_height / 2
            spares.append((inst, master, xc / dbu, yc / dbu, cname, group, unit_near(xc, yc), dist_config(xc, yc)))
        lo = [f"{i}/{p}" for i, l, h in cells.values() for p in l]
        hi = [f"{i}/{p}" for i, l, h in cells.values() for p in h]
        edits.append(f"spare_tie {cname}_lo {cells['tielo'][0]}/L {{{' '.join(lo)}}}")
        edits.append(f"spare_tie {cname}_hi {cells['tiehi'][0]}/H {{{' '.join(hi)}}}")

    # PORT TIES
    port_rows = []
    for buf in args.port_buffers:
        if buf == args.keep_tie:
            continue
        if buf not in placed:
            fail(f"constant output buffer {buf} is not in the DEF")
        m, x, y, wd, hd = placed[buf]
        tx, ty, orient = place("TIELOx1" + VT, x + wd / 2, y + hd / 2, reach)
        inst = f"port_tie_{buf.strip('_')}"
        edits.append(f"port_tie {inst} TIELOx1{VT} {tx} {ty} {orient} {buf}")
        port_rows.append((inst, buf))

    with open(args.edits, "w") as f:
        f.write("\n".join(edits) + "\n")

    with open(args.list, "w") as f:
        f.write("# Spare cells of ECO 3, generated by flow/eco3_spares.py from " + args.def_file + ".\n")
        f.write("# Every input is on the cluster's tie cell and every output is open; the spares are\n")
        f.write("# dont_touch. Place is the cell's centre in um; unit is the top-level unit of the\n")
        f.write("# nearest named flop; config_um is the distance to the nearest flop of the\n")
        f.write("# configuration port's slave.\n")
        f.write("instance\tmaster\tx_um\ty_um\tcluster\tgroup\tunit\tconfig_um\n")
        for s in spares:
            f.write(f"{s[0]}\t{s[1]}\t{s[2]:.3f}\t{s[3]:.3f}\t{s[4]}\t{s[5]}\t{s[6]}\t{s[7]:.1f}\n")

    area = Counter()
    count = Counter()
    for s in spares:
        count[s[1]] += 1
        area[s[1]] += sizes[s[1]][0] * sizes[s[1]][1]
    clusters = defaultdict(set)
    for s in spares:
        clusters[s[5]].add(s[4])
    # A cluster counts for the unit nearest its flop.
    near = defaultdict(set)
    for s in spares:
        if s[1].startswith("SDFH"):
            near[s[6]].add(s[4])
    within = {s[4] for s in spares if s[7] <= args.config_radius}
    spread = defaultdict(list)
    for s in spares:
        spread[s[4]].append((s[2], s[3]))
    worst = max(max(math.hypot(a[0] - b[0], a[1] - b[1]) for a in v for b in v) for v in spread.values())
    with open(args.report, "w") as f:
        f.write(f"SPARES clusters {len(points)} cells {len(spares)} area_um2 {sum(area.values()):.3f}\n")
        f.write(f"grid pitch {args.pitch} um: {sum(1 for p in points if p[0] == 'grid')} clusters; "
                f"configuration group: {len(clusters['config'])} clusters\n")
        f.write(f"clusters within {args.config_radius:.0f} um of the configuration port's flops: {len(within)}\n")
        f.write(f"widest cluster: {worst:.2f} um between two of its cell centres\n")
        f.write("by type:\n")
        for m in sorted(count):
            f.write(f"  {m:24s} {count[m]:5d} {area[m]:9.3f} um2\n")
        f.write("clusters by nearest unit:\n")
        for u in sorted(near):
            f.write(f"  {u:24s} {len(near[u]):5d}\n")
        f.write(f"port ties: {len(port_rows)} ({', '.join(b for _, b in port_rows)})\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
