#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh : checks of every landing
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-6}
CORES=${CORES:-8}
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
open=0
failures=()

# One step: its name, then the command. The log keeps all it printed.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    elif listed "$name"; then
        open=$((open + 1))
        echo "OPEN  $name ($((SECONDS - started)) s), listed in signoff/pending, last lines of $LOGS/$name.log:"
        tail -15 "$LOGS/$name.log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
        tail -15 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# A step of our own whose miss stands in signoff/pending under its name is
# reported as open, as the sign-off command reports its own listed misses.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Mutants take longest, so they run beside the flow.
( signoff run signoff/clct.toml --only mutants -j "$JOBS" --out build/signoff/ci_mutants \
      > "$LOGS/mutants.log" 2>&1; echo $? > "$LOGS/mutants.rc" ) &
mutants_job=$!

step model        python3 -m pytest -q model/test_model.py
step bench        signoff run signoff/clct.toml --only lock,design,bench -j "$JOBS" --out build/signoff/ci_bench
step sector_place make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-legal
step sector_stage make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-verify
step sector_plan  make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-check
step sector_equiv make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-equiv clct_sector-equiv-selftest
step sector_scan  make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-scan clct_sector-scan-selftest
step sector_early make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-early
step top_synth    make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct-synth
step top_early    signoff run signoff/clct.toml --early build/clct/synth/clct.v --out build/clct/early_synth
step xreset       make xreset xreset-selftest

wait "$mutants_job"
if [ "$(cat "$LOGS/mutants.rc" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS  mutants"
else
    failed=$((failed + 1))
    failures+=("mutants")
    echo "FAIL  mutants, last lines of $LOGS/mutants.log:"
    tail -15 "$LOGS/mutants.log" | sed 's/^/      /'
fi

[ "$open" -eq 0 ] || echo "$open open, listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
