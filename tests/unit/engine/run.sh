#!/bin/bash
# Builds and runs the engine unit testbench in Verilator, or in the four-state
# simulator whose compile-and-run command SIMULATOR names (see tools/).
# SEED=n changes the seed, ENGINE=n the engine under test, ENGINES=n the
# engine count if not the package default.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
simulator=${SIMULATOR:-verilator}
label=$([ "$simulator" = verilator ] && echo verilator || echo four-state)
seed=${SEED:-1}
engine=${ENGINE:-1}
engines=${ENGINES:-}
build=$root/build/engine/$label${engines:+-e$engines}-$engine
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
  "$root/rtl/mlse_pkg.sv"
  "$root/rtl/mlse_clock_gate.sv"
  "$root/rtl/mlse_sram_256x48.sv"
  "$root/rtl/mlse_cmac.sv"
  "$root/rtl/mlse_engine.sv"
  "$root/rtl/mlse_bank_pair.sv"
  "$root/rtl/mlse_read_bus.sv"
  "$root/rtl/mlse_reciprocal.sv"
  "$here/mlse_engine_tb.sv"
)
models=(
  ${engines:+-DMLSE_ENGINES=$engines}
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

mkdir -p "$build"
log=$build/run.log
case $simulator in
  verilator)
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      -j 3 -DFUNCTIONAL --top-module mlse_engine_tb -GJ="$engine" -Mdir "$build/obj" \
      "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1 \
      || { tail -20 "$build/build.log"; echo "FAIL mlse_engine_tb (build)"; exit 1; }
    "$build/obj/Vmlse_engine_tb" +verilator+seed+"$seed" > "$log" 2>&1
    ;;
  *)
    printf '%s\n' -DFUNCTIONAL "${models[@]}" "${sources[@]}" > "$build/files.f"
    (cd "$build" && $simulator -f files.f --top mlse_engine_tb -G J="$engine" --seed "$seed") > "$log" 2>&1
    ;;
esac
status=$?
grep -E "^(ERROR|pass|mlse_engine_tb)" "$log"
if [ $status -eq 0 ] && grep -q "^PASS mlse_engine_tb" "$log"; then
  echo "PASS mlse_engine_tb ($label, engine $engine of ${engines:-the default count}, seed $seed)"
else
  echo "FAIL mlse_engine_tb ($label, engine $engine of ${engines:-the default count}, seed $seed), see $log"
  exit 1
fi
