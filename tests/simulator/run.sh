#!/bin/bash
set -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/simulator}
cases="function_bit_select task_local_queue task_return"

for tool in verilator iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "simulator-cases: $tool is missing"; exit 1; }
done
verilator_version=$(verilator --version 2>&1) || { echo "simulator-cases: verilator --version failed"; exit 1; }
icarus_version=$(iverilog -V 2>&1) || { echo "simulator-cases: iverilog -V failed"; exit 1; }
icarus_version=${icarus_version%%$'\n'*}
echo "simulator-cases: $(command -v verilator): $verilator_version"
echo "simulator-cases: $(command -v iverilog): $icarus_version"
rm -rf "$build"
mkdir -p "$build"

# A case passes when it builds, exits cleanly and prints CASE PASS and no CASE FAIL.
failed=0
judge() {
  local name=$1 simulator=$2 status=$3 log=$4
  if [ "$status" -eq 0 ] && grep -q "^CASE PASS" "$log" && ! grep -q "^CASE FAIL" "$log"; then
    echo "simulator-cases: $name in $simulator: pass"
  else
    echo "simulator-cases: $name in $simulator: FAIL (status $status, $log)"
    if grep -q "^CASE FAIL" "$log"; then
      grep "^CASE FAIL" "$log" | sed "s/^/  /"
    else
      grep -v "^\s*$" "$log" | tail -3 | sed "s/^/  /"
    fi
    failed=1
  fi
}

for name in $cases; do
  source=$root/tests/cases/$name.sv
  [ -r "$source" ] || { echo "simulator-cases: cannot read $source"; exit 1; }

  # VERILATOR
  log=$build/$name.verilator.log
  timeout 600 verilator --binary --timing -j 3 -Wno-fatal --Mdir "$build/$name" -o "$name" "$source" > "$log" 2>&1 \
    && timeout 60 "$build/$name/$name" >> "$log" 2>&1
  judge $name Verilator $? "$log"

  # ICARUS
  log=$build/$name.icarus.log
  timeout 120 iverilog -g2012 -o "$build/$name.vvp" "$source" > "$log" 2>&1 \
    && timeout 60 vvp -n "$build/$name.vvp" >> "$log" 2>&1
  judge $name Icarus $? "$log"
done

if [ $failed -ne 0 ]; then
  echo "SIMULATOR CASES FAIL"
  exit 1
fi
echo "SIMULATOR CASES PASS"
