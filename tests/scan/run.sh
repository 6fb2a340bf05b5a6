#!/bin/bash
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
seed=${2:-1}
build=${BUILD:-$root/build/scan}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ -z "$netlist" ] || [ ! -r "$netlist" ]; then
  echo "usage: tests/scan/run.sh NETLIST [SEED]"
  exit 1
fi
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "scan: $tool is missing"; exit 1; }
done
libraries=()
for file in SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
  [ -r "$cells/asap7sc7p5t_$file.v" ] || { echo "scan: cell models missing in $cells"; exit 1; }
  libraries+=(-l "$cells/asap7sc7p5t_$file.v")
done
mkdir -p "$build"
rm -f "$build/chains.txt" "$build/netlist.v" "$build/scan_tb.vvp"

# CHAINS FROM THE NETLIST
python3 "$root/tests/scan/trace_chains.py" "$netlist" --chains "$build/chains.txt" --copy "$build/netlist.v" \
  | tee "$build/trace.log" || { echo "SCAN FAIL: chain trace"; exit 1; }

# BUILD
# Icarus reports its lack of support for the kit's edge-sensitive ifnone paths, which
# only carry zero delays, so those lines are filtered from the log.
iverilog -g2012 -s scan_tb -o "$build/scan_tb.vvp" \
  "$root/tb/prse_tb_fault_pkg.sv" "$root/tests/scan/scan_tb.sv" \
  "$root/tests/four_state/fakeram7_2048x39.sv" "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_256x32.sv" \
  "$build/netlist.v" "${libraries[@]}" \
  > "$build/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/build.log" | head -20
[ $status -eq 0 ] && [ -s "$build/scan_tb.vvp" ] || { echo "SCAN FAIL: build"; exit 1; }

# SHIFT
timeout 3600 vvp -n "$build/scan_tb.vvp" +chains="$build/chains.txt" +seed=$seed > "$build/sim.log" 2>&1
status=$?
grep -v "^VCD\|^WARNING" "$build/sim.log" | tail -60
[ $status -eq 0 ] || { echo "SCAN FAIL: simulator exit $status"; exit 1; }
grep -q "^SCAN PASS" "$build/sim.log" || exit 1
