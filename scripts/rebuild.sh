#!/bin/bash
# Rebuilds both levels' layouts from the committed files, in the order that the results depend on:
#   1. the slice to GDS (base) and the two rounds of its closing ECO (close, close2), the slice's judged layout;
#   2. the top's slice views from the slice's base after its clock tree (4_cts), and the top to GDS (base), with
#      the slice's judged layout merged in; the top's layout needs only the slice's abstract, which the pin
#      positions fix;
#   3. the top's slice views from the slice's judged layout, which the top's sign-off reads, and the top's two
#      closing rounds (close, close2), timed with them.
# The -o options keep make from running a finished stage's recipe again: the flow's own make would otherwise
# rebuild the top from synthesis once the views are newer than its netlist.
# Thread counts are pinned, since a detailed route repeats exactly only at the same count.
set -euo pipefail
cd "$(dirname "$0")/.."
from=${REBUILD_FROM:-1}
to=${REBUILD_TO:-3}
export TMPDIR=/tmp
slice_results=$PWD/build/flow/rcn_slice/results/asap7/rcn_slice
views=$PWD/build/flow/rcn_top/slice
step() { [ "$1" -ge "$from" ] && [ "$1" -le "$to" ]; }

if step 1; then
  make slice-final RCN_CORES=10
  make -o slice-final slice-close RCN_CORES=8
  make -o slice-final -o slice-close slice-close2 RCN_CORES=8
fi
if step 2; then
  make -f flow/rcn_top/top.mk top-slice-views SLICE_DATABASE=$slice_results/base/4_cts.odb SLICE_VIEWS=$views
  make top-final TOP_CORES=8 SLICE_VIEWS=$views SLICE_GDS=$slice_results/close2/6_final.gds
fi
if step 3; then
  make -f flow/rcn_top/top.mk top-slice-views SLICE_DATABASE=$slice_results/close2/6_final.odb SLICE_VIEWS=$views
  make -f flow/rcn_top/top.mk top-close TOP_CORES=8 SLICE_VIEWS=$views
  make -f flow/rcn_top/top.mk top-close2 TOP_CORES=8 SLICE_VIEWS=$views
fi
