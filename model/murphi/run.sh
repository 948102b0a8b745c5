#!/bin/sh
# Check the protocol models; "run.sh seeded" checks that each seeded fault is caught
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MURPHI_BUILD:-$model_dir/../../build/murphi}
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
threads=4
time_limit=${MURPHI_TIME_LIMIT:-300}
mode=${1:-clean}

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur not found (Debian package rumur)" >&2
    exit 1
fi

# Model with its fault constant set, checked to the end or to the time limit
check() {
    name=$1
    fault=$2
    expect=$3
    run=${name}_fault$fault
    sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$model_dir/$name.m" > "$build_dir/$run.m"
    rumur --quiet --threads $threads --deadlock-detection stuttering \
        --output "$build_dir/$run.c" "$build_dir/$run.m"
    cc -std=c11 -O2 -mcx16 -o "$build_dir/$run" "$build_dir/$run.c" -lpthread

    status=0
    start=$(date +%s)
    timeout $time_limit "$build_dir/$run" > "$build_dir/$run.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build_dir/$run.log" | tail -n 1)

    if [ $status -eq 124 ]; then
        echo "$run: not finished in $time_limit s" >&2
        return 1
    fi
    if [ "$expect" = pass ]; then
        if [ $status -ne 0 ] || ! grep -q "No error found" "$build_dir/$run.log"; then
            echo "$run: FAIL after ${seconds} s, see $build_dir/$run.log" >&2
            grep -m 3 -E "failed|deadlock|not hit|error:" "$build_dir/$run.log" >&2 || true
            return 1
        fi
        echo "$run: pass, $states states, ${seconds} s"
    else
        if [ $status -ne 1 ] || ! grep -q -F "$expect" "$build_dir/$run.log"; then
            echo "$run: seeded fault not caught, see $build_dir/$run.log" >&2
            return 1
        fi
        echo "$run: caught \"$expect\" after $states states"
    fi
}

failed=0
case $mode in
    clean)
        check ctm_scheduler 0 pass || failed=1
        check ctm_messages 0 pass || failed=1
        ;;
    seeded)
        check ctm_scheduler 1 "bank read and written in one cycle" || failed=1
        check ctm_scheduler 2 "filled pulse kept a word of its cut packet" || failed=1
        check ctm_messages 1 "write to a bank that holds another tile" || failed=1
        ;;
    *)
        echo "usage: run.sh [clean|seeded]" >&2
        exit 2
        ;;
esac
exit $failed
