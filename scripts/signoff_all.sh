#!/usr/bin/env bash
# ==============================================================================
# signoff_all.sh : every level from the sources to GDS, its sign-off, and the
# project's own checks
# ==============================================================================

# The partition is built and signed off first, since the top merges its
# hand-off set and the top's levels check reads its verdict. The partition's
# route gate is run again on its global route with bad inputs. The own checks
# follow on the final netlists and layouts: floorplan, equivalence, scan
# shift, four-state reset, the proofs of the partition's surviving mutants
# and of its clock gating, the cells of the top's hold repair, flat timing,
# the clock skew, the partition budgets against flat timing and the
# cross-level figures. A step whose miss
# stands in signoff/pending under its name is reported as open.

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
CORES=${CORES:-8}
LOGS=build/signoff_all
mkdir -p "$LOGS"

source scripts/steps.sh

flow() {
    make FLOW_CORES="$CORES" TOOL_THREADS="$CORES" "$@"
}

# The partition's route gate names every gcell edge left over the adjusted
# capacity as a miss; the step fails on such a line or a missing log.
no_overflow() {
    local log=build/$1/route_gate.log
    grep "gcell edges over the adjusted capacity" "$log" && ! grep -q "^route_gate: MISS" "$log"
}

# The verdict line of a sign-off run, after its step
verdict() {
    grep -h "^SIGNOFF" "$LOGS/$1.log" | tail -1 | sed 's/^/      /'
}

step sector_build   flow clct_sector-handoff
step sector_global_route_overflow no_overflow clct_sector
step route_gate     flow route-gate-selftest
step sector_signoff signoff run signoff/clct_sector.toml -j "$JOBS" --record --out build/signoff/clct_sector
verdict sector_signoff
step top_build      flow clct-handoff
step top_signoff    signoff run signoff/clct.toml -j "$JOBS" --record --out build/signoff/clct
verdict top_signoff

step floorplan      flow clct_sector-check clct-check
step equiv          flow EQUIV_STAGE=final clct_sector-equiv clct_sector-equiv-selftest \
                         clct-equiv clct-equiv-selftest
step scan           flow SCAN_STAGE=final clct_sector-scan clct_sector-scan-selftest \
                         clct-scan clct-scan-selftest
step xreset         flow xreset xreset-selftest
step mutant_proofs  flow mutant-proofs mutant-proof-selftest
step power_proofs   flow power-proofs power-proof-selftest
step hold_cells     flow hold-cells hold-cells-selftest
step flat_timing    flow flat-timing flat-timing-selftest
step clock_skew     flow clock-skew clock-skew-selftest
step budgets        flow partition-budgets partition-budgets-selftest
step level_checks   flow level-checks level-checks-selftest

steps_summary
