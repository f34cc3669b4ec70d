#!/usr/bin/env bash
# usage: run.sh [seed] [iterations]
# SIMULATOR names the four-state simulator's compile-and-run command (see tools/).
set -euo pipefail

unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../../.." && pwd)
build=$root/build/apb
seed=${1:-1}
iterations=${2:-500}
mkdir -p "$build"
cd "$unit"

# lint
for top in mlse_regs mlse_apb_bridge; do
  verilator --lint-only -Wall lint.vlt -F rtl.f --top-module "$top"
done

# two-state run
# the rtl carries no timescale, so the bench's one is given to every module
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-ZERODLY \
  -F rtl.f mlse_apb_tb.sv --top-module mlse_apb_tb -Mdir "$build/verilator" > "$build/verilator_build.log"
"$build/verilator/Vmlse_apb_tb" +seed="$seed" +iterations="$iterations" | tee "$build/verilator.log"

# four-state run
if [ -z "${SIMULATOR:-}" ]; then
  echo "run.sh: SIMULATOR is not set, so the four-state run cannot start" >&2
  exit 1
fi
$SIMULATOR --timescale 1ns/1ps -F rtl.f mlse_apb_tb.sv --top mlse_apb_tb +seed="$seed" +iterations="$iterations" | tee "$build/four_state.log"
