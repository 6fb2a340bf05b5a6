#!/bin/bash
# The block's line of make signoff (see the Makefile). Every step runs, and the script fails if any
# did. MAKE, SIGNOFF_JOBS, LOGS, FINAL_ODB, IR_ECO_ODB, IR_ECO_GDS, IR_ECO, SIGNOFF_SPEF and HANDOFF
# come from make.
set -u
status=0
step() { "$@" || status=1; }
make_() { $MAKE --no-print-directory "$@"; }

# 1. The sign-off command on the final database.
step signoff run signoff/prse.toml -j "$SIGNOFF_JOBS" --record

# 2. With its parasitics, the clock and stream-port checks of the final database, beside the IR maps.
#    They end before the IR ECO begins.
{ s=0
  make_ clock-check CHECK_ODB="$FINAL_ODB" CLOCK_SPEF="$SIGNOFF_SPEF" THREADS=3 || s=1
  make_ stream-ports CHECK_ODB="$FINAL_ODB" STREAM_SPEF="$SIGNOFF_SPEF" THREADS=3 || s=1
  exit $s; } > "$LOGS/signoff_ports_final.log" 2>&1 &
ports_final=$!
step make_ ir-maps
wait $ports_final || status=1
cat "$LOGS/signoff_ports_final.log"

# 3. The IR ECO: the spread stage's detailed route takes near 40 GB, so it runs alone.
eco_built=1
make_ ir-eco || { status=1; eco_built=0; }

# 4. The ECO's own sign-off, beside the hand-off views written from the ECO's database (their own
#    extraction) and, with that extraction, the ECO database's clock and stream-port checks. When the
#    ECO failed they are left out, since each of them would start its detailed route again, side by
#    side.
if [ $eco_built = 0 ]; then
  echo "signoff_block: the IR ECO failed, so its sign-off, the hand-off views and their checks did not run"
else
  make_ ir-eco-signoff IR_ECO_JOBS="$SIGNOFF_JOBS" > "$LOGS/signoff_ir_eco.log" 2>&1 &
  eco_signoff=$!
  views="HANDOFF_ODB=$IR_ECO_ODB HANDOFF_GDS=$IR_ECO_GDS HANDOFF_IR=$IR_ECO/signoff/ir"
  step make_ -j3 handoff-views $views THREADS=3
  { s=0
    make_ clock-check CHECK_ODB="$IR_ECO_ODB" CLOCK_SPEF="$HANDOFF/prse_SS.spef" CHECK_TAG=_ir_eco THREADS=3 || s=1
    make_ stream-ports CHECK_ODB="$IR_ECO_ODB" STREAM_SPEF="$HANDOFF/prse_SS.spef" CHECK_TAG=_ir_eco THREADS=3 || s=1
    make_ vt-share CHECK_ODB="$IR_ECO_ODB" THREADS=3 || s=1
    exit $s; } > "$LOGS/signoff_ports_ir_eco.log" 2>&1 &
  ports_eco=$!
  step make_ handoff-check $views THREADS=3

  # 5. The IR maps of the ECO's sign-off join the views.
  wait $eco_signoff || status=1
  cat "$LOGS/signoff_ir_eco.log"
  step make_ handoff $views THREADS=3
  wait $ports_eco || status=1
  cat "$LOGS/signoff_ports_ir_eco.log"
fi
exit $status
