#!/bin/bash
# One four-state simulator run: simulate.sh FILE_LIST TOP SEED rtl|gates
# Exits non-zero on $error, $fatal or a failed assertion. Gate runs start from X with the
# kit's cell models, whose timing checks are switched off. SIM_TIMESCALE in the environment
# (unit/precision) applies to files that declare no time scale.
set -eu

files=$1
top=$2
seed=$3
view=$4

options=()
if [ "$view" = gates ]; then
  options+=(-nospecify)
fi
if [ -n "${SIM_TIMESCALE:-}" ]; then
  options+=(--timescale "$SIM_TIMESCALE")
fi

exec "${SIMULATOR_EXE:-poppy}" sim --threads 1 -f "$files" --top "$top" --seed "$seed" "${options[@]}"
