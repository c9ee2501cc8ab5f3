#!/bin/bash
# A bench in the simulator: simulate.sh [--cells] LOG FILELIST TOP [+PLUSARG ...]
set -uo pipefail

options=(--seed 1 --threads "${THREADS:-4}" --timescale 1ns/1ps)
if [ "${1:-}" = "--cells" ]; then
    # The kit's cell models carry zero delays and checks in specify blocks
    options+=(-nospecify)
    shift
fi
log=$1
list=$2
top=$3
shift 3

if [ ! -s "$list" ]; then
    echo "simulate: file list $list is missing or empty"
    exit 1
fi
while read -r file; do
    if [ -n "$file" ] && [ ! -f "$file" ]; then
        echo "simulate: $file of $list is missing"
        exit 1
    fi
done < "$list"

status=0
timeout "${SIM_TIMEOUT:-3600}" poppy sim "${options[@]}" -f "$list" --top "$top" "$@" > "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "simulate: $top timed out after ${SIM_TIMEOUT:-3600} s, see $log"
fi
exit "$status"
