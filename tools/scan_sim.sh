#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_sim.sh
# Scan shift simulation of a stitched netlist
# ------------------------------------------------------------------
# Usage: tools/scan_sim.sh NETLIST.v CHAINS.tsv OUT_DIR   (from the repository root)
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: scan_sim.sh NETLIST.v CHAINS.tsv OUT_DIR" >&2
  exit 2
fi
NETLIST=$1
CHAINS=$2
OUT=$3
THREADS=${THREADS:-4}
SEED=${SEED:-1}
TIME_LIMIT=${TIME_LIMIT:-600}
TB=tests/scan/scan_shift_tb.sv

fail() {
  echo "scan-sim: FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$NETLIST" "$CHAINS" "$TB" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
            "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done

# Chain data
mkdir -p "$OUT" || exit 1
rm -f "$OUT/scan_chains.svh"
python3 scripts/scan_shift_tb.py "$NETLIST" "$CHAINS" "$OUT/scan_chains.svh"
structure=$?
[ -s "$OUT/scan_chains.svh" ] || fail "no chain data written"

LIST=$OUT/files.f
cat > "$LIST" <<END || exit 1
+define+FUNCTIONAL
-nospecify
+incdir+$OUT
$NETLIST
-v $CELLS/sg13g2_stdcell.v
-v $CELLS/sg13g2_udp.v
$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$TB
END

# Run
LOG=$OUT/scan_sim.log
start=$(date +%s)
timeout "$TIME_LIMIT" poppy sim -f "$LIST" --top scan_shift_tb --seed "$SEED" --timescale 1ns/1ps \
  --threads "$THREADS" --build-threads "$THREADS" --cache "$OUT/cache" "+seed=$SEED" > "$LOG" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# The simulator's own closing notes are not the bench's
last=$(grep -v -e '^\s*$' -e '^poppy:' "$LOG" | tail -n 1)
[ $code -ne 124 ] || fail "time-out after $TIME_LIMIT s, see $LOG"
if [ $code -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ] || grep -q "SCAN SHIFT FAIL" "$LOG"; then
  grep -i -e 'error' -e 'SCAN SHIFT FAIL' -e '^chain' "$LOG" | head -60
  fail "exit $code after $seconds s, see $LOG"
fi
grep 'scan_out bits checked' "$LOG"
[ $structure -eq 0 ] || fail "the shift passed, but the netlist and the chain report disagree"
echo "scan-sim: PASS $NETLIST in $seconds s"
