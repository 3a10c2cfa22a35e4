#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/tb/verilator
mkdir -p "$build"

# Design files
design=${DESIGN_JSON:-design.json}
design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ -z "$design_files" ]; then
  echo "$design lists no design files" >&2
  exit 1
fi

# Behavioural clock gate for Verilator; the kit model relies on specify-block delays
cat > build/tb/icg_standin.sv <<'VERILOG'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

runs=(
  "+test=workload"
  "+test=latency"
  "+test=idle_save"
  "+test=burst"
  "+test=lane_stall"
  "+test=ecc"
  "+test=registers"
  "+test=core_reset"
  "+test=noc_reset"
  "+test=resources"
  "+test=collisions"
  "+test=random +seed=7"
)

# Build
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module laxfield_ctx_tb -Mdir "$build" -o laxfield_ctx_tb \
     $design_files models/fakeram_256x128.v models/fakeregfile_128x64.v build/tb/icg_standin.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
     -f tb/bench.f > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "BUILD FAIL"
  exit 1
fi

# Runs
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 120 "$build/laxfield_ctx_tb" $plusargs +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-28s %s %6.2f s\n" "$name" "$verdict" "$seconds"
  grep -h "^FIGURE" "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total %.2f s, %d of %d runs failed\n" "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
