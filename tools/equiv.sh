#!/usr/bin/env bash
set -euo pipefail

level=$LEVEL
netlist=$1
shift

# eqcheck refuses paths through links and inputs in its own folder, so it
# works in the real build folder with its inputs one folder below.
work=$(realpath -m "build/$level/equiv")
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
for ram in $RAMS; do
  libs+=("$lib_dir/$ram.lib")
done

# REFERENCE
# The RTL ties the scan outputs low and the layout drives them from the
# chains, so they are compared on neither side.
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
if [ -n "${BLACKBOX:-}" ]; then
  lib_flags+=(--blackbox "$BLACKBOX")
fi
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" 2>"$work/ref.log" \
  || { cat "$work/ref.log" >&2; exit 1; }

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# CANDIDATE
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head, ports = re.subn(r",\s*scan_out\b", "", head)
rest, outputs = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", rest, count=1, flags=re.M)
if (ports, outputs) != (1, 1):
    sys.exit(f"{sys.argv[1]}: the scan_out port was not found where expected")
open(sys.argv[2], "w").write(head + ";" + rest)
EOF

cp -r "build/$level/synth.stages" "$work/in/stages"

# JOB
clocks=$(printf "'%s', " $CLOCKS)
liberty=$(printf "'%s', " "${libs[@]}")
cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
EOF
if [ "$(wc -w <<<"$CLOCKS")" -gt 1 ]; then
  echo "control_rule: off" >>"$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
