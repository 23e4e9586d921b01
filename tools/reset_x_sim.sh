#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_x_sim.sh
# Four-state reset simulation of the RTL or a netlist
# ------------------------------------------------------------------
# Usage: tools/reset_x_sim.sh rtl|NETLIST.v OUT_DIR   (from the repository root)
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: reset_x_sim.sh rtl|NETLIST.v OUT_DIR" >&2
  exit 2
fi
SOURCE=$1
OUT=$2
THREADS=${THREADS:-4}
TIME_LIMIT=${TIME_LIMIT:-600}
DESIGN_JSON=${DESIGN_JSON:-design.json}
TB=tests/reset_x/reset_x_tb.sv

fail() {
  echo "reset-x: FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$TB" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
            "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# File list
mkdir -p "$OUT"
LIST=$OUT/files.f
{
  echo "+define+FUNCTIONAL"
  if [ "$SOURCE" = rtl ]; then
    [ -f "$DESIGN_JSON" ] || fail "missing $DESIGN_JSON"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON" \
      || fail "no file list in $DESIGN_JSON"
  else
    [ -s "$SOURCE" ] || fail "missing $SOURCE"
    echo "-nospecify"
    echo "$SOURCE"
  fi
  echo "-v $CELLS/sg13g2_stdcell.v"
  echo "-v $CELLS/sg13g2_udp.v"
  echo "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$TB"
} > "$LIST" || exit 1
while read -r line; do
  case $line in
    +*|-*) ;;
    *) [ -f "$line" ] || fail "missing $line" ;;
  esac
done < "$LIST"

# Run
LOG=$OUT/reset_x.log
start=$(date +%s)
timeout "$TIME_LIMIT" poppy sim -f "$LIST" --top reset_x_tb --seed 1 --timescale 1ns/1ps \
  --threads "$THREADS" --build-threads "$THREADS" --cache "$OUT/cache" > "$LOG" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# The simulator's own closing notes are not the bench's
last=$(grep -v -e '^\s*$' -e '^poppy:' "$LOG" | tail -n 1)
if [ $code -eq 124 ]; then
  fail "time-out after $TIME_LIMIT s, see $LOG"
fi
if [ $code -ne 0 ] || [ "$last" != "RESET X PASS" ] || grep -q "RESET X FAIL" "$LOG"; then
  grep -e '^ERROR' -e 'RESET X FAIL' -e 'rror' "$LOG" | head -25
  fail "exit $code after $seconds s, see $LOG"
fi
grep 'samples of every output' "$LOG"
echo "reset-x: PASS $SOURCE in $seconds s"
