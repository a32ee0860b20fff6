#!/bin/sh
# Fails on a constraint that matches nothing, and on each warning of the timer's setup check that the global
# placement stage asks for: unconstrained endpoints, unclocked register or latch pins, combinational loops and
# generated clocks without a source, in the singular ("There is 1 ...") and the plural ("There are N ...").
log=$1
[ -s "$log" ] || { echo "$log: missing"; exit 1; }
if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing|left out)|There (is|are) [0-9]+ (unconstrained endpoints?|unclocked register/latch pins?|combinational loops? in the design|generated clocks? not connected to a clock source)' "$log"; then
  echo "$log: constraints incomplete"
  exit 1
fi
