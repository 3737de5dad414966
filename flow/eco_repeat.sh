#!/usr/bin/env bash
# Repeat of the first ECO round's steps before its route (extraction, clock nets, repair and
# incremental global route) from a build's routed database, in a folder of its own, and the
# comparison of what it writes with that build's own files.
# Usage: eco_repeat.sh BUILD OUT [TUNABLES]
#   BUILD     a build folder that holds route.odb and the first round's files (eco_*)
#   OUT       an empty scratch folder for the repeat
#   TUNABLES  optional value for GLIBC_TUNABLES in the repeat, for example
#             glibc.cpu.hwcaps=-AVX2,-FMA to take glibc's generic code paths as a host
#             without those features would
# The round's settings are those of ECO_FIRST in the Makefile, at 8 threads as the Makefile runs
# it. The script prints one line a compared file (same or differs) and the round's figures of both.
set -euo pipefail
build=$1
out=$2
tunables=${3:-}
here=$(cd "$(dirname "$0")/.." && pwd)
sdc=$here/constraints/cbf.sdc
threads=8
mkdir -p "$out"
[[ -f $build/route.odb ]] || { echo "eco_repeat: no $build/route.odb" >&2; exit 1; }

export CBF_BUILD=$out CBF_SDC=$sdc CBF_ECO_ROUND=eco
export CBF_ECO_SETUP_MARGIN=10 CBF_ECO_HOLD_MARGIN=16 CBF_ECO_REPORT_OUTPUT=500 CBF_ECO_LEAVES=1 \
  CBF_ECO_SKIPS_PER_NET=2 CBF_ECO_EARLY_LEAVES=1
if [[ -n $tunables ]]; then
  export GLIBC_TUNABLES=$tunables
fi

step() {
  local log=$1
  shift
  (cd "$here" && openroad -exit -no_init -no_splash -threads $threads -log "$out/$log" "$@" > /dev/null) \
    || { tail -20 "$out/$log"; exit 1; }
}

start=$(date +%s)
CBF_ECO_DB=$build/route.odb CBF_ECO_SPEF=$out/eco_before.spef step eco_extract.log flow/eco_apply.tcl
CBF_ECO_DB=$build/route.odb CBF_ECO_SPEF=$out/eco_before.spef CBF_ECO_CLOCK_SLEW=54 \
  CBF_ECO_CLOCK_NETS=$out/eco_clock_nets.txt step eco_clock.log flow/eco_clock.tcl
CBF_ECO_INPUT=$build/route.odb CBF_ECO_CLOCK_NETS=$out/eco_clock_nets.txt step eco.log flow/eco.tcl
echo "eco_repeat: ${tunables:-no tunables}, $(( $(date +%s) - start )) s"

# The SPEF's header carries the date: it is compared without its first 20 lines.
status=0
compare() {
  local name=$1 skip=$2
  if cmp -s <(tail -n +"$skip" "$build/$name") <(tail -n +"$skip" "$out/$name"); then
    echo "eco_repeat: $name same"
  else
    echo "eco_repeat: $name differs"
    status=1
  fi
}
compare eco_before.spef 21
compare eco_clock_nets.txt 1
compare eco_placed.odb 1
for log in "$build/eco.log" "$out/eco.log"; do
  echo "eco_repeat: $log"
  grep '^eco:' "$log" | cut -c1-160 || true
done
exit $status
