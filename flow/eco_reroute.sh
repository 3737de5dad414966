#!/usr/bin/env bash
# One ECO round with rerouting on a routed cbf, one OpenROAD session a step
# Usage: eco_reroute.sh BUILD SDC THREADS ROUND INPUT, with the margins in CBF_ECO_SETUP_MARGIN,
# CBF_ECO_HOLD_MARGIN and CBF_ECO_REPORT_OUTPUT. The round's files are named BUILD/ROUND_*.
set -euo pipefail
build=$1
sdc=$2
threads=$3
round=$4
input=$5
export CBF_BUILD=$build CBF_SDC=$sdc CBF_ECO_ROUND=$round

step() {
  local log=$1
  shift
  openroad -exit -no_init -no_splash -threads "$threads" -log "$build/$log" "$@" > /dev/null \
    || { tail -20 "$build/$log"; exit 1; }
  grep '^eco:' "$build/$log" || true
}

# Extraction and the clock nets over the slew target at TT
# The extraction is redone when its input's content changes, as a stage is.
flow/stamp.sh "$build/${round}_extract.stamp" "$input" flow/eco_apply.tcl flow/common.tcl flow/settings.tcl
if [[ ! $build/${round}_before.spef -nt $build/${round}_extract.stamp ]]; then
  CBF_ECO_DB=$input CBF_ECO_SPEF=$build/${round}_before.spef step ${round}_extract.log flow/eco_apply.tcl
fi
CBF_ECO_DB=$input CBF_ECO_SPEF=$build/${round}_before.spef CBF_ECO_CLOCK_SLEW=54 \
  CBF_ECO_CLOCK_NETS=$build/${round}_clock_nets.txt step ${round}_clock.log flow/eco_clock.tcl

# Repair, placement and incremental global route
CBF_ECO_INPUT=$input CBF_ECO_CLOCK_NETS=$build/${round}_clock_nets.txt step $round.log flow/eco.tcl

# Detailed route
# An attempt that stops on DRT-1231 hands its database to the next one. One that ends with
# violations is routed again in full on its guides.
database=$build/${round}_placed.odb
full=0
rm -f "$build/${round}_routed.odb"
for attempt in 1 2 3 4; do
  CBF_ECO_DB=$database CBF_ECO_FULL=$full step ${round}_route_$attempt.log flow/eco_route.tcl
  case $(< "$build/${round}_route.result") in
    clean) break ;;
    retry) database=$build/${round}_retry.odb ;;
    violations)
      [[ $full == 0 ]] || { echo "eco: the full reroute is not clean, see $build/${round}_drc.rpt" >&2; exit 1; }
      full=1 ;;
  esac
done
[[ -f $build/${round}_routed.odb ]] || { echo "eco: no clean route after $attempt attempts" >&2; exit 1; }

# Extraction of the rerouted database, its clock slew and timing, and the report leaves
CBF_ECO_DB=$build/${round}_routed.odb CBF_ECO_SPEF=$build/${round}_after.spef \
  step ${round}_extract_after.log flow/eco_apply.tcl
CBF_ECO_DB=$build/${round}_routed.odb CBF_ECO_SPEF=$build/${round}_after.spef CBF_ECO_CLOCK_SLEW=54 \
  CBF_ECO_CLOCK_NETS=$build/${round}_clock_after.txt step ${round}_clock_after.log flow/eco_clock.tcl
step ${round}_tune.log flow/eco_tune.tcl
