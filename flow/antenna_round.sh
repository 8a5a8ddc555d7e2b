#!/bin/bash
# Runs one antenna round (flow/antenna.tcl) and, when the detailed router stops with DRT-1231 (a
# pin with no access point), runs it again from the same input with that pin's net unwired as
# well, as the kit's closing notes advise for ECO routes. The pin is read from the session's log,
# since the Tcl error carries only the message's number (runs/route_r6.rst). A stop for any other
# reason, a DRT-1231 line that does not parse, or the same pin twice ends the round with a failure.
# Usage: flow/antenna_round.sh ROUND INPUT_DB COMMAND...   (COMMAND runs flow/antenna.tcl)
set -u -o pipefail
round=$1
input=$2
shift 2
log=$HCA_BUILD/logs/antenna$round.log
pins=$HCA_BUILD/reports/antenna${round}_unwired_pins.txt
mkdir -p "$HCA_BUILD/logs" "$HCA_BUILD/reports"
: > "$pins"
for attempt in 1 2 3 4 5 6; do
  HCA_ANTENNA_ROUND=$round HCA_ANTENNA_INPUT=$input HCA_ANTENNA_PINS=$pins "$@" 2>&1 | tee "$log.$attempt"
  status=$?
  cp "$log.$attempt" "$log"
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if ! grep -q 'DRT-1231' "$log.$attempt"; then
    echo "antenna round $round: attempt $attempt stopped (status $status) without DRT-1231"
    exit 1
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log.$attempt" | head -1)
  if [ -z "$pin" ]; then
    echo "antenna round $round: attempt $attempt stopped with a DRT-1231 line that does not parse"
    exit 1
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "antenna round $round: DRT-1231 again on $pin, whose net was already unwired"
    exit 1
  fi
  echo "$pin" >> "$pins"
  echo "antenna round $round: attempt $attempt stopped with DRT-1231 on $pin; again with its net unwired"
done
echo "antenna round $round: six attempts stopped with DRT-1231"
exit 1
