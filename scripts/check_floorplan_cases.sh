#!/bin/bash
# Failing cases of the floorplan check
set -u
good_def=$1
work=$2
mkdir -p "$work"
passed=0
failed=0

for case_dir in tests/cases/floorplan_*/; do
  name=$(basename "$case_dir")
  bad_def=$work/$name.def
  echo "case $name: making the bad layout"
  if ! DEF=$good_def BAD_DEF=$bad_def openroad -no_init -exit "$case_dir/mutate.tcl" > "$work/$name.mutate.log" 2>&1; then
    echo "case $name: FAIL, the bad layout could not be made (see $work/$name.mutate.log)"
    failed=$((failed + 1))
    continue
  fi

  # Expect the check to fail with the listed lines
  echo "case $name: checking"
  LEVEL=lane DEF=$bad_def openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$name.check.log" 2>&1
  status=$?
  missing=""
  while IFS= read -r line; do
    grep -qF -- "$line" "$work/$name.check.log" || missing="$missing [$line]"
  done < "$case_dir/expected.txt"
  if [ $status -ne 0 ] && [ -z "$missing" ]; then
    echo "case $name: pass, the check failed as expected"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL, exit status $status, lines not seen: ${missing:-none}"
    failed=$((failed + 1))
  fi
done

echo "check_floorplan_cases: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
