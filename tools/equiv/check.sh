#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -eo pipefail

usage="usage: check.sh LEVEL NETLIST STAGES WORK THREADS [--scan] RTL.. [--blackbox MODULE] [--head-latches PREFIX COUNT BOX]"
[[ $# -ge 6 ]] || { echo "$usage" >&2; exit 1; }
level=$1 netlist=$2 stages=$3 work=$4 threads=$5
shift 5

# Sort the remaining words
scan=0
sources=()
boxes=()
heads=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --scan) scan=1 ;;
        --blackbox) boxes+=("$2"); shift ;;
        --head-latches) heads=("$2" "$3" "$4"); shift 3 ;;
        *) sources+=("$1") ;;
    esac
    shift
done
for file in "$netlist" "${sources[@]}"; do
    [[ -f $file ]] || { echo "equiv: $file is missing" >&2; exit 1; }
done
[[ -d $stages ]] || { echo "equiv: stages folder $stages is missing" >&2; exit 1; }

# Work in the real folder, with every input one folder below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# Decompress the slow-corner libraries into a run-time copy
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for file in $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_2*.lib.gz; do
        copy=$work/in/$(basename "$file" .gz)
        gzip -dc "$file" > "$copy"
        libraries+=("$copy")
    done
    cp $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib "$work/in/"
    libraries+=("$work/in/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeregfile_32x46; do
    cp $lib_dir/$macro.lib "$work/in/"
    libraries+=("$work/in/$macro.lib")
done

# Write the reference, without the scan outputs once scan is stitched
echo "equiv: reference of $level from ${#sources[@]} files"
ref_options=(--top "$level" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for library in "${libraries[@]}"; do ref_options+=(--lib "$library"); done
for box in "${boxes[@]}"; do ref_options+=(--blackbox "$box"); done
if [[ $scan == 1 ]]; then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref "${ref_options[@]}" "${sources[@]}"
touch "$work/in/ref.v.boxes"

# Copy the netlist, and its hints
if [[ $scan == 1 ]]; then
    python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$level" "$work/in/net.v" scan_out
else
    cp "$netlist" "$work/in/net.v"
fi

# Open the scan head latches of the copy
# A head latch is a lockup latch from scan_in to a partition, open while clk is
# low, so at each rising edge it passes what the port held, as a wire would. It
# has no partner in the RTL and would otherwise show its power-up value there.
if [[ ${#heads[@]} -gt 0 ]]; then
    [[ $scan == 1 ]] || { echo "equiv: --head-latches wants --scan" >&2; exit 1; }
    python3 "$(dirname "$0")/open_latches.py" "$work/in/net.v" "$level" "${heads[0]}" "${heads[1]}" clk scan_in "${heads[2]}"
fi
cp -r "$stages" "$work/in/stages"

# Let an x of the RTL take any value where the RTL leaves bits open
open_kinds=$(awk '$1 ~ /^(x|undriven|full_case|parallel_case)$/ { print $1 }' "$work/in/ref.findings" | sort -u | tr '\n' ' ')
if [[ -n $open_kinds ]]; then
    echo "equiv: the RTL leaves bits open ($open_kinds), see in/ref.findings"
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'in/%s', " "${libraries[@]##*/}" | sed 's/, $//')]"
    echo "mode: replace"
    if [[ -n $open_kinds ]]; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    if [[ $scan == 1 ]]; then
        # Hold scan_en low, the only mode in which the chains are off
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove it, where only exit 0 passes
echo "equiv: proving $netlist against the RTL in $work"
cd "$work"
start=$SECONDS
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equiv: $level exit $status after $((SECONDS - start)) s"
exit $status
