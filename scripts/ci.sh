#!/usr/bin/env bash
# =============================================================================
# ci.sh  landing checks of the ddrc block
# =============================================================================
set -u

cd "$(dirname "$0")/.."
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failed_names=()

# -----------------------------------------------------------------------------
# One check: its command, its log, and the line that must close the log
# -----------------------------------------------------------------------------
judge_check() {
    local name=$1
    local expect=$2
    local status=$3
    local elapsed=$4
    local log=$LOG_DIR/$name.log
    if [ "$status" -eq 0 ] && { [ -z "$expect" ] || grep -Eq "$expect" "$log"; }; then
        echo "== $name: pass ($elapsed s)"
        passed=$((passed + 1))
    else
        echo "== $name: FAIL (exit $status, $elapsed s); last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
}

run_check() {
    local name=$1
    local expect=$2
    shift 2
    local start=$SECONDS
    echo "== $name: $*"
    "$@" > "$LOG_DIR/$name.log" 2>&1
    judge_check "$name" "$expect" $? $((SECONDS - start))
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The sign-off function checks run beside the flow checks. Their jobs and the
# flow's threads together fill the 15 cores without oversubscribing them.
SIGNOFF_ONLY=${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-10}
FLOW_THREADS=${FLOW_THREADS:-4}

# The configuration reads the patched bench copies.
run_check eco-source "" make --no-print-directory eco-source

echo "== signoff-function: signoff run signoff/ddrc.toml --only $SIGNOFF_ONLY -j $SIGNOFF_JOBS (in the background)"
function_start=$SECONDS
signoff run signoff/ddrc.toml --only "$SIGNOFF_ONLY" -j "$SIGNOFF_JOBS" --out build/signoff/ci \
    > "$LOG_DIR/signoff-function.log" 2>&1 &
function_pid=$!

run_check flow-to-placement "" make ci-flow NUM_CORES="$FLOW_THREADS"
run_check equivalence "" make equivalence EQ_THREADS="$FLOW_THREADS"
run_check early-signoff "SIGNOFF (PASS|OPEN|PARTIAL)" make early NUM_CORES="$FLOW_THREADS"
run_check floorplan-targets "" make check-floorplan NUM_CORES="$FLOW_THREADS"
run_check own-checks "" make check-scan-placed check-xstate-rtl check-xstate-synth check-phase-synth
run_check grade-3733-constraints "PATH CLASSES TEST PASS" make grade-3733-sdc-check grade-3733-sdc-test grade-3733-source pin-placement-test path-classes-test
run_check views-scripts "GDS SAME TEST PASS" make port-gaps-test gds-same-test
run_check grade-3733-signoff "SIGNOFF (PASS|OPEN|PARTIAL)" \
    signoff run signoff/ddrc_3733.toml --only lock,design --out build/signoff/ci-3733

wait $function_pid
judge_check signoff-function "SIGNOFF (PASS|OPEN|PARTIAL)" $? $((SECONDS - function_start))

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
if [ $failed -ne 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
