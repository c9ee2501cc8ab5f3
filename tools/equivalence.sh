#!/bin/bash
# Equivalence of a stage's netlist with the RTL, run by make with the stage's name
set -euo pipefail
stage=$1

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
work=$(realpath -m "$BUILD")/eqcheck_$stage
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top "$LEVEL" --threads "$THREADS" --remove-port scan_out \
    $(for lib in $LIBS_SS $MACRO_LIBS_SS; do echo --lib "$lib"; done) \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

STAGE=$stage PROOF_NETLIST="$work/in/net.v" \
    laypnr -threads "$THREADS" -no_splash -exit "$FLOW_LIB/proof_netlist.tcl" > "$work/netlist.log" 2>&1

cp -r "$BUILD/synth/stages" "$work/in/stages"

libs=$(for lib in $LIBS_SS $MACRO_LIBS_SS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $LEVEL $stage: FAILED (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence of $LEVEL $stage: PASS"
