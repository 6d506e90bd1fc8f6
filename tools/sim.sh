#!/bin/bash
# Four-state simulation for the checks: tools/sim.sh FILE_LIST TOP [+plusargs]
set -euo pipefail

files=$1
top=$2
shift 2

# Specify blocks stay off: the kit's timing checks have zero limits and would turn every flop to x.
# One thread: on the engine with its lanes, four threads ran many times slower than one
exec poppy sim -f "$files" --top "$top" --seed "${SIM_SEED:-1}" --threads 1 --build-threads 1 -nospecify "$@"
