#!/usr/bin/env bash
# Shifts a random pattern through both scan chains of the final vdsp_quad netlist in Icarus.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${QUAD_NETLIST:-build/vdsp_quad/final/vdsp_quad.v}
out=build/scan_shift
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  out=build/scan_shift_fault
fi
mkdir -p "$out"
test -f "$netlist" || { echo "SCAN FAIL: no netlist at $netlist"; exit 1; }

# CHAINS
# Lengths come from the netlist as written, before any fault is planted.
simulated=$netlist
cut_arguments=()
if [ $fault = 1 ]; then
  simulated=$out/vdsp_quad_cut.v
  cut_arguments=(--cut "$simulated")
fi
python3 tests/scan_chains.py "$netlist" "${cut_arguments[@]}" | tee "$out/chains.txt"
read -r _ _ length0 inversions0 < <(grep "^chain 0 " "$out/chains.txt")
read -r _ _ length1 inversions1 < <(grep "^chain 1 " "$out/chains.txt")

# SIMULATION
# Flops switch one step after the edge, so a clock tree of zero-delay
# buffers can't race the data.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/sim" -s scan_shift_tb \
  tests/scan_shift_tb.sv "$simulated" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" 2> "$out/iverilog.log"
vvp -n "$out/sim" +length0="$length0" +length1="$length1" \
  +inversions0="$inversions0" +inversions1="$inversions1" > "$out/sim.log" || true
tail -6 "$out/sim.log"

if [ $fault = 1 ]; then
  grep -q "^SCAN FAIL" "$out/sim.log" && ! grep -q "^SCAN PASS" "$out/sim.log"
  echo "scan shift check caught the cut chain"
else
  grep -q "^SCAN PASS" "$out/sim.log"
fi
