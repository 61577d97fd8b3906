#!/bin/bash
# Run a check on a bad input and expect it to fail with the case's lines
set -u
if [ $# -lt 3 ]; then
  echo "usage: expect_failure.sh CASE_DIR LOG COMMAND..." >&2
  exit 2
fi
case_dir=$1
log=$2
shift 2
name=$(basename "$case_dir")
mkdir -p "$(dirname "$log")"

echo "case $name: running the check, log in $log"
"$@" > "$log" 2>&1
status=$?

# Look for every expected line
missing=""
while IFS= read -r line; do
  [ -n "$line" ] || continue
  grep -qF -- "$line" "$log" || missing="$missing [$line]"
done < "$case_dir/expected.txt"
if [ $status -ne 0 ] && [ -z "$missing" ]; then
  echo "case $name: pass, the check failed as expected"
  exit 0
fi
echo "case $name: FAIL, exit status $status, lines not seen:${missing:- none}"
exit 1
