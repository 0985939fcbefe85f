#!/bin/bash
set -uo pipefail
work=$1
top=$2

poppy sim -f "$work/files.f" --top "$top" --seed 1 -nospecify --threads 1 --build-threads 1 > "$work/sim.log" 2>&1
