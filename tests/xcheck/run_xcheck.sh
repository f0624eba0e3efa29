#!/usr/bin/env bash
# =============================================================================
# run_xcheck.sh : four-state reset check of ring_stop in Icarus
# =============================================================================
#
# The check must fail when an input is left unknown. To see it fail, run
#   XCHECK_LEAVE_X=apb_pwrite tests/xcheck/run_xcheck.sh
# (also tile_eject_req_ready, tile_inject_snp_valid or ring_cw_in_dat).

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/xcheck
kit_cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Tools and sources
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL missing tool $tool"
    exit 1
  fi
done

if [ ! -f "$kit_cells" ]; then
  echo "XCHECK FAIL missing kit cell models $kit_cells"
  exit 1
fi

shopt -s nullglob
sources=(rtl/ring_stop_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/ring_stop_pkg.sv ]; then
    sources+=("$file")
  fi
done
models=(tb/models/fakeregfile_*.v)
if [ ${#models[@]} -eq 0 ]; then
  echo "XCHECK FAIL no macro models in tb/models"
  exit 1
fi

mkdir -p "$build"

# Compile
# The kit's cell file also holds cells whose timing arcs Icarus does not
# support. It reports them as "sorry" and ignores the arcs, which a
# zero-delay run does not need.
if ! iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" \
    "${sources[@]}" "${models[@]}" "$kit_cells" tests/xcheck/xcheck_tb.sv \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" || true
  echo "XCHECK FAIL compile"
  exit 1
fi

# Run
plusargs=()
if [ -n "${XCHECK_LEAVE_X:-}" ]; then
  plusargs+=("+leave_x=$XCHECK_LEAVE_X")
fi

set +e
vvp -n "$build/xcheck.vvp" "${plusargs[@]}" > "$build/xcheck.log" 2>&1
status=$?
set -e

cat "$build/xcheck.log"

if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/xcheck.log"; then
  if ! grep -q "^XCHECK FAIL" "$build/xcheck.log"; then
    echo "XCHECK FAIL simulation ended with status $status and no verdict"
  fi
  exit 1
fi
