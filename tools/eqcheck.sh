#!/bin/bash
# Equivalence of a synthesized level with its RTL

set -euo pipefail
level=$1
netlist=$2
stages=$3
work=$4

# The checker refuses links in its paths and inputs in its own folder
mkdir -p "$work"
if [ "$(realpath "$work")" != "$work" ]; then
    echo "eqcheck: $work is not a real path"
    exit 1
fi
rm -rf "$work/in" "$work/result.txt" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Take the scan outputs, which the RTL ties low, off the reference and off the netlist's copy
removed=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
    removed+=(--remove-port "$port")
done
if [ ${#removed[@]} -gt 0 ]; then
    python3 - "$work/in/netlist.v" "$level" ${EQUIV_REMOVE_PORTS} <<'PYTHON' || { echo "eqcheck: scan outputs not removed"; exit 1; }
import re, sys
path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
end = text.index("endmodule", start.end())
body = text[start.start():end]
for port in ports:
    declared = re.search(r"^\s*output\s+(\[[^]]+\]\s*)?%s\s*;" % re.escape(port), body, re.M)
    if not declared:
        sys.exit("no output %s in %s" % (port, top))
    body = body.replace(declared.group(0), "  wire %s%s;" % (declared.group(1) or "", port), 1)
    body, count = re.subn(r"(\(\s*[^;]*?)\b%s\s*,\s*" % re.escape(port), r"\1", body, count=1)
    if count == 0:
        body, count = re.subn(r",\s*%s(\s*\))" % re.escape(port), r"\1", body, count=1)
    if count == 0:
        sys.exit("output %s is not in the port list of %s" % (port, top))
open(path, "w").write(text[:start.start()] + body + text[end:])
print("eqcheck: outputs taken off the netlist's copy: %s" % " ".join(ports))
PYTHON
fi

# Write the reference from the RTL
echo "eqcheck: reference of $level"
options=(--top "$level" --threads "$EQUIV_THREADS")
for box in $EQUIV_BLACKBOXES; do
    options+=(--blackbox "$box")
done
for lib in $EQUIV_LIBS; do
    options+=(--lib "$lib")
done
gatesyn ref "${options[@]}" "${removed[@]}" --findings "$work/in/ref.found" -o "$work/in/ref.v" $EQUIV_RTL \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "eqcheck: no reference"; exit 1; }

# Let an x of the RTL take any value only where the RTL writes one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open, golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found" | head -20
fi

# Write the job
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libs=$(printf "'%s', " $EQUIV_LIBS)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${libs%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${clocks%, }]"
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove it; only exit 0 passes
echo "eqcheck: proving $level, job in $work/job.yaml"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" run.log | tail -1 || true
echo "level $level exit $status seconds $seconds" > result.txt
echo "eqcheck: $level exit $status after $seconds s"
exit $status
