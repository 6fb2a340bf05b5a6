#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/back/sim
bench=${1:-control}
shift || true
seeds=${*:-1}

rtl="$root/rtl/prse_pkg.sv $root/rtl/prse_sync.sv $root/rtl/prse_reset_sync.sv $root/rtl/prse_clock_gate.sv
     $root/rtl/prse_sram_256x128.sv $root/rtl/prse_sram_256x32.sv $root/rtl/prse_toggle_receiver.sv
     $root/rtl/prse_apb.sv $root/rtl/prse_core_control.sv $root/rtl/prse_estimate_store.sv
     $root/rtl/prse_egress.sv $root/rtl/prse_profile.sv $root/rtl/prse_back.sv"

mkdir -p $build/$bench
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ${bench}_tb \
  -Mdir $build/$bench -o ${bench}_tb \
  $root/tests/unit/back/cell_models.sv $rtl $root/tests/unit/back/${bench}_tb.sv > $build/$bench/build.log 2>&1 \
  || { tail -30 $build/$bench/build.log; exit 1; }

status=0
for seed in $seeds; do
  $build/$bench/${bench}_tb +seed=$seed > $build/$bench/seed$seed.log 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" $build/$bench/seed$seed.log | tail -1)
  echo "$bench seed $seed: $result"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
