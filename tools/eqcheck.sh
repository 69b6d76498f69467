#!/bin/sh
# Equivalence of a layout netlist with the RTL: eqcheck.sh DIR TOP NETLIST STAGES FILELIST
# with REMOVE_PORTS, CONSTANTS (name=value), CLOCKS, BLACKBOXES, THREADS and
# BUDGET_S from the environment. Only exit 0 passes.
set -e
work=$1 top=$2 netlist=$3 stages=$4 filelist=$5
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=
for vt in R L SL; do
    for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        libs="$libs $(realpath "$lib_dir/asap7sc7p5t_$group")"
    done
done
libs="$libs $(realpath "$lib_dir/fakeram_256x128.lib")"

# reference from the RTL, without the scan outputs
ref_options=
for lib in $libs; do ref_options="$ref_options --lib $lib"; done
for port in $REMOVE_PORTS; do ref_options="$ref_options --remove-port $port"; done
for box in $BLACKBOXES; do ref_options="$ref_options --blackbox $box"; done
sources=
for file in $(grep -v '^#' "$filelist"); do sources="$sources $(realpath "$file")"; done
(cd "$work" && gatesyn ref --top "$top" $ref_options -o in/ref.v --findings in/findings.txt $sources) \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# netlist copy without the same ports, and the synthesis stages as hints
python3 "$root/tools/remove_ports.py" "$netlist" "$work/in/net.v" $REMOVE_PORTS
cp -r "$stages" "$work/in/stages"

# An x in the RTL lets any value pass, as gatesyn ref advises for such findings.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)( |$)' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck: the RTL holds x or undriven values (in/findings.txt), so golden_x is dont_care"
fi

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=$(for pair in $CONSTANTS; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $libs)]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quoted $CLOCKS)]
hints: ['in/stages']
constants: {$constants}
threads: ${THREADS:-8}
budget_wall_s: ${BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
