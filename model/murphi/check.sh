#!/bin/sh
# Murphi model checks

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"
failures=0

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
        exit 1
    fi
done

# Check one model. Arguments: name, source, expected outcome (pass or fail),
# then sed expressions that make the variant from the source.
check() {
    name=$1
    source=$2
    expect=$3
    shift 3
    model=$build/$name.m
    cp "$source" "$model"
    for edit in "$@"; do
        sed -i "$edit" "$model"
    done
    echo "$name: generating and compiling the verifier"
    if ! rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$model" \
        || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "FAIL $name: the verifier did not build"
        failures=$((failures + 1))
        return
    fi

    echo "$name: checking (limit $limit s)"
    start=$(date +%s)
    timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
    code=$?
    seconds=$(($(date +%s) - start))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$build/$name.log" | tail -n 1)
    uncovered=$(grep -c 'not hit' "$build/$name.log")
    problem=$(grep -A 2 'error trace for' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')

    if [ "$code" -eq 124 ]; then
        echo "FAIL $name: ran past $limit s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$code" -eq 0 ] && grep -q 'No error found' "$build/$name.log" && [ "$uncovered" -eq 0 ]; then
            echo "pass $name: ${states:-?} states in $seconds s, every cover hit"
        else
            echo "FAIL $name: ${problem:-$uncovered covers not hit} (${states:-?} states, log $build/$name.log)"
            failures=$((failures + 1))
        fi
    else
        if [ "$code" -ne 0 ] && [ -n "$problem" ]; then
            echo "pass $name: fails as it must, with: $problem"
        else
            echo "FAIL $name: the check missed a known fault (log $build/$name.log)"
            failures=$((failures + 1))
        fi
    fi
}

# check both models at their planned size
check link "$here/link.m" pass
check pipeline "$here/pipeline.m" pass
check pipeline_list "$here/pipeline.m" pass 's/^  LIST_DEPTH: 1;/  LIST_DEPTH: 2;/' 's/^  LIST_RESERVE: 1;/  LIST_RESERVE: 2;/'

# check that each check fails on a known fault
check link_reset_alone "$here/link.m" fail 's/^  LINK_RESET_ALONE: false;/  LINK_RESET_ALONE: true;/'
check link_late_duplicate "$here/link.m" fail 's/^  LATE_DUPLICATE: false;/  LATE_DUPLICATE: true;/'
check link_request_in_flight "$here/link.m" fail 's/^  DRAINED_REQUEST_PATH: true;/  DRAINED_REQUEST_PATH: false;/'
check pipeline_no_bypass "$here/pipeline.m" fail 's/^  BYPASS: true;/  BYPASS: false;/'
check pipeline_late_credit "$here/pipeline.m" fail 's/^  RESERVE_CREDIT: true;/  RESERVE_CREDIT: false;/'
check pipeline_parked_bit_kept "$here/pipeline.m" fail 's/^  CLEAR_PARKED: true;/  CLEAR_PARKED: false;/'
check pipeline_first_bit_kept "$here/pipeline.m" fail 's/^  CLEAR_FIRST: true;/  CLEAR_FIRST: false;/'

if [ "$failures" -eq 0 ]; then
    echo "model checks: pass"
    exit 0
fi
echo "model checks: FAIL ($failures)"
exit 1
