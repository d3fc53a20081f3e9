#!/usr/bin/env bash
# usage: PNR_RUN='...' tests/ci_checks_faults.sh [PLACED.odb]
set -euo pipefail

cd "$(dirname "$0")/.."
placed=${1:-build/flow/results/asap7/cowlitz_asr/base/3_place.odb}
run=${PNR_RUN:?PNR_RUN must hold the router command of tools/tools.mk}
out=build/ci_faults
cases=tests/cases
checks=flow/scripts/ci_checks.tcl

if [[ ! -f $placed ]]; then
    echo "ci_faults: FAIL no placed database at $placed"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

failures() {
    grep '^ci_checks: FAIL' "$1" | sort -u || true
}

# unaltered input
DB=$placed $run $checks > "$out/base.log" 2>&1 || true
if ! grep -q '^ci_checks: \(passed\|[0-9]* faults\)' "$out/base.log"; then
    echo "ci_faults: FAIL the checks did not finish on $placed (see $out/base.log)"
    exit 1
fi
failures "$out/base.log" > "$out/base.fail"

# each case must fail with a fault of its own kind that the unaltered input lacks
caught=0
missed=0
while read -r name kind; do
    log=$out/${name%.*}.log
    case $name in
        *.sdc)
            cat constraints/flow.sdc "$cases/$name" > "$out/$name"
            status=0
            DB=$placed SDC=$out/$name $run $checks > "$log" 2>&1 || status=$?
            ;;
        *.tcl)
            database=$out/${name%.*}.odb
            DB=$placed OUT=$database $run "$cases/$name" > "$out/${name%.*}.edit.log" 2>&1
            status=0
            DB=$database $run $checks > "$log" 2>&1 || status=$?
            ;;
    esac
    new=$(failures "$log" | comm -13 "$out/base.fail" - | grep "^ci_checks: FAIL $kind:" || true)
    if [[ $status -ne 0 && -n $new ]]; then
        echo "ci_faults: $name caught: ${new#ci_checks: FAIL }" | head -1
        caught=$((caught + 1))
    else
        echo "ci_faults: FAIL $name not caught (exit $status, see $log)"
        missed=$((missed + 1))
    fi
done <<'EOF'
ci_missing_port.sdc sdc
ci_unconstrained.sdc constraints
ci_macro_off_core.tcl macros
ci_macro_overlap.tcl macros
ci_supply_open.tcl supply
ci_unclocked_flop.tcl constraints
EOF

echo "ci_faults: $caught of $((caught + missed)) faults caught"
[[ $missed -eq 0 ]]
