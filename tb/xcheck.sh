#!/usr/bin/env bash
# Four-state Icarus run in which in_ready and ev_valid must never be X or Z after reset
# Extra arguments go to vvp (for example +no_reset, which must fail).
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
models=$FLOW_HOME/platforms/asap7/verilog
out=build/tb/xcheck
mkdir -p "$out"
rm -f "$out/seg_xcheck"

sources=(rtl/seg_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/seg_pkg.sv ] || sources+=("$file")
done

# Icarus cannot parse the edge-sensitive full path in the kit's SRAM models,
# so their specify blocks are dropped on the way in. Their writes also OR into
# the old word, which would keep the X of a never-written word through the
# clearing sweep, so a write stores the data as the macro does.
sram_model() {
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$models/$1.v"
}

iverilog -g2012 -gsupported-assertions -o "$out/seg_xcheck" -s seg_xcheck_tb \
  "${sources[@]}" \
  tb/models/fakeregfile_64x64.sv \
  <(sram_model fakeram7_2048x39) \
  <(sram_model fakeram_256x128) \
  "$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/seg_xcheck_tb.sv 2>&1 | { grep -v "sorry: ifnone with an edge-sensitive path" || true; } | tee "$out/compile.log"
[ -s "$out/seg_xcheck" ]

vvp -n "$out/seg_xcheck" "$@" | tee "$out/xcheck.log"
grep -qx "XCHECK PASS" "$out/xcheck.log"
