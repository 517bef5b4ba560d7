#!/bin/bash
# Proves the placed, stitched netlist equal to the RTL in functional mode
# (scan_en held low, scan outputs left out of both sides), in two steps: the
# RTL against the synthesized netlist with the synthesis stages as hints, then
# that netlist against the stitched one, whose registers keep their names.
set -euo pipefail

libdir=$PLATFORM_DIR/lib/NLDM
libs=$(ls $libdir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work"/rtl.* "$work"/rtl_* "$work"/layout.* "$work"/layout_*
mkdir -p "$work/in"

gatesyn ref --top "$TOP" $(for lib in $libs; do echo --lib $lib; done) \
  $(for macro in $MACRO_NAMES; do echo --blackbox $macro; done) \
  --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES tb/models/fakeram7_256x256.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv > "$work/ref.log" 2>&1

# NETLISTS WITHOUT SCAN_OUT
without_scan_out() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
}
without_scan_out "$SYNTH_NETLIST" "$work/in/synth.v"
without_scan_out "$NETLIST" "$work/in/net.v"

# The synthesis stages name the macros without defining them; the ladder of
# hints is read only with their boxes beside each stage.
cp -r "$BUILD_DIR/synth/stages" "$work/in/stages"
for stage in "$work"/in/stages/*.v; do
  cat "$work/in/ref.v.boxes" >> "$stage"
done

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
resets=$(for port in $RESET_PORTS; do printf "%s: 0, " "$port"; done)
boxes="'in/ref.v.boxes'"

# STEPS
prove() {
  local step=$1 golden=$2 candidate=$3 coarse=$4 hints=$5
  sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@RESETS@|${resets%, }|" \
    -e "s|@GOLDEN@|$golden|" -e "s|@CANDIDATE@|$candidate|" -e "s|@COARSE@|$coarse|" -e "s|@HINTS@|$hints|" \
    -e "s|@STEP@|$step|g" -e "/^hints: \[\]$/d" -e "s|@BUDGET@|${EQUIV_BUDGET:-1200}|" -e "s|@THREADS@|$THREADS|" tools/equiv.yaml > "$work/$step.yaml"
  local status=0
  (cd "$work" && eqcheck --config "$step.yaml" > "$step.log" 2>&1) || status=$?
  tail -2 "$work/$step.log"
  if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL in step $step (exit $status): see $work/$step.log"
    exit 1
  fi
}

prove rtl "['in/ref.v', $boxes]" "['in/synth.v', $boxes]" true "'in/stages'"
prove layout "['in/synth.v', $boxes]" "['in/net.v', $boxes]" false ""
echo "EQUIVALENCE PASS"
