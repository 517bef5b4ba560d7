#!/bin/sh
# Builds and runs the front-end unit bench in $BUILD (build/frontend by default); prints PASS or FAIL.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/frontend}
mkdir -p "$build/vectors"
build=$(cd "$build" && pwd)

python3 "$root/tests/unit/frontend/gen_vectors.py" "$build/vectors"

(cd "$root" && verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint --top tb_frontend \
  -Mdir "$build/obj" -o tb_frontend -f tests/unit/frontend/frontend.f) > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; echo FAIL; exit 1; }

cd "$build/vectors"
"$build/obj/tb_frontend" > "$build/sim.log" 2>&1 || { tail -20 "$build/sim.log"; echo FAIL; exit 1; }
python3 "$root/tests/unit/frontend/check_results.py" "$build/vectors"
