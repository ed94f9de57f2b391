#!/usr/bin/env bash
# Shifts a random pattern through both scan chains of the final vdsp_quad netlist in Icarus.
# With --fault, a copy with one scan connection cut and a run that changes
# scan_en too close to the next clock edge must both fail.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${QUAD_NETLIST:-build/vdsp_quad/final/vdsp_quad.v}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  out=${out}_fault
fi
mkdir -p "$out"
test -f "$netlist" || { echo "SCAN FAIL: no netlist at $netlist"; exit 1; }

# CHAINS
# Lengths come from the netlist as written, before any fault is planted.
cut_arguments=()
if [ $fault = 1 ]; then
  cut_arguments=(--cut "$out/vdsp_quad_cut.v")
fi
python3 tests/scan_chains.py "$netlist" "${cut_arguments[@]}" | tee "$out/chains.txt"
read -r _ _ length0 inversions0 < <(grep "^chain 0 " "$out/chains.txt")
read -r _ _ length1 inversions1 < <(grep "^chain 1 " "$out/chains.txt")

# SIMULATION
# Flops switch one step after the edge, so a clock tree of zero-delay
# buffers can't race the data.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
simulate() {
  local name=$1 simulated=$2
  shift 2
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/$name" -s scan_shift_tb \
    tests/scan_shift_tb.sv "$simulated" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" 2> "$out/$name.iverilog.log"
  vvp -n "$out/$name" +length0="$length0" +length1="$length1" \
    +inversions0="$inversions0" +inversions1="$inversions1" "$@" > "$out/$name.log" || true
  tail -6 "$out/$name.log"
}

if [ $fault = 0 ]; then
  simulate sim "$netlist"
  grep -q "^SCAN PASS" "$out/sim.log"
  exit
fi

# FAULTS
# The scan_en fault drives it 20 ns after the edge, as the shift budget
# allows for scan_in, which leaves 30 ns to the next edge.
simulate sim "$out/vdsp_quad_cut.v"
if grep -q "^SCAN FAIL: [0-9]* bits out of place" "$out/sim.log" && ! grep -q "^SCAN PASS" "$out/sim.log"; then
  echo "scan shift check caught the cut chain"
else
  echo "SCAN FAIL: the cut chain went unnoticed"
  exit 1
fi

simulate late_scan_enable "$netlist" +scan_enable_delay=20
if grep -q "^scan_en changed at .* before the next rising edge" "$out/late_scan_enable.log" \
    && grep -q "^SCAN FAIL: scan_en changed" "$out/late_scan_enable.log"; then
  echo "scan enable check caught the change 30 ns before the edge"
else
  echo "SCAN FAIL: the late scan_en change went unnoticed"
  exit 1
fi
