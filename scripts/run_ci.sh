#!/usr/bin/env bash
# bash scripts/run_ci.sh LOG_DIR CORES:STEP,STEP.. ...
# runs the chains side by side and the steps of each chain in turn, keeps going after a failure, and
# exits non-zero if any step failed or never ran
logs=$1
shift
mkdir -p "$logs"

cores=()
steps=()
all_steps=""
for chain in "$@"; do
    case ${chain%%:*} in
        "$chain" | "" | *[!0-9]*) echo "run_ci: '$chain' is not CORES:STEP,STEP.."; exit 2 ;;
    esac
    cores+=("${chain%%:*}")
    steps+=("${chain#*:}")
    all_steps="$all_steps ${chain#*:}"
done
all_steps=${all_steps//,/ }

declare -A chain_of step_of start_of reported

# the chain's next step, in the background
start_next() {
    local chain=$1
    local rest=${steps[$chain]}
    local step=${rest%%,*}
    [ -n "$step" ] || return 0
    if [ "$step" = "$rest" ]; then steps[$chain]=""; else steps[$chain]=${rest#*,}; fi
    local count=${cores[$chain]}
    make --no-print-directory SYNTH_THREADS="$count" LAYOUT_THREADS="$count" EQUIV_THREADS="$count" \
        SIGNOFF_CORES="$count" "$step" < /dev/null > "$logs/$step.log" 2>&1 &
    chain_of[$!]=$chain
    step_of[$!]=$step
    start_of[$!]=$SECONDS
}

# steps in the background ignore an interrupt, so it reaches them as a termination
trap 'kill "${!step_of[@]}" 2> /dev/null; exit 130' INT TERM

for chain in "${!steps[@]}"; do
    start_next "$chain"
done

passed=0
failed=0
while [ "${#step_of[@]}" -gt 0 ]; do
    wait -n -p job
    status=$?
    [ -n "$job" ] || break
    step=${step_of[$job]}
    seconds=$((SECONDS - start_of[$job]))
    reported[$step]=1
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $step ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL $step ($seconds s), last lines of $logs/$step.log:"
        tail -n 25 "$logs/$step.log"
    fi
    chain=${chain_of[$job]}
    unset "chain_of[$job]" "step_of[$job]" "start_of[$job]"
    start_next "$chain"
done

for step in $all_steps; do
    if [ -z "${reported[$step]}" ]; then
        failed=$((failed + 1))
        echo "FAIL $step, no result"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
