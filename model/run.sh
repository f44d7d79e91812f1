#!/usr/bin/env bash
# ---------------------------------------------------------------------
# run.sh  Generate, compile and check the Murphi models
# ---------------------------------------------------------------------

set -euo pipefail

model_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$(dirname "$model_dir")/build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=${THREADS:-4}
mkdir -p "$build_dir"

# Errored variant of the message model
overrun_model=$build_dir/miss_overrun.m
sed 's/^\([[:space:]]*OVERRUN_CASES[[:space:]]*:[[:space:]]*\)false;/\1true;/' \
    "$model_dir/miss_protocol.m" >"$overrun_model"
if ! grep -q "OVERRUN_CASES *: *true;" "$overrun_model"; then
    echo "miss_overrun: FAIL, OVERRUN_CASES not found in miss_protocol.m"
    exit 1
fi

if [ $# -gt 0 ]; then
    models=("$@")
else
    models=("$model_dir/miss_protocol.m" "$overrun_model" "$model_dir/header_pipeline.m")
fi

failed=0
summary=()

for model in "${models[@]}"; do
    name=$(basename "$model" .m)
    source_c=$build_dir/$name.c
    verifier=$build_dir/$name
    log=$build_dir/$name.log

    echo "== $name"

    # Generate and compile
    rumur --threads "$threads" --deadlock-detection stuttering \
          --counterexample-trace diff --colour off --pack-state off \
          --output "$source_c" "$model"
    cc -O2 -mcx16 -o "$verifier" "$source_c" -lpthread

    # Check, limited to five minutes
    start=$(date +%s)
    status=0
    timeout "$time_limit" "$verifier" >"$log" 2>&1 || status=$?
    elapsed=$(( $(date +%s) - start ))

    # Result
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)

    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL, no result within $time_limit s"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
        grep -A 2 "error trace for" "$log" | sed -n 3p || true
        grep "not hit" "$log" || true
        echo "$name: FAIL, trace in $log"
        failed=1
    else
        echo "$name: pass, ${states:-no state count}, $elapsed s"
    fi
    summary+=("$(printf '%-18s %-40s %4d s' "$name" "${states:-?}" "$elapsed")")
done

echo
printf '%s\n' "${summary[@]}"
exit $failed
