#!/bin/bash
# Four-state reset check of the top
set -u
if [ $# -lt 3 ]; then
  echo "usage: check_reset.sh NAME OUT FILE..." >&2
  exit 2
fi
name=$1
out=$2
shift 2
: "${SIM_RUN:?}" "${SEED:=1}"
mkdir -p "$out"

# List the design, the models and the bench
list=$out/$name.f
: > "$list"
for file in "$@" scripts/reset_bench.sv; do
  if [ ! -f "$file" ]; then
    echo "reset check: $name: FAIL, $file is missing"
    exit 1
  fi
  echo "$file" >> "$list"
done

# Simulate through both resets
log=$out/$name.log
echo "reset check: $name, seed $SEED, log in $log"
"$SIM_RUN" "$list" reset_bench "$SEED" > "$log" 2>&1
status=$?
grep "^reset bench:\|ns: \|ERROR\|Error" "$log" | grep -v "^reset bench: PASS$"

# Pass only on a clean exit with the bench's own verdict
if [ $status -eq 0 ] && grep -qx "reset bench: PASS" "$log"; then
  echo "reset check: $name: PASS"
  exit 0
fi
echo "reset check: $name: FAIL, exit status $status"
exit 1
