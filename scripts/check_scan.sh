#!/bin/bash
# Scan shift and capture check of one level
set -u
if [ $# -lt 5 ]; then
  echo "usage: check_scan.sh DESIGN NETLIST CHAIN_FILE OUT CELL_MODELS [BLOCK_NETLIST...] -- REFERENCE_NETLIST..." >&2
  exit 2
fi
design=$1
netlist=$2
chains=$3
out=$4
cells=$5
shift 5
blocks=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  blocks+=("$1")
  shift
done
[ $# -gt 0 ] && shift
references=("$@")
: "${SIM_RUN:?}" "${SEED:=1}"
mkdir -p "$out"
echo "scan check: $design, $netlist, chains from $chains"

# Trace the chains and compare them with the chain file
for file in "$netlist" "$cells" "${blocks[@]}" "${references[@]}"; do
  if [ ! -f "$file" ]; then
    echo "scan check: $design: FAIL, $file is missing"
    exit 1
  fi
done
models=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v)
arguments=(--netlist "$netlist" --top "$design" --chains "$chains" --bench "$out/scan_bench.sv" --seed "$SEED"
           --library "$cells" --reference-copy "$out/reference.v")
for model in "${models[@]}"; do
  arguments+=(--library "$model")
done
for block in "${blocks[@]}"; do
  arguments+=(--block "$block")
done
for reference in "${references[@]}"; do
  arguments+=(--reference "$reference")
done
# Registers that a metal-only change moved onto spare flops, as OLD=NEW
for pair in ${SCAN_RENAMES:-}; do
  arguments+=(--rename "$pair")
done
rm -f "$out/scan_bench.sv" "$out/reference.v"
python3 scripts/scan_check.py "${arguments[@]}" > "$out/trace.log" 2>&1
trace=$?
cat "$out/trace.log"

# Shift a pattern through every chain and capture once, even when the trace failed
if [ ! -f "$out/scan_bench.sv" ]; then
  echo "scan check: $design: FAIL, no bench was written"
  exit 1
fi
printf '%s\n' "$cells" "${models[@]}" "${blocks[@]}" "$netlist" "$out/scan_bench.sv" > "$out/files.f"
[ -f "$out/reference.v" ] && echo "$out/reference.v" >> "$out/files.f"
echo "scan check: shifting and capturing, log in $out/shift.log"
start=$SECONDS
"$SIM_RUN" "$out/files.f" scan_bench "$SEED" > "$out/shift.log" 2>&1
shift_status=$?
grep "^scan bench:\|^scan capture:\|ERROR\|Error" "$out/shift.log" | grep -v "^scan capture: excluded"
excluded=$(grep -c "^scan capture: excluded" "$out/shift.log")
if [ "$excluded" -gt 0 ]; then
  grep "^scan capture: excluded" "$out/shift.log" | head -10
  [ "$excluded" -gt 10 ] && echo "scan check: $((excluded - 10)) more excluded flops in $out/shift.log"
fi
echo "scan check: simulation took $((SECONDS - start)) s"

if [ $trace -eq 0 ] && [ $shift_status -eq 0 ] && grep -qx "scan bench: PASS" "$out/shift.log" \
    && grep -qx "scan capture: PASS" "$out/shift.log"; then
  echo "scan check: $design: PASS"
  exit 0
fi
echo "scan check: $design: FAIL, trace status $trace, simulation status $shift_status"
exit 1
