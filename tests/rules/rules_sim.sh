#!/usr/bin/env bash
# ------------------------------------------------------------------
# rules_sim.sh
# Top-level bench runs with the bound rule checkers
# ------------------------------------------------------------------
# Usage: tests/rules/rules_sim.sh [OUT]   (from the repository root)
# RTL_DIR=DIR takes the design's files from DIR in place of rtl/, to try
# the checkers on a changed copy. The sign-off bench may not bind into the
# design, so the checkers run here, on the RTL only.

set -u
cd "$(dirname "$0")/../.."

out=${1:-build/rules}
threads=${THREADS:-4}
rtl_dir=${RTL_DIR:-rtl}
libs=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
checkers="u_reset_release_check u_rate_commit_check u_pass_read_check u_broadcast_flag_check u_fll_store_address_check"

command -v verilator > /dev/null || { echo "rules_sim: verilator not found"; exit 1; }
mkdir -p "$out"

# File list
{
  echo "+define+FUNCTIONAL"
  echo "-Itb"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/#$rtl_dir/#"
  echo "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
  echo "tb/rule_checks.sv"
} > "$out/files.f"
while read -r line; do
  case $line in
    +*|-*) ;;
    *) [ -s "$line" ] || { echo "rules_sim: $line is missing"; exit 1; } ;;
  esac
done < "$out/files.f"

# Build
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     --x-assign unique --x-initial unique -j "$threads" --top-module gnss_acq_tb -f "$out/files.f" \
     -Mdir "$out/obj" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "rules_sim: build failed"
  exit 1
fi

# A bind whose module is missing is dropped without a message, so every
# checker must be found in the built model.
for checker in $checkers; do
  if ! grep -q "$checker" "$out"/obj/*.h; then
    echo "rules_sim: checker $checker is not bound"
    exit 1
  fi
done

# Runs
tests=$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
[ -n "$tests" ] || { echo "rules_sim: no runs in design.json"; exit 1; }
failed=0
for test in $tests; do
  log=$out/$test.log
  code=0
  timeout 600 "$out/obj/Vgnss_acq_tb" +test="$test" +period_ns=6.666 > "$log" 2>&1 || code=$?
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "Assertion failed" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (exit $code): $(grep -m1 -e 'Assertion failed' -e '^ERROR' "$log" || echo "$last")"
    failed=1
  fi
done
exit $failed
