#!/usr/bin/env bash
# Shifts a random pattern through every scan chain of the final vdsp_top netlist in Icarus.
# Chains 8 to 11 run through the top's own flops. Chains 0 to 7 run through
# the partitions, which are replaced by two shift registers each of the
# partition's chain length. With --fault, a copy with one scan connection of
# chain 8 cut and a run that changes scan_en too close to the next clock edge
# must both fail.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${TOP_NETLIST:-build/vdsp_top/final/vdsp_top.v}
quad_netlist=${QUAD_NETLIST:-build/vdsp_quad/final/vdsp_quad.v}
out=${SCAN_SHIFT_TOP_OUT:-build/scan_shift_top}
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  out=${out}_fault
fi
mkdir -p "$out"
test -f "$netlist" || { echo "SCAN FAIL: no netlist at $netlist"; exit 1; }

# PARTITION CHAIN LENGTH
# Taken from the partition's final netlist when it exists. Both chains of
# the stand-in get the longer one's length.
quad_length=${QUAD_CHAIN_LENGTH:-}
if [ -z "$quad_length" ]; then
  if [ -f "$quad_netlist" ]; then
    quad_length=$(python3 tests/scan_chains.py "$quad_netlist" | awk '$1 == "chain" && $3 > n { n = $3 } END { print n }')
  else
    quad_length=1200
  fi
fi

# TOP CHAINS
# Lengths come from the netlist as written, before any fault is planted.
# Every scan flop of the top must sit on one of chains 8 to 11.
python3 - "$netlist" "$fault" "$out/vdsp_top_cut.v" > "$out/chains.txt" <<'EOF'
import re
import sys

PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|dlybuf|inv|clkinv)")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdfxtp")
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01])"

path, fault, copy = sys.argv[1], sys.argv[2] == "1", sys.argv[3]
text = open(path).read()
body = text[text.index(");") + 2:]
cells, loads, aliases = {}, {}, {}
for statement in body.split(";"):
    statement = statement.strip()
    match = re.match(rf"assign\s+({NAME})\s*=\s*({NAME})\s*$", statement, re.S)
    if match:
        aliases.setdefault(match.group(2).strip().lstrip("\\").strip(), []).append(match.group(1).strip().lstrip("\\").strip())
        continue
    match = re.match(r"(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        continue
    name = match.group(2).strip().lstrip("\\").strip()
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(rf"\.(\w+)\(\s*({NAME})\s*\)", match.group(3))}
    cells[name] = (match.group(1), pins)
    for pin, net in pins.items():
        if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"):
            loads.setdefault(net, []).append((name, pin))


def trace(chain):
    flops, inversions, net = [], 0, f"scan_in[{chain}]"
    while True:
        reached, frontier = {net: 0}, [net]
        while frontier:
            current = frontier.pop()
            for alias in aliases.get(current, []):
                if alias not in reached:
                    reached[alias] = reached[current]
                    frontier.append(alias)
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                output = pins.get("X", pins.get("Y"))
                if PASS_THROUGH.match(master) and pin == "A" and output and output not in reached:
                    reached[output] = reached[current] + bool(INVERTING.match(master))
                    frontier.append(output)
        scan_inputs = [(name, parity) for current, parity in reached.items()
                       for name, pin in loads.get(current, []) if pin == "SCD" and SCAN_FLOP.match(cells[name][0])]
        if not scan_inputs and f"scan_out[{chain}]" in reached:
            return flops, inversions + reached[f"scan_out[{chain}]"]
        if len(scan_inputs) != 1:
            sys.exit(f"chain {chain}: after {len(flops)} flops, net {net} reaches {len(scan_inputs)} scan inputs")
        name, parity = scan_inputs[0]
        if name in flops:
            sys.exit(f"chain {chain}: loops back to {name}")
        flops.append(name)
        inversions += parity
        net = cells[name][1]["Q"]


chains = {chain: trace(chain) for chain in range(8, 12)}
for chain, (flops, inversions) in chains.items():
    print(f"chain {chain} {len(flops)} {inversions}")
on_chains = sum(len(flops) for flops, _ in chains.values())
scan_flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
print(f"scan flops {scan_flops}, on chains 8 to 11 {on_chains}")
if on_chains != scan_flops:
    sys.exit("some scan flops are on no chain")

if fault:
    flop = chains[8][0][len(chains[8][0]) // 2]
    written = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop
    match = re.search(r"sky130_fd_sc_hd__sdfxtp_\d+\s+" + re.escape(written) + r"\s[^;]*;", text)
    statement, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(0))
    assert count == 1, f"no scan input on {flop}"
    open(copy, "w").write(text[:match.start()] + statement + text[match.end():])
    print(f"cut the scan input of {flop}")
EOF
cat "$out/chains.txt"
lengths=()
inversions=()
for chain in 8 9 10 11; do
  read -r _ _ length inversion < <(grep "^chain $chain " "$out/chains.txt")
  lengths+=("+length$chain=$length")
  inversions+=("+inversions$chain=$inversion")
done

# STAND-INS AND BENCH
# The SRAMs hold no scan flop and get empty stand-ins.
cat > "$out/stand_ins.v" <<'EOF'
module vdsp_quad #(parameter LENGTH = `QUAD_LENGTH) (
  input clk, input reset_n, input [1:0] quad_index, input [38:0] operation,
  input [15:0] broadcast_data, output [15:0] move_data, output [31:0] send_data, input [15:0] ring_in,
  output [15:0] ring_out, input [63:0] load_data, output [63:0] store_data,
  input scan_en, input [1:0] scan_in, output [1:0] scan_out
);
  reg [LENGTH-1:0] chain0 = 0;
  reg [LENGTH-1:0] chain1 = 0;
  always @(posedge clk) begin
    chain0 <= {chain0, scan_in[0]};
    chain1 <= {chain1, scan_in[1]};
  end
  assign scan_out = {chain1[LENGTH-1], chain0[LENGTH-1]};
  assign move_data = 0;
  assign send_data = 0;
  assign ring_out = 0;
  assign store_data = 0;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0,
  input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1
);
  assign dout0 = 0;
  assign dout1 = 0;
endmodule
EOF

cat > "$out/scan_shift_top_tb.sv" <<'EOF'
`timescale 1ns / 1ps
module scan_shift_top_tb;

  localparam int CHAINS = 12;
  localparam int MAX_BITS = 8192;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vdsp_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  ('0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b1)
  );

  scan_enable_timing timing (.clk(clk), .scan_en(scan_en));

  always #25 clk = ~clk;

  int length [CHAINS];
  int inversions [CHAINS];
  int quad_length;
  logic pattern [CHAINS][MAX_BITS];
  int bits = 0;
  int errors = 0;
  int seed = 1;
  int scan_enable_delay = 10;  // ns after the rising edge

  initial begin
    if (!$value$plusargs("quad_length=%d", quad_length)) begin
      $display("SCAN FAIL: +quad_length is needed");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      length[chain] = quad_length;
      inversions[chain] = 0;
      if (chain >= 8) begin
        name = $sformatf("length%0d=%%d", chain);
        if (!$value$plusargs(name, value)) begin
          $display("SCAN FAIL: +length%0d is needed", chain);
          $finish;
        end
        length[chain] = value;
        value = 0;
        name = $sformatf("inversions%0d=%%d", chain);
        void'($value$plusargs(name, value));
        inversions[chain] = value;
      end
      if (3 * length[chain] > bits)
        bits = 3 * length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_enable_delay=%d", scan_enable_delay));
    if (bits > MAX_BITS) begin
      $display("SCAN FAIL: %0d bits is more than the bench holds", bits);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < bits; bit_index++)
        pattern[chain][bit_index] = $random(seed);

    // ENTER SHIFT
    repeat (2) @(posedge clk);
    #(scan_enable_delay) scan_en = 1'b1;

    // The bit applied at falling edge k must leave a chain of L flops at
    // falling edge k + L, and not before.
    for (int edge_count = 0; edge_count < bits; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && scan_out[chain] !== (pattern[chain][edge_count - length[chain]] ^ inversions[chain][0])) begin
          if (errors < 5)
            $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain],
                     pattern[chain][edge_count - length[chain]] ^ inversions[chain][0]);
          errors++;
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // LEAVE SHIFT
    @(posedge clk);
    #(scan_enable_delay) scan_en = 1'b0;
    repeat (2) @(posedge clk);

    if (errors == 0 && timing.passed())
      $display("SCAN PASS: chains 8 to 11 of %0d, %0d, %0d and %0d flops, chains 0 to 7 of %0d, %0d bits shifted; %s",
               length[8], length[9], length[10], length[11], quad_length, bits, timing.summary());
    else if (errors == 0)
      $display("SCAN FAIL: %s", timing.summary());
    else
      $display("SCAN FAIL: %0d bits out of place; %s", errors, timing.summary());
    $finish;
  end

endmodule
EOF

# SIMULATION
# Flops switch one step after the edge, so a clock tree of zero-delay
# buffers can't race the data. The scan_en check comes from the partition's
# bench file.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
simulate() {
  local name=$1 simulated=$2
  shift 2
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/$name" -s scan_shift_top_tb -DQUAD_LENGTH="$quad_length" \
    "$out/scan_shift_top_tb.sv" tests/scan_shift_tb.sv "$out/stand_ins.v" "$simulated" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" 2> "$out/$name.iverilog.log"
  vvp -n "$out/$name" +quad_length="$quad_length" "${lengths[@]}" "${inversions[@]}" "$@" > "$out/$name.log" || true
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
simulate sim "$out/vdsp_top_cut.v"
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
