#!/bin/sh
# Builds and runs the front-end unit bench in build/frontend; prints PASS or FAIL.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/frontend"
rtl="$root/rtl"
mkdir -p "$build/vectors"

python3 "$root/tests/unit/frontend/gen_vectors.py" "$build/vectors"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint --top tb_frontend -Mdir "$build/obj" -o tb_frontend \
  "$rtl/psrx_pkg.sv" "$rtl/psrx_sram_256x256.sv" "$root/tb/models/fakeram7_256x256.sv" \
  "$rtl/psrx_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$rtl/psrx_divider.sv" \
  "$rtl/psrx_zc_rom.sv" "$rtl/psrx_zc_gen.sv" "$rtl/psrx_chest.sv" "$rtl/psrx_ingress.sv" "$rtl/psrx_ce_memory.sv" \
  "$rtl/psrx_equalizer_recip_rom.sv" "$rtl/psrx_equalizer.sv" "$rtl/psrx_frontend.sv" \
  "$root/tests/unit/frontend/tb_frontend.sv" > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; echo FAIL; exit 1; }

cd "$build/vectors"
"$build/obj/tb_frontend" > "$build/sim.log" 2>&1 || { tail -20 "$build/sim.log"; echo FAIL; exit 1; }
python3 "$root/tests/unit/frontend/check_results.py" "$build/vectors"
