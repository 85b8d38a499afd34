#!/usr/bin/env bash
set -euo pipefail

# The checker refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
libraries=()
for library in $LIB_FILES $MACRO_LIB_FILES; do
    plain="$work/in/$(basename "${library%.gz}")"
    if [[ $library == *.gz ]]; then zcat "$library" > "$plain"; else cp "$library" "$plain"; fi
    libraries+=("$plain")
done

# REFERENCE
lib_args=()
for library in "${libraries[@]}"; do lib_args+=(--lib "$library"); done
box_args=()
for module in ${BLACKBOXES:-}; do box_args+=(--blackbox "$module"); done
gatesyn ref --top "$DESIGN" "${lib_args[@]}" "${box_args[@]}" --threads "${EQUIV_THREADS:-4}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES
cp "$NETLIST" "$work/in/net.v"
if [[ -n ${HINTS_DIR:-} && -d $HINTS_DIR ]]; then
    cp -r "$HINTS_DIR" "$work/in/stages"
    # The stages instantiate the black boxes without defining them.
    if [[ -n ${BLACKBOXES:-} ]]; then
        for stage in "$work"/in/stages/*.v; do
            if grep -qE "^ *($(echo $BLACKBOXES | tr ' ' '|')) " "$stage"; then cat "$work/in/ref.v.boxes" >> "$stage"; fi
        done
    fi
fi

# JOB
quoted_list() {
    local out="" item
    for item in "$@"; do out+="${out:+, }'$item'"; done
    echo "[$out]"
}
job_libraries=()
for library in "${libraries[@]}"; do job_libraries+=("in/$(basename "$library")"); done
constant_map=""
for pair in ${CONSTANTS:-}; do constant_map+="${constant_map:+, }${pair%%=*}: ${pair#*=}"; done
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then golden_x=dont_care; fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    echo "liberty_files: $(quoted_list "${job_libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted_list $CLOCKS)"
    # With two clocks the pulse rule would refuse every crossing, so crossings and
    # glitches are left to the sign-off checks.
    echo "control_rule: off"
    [[ -n $constant_map ]] && echo "constants: {$constant_map}"
    [[ -d $work/in/stages ]] && echo "hints: ['in/stages']"
    echo "budget_wall_s: ${EQUIV_WALL:-1800}"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof; 2 is no answer, which must not pass.
cd "$work"
eqcheck --config job.yaml
