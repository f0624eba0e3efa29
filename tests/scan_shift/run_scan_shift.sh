#!/usr/bin/env bash
# =============================================================================
# run_scan_shift.sh : scan shift simulation of the stitched netlist
# =============================================================================
#
# Usage: run_scan_shift.sh [--cut] [NETLIST] [CHAIN_LIST]
#   NETLIST     netlist with chains (default build/flow/6_final.v)
#   CHAIN_LIST  "chain instance" lines in shift order (default
#               build/flow/reports/4_cts_scan_chains.txt, the order after the
#               clock tree)
#   --cut       ties one SI low in a copy of the netlist; the run must fail
#   SCAN_SHIFT_WORK names the work folder (default build/check/scan_shift).

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${SCAN_SHIFT_WORK:-$root/build/check/scan_shift}

cut=0
if [[ ${1:-} == --cut ]]; then
  cut=1
  shift
fi
netlist=${1:-$root/build/flow/6_final.v}
chain_list=${2:-$root/build/flow/reports/4_cts_scan_chains.txt}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$chain_list" "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [[ -f $file ]] || fail "$file not found"
done
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Cell models for every threshold flavour
# -----------------------------------------------------------------------------

# The kit models only the RVT cells. The LVT and SLVT cells share their
# function, so renamed copies serve them; the UDPs are guarded against a
# second definition.
models=()
for flavour in R L SL; do
  model=$work/cells_$flavour.v
  cat "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$model"
  models+=("$model")
done

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

lengths=$work/lengths.txt
awk '{count[$1]++} END {for (chain = 0; chain < 16; chain++) print count[chain] + 0}' "$chain_list" > "$lengths"

# Every scan flop of the netlist must be in a chain. Spare flops are skipped
# by name, whatever their master.
flops=$(awk '$1 ~ /^SDFH/ && $2 !~ /^\\?eco_spare_/ {count++} END {print count + 0}' "$netlist")
listed=$(awk '{total += $1} END {print total}' "$lengths")
[[ $flops -eq $listed ]] || fail "$flops scan flops in the netlist, $listed in chains"

# -----------------------------------------------------------------------------
# Cut chain
# -----------------------------------------------------------------------------

# The SI pin of the 100th flop of chain 3 is tied low in a copy.
if [[ $cut -eq 1 ]]; then
  victim=$(awk '$1 == 3 {if (++seen == 100) {print $2; exit}}' "$chain_list")
  python3 - "$netlist" "$work/cut.v" "$victim" <<'PYTHON'
import re
import sys

source, target, victim = sys.argv[1:]
name = "\\" + victim.replace("\\", "") + " "
text = open(source).read()
start = text.index(name)
pin = re.compile(r"\.SI\(([^()]*)\)")
found = pin.search(text, start)
text = text[:found.start()] + ".SI(1'b0)" + text[found.end():]
open(target, "w").write(text)
print(f"cut: {victim}/SI tied low")
PYTHON
  netlist=$work/cut.v
fi

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan_shift/scan_shift_tb.sv" "$netlist" "${models[@]}" "$root"/tb/models/fakeregfile_*.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile"; }
vvp -n "$work/scan_shift.vvp" +lengths="$lengths" | tee "$work/shift.log"

grep -q '^SCAN SHIFT PASS' "$work/shift.log" || exit 1
