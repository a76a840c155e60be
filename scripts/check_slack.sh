#!/bin/bash
# Routed slack and router violations against the pending list
#
# Usage: check_slack.sh ROUTE_LOG PENDING [NAME]
# NAME is the sign-off name whose rows of the pending list count, descan_resampler by default.
set -u
log=$1
pending=$2
design=${3:-descan_resampler}
failures=0

if [ ! -s "$log" ]; then
  echo "check-slack: FAIL, no route log at $log"
  exit 1
fi
if [ ! -f "$pending" ]; then
  echo "check-slack: FAIL, no pending list at $pending"
  exit 1
fi

# Read the router's count
violations=$(sed -n 's/^Detailed route: \([0-9]*\) violations$/\1/p' "$log" | tail -1)
if [ -z "$violations" ]; then
  echo "check-slack: FAIL, the route log has no detailed-route count"
  exit 1
fi
if [ "$violations" -ne 0 ] && ! grep -q "^$design:routing" "$pending"; then
  echo "check-slack: FAIL, $violations router violations, not listed as pending"
  failures=$((failures + 1))
else
  echo "check-slack: router violations $violations"
fi

# Read the slack of each corner
lines=$(grep -c "^Routed, .* corner: setup slack" "$log")
if [ "$lines" -lt 2 ]; then
  echo "check-slack: FAIL, the route log has $lines of the 2 corner lines"
  exit 1
fi
while read -r corner setup hold; do
  echo "check-slack: $corner setup $setup ps, hold $hold ps"
  for kind in setup hold; do
    value=$([ $kind = setup ] && echo "$setup" || echo "$hold")
    if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
      upper=$(echo "$corner" | tr a-z A-Z)
      if grep -q -E "^$design:slack(:$kind/func/$upper|:\*| )" "$pending"; then
        echo "check-slack: $corner $kind slack negative, listed as pending"
      else
        echo "check-slack: FAIL, $corner $kind slack $value ps, not listed as pending"
        failures=$((failures + 1))
      fi
    fi
  done
done < <(sed -n 's/^Routed, \([a-z]*\) corner: setup slack \(-*[0-9.]*\) ps, TNS .* hold slack \(-*[0-9.]*\) ps, TNS .*/\1 \2 \3/p' "$log" | tail -2)

if [ "$failures" -ne 0 ]; then
  echo "check-slack: FAIL"
  exit 1
fi
echo "check-slack: PASS"
