#!/usr/bin/env bash
# ==============================================================================
# eco_route.sh   Route the ECO's changed nets, again where the router stops
# ==============================================================================
#
# Usage: eco_route.sh EDIT_ODB NETS_LIST OUT_ODB
# Environment: OPENROAD (the command), SCRIPTS, LOG_DIR, REPORT_DIR.
#
# The router, started on a routed database, keeps the nets that have their
# wire. On the closure flow's first ECO (eco9-1, on droute-7) it stopped ten
# minutes in with DRT-1231 on a scan-enable pin of a register that the ECO
# had not touched. Each such stop names one pin: its net loses its wire too
# and the route starts again, up to ECO_TRIES attempts (3). If the router
# still stops, the whole block is routed again from its guides, which took
# about as long as the first detailed route. Any other failure fails the
# stage. An empty list of nets keeps the route as it is.

set -u
edit_odb=$1
nets=$2
out_odb=$3
tries=${ECO_TRIES:-3}
pins=$REPORT_DIR/eco_route_pins.txt

for var in OPENROAD SCRIPTS LOG_DIR REPORT_DIR; do
  [ -n "${!var:-}" ] || { echo "eco_route: $var is not set"; exit 1; }
done
[ -f "$edit_odb" ] || { echo "eco_route: no database $edit_odb"; exit 1; }
[ -f "$nets" ] || { echo "eco_route: no list of nets $nets"; exit 1; }

if [ ! -s "$nets" ]; then
  echo "eco_route: no net changed, the route is kept"
  cp "$edit_odb" "$out_odb"
  exit 0
fi
echo "eco_route: $(wc -l < "$nets") nets to route"

: > "$pins"
attempt=1
full=0
while :; do
  log=$LOG_DIR/5_3_eco_route_$attempt.log
  echo "eco_route: attempt $attempt$([ $full = 1 ] && echo ', the whole block')"
  if IN_ODB=$edit_odb OUT_ODB=$out_odb ECO_PINS=$pins ECO_FULL_ROUTE=$full REPORT_DIR=$REPORT_DIR \
       $OPENROAD "$SCRIPTS/eco_route.tcl" > "$log" 2>&1; then
    grep -h "^eco_route:" "$log"
    grep -h "DRT-0267\] cpu time" "$log" | tail -1
    exit 0
  fi
  if [ $full = 1 ]; then
    echo "eco_route: the route of the whole block failed"
    tail -20 "$log"
    exit 1
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "eco_route: attempt $attempt failed without a pin to clear"
    tail -20 "$log"
    exit 1
  fi
  echo "eco_route: attempt $attempt stopped on $pin (DRT-1231)"
  echo "$pin" >> "$pins"
  attempt=$((attempt + 1))
  if [ $attempt -gt "$tries" ]; then
    full=1
  fi
done
