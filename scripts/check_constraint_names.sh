#!/usr/bin/env bash
# ============================================================================
# check_constraint_names.sh    Fail on constraints that match no object
# ============================================================================
# The timer only warns when a constraint names an object that does not
# exist, so the logs of the stages that read the constraints are searched.
set -euo pipefail

if [ $# -eq 0 ]; then
  echo "check_constraint_names: no log given"
  exit 2
fi

for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_constraint_names: $log is missing or empty"
    exit 2
  fi
  if ! grep -q "read_sdc\|SDC\|sdc" "$log"; then
    echo "check_constraint_names: $log shows no constraints being read"
    exit 2
  fi
done

if grep -HE 'WARNING STA-[0-9]+\] .*(not found|does nothing)' "$@"; then
  echo "FAIL constraints name objects that do not exist"
  exit 1
fi
echo "PASS every constraint matches an object"
