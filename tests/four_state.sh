#!/usr/bin/env bash
# Synthesises vdsp_top to generic gates and runs tests/four_state_tb.sv on it in Icarus.
# With --fault, the skid buffer's reset is removed from a copy of the RTL first,
# and the check must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

# FOUR_STATE_DESIGN names another design file, such as the patched RTL of
# an ECO.
design=${FOUR_STATE_DESIGN:-design.json}
out=${FOUR_STATE_OUT:-build/four_state}
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  out=${out}_fault
fi
mkdir -p "$out/rtl"

# RTL COPY
rtl=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design"); do
  cp "$file" "$out/rtl/"
  rtl+=("$out/rtl/$(basename "$file")")
done
if [ $fault = 1 ]; then
  python3 - "$out/rtl/vdsp_stream_in.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
line = "      skid_valid <= 1'b0;\n"
assert line in text, "planted fault: reset line not found"
open(path, "w").write(text.replace(line, "", 1))
PY
fi

# RUN-TIME SRAM MODEL
# The kit's model prints every access and declares its array after first use,
# which Icarus rejects, so a quiet copy with the declaration moved up is used.
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
python3 - "$sram" "$out/sram.v" <<'PY'
import sys
text = open(sys.argv[1]).read().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
array = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
assert array in text, "SRAM model: memory declaration not found"
text = text.replace(array, "").replace("  reg  csb0_reg;", "  " + array + "\n  reg  csb0_reg;", 1)
open(sys.argv[2], "w").write(text)
PY

# GENERIC GATES
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
yosys -q -l "$out/synth.log" -p "
  read_verilog -lib $sram
  read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
  read_slang ${rtl[*]} --top vdsp_top
  synth -top vdsp_top -flatten
  opt_clean
  write_verilog -noattr $out/vdsp_top_gates.v"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/sim" -s four_state_tb \
  tests/four_state_tb.sv "$out/vdsp_top_gates.v" "$out/sram.v" \
  "$(yosys-config --datdir)/simcells.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" 2> "$out/iverilog.log"
vvp -n "$out/sim" > "$out/sim.log" || true
tail -3 "$out/sim.log"

if [ $fault = 1 ]; then
  grep -q "FOUR-STATE FAIL" "$out/sim.log" && ! grep -q "FOUR-STATE PASS" "$out/sim.log"
  echo "four-state check caught the planted fault"
else
  grep -q "^FOUR-STATE PASS" "$out/sim.log"
fi
