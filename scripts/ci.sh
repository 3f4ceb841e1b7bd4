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
run_check() {
    local name=$1
    local expect=$2
    shift 2
    local log=$LOG_DIR/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    local elapsed=$((SECONDS - start))
    if [ $status -eq 0 ] && { [ -z "$expect" ] || grep -Eq "$expect" "$log"; }; then
        echo "   pass ($elapsed s)"
        passed=$((passed + 1))
    else
        echo "   FAIL (exit $status, $elapsed s); last lines of $log:"
        tail -25 "$log" | sed 's/^/   | /'
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
SIGNOFF_ONLY=${SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}

run_check signoff-function "SIGNOFF (PASS|OPEN|PARTIAL)" \
    signoff run signoff/ddrc.toml --only "$SIGNOFF_ONLY" -j "$SIGNOFF_JOBS" --out build/signoff/ci
run_check flow-to-placement "" make ci-flow
run_check equivalence "" make equivalence
run_check early-signoff "SIGNOFF (PASS|OPEN|PARTIAL)" make early
run_check floorplan-targets "" make check-floorplan
run_check own-checks "" make check-scan-placed check-xstate-rtl check-xstate-synth check-phase-synth

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
if [ $failed -ne 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
