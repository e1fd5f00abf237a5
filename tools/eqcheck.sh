#!/usr/bin/env bash
# usage: tools/eqcheck.sh NETLIST SYNTH_DIR WORK_DIR TOP [--without-scan]
set -euo pipefail

netlist=$1
synth_dir=$2
work=$(realpath -m "$3")
top=$4
scan=${5:-}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$synth_dir/stages" "$work/in/stages"
if [ "$scan" = "--without-scan" ]; then
  reference=ref_noscan
  python3 "$(dirname "$0")/drop_port.py" "$work/in/netlist.v" "$top" scan_out
else
  reference=ref
fi
cp "$synth_dir/$reference.v" "$work/in/golden.v"
cp "$synth_dir/$reference.v.boxes" "$work/in/golden.v.boxes"

libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_128x64.lib")
quoted=$(printf "'%s', " "${libraries[@]}")

# two clocks, so glitches and crossings are left to sign-off
# Both designs start from the resets, because without them no relation between the registers is found.
# The reference holds x where the RTL reads past the end of a table of NUM_QUEUES entries, and the netlist may
# resolve each such read either way, so an x of the reference matches any value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/netlist.v', 'in/golden.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, cfg_clk]
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 16
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQCHECK_WALL_S:-3600}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict|Found difference" eqcheck.out | tail -3
exit $status
