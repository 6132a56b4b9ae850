#!/usr/bin/env bash
# ============================================================================
# equiv.sh    eqcheck job, netlist against the RTL
# ============================================================================
#
# tools/equiv/equiv.sh LEVEL NETLIST WORKDIR SYNTH_DIR
#
# NETLIST is synth.v or any later netlist of the level (scan, placement,
# routing). SYNTH_DIR holds stages/ of the synthesis run, which guide the
# proof. Scan is held off: scan_enable is 0 and scan_out leaves both
# designs. Exit 0 only when eqcheck proves the two equal.

set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 LEVEL NETLIST WORKDIR SYNTH_DIR" >&2
  exit 2
fi

level=$1
netlist=$(realpath -e "$2")
stages=$(realpath -e "$4/stages")
root=$(realpath -e "$(dirname "$0")/../..")
mkdir -p "$3"
work=$(realpath -e "$3")

case $level in
  fec_lane)
    clocks="lane_clk, core_clk, ring_clk"
    boxes=()
    ;;
  fec_rx)
    clocks="lane0_clk, lane1_clk, lane2_clk, lane3_clk, core_clk, ring_clk"
    boxes=(--blackbox fec_lane)
    ;;
  *)
    echo "equiv.sh: unknown level $level" >&2
    exit 2
    ;;
esac

# ============================================================================
# Libraries and sources
# ============================================================================

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz")
done
if [ "$level" = fec_rx ]; then
  libs+=("$lib_dir/fakeregfile_64x64.lib")
fi
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

sources=("$root/rtl/fec_gf_pkg.sv")
for file in "$root"/rtl/*_pkg.sv; do
  [ "$file" = "$root/rtl/fec_gf_pkg.sv" ] || sources+=("$file")
done
for file in "$root"/rtl/*.sv; do
  case $file in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done

# ============================================================================
# Reference and candidate
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder and reads its inputs one folder below
rm -rf "$work/in"
mkdir -p "$work/in"

gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" \
  --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
python3 "$root/tools/equiv/strip_ports.py" "$level" "$netlist" "$work/in/net.v" scan_out

# An x in the reference may take any value that serves
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  golden_x=dont_care
fi

# ============================================================================
# Job
# ============================================================================

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $lib_list
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {scan_enable: 0}
control_rule: off
hints: ['$stages']
report_json: equiv.json
log_file: equiv.log
threads: 4
budget_wall_s: 3600
EOF

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict=$(grep -m1 'Verdict:' "$work/eqcheck.out" | sed 's/.*Verdict: //' | cut -c1-160 || true)
echo "equiv.sh: $level $(basename "$netlist"): ${verdict:-no verdict, see $work/eqcheck.out}"
exit $status
