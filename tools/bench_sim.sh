#!/bin/bash
# ------------------------------------------------------------------
# bench_sim.sh
# Top-level testbench runs in the four-state simulator
# ------------------------------------------------------------------
# Usage: tools/bench_sim.sh [TEST ...]   (from the repository root)
# Runs each test of tb/gnss_acq_tb.sv in Poppy and prints one line per
# run. Exits 1 if any run fails or cannot be judged.

set -u
cd "$(dirname "$0")/.."

SEED=${SEED:-1}
PERIOD=${PERIOD:-6.666}
OUT=${OUT:-build/bench_sim}
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(workload fit registers reset_compute)
fi

mkdir -p "$OUT"
LIST="$OUT/files.f"
{
  echo "+define+FUNCTIONAL"
  echo "-Itb"
  if [ -f design.json ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  else
    ls rtl/*.sv
  fi
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  if [ -f tests/models/sg13g2_slgcp_1.v ]; then
    echo "tests/models/sg13g2_slgcp_1.v"
  else
    echo "-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  fi
  echo "tb/gnss_acq_tb.sv"
} > "$LIST"

status=0
for test in "${TESTS[@]}"; do
  log="$OUT/$test.log"
  start=$(date +%s%N)
  poppy sim -f "$LIST" --top gnss_acq_tb --seed "$SEED" "+test=$test" "+period_ns=$PERIOD" > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  # the simulator's own closing notes are not the bench's
  last=$(grep -v -e '^\s*$' -e '^poppy:' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-14s PASS  %6s s\n" "$test" "$seconds"
  else
    printf "%-14s FAIL  %6s s  exit %d: %s\n" "$test" "$seconds" "$code" "$last"
    status=1
  fi
done
exit $status
