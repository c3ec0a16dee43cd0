#!/usr/bin/env bash
# Landing checks, one line a step and a count at the end
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one step, log it, and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
    grep -h "^SIGNOFF " "$log" | tail -n 1 | sed 's/^/   /' || true
}

step lock signoff lock
step function-bg make signoff-function-bg FUNCTION_CHECKS="${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}"
step function-top make signoff-function-top FUNCTION_CHECKS="${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}"
step place-bg make place-bg
step equiv-bg make equiv-bg
step early-bg make early-bg-placed
step early-top make early-top
step place-top make place-top
step check-floorplan make check-floorplan

echo
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
