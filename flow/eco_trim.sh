#!/usr/bin/env bash
# Threshold trim round on a rerouted cbf, one OpenROAD session a step (flow/eco_trim.tcl)
# Usage: eco_trim.sh BUILD SDC ROUND INPUT SPEF, with the targets in CBF_TRIM_SETUP (SS) and
# CBF_TRIM_HOLD (FF), in ps. SPEF is the extraction of INPUT's wiring. The round's files are
# named BUILD/ROUND_*, and BUILD/ROUND.odb is INPUT with the swaps.
set -euo pipefail
build=$1
round=$3
export CBF_BUILD=$build CBF_SDC=$2 CBF_ECO_ROUND=$round CBF_TRIM_DB=$4 CBF_TRIM_SPEF=$5

step() {
  local name=$1 corner=$2
  local log=$build/${round}_${name}_${corner}.log
  CBF_TRIM_STEP=${name%_*} CBF_TRIM_CORNER=$corner openroad -exit -no_init -no_splash -threads 1 -log "$log" \
    flow/eco_trim.tcl > /dev/null || { tail -20 "$log"; exit 1; }
  grep '^eco:' "$log"
}

rm -f "$build/${round}"_{swaps,blocked,protected}.txt
# Hold, setup, and each once more: a cell that the setup step speeds can take a hold path
# below the target, and a cell slowed in the second hold step is checked for setup.
step hold_1 FF
step setup_1 SS
step hold_2 FF
step setup_2 SS
step report_1 FF
step report_1 SS
CBF_SWAPS_DB=$4 CBF_SWAPS_FILE=$build/${round}_swaps.txt CBF_SWAPS_OUT=$build/$round.odb \
  openroad -exit -no_init -no_splash -threads 1 -log "$build/${round}_apply.log" flow/eco_swaps_apply.tcl > /dev/null \
  || { tail -20 "$build/${round}_apply.log"; exit 1; }
grep '^eco:' "$build/${round}_apply.log"
