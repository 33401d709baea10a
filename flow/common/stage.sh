#!/usr/bin/env bash
# Stage runner
set -euo pipefail

name=$1
flow_stage=$2
previous=$3
output=$4
variables=$5
shift 5
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
shift

# Stamp nothing under make -n, which runs this script but not the stage
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
    echo "stage $name: would be checked"
    exit 0
fi

stamps=$(dirname "$variables")
stamp=$stamps/$name.hash

# Hash the stage's inputs, chained to the stage before
previous_args=()
if [ "$previous" != "-" ]; then
    if [ ! -f "$stamps/$previous.hash" ]; then
        echo "stage $name: no stamp of stage $previous" >&2
        exit 1
    fi
    previous_args=(--previous "$stamps/$previous.hash")
fi
new=$(python3 flow/common/stage_hash.py --stage "$flow_stage" --variables "$variables" \
    "${previous_args[@]}" --files "${files[@]}" 2>"$stamps/$name.inputs")

# Keep the result of an unchanged stage
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ] && [ -f "$output" ]; then
    echo "stage $name: inputs unchanged, keeping $output"
    exit 0
fi

# Run the stage and stamp it only once it has succeeded
echo "stage $name: running"
rm -f "$stamp"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
    echo "stage $name: $output was not written" >&2
    exit 1
fi
echo "$new" >"$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
