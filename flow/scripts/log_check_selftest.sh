#!/bin/sh
# Self-test of the constraint gate after global placement (log_check.sh). Each spoilt log holds one warning line
# as the timer's setup check prints it, and the gate must fail on it; the clean log holds a setup check that
# found nothing, beside unrelated warnings, and the gate must pass it. A missing log must fail.
# Usage: log_check_selftest.sh GATE WORK_DIR
gate=$1
work=$2
[ -x "$gate" ] || { echo "FAIL: gate $gate missing"; exit 1; }
mkdir -p "$work"
failed=0

spoilt() {
  name=$1
  shift
  printf '%s\n' '[INFO GPL-0002] DBU: 1000' "$@" '[INFO PSM-0040] All shapes on net VDD are connected.' > "$work/$name.log"
  if "$gate" "$work/$name.log" > "$work/$name.out" 2>&1; then
    echo "FAIL: the gate passed $name"
    failed=$((failed + 1))
  else
    echo "PASS: the gate failed $name"
  fi
}

spoilt endpoint_one 'Warning: There is 1 unconstrained endpoint.' '  cfg_read_data[3]'
spoilt endpoint_many 'Warning: There are 2 unconstrained endpoints.' '  r2/D' '  w'
spoilt unclocked_one 'Warning: There is 1 unclocked register/latch pin.' '  r2/CLK'
spoilt unclocked_many 'Warning: There are 2 unclocked register/latch pins.' '  r2/CLK' '  r3/CLK'
spoilt loop_one 'Warning: There is 1 combinational loop in the design.' '  n1/Y' '  i1/A' '  i1/Y' '  n1/B'
spoilt loop_many 'Warning: There are 2 combinational loops in the design.'
spoilt generated_one 'Warning: There is 1 generated clock not connected to a clock source.'
spoilt generated_many 'Warning: There are 3 generated clocks not connected to a clock source.'
spoilt sdc_nothing '[WARNING STA-0366] port scan_in_9 not found.'

printf '%s\n' '[INFO GPL-0002] DBU: 1000' '[WARNING GPL-0302] Use a higher -density or re-floorplan with a larger core area.' \
  '[WARNING RSZ-0062] Unable to repair all setup violations.' '[INFO PSM-0040] All shapes on net VDD are connected.' > "$work/clean.log"
if "$gate" "$work/clean.log" > "$work/clean.out" 2>&1; then
  echo "PASS: the gate passed the clean log"
else
  echo "FAIL: the gate failed the clean log"
  failed=$((failed + 1))
fi

rm -f "$work/missing.log"
if "$gate" "$work/missing.log" > "$work/missing.out" 2>&1; then
  echo "FAIL: the gate passed a missing log"
  failed=$((failed + 1))
else
  echo "PASS: the gate failed a missing log"
fi

echo "log check self-test: $failed failed"
[ "$failed" -eq 0 ]
