#!/usr/bin/env bash
# Scan shift simulation (Icarus) through every chain of the final netlist
# An argument names another netlist (for example one with a broken chain, which must fail).
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
netlist=${1:-build/seg/final.v}
models=$FLOW_HOME/platforms/asap7/verilog
out=build/tb/scan_shift/$(basename "$netlist" .v)
mkdir -p "$out"
rm -f "$out/scan_shift"
[ -s "$netlist" ] || { echo "No netlist $netlist"; exit 1; }

# The kit ships cell models for RVT only, so the LVT and SLVT names are copies without the shared primitives.
# In a zero-delay run a flop behind more clock buffers would take its neighbour's new value, so QN gets a
# delay of 10 ps. The SRAM models lose their specify blocks, which Icarus cannot parse. Their contents play no
# part in a shift, so they skip clearing the whole array (and warning) in each cycle that an enable is X.
cells=$out/cells.v
: > "$cells"
for file in "$models"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/stdcell/empty.v; do
  sed -e 's/buf (QN, int_fwire_IQN)/buf #0.01 (QN, int_fwire_IQN)/' "$file" >> "$cells"
  for vt in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/buf (QN, int_fwire_IQN)/buf #0.01 (QN, int_fwire_IQN)/' "$file" >> "$cells"
  done
done
sram_model() {
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/if (corrupt_mem_on_X_p \&\&/if (0 \&\&/' "$models/$1.v"
}

iverilog -g2012 -o "$out/scan_shift" -s scan_shift_tb \
  "$cells" "$netlist" tb/models/fakeregfile_64x64.sv \
  <(sram_model fakeram7_2048x39) <(sram_model fakeram_256x128) \
  tb/scan_shift_tb.sv 2>&1 | { grep -v "sorry: ifnone with an edge-sensitive path\|warning: Some\|: Timing checks are not supported" || true; } \
  | tee "$out/compile.log"
[ -s "$out/scan_shift" ]

vvp -n "$out/scan_shift" | tee "$out/scan_shift.log"
grep -qx "SCAN SHIFT PASS" "$out/scan_shift.log"

# Every scan flop of the netlist on one of the chains
flops=$(grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_(L|R|SL)\s' "$netlist")
chained=$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops$/\1/p' "$out/scan_shift.log" | paste -sd+ | bc)
echo "scan flops in the netlist: $flops, on the chains: $chained"
[ "$flops" -eq "$chained" ]
