#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_lanes.sh
# Top-level bench runs at another lane count
# ------------------------------------------------------------------
# Usage: scripts/bench_lanes.sh LANES [OUT]   (from the repository root)
# The bench may not override parameters, so the top is copied with its
# NUM_LANES default changed. Every run must end with BENCH PASS.

set -u
cd "$(dirname "$0")/.."

lanes=${1:?lane count}
out=${2:-build/bench_lanes$lanes}
threads=${THREADS:-4}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
sed -E "s/parameter int NUM_LANES = [0-9]+/parameter int NUM_LANES = $lanes/" rtl/gnss_acq.sv > "$out/gnss_acq.sv"
grep -q "NUM_LANES = $lanes" "$out/gnss_acq.sv" || { echo "bench_lanes: no NUM_LANES default in rtl/gnss_acq.sv"; exit 1; }

# File list of the design, with the copied top
{
  echo "+define+FUNCTIONAL"
  echo "-Itb"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/gnss_acq.sv#$out/gnss_acq.sv#"
  echo "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "tb/gnss_acq_tb.sv"
} > "$out/files.f"

# Build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     -j "$threads" --top-module gnss_acq_tb -f "$out/files.f" -Mdir "$out/obj" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "bench_lanes: build failed"
  exit 1
fi

# Runs
tests=$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
failed=0
for test in $tests; do
  log=$out/$test.log
  timeout 600 "$out/obj/Vgnss_acq_tb" +test=$test +period_ns=6.666 > "$log" 2>&1
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $test (NUM_LANES = $lanes)"
  else
    echo "FAIL $test (NUM_LANES = $lanes): $last"
    failed=1
  fi
done
exit $failed
