#!/bin/bash
# Lane unit bench: LANES in 2 3 4 (default 3), tones per run (default 3000).
# Builds and runs under BUILD (default /var/cache/prse-build/lane/bench).
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
LANES=${1:-3}
TONES=${2:-3000}
SEED=${3:-1}
BUILD=${BUILD:-/var/cache/prse-build/lane/bench}/lanes$LANES
mkdir -p "$BUILD"

# The lane count comes from the package, so this build uses a copy with LANES set.
sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $LANES;/" "$ROOT/rtl/prse_pkg.sv" > "$BUILD/prse_pkg.sv"

python3 "$ROOT/tests/unit/lane/gen_vectors.py" "$LANES" "$SEED" "$TONES" "$BUILD/vectors.txt"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module prse_lane_tb -Mdir "$BUILD/obj" -o prse_lane_tb \
  "$BUILD/prse_pkg.sv" \
  "$ROOT"/rtl/prse_lane_multiplier.sv "$ROOT"/rtl/prse_lane_adder.sv "$ROOT"/rtl/prse_lane_pivot.sv \
  "$ROOT"/rtl/prse_reciprocal.sv "$ROOT"/rtl/prse_lane_mac.sv "$ROOT"/rtl/prse_lane.sv \
  "$ROOT"/rtl/prse_dispatch.sv "$ROOT"/rtl/prse_collect.sv \
  "$ROOT/tests/unit/lane/prse_lane_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

"$BUILD/obj/prse_lane_tb" +vectors="$BUILD/vectors.txt" | tee "$BUILD/run.log" | tail -15
grep -q "^BENCH PASS" "$BUILD/run.log"
