#!/bin/sh
# Model-check the Murphi models with rumur
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

if ! command -v rumur >/dev/null 2>&1; then
    apt-get update -qq
    apt-get install -y -qq rumur
fi
mkdir -p "$out"

passed=0
failed=0
for model in agg_messages bank_pipeline; do
    rumur --quiet --colour off --threads "$threads" \
        --output "$out/$model.c" "$root/model/murphi/$model.m"
    cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

    start=$(date +%s)
    status=0
    timeout "$limit" "$out/$model" >"$out/$model.log" 2>&1 || status=$?
    seconds=$(($(date +%s) - start))

    if [ "$status" -eq 124 ]; then
        echo "$model: timed out after $limit s"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
        echo "$model: error, trace in $out/$model.log"
        grep -A 2 "error trace for the error" "$out/$model.log" || true
        failed=$((failed + 1))
    else
        states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$model.log")
        echo "$model: no error, $states states, $seconds s"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
