#!/bin/sh
# Build and run the latency testbench, then write the results table
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/latency
results=$root/tests/latency/results.rst

# Bounds of the specification unless given
ingress=8
read=10
credit=5
while [ $# -gt 0 ]; do
  case $1 in
    --ingress-bound) ingress=$2; shift 2 ;;
    --read-bound) read=$2; shift 2 ;;
    --credit-bound) credit=$2; shift 2 ;;
    *) echo "usage: run.sh [--ingress-bound N] [--read-bound N] [--credit-bound N]"; exit 2 ;;
  esac
done

# Keep the committed table for the specification's bounds
if [ "$ingress/$read/$credit" != "8/10/5" ]; then
  results=$out/results.rst
fi
mkdir -p "$out"

sources="$root/rtl/lbs_pkg.sv $(ls "$root"/rtl/lbs_*.sv | grep -v lbs_pkg.sv) $root/rtl/top/*.sv $root/rtl/tile/*.sv"
sources="$sources $root/rtl/reorder/*.sv $root/rtl/macros/*.sv"

echo "building lbs_latency_tb with $(verilator --version | cut -d' ' -f1-2)"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lbs_latency_tb -Mdir "$out/obj" \
  $sources "$root/tests/latency/lbs_latency_tb.sv" > "$out/build.log" 2>&1 \
  || { echo "FAIL lbs_latency_tb: build, see $out/build.log"; exit 1; }

echo "running with bounds $ingress, $read and $credit cycles"
status=0
"$out/obj/Vlbs_latency_tb" +INGRESS_BOUND="$ingress" +READ_BOUND="$read" +CREDIT_BOUND="$credit" > "$out/run.log" 2>&1 || status=1
grep -E "^(FAIL|PASS)" "$out/run.log" || { echo "FAIL lbs_latency_tb: no verdict, see $out/run.log"; status=1; }

# A bound below the design's latency must fail
echo "checking that an ingress bound of 6 cycles fails"
if "$out/obj/Vlbs_latency_tb" +INGRESS_BOUND=6 > "$out/check.log" 2>&1; then
  echo "FAIL lbs_latency_tb: the run with an ingress bound of 6 passed"
  status=1
fi

cd "$root"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain rtl 2>/dev/null)" ]; then
  commit="$commit with uncommitted RTL changes"
fi
python3 "$root/tests/latency/report.py" --run "$out/run.log" --check "$out/check.log" --commit "$commit" \
  --out "$results" || status=1
echo "wrote $results"
exit $status
