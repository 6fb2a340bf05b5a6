#!/bin/bash
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/four_state}
flow=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow/platforms/asap7/verilog/stdcell
libraries=$flow/platforms/asap7/lib/NLDM

for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "four-state: $tool is missing"; exit 1; }
done
sources=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || { echo "four-state: cannot read design.json"; exit 1; }
# A file named on the command line stands in for the design file of the same name.
rtl=()
for source in $sources; do
  file=$root/$source
  for replacement in "$@"; do
    [ "$(basename "$replacement")" = "$(basename "$source")" ] && file=$(realpath "$replacement")
  done
  [ -r "$file" ] || { echo "four-state: cannot read $file"; exit 1; }
  rtl+=("$file")
done
for replacement in "$@"; do
  printf '%s\n' "${rtl[@]}" | grep -qx "$(realpath "$replacement")" \
    || { echo "four-state: $replacement replaces no design file"; exit 1; }
  echo "four-state: $replacement replaces the design file"
done
mkdir -p "$build"
rm -f "$build/prse.v" "$build/four_state_tb.vvp"

# ELABORATION
# Icarus 13 cannot compile the RTL's packed and unpacked array parameters, its
# concurrent assertions or its variable selects in packed arrays. Yosys elaborates
# the RTL instead and writes it as Verilog with the clock gate and macros as cells.
timeout 600 yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $libraries/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $libraries/fakeram7_2048x39.lib $libraries/fakeram_256x128.lib $libraries/fakeram7_256x32.lib
  read_slang --ignore-assertions ${rtl[*]} --top prse
  hierarchy -check -top prse
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $build/prse.v" > /dev/null 2>&1 \
  || { tail -20 "$build/yosys.log"; echo "FOUR-STATE FAIL: elaboration"; exit 1; }

# BUILD
iverilog -g2012 -s four_state_tb -o "$build/four_state_tb.vvp" \
  "$root/tb/prse_tb_fault_pkg.sv" "$root/tests/four_state/four_state_tb.sv" "$build/prse.v" \
  "$root/tests/four_state/fakeram7_2048x39.sv" "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_256x32.sv" \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/build.log" | head -20
[ $status -eq 0 ] && [ -s "$build/four_state_tb.vvp" ] || { echo "FOUR-STATE FAIL: build"; exit 1; }

# RUNS
failed=0
for data in known x; do
  timeout 600 vvp -n "$build/four_state_tb.vvp" +data=$data > "$build/data_$data.log" 2>&1
  status=$?
  grep -v "\$finish called" "$build/data_$data.log" | sed "s/^/data $data: /"
  if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$build/data_$data.log"; then
    failed=1
  fi
done
exit $failed
