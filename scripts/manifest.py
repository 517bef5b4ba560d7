#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

# What rebuilding showed, by file of the hand-off. When every stage from
# synthesis to the final database, the views and the constraint export ran a
# second time on the same inputs, with four threads, the other files came out
# equal byte for byte.
REBUILD = {
    "psrx.gds": "differs, see 1",
    "psrx_hold_report.txt": "paths, see 2",
    "psrx_clock_report.txt": "paths, see 2",
}

NOTES = [
    "The GDS writer puts the time of writing into the library header (BGNLIB) and into the header "
    "of each cell (BGNSTR). Two merges of the same DEF differed in those records alone, and every "
    "other record was equal.",
    "The hold and clock reports name the database, the parasitics and the hold buffer list by their "
    "paths in the build folder (9_final.odb is psrx.odb here, 9_final.spef each of the SPEF files), "
    "so a build in another folder differs in those lines. Run twice on the same database in the "
    "same folder, both reports came out equal.",
    "psrx_SS.spef, psrx_TT.spef and psrx_FF.spef are one extraction (9_final.spef) under three "
    "names, because the kit has one set of RC rules. Sign-off also extracts once and times all "
    "three corners on that one file, but it extracts again from the final layout with via "
    "resistances of its own, so its parasitics are not those of this file.",
    "psrx_func.sdc and psrx_shift.sdc are written by the timer from the project's constraints on "
    "the final database with its parasitics and the SS and FF libraries loaded together, as the "
    "flow's final report loads them. Each port budget refers to the register nearest the mean clock "
    "arrival at those two corners. Sign-off reads the project's constraints one corner a session, so "
    "it may refer a budget to another register of about the same arrival. The driving cells name no "
    "library, so that a session of any one corner reads the files. Read back alone on psrx.v with "
    "the parasitics, one corner a session, both files give the worst slack of the project's "
    "constraints in every path group at SS and FF, and read without a fault at TT. Times are in ps "
    "and loads in fF.",
    "The Liberty views are written one corner a session, from the functional constraints without "
    "set_driving_cell. Every path through an SRAM rests on its typical-only timing view and is an "
    "estimate at every corner.",
]

COLUMNS = ["file", "stage", "built_as", "bytes", "rebuild", "sha256"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None


# The stamps list the hash of every input of each stage. Files of the build
# folder aside, each must still equal the work tree, or the files of the
# hand-off were built from another state of the checkout than the one that
# the commit line names (a change that lands while the flow runs).
def stale_inputs(stamps, build):
    stale = []
    checked = 0
    for stamp in stamps:
        try:
            lines = open(stamp).read().splitlines()
        except OSError as error:
            sys.exit(f"FAIL manifest: cannot read {stamp}: {error.strerror}")
        for line in lines:
            match = re.fullmatch(r"([0-9a-f]{64})  (.+)", line)
            if not match:
                continue
            digest, path = match.groups()
            if os.path.abspath(path).startswith(os.path.abspath(build) + os.sep):
                continue
            checked += 1
            if not os.path.isfile(path) or sha256(path) != digest:
                stale.append(f"{path} ({os.path.basename(stamp)})")
    return checked, stale


def write(args):
    checked, stale = stale_inputs(args.stamp, args.build)
    if not checked:
        sys.exit("FAIL manifest: the stamps name no source file")
    if stale:
        sys.exit(f"FAIL manifest: the build is not that of the work tree, which changed in {', '.join(sorted(set(stale)))}")

    names = [name for name, _, _ in args.entry]
    if len(set(names)) != len(names):
        sys.exit("FAIL manifest: a file is listed twice")
    present = sorted(set(os.listdir(args.folder)) - {"MANIFEST.txt", os.path.basename(args.out)})
    stray = [name for name in present if name not in names]
    missing = [name for name in names if name not in present]
    if stray or missing:
        sys.exit(f"FAIL manifest: the folder holds {stray or 'nothing'} beyond the list and lacks {missing or 'nothing'}")

    commit = git("rev-parse", "HEAD")
    status = git("status", "--porcelain")
    if commit is None or status is None:
        commit_line = "commit   unknown (not a git work tree)"
    else:
        changed = len(status.splitlines())
        state = f"dirty, {changed} paths differ from the commit" if changed else "clean"
        commit_line = f"commit   {commit.strip()} (work tree {state})"

    rows = []
    for name, stage, source in args.entry:
        path = os.path.join(args.folder, name)
        rows.append([name, stage, source, str(os.path.getsize(path)), REBUILD.get(name, "equal"), sha256(path)])
    widths = [max(len(row[i]) for row in rows + [COLUMNS]) for i in range(len(COLUMNS))]

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/manifest.py.\n")
        out.write("design   psrx\n")
        out.write(commit_line + "\n")
        out.write(f"inputs   the {checked} source files named in the stamps of the flow equal the work tree\n\n")
        for row in [COLUMNS] + rows:
            out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write("\nNotes\n")
        for number, note in enumerate(NOTES, 1):
            out.write(f"{number}. {note}\n")
    print(f"manifest: {len(rows)} files, {commit_line}")


def verify(args):
    faults = []
    listed = {}
    try:
        lines = open(args.manifest).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL manifest: cannot read {args.manifest}: {error.strerror}")
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words == COLUMNS:
            inside = True
            continue
        if not inside:
            continue
        if not words:
            break
        if len(words) < len(COLUMNS) or not words[3].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[-1]):
            faults.append(f"{args.manifest}:{number}: unparsed line '{line}'")
            continue
        listed[words[0]] = (int(words[3]), words[-1])
    if not listed:
        faults.append(f"{args.manifest}: no table of files")

    present = set(os.listdir(args.folder)) - {"MANIFEST.txt"}
    for name in sorted(present - set(listed)):
        faults.append(f"{name} is in the folder but not in the manifest")
    for name, (size, digest) in sorted(listed.items()):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is listed but missing")
        elif os.path.getsize(path) != size:
            faults.append(f"{name} has {os.path.getsize(path)} bytes, the manifest says {size}")
        elif sha256(path) != digest:
            faults.append(f"{name}: SHA-256 differs from the manifest")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"manifest: {len(listed)} files match {args.manifest}")


parser = argparse.ArgumentParser(description="Manifest of the hand-off folder: commit, stages and SHA-256 of every file.")
commands = parser.add_subparsers(dest="command", required=True)
writer = commands.add_parser("write")
writer.add_argument("--folder", required=True)
writer.add_argument("--out", required=True)
writer.add_argument("--entry", nargs=3, action="append", required=True, metavar=("FILE", "STAGE", "BUILT_AS"))
writer.add_argument("--stamp", action="append", required=True, help="stamp of a stage that the files come from")
writer.add_argument("--build", required=True, help="build folder, whose own files the stamps may name")
checker = commands.add_parser("verify")
checker.add_argument("--folder", required=True)
checker.add_argument("--manifest", required=True)
args = parser.parse_args()
{"write": write, "verify": verify}[args.command](args)
