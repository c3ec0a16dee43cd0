#!/usr/bin/env bash
# Every testbench run on the RTL from random starts at given core periods, side by side.
# Usage: bench_starts.sh BENCH OUTDIR JOBS "RUNS" "PERIODS" "SEEDS"
# BENCH is the Verilator bench that `make bench` builds. A random start N is
# +verilator+rand+reset+2 +verilator+seed+N, as in sign-off's gate-level runs.
# Writes OUTDIR/results.csv (run, period_ns, seed, result, seconds, command,
# first error) and exits 1 when any run failed or could not run.
set -u
bench=$1 out=$2 jobs=$3 runs=$4 periods=$5 seeds=$6

if [ ! -x "$bench" ]; then
    echo "bench_starts: no bench at $bench" >&2
    exit 1
fi
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log "$out/results.csv"

# One run: its log, then PASS only on a last BENCH PASS with no failure line
one() {
    local test=$1 period=$2 seed=$3
    local log="$out/logs/$test.p$period.seed$seed.log"
    local command="$bench +test=$test +period_ns=$period +verilator+rand+reset+2 +verilator+seed+$seed"
    local start end result first
    start=$(date +%s.%N)
    timeout 600 $command > "$log" 2>&1
    end=$(date +%s.%N)
    last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|^ERROR' "$log"; then
        result=PASS
        first=""
    else
        result=FAIL
        first=$(grep -m 1 -E '%Error|^ERROR|BENCH FAIL' "$log" | tr -d '"' | cut -c1-200)
        [ -n "$first" ] || first="no BENCH line"
    fi
    printf '%s,%s,%s,%s,%.1f,"%s","%s"\n' "$test" "$period" "$seed" "$result" \
        "$(echo "$end - $start" | bc)" "$command" "$first" > "$log.row"
}
export -f one
export bench out

for period in $periods; do
    for seed in $seeds; do
        for test in $runs; do
            echo "$test $period $seed"
        done
    done
done | xargs -P "$jobs" -n 3 bash -c 'one "$0" "$1" "$2"'

echo "run,period_ns,seed,result,seconds,command,first_error" > "$out/results.csv"
expected=0
for period in $periods; do
    for seed in $seeds; do
        for test in $runs; do
            expected=$((expected + 1))
            row="$out/logs/$test.p$period.seed$seed.log.row"
            if [ -f "$row" ]; then
                cat "$row" >> "$out/results.csv"
            else
                echo "$test,$period,$seed,FAIL,0,,\"no result\"" >> "$out/results.csv"
            fi
        done
    done
done
passed=$(grep -c ',PASS,' "$out/results.csv")
failed=$((expected - passed))
echo "bench starts: $expected runs, $passed passed, $failed failed"
grep ',FAIL,' "$out/results.csv" | cut -d, -f1-4
[ "$failed" -eq 0 ]
