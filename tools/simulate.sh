#!/bin/bash
# Usage: simulate.sh TOP SEED [SDF_INSTANCE SDF_FILE]   (in the folder that holds files.f)
# Four-state gate-level simulation for the scan shift and reset checks. With an SDF, delays are
# read at their typical value and timing checks are off, since the runs judge logic only.
set -euo pipefail
top=$1 seed=$2
command=(poppy sim -f files.f --top "$top" --seed "$seed")
if [ $# -ge 4 ]; then
    command+=(-notimingchecks -sdf "typ:$3=$4")
fi
exec "${command[@]}"
