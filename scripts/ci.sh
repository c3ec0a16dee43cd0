#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci
checks="${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"

# Report a finished step
report() {
    local name=$1 status=$2 seconds=$3
    local log=build/ci/$name.log
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "   PASS $name (${seconds} s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAIL $name (${seconds} s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
    grep -h "^SIGNOFF " "$log" | tail -n 1 | sed 's/^/   /' || true
}

# Run one step in the foreground
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    "$@" > "build/ci/$name.log" 2>&1
    report "$name" $? $((SECONDS - start))
}

# Start a background step
declare -A started
begin() {
    local name=$1
    shift
    echo "== $name (in the background): $*"
    started[$name]=$SECONDS
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

# Wait for a background step and report it
finish() {
    local name=$1
    while [ ! -f "build/ci/$name.status" ]; do
        sleep 5
    done
    report "$name" "$(cat "build/ci/$name.status")" $((SECONDS - ${started[$name]}))
}

# Check that the committed design descriptions are current
step designs bash -c 'make designs && git diff --exit-code -- designs'
step lock signoff lock

# Start the function checks
rm -f build/ci/*.status
begin function-top make signoff-function-top FUNCTION_CHECKS="$checks"
begin function-bg make signoff-function-bg FUNCTION_CHECKS="$checks"
begin function-top-4800 make signoff-function-top GRADE=4800 FUNCTION_CHECKS=lock,design,bench
begin function-bg-4800 make signoff-function-bg GRADE=4800 FUNCTION_CHECKS=lock,design,bench
begin function-top-eco1 make signoff-function-eco1 FUNCTION_CHECKS=lock,design,bench

# Run the flow through placement, with its checks
step place-bg make place-bg
step equiv-bg make equiv-bg
step early-bg make early-bg-placed
step early-top make early-top
# Place the top against the partition's placed views, since CI routes nothing
placed_views=build/dte_bank_group/abstract
step abstract-bg make abstract-bg
step place-top make place-top PARTITION_ABSTRACT=$placed_views
step check-floorplan make check-floorplan PARTITION_ABSTRACT=$placed_views

finish function-bg
finish function-top
finish function-bg-4800
finish function-top-4800
finish function-top-eco1

# Sum up
echo
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
