#!/bin/bash
# The ECO stage: one session repairs and routes in detail on the kept global routes
# (eco_route.tcl). Should detailed routing of its first round stop, a second session routes every
# net again from a new global route, starting from the database that the first session wrote before
# routing. A stop after that route (6_4_eco_routed.odb written) ends the stage: the fallback would
# throw the routed round away and route the clock tree's rule nets again too (first release run of
# 1.3, where a repair error of the second round started it and the new global route dropped the
# wide rule on pf_clk).
set -u
script=$1
rm -f "$FLOW_OUT/6_4_eco_placed.odb" "$FLOW_OUT/6_4_eco_routed.odb"
if "$OPENROAD" -no_init -exit "$script"; then
  exit 0
fi
if [ ! -f "$FLOW_OUT/6_4_eco_placed.odb" ]; then
  echo "eco: the first session failed before its repaired database was written"
  exit 1
fi
if [ -f "$FLOW_OUT/6_4_eco_routed.odb" ]; then
  echo "eco: the first session failed after its first detailed route; the fallback is for a stop in that route only"
  exit 1
fi
echo "eco: the first session stopped after writing its repaired database; a second session routes every net from a new global route"
ECO_NEW_GLOBAL_ROUTE=1 "$OPENROAD" -no_init -exit "$script"
