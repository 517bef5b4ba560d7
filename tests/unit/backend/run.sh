#!/bin/sh
# Usage: run.sh [CASE ...]; with no case, every case runs.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/backend}
CASES=${*:-"rmw qam16_2cb qam16_3cb qpsk_3cb qpsk_k40 worst worst_rv13 aborts"}
mkdir -p "$BUILD"

verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wall -Wno-fatal --top-module tb_backend \
  -Mdir "$BUILD/obj" -o tb_backend \
  "$ROOT/rtl/psrx_pkg.sv" "$ROOT/rtl/psrx_gold.sv" "$ROOT/rtl/psrx_demapper.sv" \
  "$ROOT"/rtl/psrx_dematcher*.sv "$ROOT"/rtl/psrx_scheduler*.sv "$ROOT/rtl/psrx_qpp_table.sv" \
  "$ROOT/rtl/psrx_backend.sv" "$HERE/tb_backend.sv" > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for name in $CASES; do
  if [ "$name" = rmw ]; then
    if verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal --top-module tb_rmw -Mdir "$BUILD/obj_rmw" -o tb_rmw \
         "$ROOT/rtl/psrx_dematcher_rmw.sv" "$HERE/tb_rmw.sv" > "$BUILD/build_rmw.log" 2>&1 \
       && "$BUILD/obj_rmw/tb_rmw" > "$BUILD/rmw.log" 2>&1 && grep -q "^PASS" "$BUILD/rmw.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^(PASS|FAIL|row)" "$BUILD/rmw.log" || echo "FAIL rmw engine bench did not run"
    continue
  fi
  folder="$BUILD/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 "$HERE/vectors.py" stimulus "$name" "$folder"
  scenario=formats
  [ "$name" = aborts ] && scenario=aborts
  if "$BUILD/obj/tb_backend" +folder="$folder" +scenario=$scenario > "$folder/sim.log" 2>&1 \
     && python3 "$HERE/vectors.py" check "$name" "$folder" > "$folder/check.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "FAIL|FIGURE|errors" "$folder/check.log" || true
  tail -1 "$folder/check.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
