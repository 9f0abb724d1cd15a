#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a scan-stitched netlist with its RTL
# ============================================================================

set -euo pipefail

level=$1
netlist=$2
stages=$3

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one below.
mkdir -p "$4"
work=$(realpath "$4")
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/equiv.log"
mkdir -p "$inputs"

quoted_list() {
  local items=() item
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

# ----------------------------------------------------------------------------
# Reference without the scan outputs
# ----------------------------------------------------------------------------

options=()
for lib in $LIBERTY; do
  options+=(--lib "$lib")
done
for port in $SCAN_OUTPUTS; do
  options+=(--remove-port "$port")
done

gatesyn ref --top "$level" "${options[@]}" --threads "$THREADS" \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------

# Each scan output leaves the port list and becomes a wire, so the chains end
# inside the copy
python3 - "$netlist" "$inputs/net.v" "$level" $SCAN_OUTPUTS <<'EOF'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
if not start:
    sys.exit(f"no module {top} in {source}")
header_end = text.index(';', start.end())
body_end = text.index('endmodule', header_end)
header = text[start.start():header_end]
body = text[header_end:body_end]

for port in ports:
    name = re.escape(port)
    header, count = re.subn(r',\s*\\?' + name + r'\b(?=\s*[,)])|\\?' + name + r'\b\s*,\s*', '', header, count=1)
    if count != 1:
        sys.exit(f"{port} is not a port of {top}")
    body, count = re.subn(r'\boutput\b(\s*(?:\[[^\]]*\])?\s*\\?' + name + r'\b)', r'wire\1', body, count=1)
    if count != 1:
        sys.exit(f"{port} is not declared an output of {top}")

open(target, 'w').write(text[:start.start()] + header + body + text[body_end:])
EOF

cp -r "$stages" "$inputs/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

constants=()
for port in $SCAN_ENABLES; do
  constants+=("$port: 0")
done

# control_rule is off because the level has two clocks. Its crossings are
# left to the sign-off crossing check.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted_list $LIBERTY)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted_list $CLOCKS)
constants: {$(IFS=,; echo "${constants[*]}")}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $WALL_S
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Only exit 0 is a proof: 2 (no answer) fails as well as 1
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log || tail -n 5 run.log
exit "$status"
