#!/usr/bin/env python3
"""Writes the proof that mutant 11 of the repaired RTL's mutant draw changes
no output (testbench README of the patched copy, Mutants of the repaired RTL).

The mutant clears the scheduler's crc_a in every idle cycle of its decoding
sequence instead of only at a handover. This script copies the scheduler of
a patched copy, checks that crc_a is written and read only where the proof
assumes, and appends to the copy a shadow register that follows the
mutant's logic, with two assertions: the shadow equals crc_a whenever the
sequence is not idle (the inductive invariant), and so wherever the decode's
report reads crc_a (dec_finish). It writes the copy and a formal job file;
with --fault the shadow keeps its value at a handover, which the proof must
refuse.
"""
import argparse
import pathlib
import re
import sys

# Every line of the scheduler that names crc_a, as the proof expects them.
EXPECTED = [
    r"^\s*logic crc_a;",
    r"^\s*crc_a <= 1'b0;",
    r"^\s*crc_a <= dec_tb_crc_ok;",
    r"^\s*ev_tb_status <= \{dec_error \? dec_cause : 3'd0, dec_error, crc_b, crc_a && !dec_error, dc\.tag\};",
]

SHADOW = """
  // PROOF OF MUTANT 11 (appended by tests/proofs/crc_a_idle.py to a copy)
  logic crc_a_mutant;
  logic proof_after_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_after_reset <= 1'b1;
    end else begin
      if (state == D_IDLE) begin
        crc_a_mutant <= {idle_value};
      end
      if (dec_done && dec_active) begin
        crc_a_mutant <= dec_tb_crc_ok;
      end
    end
  end

  always_comb begin
    if (proof_after_reset && dec_active) begin
      assert (crc_a_mutant == crc_a);
    end
    if (proof_after_reset && !rst && dec_finish) begin
      assert (crc_a_mutant == crc_a);
    end
  end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="rtl folder of a patched copy")
    parser.add_argument("--out", required=True, help="folder for the copy and the job file")
    parser.add_argument("--fault", action="store_true", help="a shadow that keeps its value at a handover")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    scheduler = source / "psrx_scheduler.sv"
    package = source / "psrx_pkg.sv"
    for path in (scheduler, package):
        if not path.is_file():
            sys.exit(f"PROOF FAIL: no {path}")
    text = scheduler.read_text()

    lines = [line for line in text.splitlines() if re.search(r"\bcrc_a\b", line)]
    if len(lines) != len(EXPECTED) or not all(re.match(p, l) for p, l in zip(EXPECTED, lines)):
        print("PROOF FAIL: the scheduler's lines that name crc_a are not the ones the proof assumes:")
        for line in lines:
            print("  " + line.strip())
        sys.exit(1)
    # The clear must be the idle state's, under the handover, and the read
    # must be the report at dec_finish.
    if not re.search(r"D_IDLE: begin\s*\n\s*if \(rx_handover\) begin(?:\s*\n[^\n]*){0,6}\n\s*crc_a <= 1'b0;", text):
        sys.exit("PROOF FAIL: crc_a's clear is not under the idle state's handover")
    if not re.search(r"if \(dec_finish\) begin\s*\n\s*ev_tb_status <= [^\n]*crc_a", text):
        sys.exit("PROOF FAIL: crc_a is not read under dec_finish")

    end = text.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit("PROOF FAIL: no endmodule in the scheduler")
    idle_value = "crc_a_mutant" if args.fault else "1'b0"
    copy = text[:end] + SHADOW.replace("{idle_value}", idle_value) + "\n" + text[end:]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "psrx_scheduler.sv").write_text(copy)
    (out / "psrx_pkg.sv").write_text(package.read_text())
    (out / "crc_a_idle.sby").write_text(
        "[options]\nmode prove\ndepth 24\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        "read_slang psrx_pkg.sv psrx_scheduler.sv --top psrx_scheduler\nprep -top psrx_scheduler\n\n"
        "[files]\npsrx_pkg.sv\npsrx_scheduler.sv\n")
    print(f"wrote {out}/crc_a_idle.sby" + (" with the faulty shadow" if args.fault else ""))


if __name__ == "__main__":
    main()
