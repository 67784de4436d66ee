#!/usr/bin/env bash
# four-state reset check of rcn_top: no control output is unknown once the minimum reset has acted
# usage: run.sh [NETLIST.v ...] [+skip_reset=1]; default netlists: both levels after synthesis
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${RESET_X_OUT:-$root/build/reset_x}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p "$out"

netlists=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    +*) plusargs+=("$1") ;;
    *) netlists+=("$1") ;;
  esac
  shift
done
if [ "${#netlists[@]}" -eq 0 ]; then
  netlists=("$root/build/flow/rcn_top/results/asap7/rcn_top/base/1_2_yosys.v"
            "$root/build/flow/rcn_slice/results/asap7/rcn_slice/base/1_2_yosys.v")
fi
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "RESET_X FAIL missing netlist $netlist"; exit 1; }
done

# the kit ships RVT models only; the LVT and SLVT cells share their function, so rename a run-time copy
models=()
for file in "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
  name="$(basename "$file" .v)"
  cp "$file" "$out/$name.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >"$out/${name}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" >"$out/${name}_SL.v"
  models+=("$out/$name.v" "$out/${name}_L.v" "$out/${name}_SL.v")
done

iverilog -g2012 -o "$out/reset_x.vvp" -s rcn_reset_x_tb "${models[@]}" \
  "$root/rtl/macros/fakeram7_64x256.sv" "$root/rtl/macros/fakeregfile_64x64.sv" \
  "${netlists[@]}" "$root/scripts/reset_x/rcn_reset_x_tb.sv" \
  >"$out/build.log" 2>&1 || { grep -v "^.*sorry:" "$out/build.log" | tail -20; echo "RESET_X FAIL build"; exit 1; }
vvp -n "$out/reset_x.vvp" "${plusargs[@]+"${plusargs[@]}"}" >"$out/run.log" 2>&1 || true
grep "RESET_X" "$out/run.log" | head -5
grep -q "^RESET_X PASS" "$out/run.log" && ! grep -q "RESET_X FAIL" "$out/run.log"
