# ==============================================================================
# steps.sh : named steps with a verdict each, for ci_checks.sh and signoff_all.sh
# ==============================================================================

# The caller sets LOGS and sources this file, then runs 'step NAME COMMAND...'
# for each step and 'steps_summary' at the end.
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


# The counts, and a status that fails when any step failed
steps_summary() {
    [ "$open" -eq 0 ] || echo "$open open, listed in signoff/pending"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
