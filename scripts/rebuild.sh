#!/bin/bash
# Rebuilds both levels' layouts from the committed files, in the order that the results depend on:
#   1. the slice to GDS (base);
#   2. the top's slice views from the slice's base after its clock tree (4_cts), and the top to GDS (base);
#      the top's flow times the slices with these views, and its layout needs only their abstract, which the
#      pin positions fix
#   3. the slice's threshold-voltage ECO (vt), its boundary ECO (vtb) and its reserve ECO (vtr), the slice's
#      signed-off layout;
#   4. the top's slice views from vtr, and the top's four ECO rounds (eco, eco2, eco3, eco4) timed with them.
# The -o options keep make from running a finished stage's recipe again: the flow's own make would otherwise
# rebuild the top from synthesis once the views are newer than its netlist.
# Step 2 may run beside step 1 once 4_cts.odb exists (REBUILD_FROM=2 in a second shell), but two detailed routes
# side by side need about 42 GB; the other steps run one after another.
# Thread counts are pinned, since a detailed route repeats exactly only at the same count.
set -euo pipefail
cd "$(dirname "$0")/.."
from=${REBUILD_FROM:-1}
to=${REBUILD_TO:-4}
export TMPDIR=/tmp
slice_results=$PWD/build/flow/rcn_slice/results/asap7/rcn_slice
step() { [ "$1" -ge "$from" ] && [ "$1" -le "$to" ]; }

if step 1; then
  make slice-final RCN_CORES=12
fi
if step 2; then
  make slice-cts RCN_CORES=12
  make -f flow/rcn_top/top.mk top-slice-views SLICE_DATABASE=$slice_results/base/4_cts.odb
  make top-final TOP_CORES=8
fi
if step 3; then
  make -o slice-final slice-vt RCN_CORES=12
  make -o slice-final -o slice-vt slice-boundary RCN_CORES=12
  make -o slice-final -o slice-vt -o slice-boundary slice-reserve RCN_CORES=6
fi
if step 4; then
  make -f flow/rcn_top/top.mk top-slice-views SLICE_DATABASE=$slice_results/vtr/6_final.odb
  make -o top-final top-eco TOP_CORES=8
  make -o top-final -o top-eco top-eco2 TOP_CORES=8
  make -o top-final -o top-eco -o top-eco2 top-eco3 TOP_CORES=8
  make -o top-final -o top-eco -o top-eco2 -o top-eco3 top-eco4 TOP_CORES=8
fi
