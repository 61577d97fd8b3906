#!/bin/bash
# Failing cases of the layout flow's own checks, on the lane's floorplan
set -u
layout_tool=$1
floorplan=$2
constraints=$3
work=$4
mkdir -p "$work"
passed=0
failed=0

for case_dir in tests/cases/flow_*/; do
  name=$(basename "$case_dir")
  echo "case $name: running"
  LEVEL=lane OUT=$work THREADS=${THREADS:-8} FLOW_DIR=flow ODB=$floorplan SDC=$constraints \
    $layout_tool -exit "$case_dir/fault.tcl" > "$work/$name.log" 2>&1
  status=$?
  missing=""
  while IFS= read -r line; do
    grep -qF -- "$line" "$work/$name.log" || missing="$missing [$line]"
  done < "$case_dir/expected.txt"
  if [ $status -ne 0 ] && [ -z "$missing" ]; then
    echo "case $name: pass, the flow stopped as expected"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL, exit status $status, lines not seen:${missing:- none}"
    failed=$((failed + 1))
  fi
done

echo "check_flow_cases: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
