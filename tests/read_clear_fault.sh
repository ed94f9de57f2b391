#!/usr/bin/env bash
# Plants faults of the read-and-clear change, one at a time, in copies of the patched RTL, and runs
# the bench's read_clear run on each. Every fault must make the run fail, and the unchanged copy must pass.
set -euo pipefail
cd "$(dirname "$0")/.."

design=${READ_CLEAR_DESIGN:-eco/design.json}
src=${READ_CLEAR_SRC:-build/eco/src}
out=${READ_CLEAR_OUT:-build/read_clear_fault}
rm -rf "$out"
mkdir -p "$out"

# RUN-TIME SRAM MODEL
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sram.v"

# FAULTS
# name, file, text and its replacement, separated by @
faults=(
  "none"
  "clear_drop@vdsp_stream_in.sv@dropped <= 7'(sample_drop);@dropped <= '0;"
  "not_held@vdsp_stream_in.sv@ || head_data[18:16] == CTRL_READ_CLEAR));@));"
  "live_count@vdsp_sequencer.sv@late_issue.dropped = request_entry[request_head][12:6];@late_issue.dropped = dropped;"
)

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

failed=0
for fault in "${faults[@]}"; do
  IFS='@' read -r name file text replacement <<< "$fault"
  copy=$out/$name
  cp -r "$src/rtl" "$copy"
  if [ "$name" != none ]; then
    python3 - "$copy/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
assert source.count(text) == 1, f"planted fault: {text!r} not found once in {path}"
open(path, "w").write(source.replace(text, replacement))
PY
  fi

  rtl=()
  for file in $files; do
    rtl+=("$copy/$(basename "$file")")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --Mdir "$copy/obj" --top-module vdsp_tb -o bench -j 4 tests/models/sky130_fd_sc_hd__sdlclkp_1.v \
    "$out/sram.v" "${rtl[@]}" "$src/tb/vdsp_tb.sv" > "$copy/build.log" 2>&1
  "$copy/obj/bench" +test=read_clear +case_folder="$src/tests/cases" +period_ns=12.658 2>&1 \
    | grep -v WARNING > "$copy/run.log" || true

  result=$(grep -m 1 "BENCH FAIL\|BENCH PASS" "$copy/run.log" || echo "no verdict")
  echo "$name: $result"
  if [ "$name" = none ] && [ "$result" != "BENCH PASS" ]; then
    failed=1
  elif [ "$name" != none ] && [[ "$result" != "BENCH FAIL"* ]]; then
    failed=1
  fi
done

if [ $failed = 0 ]; then
  echo "read_clear caught every planted fault"
fi
exit $failed
