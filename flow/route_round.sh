#!/bin/bash
# Runs a stage that routes a routed block in place (flow/antenna.tcl, eco/eco.tcl) and, when
# the detailed router stops with DRT-1231 (a pin with no access point), runs it again from the same
# input with the nets of the named pins unwired as well, as the kit's closing notes advise for ECO
# routes. The pins are read from the session's log, since the Tcl error carries only the message's
# number (runs/route_r6.rst). A stop for any other reason, a DRT-1231 line that does not parse, or the
# same pin twice ends the stage with a failure.
# Usage: flow/route_round.sh NAME COMMAND...   (NAME names the log and the pin list, which go
# under HCA_ROUND_DIR, by default HCA_BUILD)
set -u -o pipefail
name=$1
shift
dir=${HCA_ROUND_DIR:-$HCA_BUILD}
log=$dir/logs/$name.log
pins=$dir/reports/${name}_unwired_pins.txt
mkdir -p "$dir/logs" "$dir/reports"
: > "$pins"
for attempt in 1 2 3 4 5 6; do
  HCA_UNWIRED_PINS=$pins "$@" 2>&1 | tee "$log.$attempt"
  status=$?
  cp "$log.$attempt" "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if ! grep -q 'DRT-1231' "$log.$attempt"; then
    echo "$name: attempt $attempt stopped (status $status) without DRT-1231"
    exit 1
  fi
  # Every worker that stops names its pin, so one attempt can list several.
  stops=$(grep -c 'DRT-1231' "$log.$attempt")
  found=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log.$attempt" | sort -u)
  if [ -z "$found" ] || [ "$(grep -c '^\[ERROR DRT-1231\] Pin ' "$log.$attempt")" -ne "$(grep -c '^\[ERROR DRT-1231\]' "$log.$attempt")" ]; then
    echo "$name: attempt $attempt stopped with a DRT-1231 line that does not parse ($stops lines)"
    exit 1
  fi
  for pin in $found; do
    if grep -qxF -- "$pin" "$pins"; then
      echo "$name: DRT-1231 again on $pin, whose net was already unwired"
      exit 1
    fi
  done
  echo "$found" >> "$pins"
  echo "$name: attempt $attempt stopped with DRT-1231 on $(echo $found); again with their nets unwired"
done
echo "$name: six attempts stopped with DRT-1231"
exit 1
