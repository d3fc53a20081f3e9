#!/usr/bin/env bash
# usage: tools/equiv.sh OUT_DIR DESIGN.odb|NETLIST.v FILE_LIST
set -euo pipefail

top=${TOP:-cowlitz_asr}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export EQUIV_THREADS=$threads
pnr_run=${PNR_RUN:-laypnr -no_init -no_splash -threads $threads -exit}
tools=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)
design=$(realpath "$2")
file_list=$3

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$1"
out=$(cd "$1" && pwd -P)
rm -rf "$out/in" "$out/job.yaml" "$out/report.json" "$out/eqcheck.log" "$out/eqcheck.out"
mkdir -p "$out/in"

# sources as listed, relative to the list or to the root
sources=()
list_dir=$(dirname "$file_list")
while read -r line; do
    line=${line%%//*}
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [[ -z $line ]] && continue
    case $line in
        +* | -*) echo "equiv: option $line in $file_list is not handled"; exit 1 ;;
    esac
    if [[ -f $line ]]; then
        sources+=("$(realpath "$line")")
    else
        sources+=("$(realpath "$list_dir/$line")")
    fi
done < "$file_list"

# slow corner libraries, the macro last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
        "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/${MACRO_CELL:-fakeregfile_128x64}.lib")

# netlist with scan stitched, and the copy without scan_out
DESIGN=$design TOP=$top NETLIST=$out/in/netlist.v CANDIDATE=$out/in/candidate.v \
    $pnr_run "$tools/equiv_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; echo "equiv: FAIL the netlist could not be written"; exit 1; }

# reference from the RTL, macros as boxes
library_args=()
for library in "${libraries[@]}"; do
    library_args+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_args[@]}" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/reference.v" "${sources[@]}" > "$out/reference.log" 2>&1 \
    || { tail -20 "$out/reference.log"; echo "equiv: FAIL the reference could not be written"; exit 1; }

# an x in the reference may then take any value
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$out/in/findings.txt"; then
    golden_x=dont_care
fi

# synthesis again, for its inner stages that guide the search
gatesyn "$tools/equiv_stages.tcl" "$out/in/synth" "$file_list" > "$out/stages.log" 2>&1 \
    || { tail -20 "$out/stages.log"; echo "equiv: FAIL the synthesis stages could not be written"; exit 1; }
if [[ ${design##*.} == v ]] && ! cmp -s "$design" "$out/in/synth/cowlitz_asr.v"; then
    echo "equiv: note that $2 differs from a synthesis of $file_list as it stands"
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@MODE@|${EQUIV_MODE:-replace}|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" "$tools/equiv_job.yaml" > "$out/job.yaml"

# only exit 0 is a proof
cd "$out"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | head -12
echo "equiv: eqcheck exit $status after $(( $(date +%s) - start )) s, golden_x $golden_x, in $out"
cd "$root"
if [[ $status -ne 0 ]]; then
    echo "equiv: FAIL the netlist of $2 is not proved equal to $file_list"
    exit 1
fi
echo "equiv: $2 proved equal to $file_list"
