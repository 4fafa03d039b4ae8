#!/usr/bin/env bash
# Equivalence job for eqcheck
set -euo pipefail

# Paths count from the real build folder, where eqcheck runs
build=$1
job=$2
reference=$3
netlist=$4
hints=$5
budget=$6
threads=$7
shift 7
libraries=("$@")

quote_list() {
    local item
    local words=()
    for item in "$@"; do
        words+=("'$item'")
    done
    local IFS=,
    echo "[${words[*]}]"
}

# Take the keys that the synthesis hints ask for
needed=$(sed -n 's/^# the job needs //p' "$build/$hints/hints.lec")

# Let an x of the RTL take any value only where the reference reports one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$build/$reference.findings"; then
    golden_x=dont_care
    echo "lec_job: the reference holds x or an open case, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$build/$reference.findings" | head -20
fi

# Write the job
mkdir -p "$(dirname "$build/$job")"
{
    echo "input_paths:"
    echo "  - ['$reference', '$reference.boxes']"
    echo "  - ['$netlist', '$reference.boxes']"
    echo "verilog_design1_top: 'grysbok_rtr'"
    echo "verilog_design2_top: 'grysbok_rtr'"
    echo "liberty_files: $(quote_list "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    if [[ -n "$needed" ]]; then
        echo "$needed"
    fi
    echo "hints: ['$hints']"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: '$(dirname "$job")/report.json'"
    echo "log_file: '$(dirname "$job")/eqcheck.log'"
} > "$build/$job"
echo "lec_job: wrote $build/$job"
