#!/usr/bin/env bash
# Constraint coverage of one level in every mode

set -o pipefail

usage="usage: check.sh LEVEL NETLIST [BANK_NETLIST]"
[[ $# -ge 2 ]] || { echo "$usage" >&2; exit 1; }
level=$1 netlist=$2 bank=$3
sdc_dir=${SDC_DIR:-$(dirname "$0")}
script=$(dirname "$0")/check.tcl
for file in "$netlist" $bank; do
    [[ -f $file ]] || { echo "check: $file is missing" >&2; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Model the bank partition from its own netlist and functional constraints
libs=
if [[ -n $bank ]]; then
    echo "check: timing model of atc_bank from $bank"
    CHECK_LEVEL=atc_bank CHECK_NETLIST=$bank CHECK_SDC=$(dirname "$0")/atc_bank.func.sdc CHECK_LIBS= \
        CHECK_MODEL=$work/atc_bank.lib sta -no_init -no_splash -exit "$script" > "$work/model.log" 2>&1
    [[ -s $work/atc_bank.lib ]] || { cat "$work/model.log"; echo "check: FAIL, no model of atc_bank" >&2; exit 1; }
    libs=$work/atc_bank.lib
fi

# Run the flow's file and each mode's in a timer session of its own
status=0
for sdc in "$sdc_dir/$level.sdc" "$sdc_dir/$level.func.sdc" "$sdc_dir/$level.shift.sdc"; do
    [[ -f $sdc ]] || { echo "check: $sdc is missing" >&2; status=1; continue; }
    echo "check: $level with $sdc"
    if ! CHECK_LEVEL=$level CHECK_NETLIST=$netlist CHECK_SDC=$sdc CHECK_LIBS=$libs CHECK_WORK=$work \
        sta -no_init -no_splash -exit "$script" 2>&1 | grep -v '^Warning 1212:'; then
        status=1
    fi
done
if [[ $status != 0 ]]; then
    echo "check: FAIL, $level"
else
    echo "check: PASS, $level in every mode"
fi
exit $status
