#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : ring writer wrap testbench against its known misses
# ============================================================================
set -u

# Exit 0 when the missing cases are exactly the listed ones, 1 when they
# differ, 2 when the run cannot be judged
rtl=$1
work=$2
here=$(dirname "$0")
known=$here/known_misses.txt
log=$work/run.log

command -v verilator > /dev/null || { echo "ring writer bench: verilator not found"; exit 2; }
[ -f "$known" ] || { echo "ring writer bench: $known is missing"; exit 2; }
rm -rf "$work" && mkdir -p "$work"

# Build and run
timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module caf_ring_writer_tb -Mdir "$work/obj" -o caf_ring_writer_tb \
    "$here/caf_ring_writer_tb.sv" "$rtl/caf_ring_writer.sv" > "$work/build.log" 2>&1 \
    || { echo "ring writer bench: build failed, see $work/build.log"; exit 2; }
timeout 60 "$work/obj/caf_ring_writer_tb" +verilator+quiet > "$log" 2>&1
status=$?
[ $status -eq 0 ] || { echo "ring writer bench: run ended with exit $status, see $log"; exit 2; }

# Every line is a case, the verdict or the simulator's closing notice
unparsed=$(grep -v -E '^case [a-z0-9_]+ (PASS|MISS: .+)$|^verdict (PASS|MISS) [0-9]+ of [0-9]+ cases$|^- .*: Verilog \$finish$' "$log")
if [ -n "$unparsed" ]; then
    echo "ring writer bench: unparsed lines in $log:"
    echo "$unparsed" | head -n 5
    exit 2
fi
if ! tail -n 2 "$log" | head -n 1 | grep -q '^verdict ' || ! tail -n 1 "$log" | grep -q 'Verilog \$finish$'; then
    echo "ring writer bench: $log does not end with the verdict"
    exit 2
fi

# Counts
cases=$(grep -c '^case ' "$log")
missed=$(grep -c '^case .* MISS: ' "$log")
verdict=$(grep '^verdict ' "$log")
if [ "$cases" -eq 0 ] || [ "$(echo "$verdict" | wc -l)" -ne 1 ] \
   || [ "$verdict" != "verdict $([ "$missed" -eq 0 ] && echo PASS || echo MISS) $([ "$missed" -eq 0 ] && echo "$cases" || echo "$missed") of $cases cases" ]; then
    echo "ring writer bench: '$verdict' does not match $cases cases with $missed misses"
    exit 2
fi
if [ -n "$(grep '^case ' "$log" | awk '{print $2}' | sort | uniq -d)" ]; then
    echo "ring writer bench: a case name appears twice in $log"
    exit 2
fi

# Misses against the list
missing=$(grep '^case .* MISS: ' "$log" | awk '{print $2}' | sort)
listed=$(grep -v -E '^[[:space:]]*(#|$)' "$known" | awk '{print $1}' | sort)
for name in $listed; do
    grep -q "^case $name " "$log" || { echo "ring writer bench: listed case $name was not run"; exit 1; }
done
if [ "$missing" = "$listed" ]; then
    echo "ring writer bench: $cases cases, $((cases - missed)) pass, $missed known misses"
    grep -v -E '^[[:space:]]*(#|$)' "$known" | while read -r name reason; do
        echo "ring writer bench: known miss $name: $reason"
    done
    exit 0
fi
comm -13 <(echo "$listed") <(echo "$missing") | sed '/^$/d; s/^/ring writer bench: new miss /'
comm -23 <(echo "$listed") <(echo "$missing") | sed '/^$/d; s/^/ring writer bench: listed miss now passes /'
grep '^case .* MISS: ' "$log" | cut -c1-300
exit 1
