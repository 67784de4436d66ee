#!/bin/bash
# trunk trial: NAME STEP CELL SPACING LEAF, results in build/clock_trial/NAME
set -euo pipefail
cd "$(dirname "$0")/../.."
name=$1
export RCN_ROOT=$PWD TMPDIR=/tmp
export TRUNK_STEP=$2 TRUNK_CELL=$3 TRUNK_NDR="$4" TRUNK_LEAF=$5 TRUNK_OUT=build/clock_trial/$name
export TRUNK_FLOORPLAN=${TRUNK_FLOORPLAN:-build/flow/rcn_top/results/asap7/rcn_top/base/2_floorplan.odb}
export TRUNK_LEAF_BELOW=4 TRUNK_Y=${TRUNK_Y:-100} TRUNK_LAYERS=M6-M7
export TRUNK_EXTRA_LEF=$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export TRUNK_CLOCK_WIRE_RC=${TRUNK_CLOCK_WIRE_RC:-0.0134 0.097}
export TRUNK_SLICE_VIEWS=${TRUNK_SLICE_VIEWS:-build/flow/rcn_top/slice}
mkdir -p "$TRUNK_OUT"
trial=scripts/clock_trial
openroad -threads 4 -exit $trial/trunk.tcl > "$TRUNK_OUT/trunk.log" 2>&1
TRUNK_DB=$TRUNK_OUT/trunk_grt.odb TRUNK_GUIDE=$TRUNK_OUT/trunk.guide openroad -threads 4 -exit $trial/route.tcl > "$TRUNK_OUT/route.log" 2>&1
for corner in slow fast; do
  for parasitics in "$TRUNK_OUT/trunk.spef" grt placement; do
    db=$TRUNK_OUT/trunk_route.odb
    [ "$parasitics" = grt ] && db=$TRUNK_OUT/trunk_grt.odb
    TRUNK_CORNER=$corner TRUNK_DB=$db TRUNK_PARASITICS=$parasitics \
      openroad -threads 4 -exit $trial/arrivals.tcl > "$TRUNK_OUT/arrivals_${corner}_$(basename "$parasitics" .spef).log" 2>&1
    grep -h "spread" "$TRUNK_OUT/arrivals_${corner}_$(basename "$parasitics" .spef).log" || { echo "no arrivals: $corner $parasitics"; exit 1; }
  done
done
