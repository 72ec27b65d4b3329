#!/bin/bash
# builds the assembler testbench, writes its cases under build/assemble and runs each
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/assemble}
mkdir -p $out
python3 tb/unit/jtx_assemble_cases.py directed $out/directed
python3 tb/unit/jtx_assemble_cases.py random $out/random --seed 1 --count 300
python3 tb/unit/jtx_assemble_cases.py random $out/random2 --seed 2 --count 300
python3 tb/unit/jtx_assemble_cases.py random $out/random4 --seed 4 --count 300
python3 tb/unit/jtx_assemble_cases.py full $out/full --count 12
python3 tb/unit/jtx_assemble_cases.py workload $out/workload --count 40
python3 tb/unit/jtx_assemble_cases.py lines $out/lines --count 192
python3 tb/unit/jtx_assemble_cases.py buffer $out/buffer --count 48
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style \
  --top-module jtx_assemble_tb -Mdir $out/obj \
  rtl/jtx_pkg.sv rtl/jtx_assemble.sv rtl/jtx_rob_writer.sv rtl/jtx_clock_gate.sv models/ICGx1_ASAP7_75t_R.v rtl/jtx_rob.sv rtl/jtx_rf_128x64.sv \
  models/fakeregfile_128x64.v rtl/jtx_drain.sv rtl/jtx_escape.sv tb/unit/jtx_assemble_tb.sv > $out/build.log 2>&1
passed=0
failed=0
while read -r args; do
  if $out/obj/Vjtx_assemble_tb $args | tee $out/run.log | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    case "$args" in *workload*) grep FIGURE $out/run.log ;; esac
  else
    failed=$((failed + 1))
    echo "failed: $args"
    grep BENCH $out/run.log | head -5
  fi
done <<RUNS
+case=$out/directed +least_close_pairs=100 +least_three_steps=2000 +least_open_step=43
+case=$out/directed +out_stall=50 +esc_stall=50 +seed=3
+case=$out/directed +in_gap=85 +seed=2
+case=$out/random +in_gap=0
+case=$out/random2 +out_stall=60 +esc_stall=70 +seed=5
+case=$out/random4 +out_stall=30 +esc_stall=95 +in_gap=0 +seed=9
+case=$out/full +hold_out=6000 +in_gap=0
+case=$out/full +out_stall=70 +in_gap=0
+case=$out/workload +in_gap=0 +one_lane=0
+case=$out/workload +out_stall=40 +esc_stall=40 +seed=7
+case=$out/lines +in_gap=0 +one_lane=0 +least_long_lines=150 +all_line_starts=1 +least_open_step=43 +least_wide_image=16300 +least_long_offers=50
+case=$out/lines +out_stall=50 +esc_stall=50 +seed=6
+case=$out/buffer +fill_every=2 +in_gap=0 +one_lane=0 +least_fills=48 +least_wide_buffer=16336
RUNS
echo "$passed passed, $failed failed"
test $failed -eq 0
