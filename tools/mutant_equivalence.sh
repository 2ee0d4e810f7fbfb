#!/usr/bin/env bash
# Mutant equivalence of the partition
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
    echo "mutant equivalence: usage: $0 FOLDER SOURCE LINE MUTATED_LINE" >&2
    exit 4
fi
folder=$1
source_file=$2
line=$3
mutated_line=$4
file_list=rtl/partition.f
top=book_partition
threads=${THREADS:-4}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, since the checker refuses a path through a link
rm -rf "$folder"
mkdir -p "$folder"
folder=$(realpath "$folder")

# Write the mutant and its file list
matches=$(grep -cxF "  $line" "$source_file" || true)
if [ "$matches" -ne 1 ]; then
    echo "mutant equivalence: FAIL, '$line' occurs $matches times in $source_file, not once"
    exit 4
fi
mutant_source=$folder/$(basename "$source_file")
awk -v line="  $line" -v mutated="  $mutated_line" '$0 == line { print mutated; next } { print }' \
    "$source_file" > "$mutant_source"
grep -v '^\s*$' "$file_list" | sed "s#^$source_file\$#$mutant_source#" > "$folder/mutant.f"
if ! grep -qxF "$mutant_source" "$folder/mutant.f"; then
    echo "mutant equivalence: FAIL, $source_file is not in $file_list"
    exit 4
fi
echo "mutant equivalence: $source_file with '$mutated_line'"

# Synthesize the mutant as the flow does
mkdir -p "$folder/synthesis"
echo "mutant equivalence: synthesis of the mutant"
SYNTH_FILE_LIST=$folder/mutant.f SYNTH_OUT=$folder/synthesis FLOW_SETTINGS=flow/partition/settings.tcl \
    FLOW_SDC=constraints/book_partition/flow.sdc THREADS=$threads \
    gatesyn tools/synthesis.tcl > "$folder/synthesis/1_synth.log" 2>&1
grep '^cells' "$folder/synthesis/1_synth.log" | sed 's/^/mutant equivalence: /'

# List every library that the netlist may use
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
for macro in fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64; do
    libraries+=("$lib_dir/$macro.lib")
done
library_flags=()
library_yaml=""
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
    library_yaml+="${library_yaml:+, }'$library'"
done

# Prove the mutant's netlist against one RTL
# Passing against both the RTL and the mutant makes the two equal. Both designs start from two cycles of rst, and scan_en stays free, so the claim covers every input after a reset.
prove() {
    local name=$1 list=$2
    local job=$folder/$name
    mkdir -p "$job/in"
    gatesyn ref --top $top "${library_flags[@]}" -o "$job/in/reference.v" --findings "$job/in/reference.found" \
        $(cat "$list") > "$job/reference.log" 2>&1
    cp "$folder/synthesis/1_synth.v" "$job/in/netlist.v"
    cp -r "$folder/synthesis/stages" "$job/in/stages"
    cat > "$job/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_yaml]
mode: reset
reset: {rst: 1}
reset_cycles: 2
coarse_cells: true
clock: [clk]
hints: ['in/stages']
budget_wall_s: 1800
threads: $threads
EOF
    echo "mutant equivalence: $name RTL against the mutant's netlist"
    local start=$SECONDS status=0
    (cd "$job" && eqcheck --config job.yaml > equivalence.log 2>&1) || status=$?
    grep -m 1 'Verdict:' "$job/equivalence.log" | sed 's/^.*Verdict: /mutant equivalence: /'
    echo "mutant equivalence: $name exit $status in $((SECONDS - start)) s, log in $job/equivalence.log"
    return $status
}

status=0
grep -v '^\s*$' "$file_list" > "$folder/original.f"
prove original "$folder/original.f" || status=$?
if [ $status -eq 0 ]; then
    prove mutant "$folder/mutant.f" || status=$?
fi
if [ $status -eq 0 ]; then
    echo "mutant equivalence: PASS, the mutant is equal to the RTL from a reset"
else
    echo "mutant equivalence: FAIL, exit $status"
fi
exit $status
