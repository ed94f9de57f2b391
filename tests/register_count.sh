#!/usr/bin/env bash
# Runs every bench run at REGISTER_COUNT 8 and 16, with cases written for that size.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
runs=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
failed=0

for count in 8 16; do
  out=build/register_count/r$count
  mkdir -p "$out"
  python3 model/make_cases.py --register-count $count --out "$out/cases" > "$out/cases.log"
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sram.v"

  # BUILD
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DVDSP_REGISTER_COUNT=$count --Mdir "$out/obj" --top-module vdsp_tb -o bench -j 4 \
    tests/models/sky130_fd_sc_hd__sdlclkp_1.v "$out/sram.v" $rtl tb/vdsp_tb.sv > "$out/build.log" 2>&1

  # RUNS
  while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$out/run.$name.log"
    "$out/obj/bench" $plusargs +case_folder="$out/cases" +period_ns=12.658 > "$log" 2>&1 || true
    if [ "$(grep "^BENCH " "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS REGISTER_COUNT=$count $plusargs $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
      echo "FAIL REGISTER_COUNT=$count $plusargs (see $log)"
      failed=$((failed + 1))
    fi
  done <<< "$runs"
done

test $failed -eq 0
