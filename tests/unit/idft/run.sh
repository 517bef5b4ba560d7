#!/bin/sh
# Builds and runs the IDFT unit bench in $BUILD (build/idft by default); prints PASS or FAIL.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/idft}
rtl="$root/rtl"
mkdir -p "$build"

python3 "$root/tests/unit/idft/make_vectors.py" "$build/vectors.txt" --seed "${SEED:-1}"

verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint --top tb_idft -Mdir "$build/obj" -o tb_idft \
  "$rtl/psrx_sram_256x128.sv" "$root/tb/models/fakeram_256x128.sv" \
  "$rtl/psrx_sincos_rom.sv" "$rtl/psrx_sincos.sv" \
  "$rtl/psrx_idft_plan.sv" "$rtl/psrx_idft_digits.sv" "$rtl/psrx_idft_butterfly.sv" \
  "$rtl/psrx_idft_cmult.sv" "$rtl/psrx_idft_engine.sv" "$rtl/psrx_idft.sv" \
  "$root/tests/unit/idft/tb_idft.sv" > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; echo FAIL; exit 1; }

"$build/obj/tb_idft" +vectors="$build/vectors.txt" > "$build/sim.log" 2>&1 || true
grep -v "^ERROR" "$build/sim.log" | tail -40
grep -c "^ERROR" "$build/sim.log" || true
grep -q "^PASS$" "$build/sim.log"
