#!/usr/bin/env bash
# The ECO stage in sessions of its own: repair and legalization (flow/eco.tcl), the detailed route of the
# changed nets (flow/eco_route.tcl), run again in a new session on each stop at a pin without access, at
# most three times, and the closing rounds on the extraction (flow/eco_close.tcl).
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit)

"${openroad[@]}" flow/eco.tcl
database=$BUILD_DIR/eco_place.odb
for attempt in 1 2 3; do
  status=0
  ECO_ROUTE_DB=$database "${openroad[@]}" flow/eco_route.tcl || status=$?
  if [ $status -eq 0 ]; then
    break
  fi
  if [ $status -ne 3 ] || [ $attempt -eq 3 ]; then
    echo "eco: the detailed route failed on attempt $attempt (status $status)" >&2
    exit 1
  fi
  database=$BUILD_DIR/eco_retry.odb
done
"${openroad[@]}" flow/eco_close.tcl
