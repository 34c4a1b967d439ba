#!/usr/bin/env bash
# ----------------------------------------------------------------
# mutant_equiv.sh
# RTL mutant proved against its original by eqcheck
# ----------------------------------------------------------------
set -uo pipefail

# mutant_equiv.sh TOP "ORIGINAL FILES" "MUTANT FILES" FOLDER "LIBERTY FILES"
top=$1
original=$2
mutant=$3
folder=$4
budget=${EQUIV_BUDGET_S:-600}
threads=${THREADS:-4}
root=$PWD
check="mutant equivalence"

fail() {
    echo "$check: FAIL, $1"
    exit 1
}

absolute() {
    local paths=()
    for file in "$@"; do
        case $file in
            /*) paths+=("$file") ;;
            *) paths+=("$root/$file") ;;
        esac
    done
    echo "${paths[@]}"
}

libs=()
for lib in $5; do
    libs+=("$(realpath "$lib")")
done
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done

# eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs below
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
cd "$folder"

# ================================================================
# References and mutant netlist
# ================================================================

gatesyn ref --top "$top" --findings in/original.findings -o in/original.v \
    $(absolute $original) > original_ref.log 2>&1 \
    || { tail -20 original_ref.log; fail "no reference of the original RTL"; }
gatesyn ref --top "$top" --findings in/mutant.findings -o in/mutant.v \
    $(absolute $mutant) > mutant_ref.log 2>&1 \
    || { tail -20 mutant_ref.log; fail "no reference of the mutant RTL"; }

# The checker takes no word-level cells on its candidate side, so the
# mutant is synthesized. Flops with an inverted output are kept out, so
# every flop holds its register's own value and pairs by name.
gatesyn --top "$top" "${lib_options[@]}" --same-polarity --dont-use 'DFF*QN*' \
    --threads "$threads" -o in/mutant_net.v $(absolute $mutant) > mutant_synth.log 2>&1 \
    || { tail -20 mutant_synth.log; fail "no netlist of the mutant"; }

# ================================================================
# Jobs
# ================================================================

quote_list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

# $1 job name, $2 reference of the golden side
write_job() {
    {
        echo "input_paths:"
        echo "  - ['in/$2.v', 'in/$2.v.boxes']"
        echo "  - ['in/mutant_net.v', 'in/$2.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: $(quote_list "${libs[@]}")"
        echo "registers: paired"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: $1.json"
        echo "log_file: $1_eqcheck.log"
        echo "trace_vcd: $1.vcd"
    } > "$1.yaml"
}

# $1 job name; prints the verdict line and returns eqcheck's exit
run_job() {
    local status=0
    timeout $((budget + 60)) eqcheck --config "$1.yaml" > "$1.log" 2>&1 || status=$?
    grep -h 'Verdict:' "$1.log" | sed "s/^.*\] /$1: /" | tail -1
    return $status
}

# ================================================================
# Proofs
# ================================================================

# The netlist must first match its own RTL, so that a difference below
# is the mutation's and not the synthesis's
write_job synthesis mutant
status=0
run_job synthesis || status=$?
if [ "$status" -ne 0 ]; then
    fail "the mutant's netlist is not proved against its own RTL, eqcheck exit $status, log $folder/synthesis.log"
fi

write_job mutant original
status=0
run_job mutant || status=$?
case $status in
    0) echo "$check: PASS, $top mutant equals the original at its ports, register by register" ;;
    1) fail "not equivalent, the mutant differs from the original, eqcheck exit 1, log $folder/mutant.log" ;;
    124) fail "no answer within $budget s, log $folder/mutant.log" ;;
    *) fail "no verdict, eqcheck exit $status, log $folder/mutant.log" ;;
esac
