#!/bin/sh
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/backend}
mkdir -p "$BUILD/run"
python3 "$HERE/vectors.py" stimulus "$BUILD/run"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_backend \
  -Mdir "$BUILD/obj" -o tb_backend \
  "$ROOT/rtl/psrx_pkg.sv" "$ROOT"/rtl/psrx_gold.sv "$ROOT"/rtl/psrx_demapper.sv \
  "$ROOT"/rtl/psrx_dematcher*.sv "$ROOT"/rtl/psrx_scheduler*.sv "$ROOT/rtl/psrx_qpp_table.sv" \
  "$ROOT/rtl/psrx_backend.sv" "$HERE/tb_backend.sv" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo FAIL build; exit 1; }
"$BUILD/obj/tb_backend" +folder="$BUILD/run" > "$BUILD/sim.log" 2>&1
python3 "$HERE/vectors.py" check "$BUILD/run"
