#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, proved by eqcheck
#   tools/equiv.sh NETLIST WORK_DIR
# The RTL is the list that synthesis read ($FLOW_DIR/rtl_files.txt), and the
# inner stages of that synthesis guide the proof.
set -euo pipefail
netlist=$1
flow_dir=${FLOW_DIR:-build/flow}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through symbolic links (build/ is one) and inputs in
# its own folder, so it runs in the real folder with its inputs in in/.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in/lib"

# RTL as synthesized
# RTL_ROOT can point at a copy of the sources that synthesis read.
rtl_root=${RTL_ROOT:-.}
sources=()
while read -r source; do
  if ! (cd "$rtl_root" && sha256sum "$source") | cmp -s - "$flow_dir/hash/$source.sha256"; then
    echo "equiv: $source changed after synthesis; run the flow again" >&2
    exit 1
  fi
  sources+=("$(realpath "$rtl_root/$source")")
done < "$flow_dir/rtl_files.txt"
if [ ! -d "$flow_dir/stages" ]; then
  echo "equiv: $flow_dir/stages is missing; synthesis writes it" >&2
  exit 1
fi
cp -r "$flow_dir/stages" "$work/in/stages"

# slow-corner cells and the register files, as synthesis read them
libs=()
for vt in LVT SLVT RVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    file=$nldm/asap7sc7p5t_$group
    target=$work/in/lib/$(basename "${file%.gz}")
    if [[ $file == *.gz ]]; then gzip -dc "$file" > "$target"; else cp "$file" "$target"; fi
    libs+=("$target")
  done
done
for macro in fakeregfile_128x64 fakeregfile_64x64; do
  cp "$nldm/$macro.lib" "$work/in/lib/"
  libs+=("$work/in/lib/$macro.lib")
done

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides lose them: the reference by --remove-port, the
# netlist in a copy of its own. The reference names array bits as synthesis
# does (--names slang), or its registers find no partners in the netlist.
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top kohuhu_sd --names slang "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 scripts/remove_ports.py --ports scan_out --top kohuhu_sd "$netlist" "$work/in/net.v"

lib_list=$(printf "'in/lib/%s', " $(cd "$work/in/lib" && ls))
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'kohuhu_sd'
verilog_design2_top: 'kohuhu_sd'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-${THREADS:-8}}
budget_wall_s: ${EQUIV_BUDGET_S:-3600}
JOB

# Only exit 0 is a proof: 1 is a difference and 2 no answer.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: eqcheck ended with $status, no proof" >&2
  exit 1
fi
echo "equiv: proved"
