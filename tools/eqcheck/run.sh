#!/bin/sh
# usage: [SPARE_MAP=FILE] [EQUIV_SRAM=MACRO] [EQUIV_DEFINES="NAME.."] run.sh OUT_DIR NETLIST STAGES_DIR RTL_FILES...
set -eu
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/${EQUIV_SRAM:-RM_IHPSG13_2P_256x32_c2_bm_bist}_slow_1p08V_125C.lib
out=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
rm -rf "$out"
mkdir -p "$out/reference" "$out/layout"

# REFERENCE
# The sources form one compilation unit, so the defines go ahead of them in a file of their own.
# The RTL drives scan_out low and the layout drives it from the chains, so the port goes from both sides.
for define in ${EQUIV_DEFINES:-}; do
    echo "\`define $define" >> "$out/reference/defines.sv"
done
gatesyn ref --top titlis_lac --lib "$cells" --lib "$sram" --remove-port scan_out \
    --findings "$out/reference/findings.txt" -o "$out/reference/titlis_lac.v" \
    ${EQUIV_DEFINES:+"$out/reference/defines.sv"} "$@"

# LAYOUT NETLIST
# The spare pool has no counterpart in the RTL, so unused spares are set aside once they pass
# their structural check, and spare flops in use take their registers' names from SPARE_MAP.
python3 scripts/spare_netlist.py "$netlist" --out "$out/layout/titlis_lac.v" ${SPARE_MAP:+--map "$SPARE_MAP"} \
    --liberty "$cells" --liberty "$sram" > "$out/layout/spares.txt" \
    || { cat "$out/layout/spares.txt"; exit 1; }
cat "$out/layout/spares.txt"
python3 - "$out/layout/titlis_lac.v" "$out/layout/titlis_lac.v" <<'STRIP'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
rest = re.sub(r"\boutput \[7:0\] scan_out;", "wire [7:0] scan_out;", rest)
open(sys.argv[2], "w").write(head + ");" + rest)
STRIP
# The clock structure's copies of a clock gate are folded back into the gate once each is
# shown to take the gate's enable, test enable and clock; the checker pairs no copied latch.
python3 scripts/merge_gate_copies.py "$out/layout/titlis_lac.v" --out "$out/layout/titlis_lac.v"
cp -r "$stages" "$out/stages"

# JOB
# Scan is checked in functional mode; the chains are flushed by the scan simulation.
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['reference/titlis_lac.v', 'reference/titlis_lac.v.boxes']
  - ['layout/titlis_lac.v', 'reference/titlis_lac.v.boxes']
verilog_design1_top: titlis_lac
verilog_design2_top: titlis_lac
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: [sample_clk, pipe_clk]
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
reset: {sample_rst_n: 0, pipe_rst_n: 0}
reset_cycles: 4
hints: ['stages']
report_json: report.json
log_file: eqcheck.log
threads: 8
budget_wall_s: 1800
JOB
cd "$out"
eqcheck --config job.yaml
