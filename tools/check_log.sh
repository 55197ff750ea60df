#!/bin/bash
# ============================================================================
# check_log.sh : fail on constraint messages in a laypnr log
# ============================================================================
# A constraint that matches nothing and an endpoint without a constraint are
# only warnings in the tool; the flow treats them as errors.
log="$1"
if [ ! -s "$log" ]; then
  echo "check_log: no log $log"
  exit 1
fi

misses=$(grep -E "STA-03(6[0-9]|7[0-9])|STA-0473|not found\.|does nothing|unconstrained endpoints|no clock|combinational loop" "$log")
if [ -n "$misses" ]; then
  echo "check_log: FAIL $log"
  echo "$misses" | head -20
  exit 1
fi
echo "check_log: PASS $log"
