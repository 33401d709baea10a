#!/usr/bin/env bash
# Simulator call of the project's checks
set -euo pipefail

top=""
threads=1
extra=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --activity) extra+=(--activity "$2"); shift 2 ;;
        --activity-scope) extra+=(--activity-scope "$2"); shift 2 ;;
        --activity-from-ps) extra+=(--activity-from "$2"); shift 2 ;;
        --known-start) extra+=(-initreg random:"$2" --x-initial 0); shift 2 ;;
        --define) extra+=(+define+"$2"); shift 2 ;;
        *) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ $# -eq 0 ] || [ -z "$top" ]; then
    echo "usage: simulate.sh --top TOP [options] -- FILES [+PLUSARGS]" >&2
    exit 2
fi
shift

# Compile and run at once in four states, with the cells' timing blocks left out. A known start
# draws the cells' flops at random and clears every register of the source, so that no net stays
# unknown through a run whose activity is read.
exec ${SIM_EXE:-poppy} sim -nospecify --timescale 1ns/1ps --threads "$threads" --top "$top" "${extra[@]}" "$@"
