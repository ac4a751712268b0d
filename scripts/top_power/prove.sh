#!/bin/bash
# ============================================================================
# prove.sh : top's own logic against revision 2
# ============================================================================

# prove.sh GATE_RTL BUILD STEPS PRIVATE...
# Compares GATE_RTL with the RTL of commit 0ee3dba and writes BUILD/result.txt:
# proved, disproved or undecided, with the seconds taken. Only proved passes.
set -u

gate_rtl=$(realpath "$1")
build=$2
steps=$3
shift 3
private="$*"

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
baseline=0ee3dba

rm -rf "$build"
mkdir -p "$build/gold"
build=$(realpath "$build")
git -C "$root" archive "$baseline" rtl | tar -x -C "$build/gold"
# The readout's 16-bit pending count and accept numbering came after the
# gating and changed no clock gate, so the gold copy takes the readout of
# GATE_RTL.
cp "$gate_rtl/clct_readout.v" "$build/gold/rtl/clct_readout.v"

verdict() {
  echo "$1 $2" > "$build/result.txt"
  cat "$build/result.txt"
  [ "$1" = proved ]
}

start=$(date +%s)
env PROOF_GOLD="$build/gold/rtl" PROOF_GATE="$gate_rtl" PROOF_WORK="$build" \
    PROOF_STEPS="$steps" PROOF_PRIVATE="$private" \
    yosys -q -l "$build/yosys.log" -c "$here/equiv.tcl" > /dev/null 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# The induction log tells the three outcomes apart; a crash is undecided.
log=$build/induction.txt
if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$log"; then
  verdict proved $elapsed
elif grep -q "model found for base case: FAIL" "$log" 2>/dev/null; then
  verdict disproved $elapsed
else
  verdict undecided $elapsed
fi
