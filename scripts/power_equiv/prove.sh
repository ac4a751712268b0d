#!/bin/bash
# ============================================================================
# prove.sh : one sector RTL against revision 2
# ============================================================================

# prove.sh NAME RTL_DIR BUILD SECONDS
# Writes BUILD/NAME/result.txt with one line: NAME, verdict, seconds.
set -u

name=$1
gate_rtl=$(realpath "$2")
build=$3
seconds=$4

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$build/$name
result=$work/result.txt
reference=0ee3dba

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

verdict() {
  echo "$name $1 $2" > "$result"
  cat "$result"
}

# revision 2 from the history, the candidate from RTL_DIR
git -C "$root" archive "$reference" rtl | tar -x -C "$work/gold"
cp -r "$gate_rtl" "$work/gate/rtl"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
        "$root/designs/clct_sector.json")

start=$(date +%s)
if ! env TMPDIR=/tmp PROOF_GOLD="$work/gold" PROOF_GATE="$work/gate" PROOF_FILES="$files" PROOF_WORK="$work" \
     yosys -q -l "$work/miter.log" -c "$here/miter.tcl" > /dev/null 2>&1; then
  verdict undecided $(( $(date +%s) - start ))
  echo "miter failed, see $work/miter.log" >&2
  exit 1
fi

# Property directed reachability from the zero start: a pass holds for
# every input sequence of any length.
sed -e "s/@TIMEOUT@/$seconds/" "$here/proof.sby.in" > "$work/proof.sby"
(cd "$work" && timeout $(( seconds + 120 )) sby -f proof.sby > proof.log 2>&1)
status=$(awk '{print $1; exit}' "$work/proof/status" 2>/dev/null || echo ERROR)
elapsed=$(( $(date +%s) - start ))

case "$status" in
  PASS)
    verdict proved $elapsed
    ;;
  FAIL)
    cp "$work"/proof/engine_*/trace.vcd "$work/trace.vcd" 2>/dev/null
    verdict disproved $elapsed
    grep -h -m 1 "failed assertion" "$work/proof.log" || true
    echo "counterexample: $work/trace.vcd"
    ;;
  *)
    verdict undecided $elapsed
    grep -h -m 1 -i "timeout\|error" "$work/proof.log" || true
    ;;
esac
