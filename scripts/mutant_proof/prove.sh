#!/bin/bash
# ============================================================================
# prove.sh : one sector mutant against the frozen RTL
# ============================================================================

# prove.sh NAME PATCH BUILD SECONDS SCAN_FREE
# Writes BUILD/NAME/result.txt with one line: NAME, verdict, seconds.
set -u

name=$1
patch_file=$(realpath "$2")
build=$3
seconds=$4
scan_free=$5

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$build/$name
result=$work/result.txt

rm -rf "$work"
mkdir -p "$work/gold" "$work/mutant"

verdict() {
  echo "$name $1 $2" > "$result"
  cat "$result"
}

# ----------------------------------------------------------------------------
# Copies of the RTL
# ----------------------------------------------------------------------------

cp -r "$root/rtl" "$work/gold/"
cp -r "$root/rtl" "$work/mutant/"
if ! (cd "$work/mutant" && patch -p1 --quiet < "$patch_file"); then
  verdict undecided 0
  echo "patch $patch_file does not apply" >&2
  exit 1
fi
if diff -rq "$work/gold/rtl" "$work/mutant/rtl" > /dev/null; then
  verdict undecided 0
  echo "patch $patch_file changes nothing" >&2
  exit 1
fi

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
        "$root/designs/clct_sector.json")

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

start=$(date +%s)
if ! env TMPDIR=/tmp PROOF_GOLD="$work/gold" PROOF_MUTANT="$work/mutant" PROOF_FILES="$files" \
     PROOF_SCAN_FREE="$scan_free" PROOF_RESET_STEPS="${PROOF_RESET_STEPS:-3}" PROOF_START="${PROOF_START:-zero}" PROOF_MODEL="$work/model.il" \
     yosys -q -l "$work/miter.log" -c "$here/miter.tcl" > /dev/null 2>&1; then
  verdict undecided $(( $(date +%s) - start ))
  echo "miter failed, see $work/miter.log" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# run_sby TASK MODE DEPTH SECONDS: the status word of the task, or ERROR
run_sby() {
  sed -e "s/@MODE@/$2/" -e "s/@DEPTH@/$3/" -e "s/@TIMEOUT@/$4/" "$here/proof.sby.in" > "$work/$1.sby"
  (cd "$work" && timeout $(( $4 + 120 )) sby -f "$1.sby" > "$1.log" 2>&1)
  awk '{print $1; exit}' "$work/$1/status" 2>/dev/null || echo ERROR
}

# k-induction over 12 cycles with its base case from reset. Only when the
# induction step fails does a bounded run from reset look further for a
# counterexample, since the first segment leaves the partition about 20
# cycles after the reset.
induction_depth=${PROOF_DEPTH:-12}
search_depth=${PROOF_SEARCH_DEPTH:-28}
status=$(run_sby induction prove "$induction_depth" "$seconds")
if [ "$status" = UNKNOWN ]; then
  left=$(( seconds - ($(date +%s) - start) ))
  if [ $left -gt 60 ]; then
    status=$(run_sby search bmc "$search_depth" "$left")
    [ "$status" = PASS ] && status=UNKNOWN
  fi
fi
elapsed=$(( $(date +%s) - start ))

case "$status" in
  PASS)
    verdict proved $elapsed
    ;;
  FAIL)
    trace=$(ls "$work"/induction/engine_*/trace.vcd "$work"/search/engine_*/trace.vcd 2>/dev/null | head -1)
    verdict disproved $elapsed
    grep -h -m 1 "Assert failed" "$work"/induction.log "$work"/search.log 2>/dev/null || true
    echo "counterexample: ${trace:-none written}"
    ;;
  *)
    verdict undecided $elapsed
    grep -h -m 1 -i "timeout\|error\|induction failed" "$work"/induction.log "$work"/search.log 2>/dev/null || true
    ;;
esac
