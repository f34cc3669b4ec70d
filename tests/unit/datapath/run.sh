#!/bin/bash
# usage: run.sh [testbench ...], with SEED=n for another seed and ENGINES=n for
# an engine count other than the package default
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
engines=${ENGINES:-}
build=$root/build/datapath/verilator${engines:+-e$engines}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}

models=(
  -DFUNCTIONAL
  ${engines:+-DMLSE_ENGINES=$engines}
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

declare -A units=(
  [tb_input_buffer]="mlse_input_buffer mlse_sram_512x32_2p"
  [tb_traceback]="mlse_traceback mlse_sram_256x32"
  [tb_acs]="mlse_acs mlse_clock_gate"
  [tb_datapath]="mlse_input_buffer mlse_scheduler mlse_acs mlse_clock_gate mlse_traceback mlse_sram_512x32_2p mlse_sram_256x32"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_input_buffer tb_acs tb_traceback tb_datapath)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
  sources=("$root/rtl/mlse_pkg.sv")
  for unit in ${units[$bench]}; do
    sources+=("$root/rtl/$unit.sv")
  done
  mkdir -p "$build/$bench"
  log=$build/$bench/run.log
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       -j 2 --top-module "$bench" -Mdir "$build/$bench/obj" \
       "${models[@]}" "${sources[@]}" "$here/$bench.sv" > "$build/$bench/build.log" 2>&1 \
     && "$build/$bench/obj/V$bench" +seed="$seed" > "$log" 2>&1 \
     && grep -q "^1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $bench"
  else
    failed=$((failed + 1))
    echo "FAIL $bench (see $build/$bench)"
  fi
  grep "^$bench:" "$log" 2>/dev/null
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
