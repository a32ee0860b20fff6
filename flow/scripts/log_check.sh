#!/bin/sh
# Fails on a constraint that matches nothing or an endpoint that no constraint reaches.
log=$1
[ -s "$log" ] || { echo "$log: missing"; exit 1; }
if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing|left out)|unconstrained endpoints|no clock' "$log"; then
  echo "$log: constraints incomplete"
  exit 1
fi
