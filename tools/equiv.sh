#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
hints=$2
work=$3

# Work in the real folder with the inputs one folder below, as the checker requires
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Write the reference from the RTL, without the scan outputs that layout stitches
echo "equiv: writing the reference"
libs=()
for lib in $SLOW_LIB $MACRO_LIB; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" --threads "$THREADS" -G "COPY_FIFO_DEPTH=$COPY_FIFO_DEPTH" "${libs[@]}" \
  --remove-port scan_out -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Copy the netlist with the scan outputs turned into inner wires
echo "equiv: copying $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, rest = text.split(";", 1)
if "scan_out" not in header:
    sys.exit("equiv: the netlist has no scan_out port")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", header)
rest, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", rest, count=1)
if count != 1:
    sys.exit("equiv: no declaration of scan_out")
open(sys.argv[2], "w").write(header + ";" + rest)
PYTHON
cp -r "$hints" "$work/in/stages"

# Prove the netlist in functional mode: scan enable low, both clocks, crossings left to sign-off
liberty=$(printf "'in/%s', " $(for lib in $SLOW_LIB $MACRO_LIB; do basename "$lib"; done))
for lib in $SLOW_LIB $MACRO_LIB; do
  cp "$lib" "$work/in/"
done
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
YAML
echo "equiv: proving"
cd "$work"
eqcheck --config job.yaml
