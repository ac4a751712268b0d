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

source scripts/steps.sh

# A command that runs beside the others, with its log and exit status
background() {
    local name=$1
    shift
    ( "$@" > "$LOGS/$name.log" 2>&1; echo $? > "$LOGS/$name.rc" ) &
}

# Its verdict, once it has ended
collect() {
    local name=$1
    wait "$2"
    if [ "$(cat "$LOGS/$name.rc" 2>/dev/null)" = "0" ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name, last lines of $LOGS/$name.log:"
        tail -15 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# Mutants take longest, so they run beside the flow.
background mutants signoff run signoff/clct.toml --only mutants -j "$JOBS" --out build/signoff/ci_mutants
mutants_job=$!

step model        python3 -m pytest -q model/test_model.py
step bench        signoff run signoff/clct.toml --only lock,design,bench -j "$JOBS" --out build/signoff/ci_bench
step coverage     signoff run signoff/clct.toml --only coverage -j "$JOBS" --out build/signoff/ci_coverage
step sector_coverage signoff run signoff/clct_sector.toml --only coverage -j "$JOBS" --out build/signoff/ci_sector_coverage
step sector_place make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-legal
step sector_stage make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-verify
step sector_plan  make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-check
step sector_equiv make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-equiv clct_sector-equiv-selftest
step sector_scan  make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-scan clct_sector-scan-selftest
step sector_early make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct_sector-early
step route_gate   make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" route-gate-selftest
step top_synth    make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" clct-synth
step top_early    signoff run signoff/clct.toml --early build/clct/synth/clct.v --out build/clct/early_synth
step xreset       make xreset xreset-selftest
step power_proofs make power-proofs power-proof-selftest

collect mutants "$mutants_job"

steps_summary
