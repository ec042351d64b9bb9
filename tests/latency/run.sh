#!/bin/sh
# Latency testbench on the RTL and the final netlists
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/latency

# Bounds of the specification unless given
ingress=8
read=10
credit=5
netlists=
own_out=
while [ $# -gt 0 ]; do
  case $1 in
    --ingress-bound) ingress=$2; shift 2 ;;
    --read-bound) read=$2; shift 2 ;;
    --credit-bound) credit=$2; shift 2 ;;
    --netlist) netlists=$(cd "$2" && pwd -P); shift 2 ;;
    --out) out=$(mkdir -p "$2" && cd "$2" && pwd -P); own_out=1; shift 2 ;;
    *) echo "usage: run.sh [--netlist BUILD_DIR] [--out DIR] [--ingress-bound N] [--read-bound N] [--credit-bound N]"; exit 2 ;;
  esac
done

# Only a run of both views at the specification's bounds into the default folder writes the committed table
gates=$out/gates
results=$out/results.rst
if [ -n "$netlists" ] && [ -z "$own_out" ] && [ "$ingress/$read/$credit" = "8/10/5" ]; then
  results=$root/tests/latency/results.rst
fi
mkdir -p "$out"
status=0

# Run a built bench at the given bounds, then at an ingress bound of 6, which must fail
run_bench() {
  binary=$1
  folder=$2
  echo "running $binary with bounds $ingress, $read and $credit cycles"
  start=$(date +%s)
  "$binary" +INGRESS_BOUND="$ingress" +READ_BOUND="$read" +CREDIT_BOUND="$credit" > "$folder/run.log" 2>&1 || status=1
  echo "  $(($(date +%s) - start)) s"
  grep -E "^(FAIL|PASS)" "$folder/run.log" || { echo "FAIL lbs_latency_tb: no verdict, see $folder/run.log"; status=1; }
  echo "checking that an ingress bound of 6 cycles fails"
  if "$binary" +INGRESS_BOUND=6 > "$folder/check.log" 2>&1; then
    echo "FAIL lbs_latency_tb: the run with an ingress bound of 6 passed, see $folder/check.log"
    status=1
  fi
}

# RTL
sources="$root/rtl/lbs_pkg.sv $(ls "$root"/rtl/lbs_*.sv | grep -v lbs_pkg.sv) $root/rtl/top/*.sv $root/rtl/tile/*.sv"
sources="$sources $root/rtl/reorder/*.sv $root/rtl/macros/*.sv"
echo "building lbs_latency_tb on the RTL with $(verilator --version | cut -d' ' -f1-2)"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module lbs_latency_tb -Mdir "$out/obj" \
  $sources "$root/tests/latency/lbs_latency_tb.sv" > "$out/build.log" 2>&1 \
  || { echo "FAIL lbs_latency_tb: build, see $out/build.log"; exit 1; }
run_bench "$out/obj/Vlbs_latency_tb" "$out"

# Final netlists, with zero-delay cell models and the SRAM models
gate_options=
if [ -n "$netlists" ]; then
  mkdir -p "$gates"
  echo "mapping the probes to the final netlists in $netlists"
  python3 "$root/tests/latency/gate_level.py" --netlists "$netlists" --out "$gates" || exit 1
  netlist_files=$(cut -d' ' -f2 "$gates/netlists.txt")
  echo "building lbs_latency_tb on the final netlists (4 build jobs)"
  start=$(date +%s)
  /usr/bin/time -v verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -Wno-COMBDLY -DGATE_LEVEL +incdir+"$gates" --top-module lbs_latency_tb -Mdir "$gates/obj" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    "$gates/cells/asap7_cells.v" "$root/rtl/macros/ICGx1_ASAP7_75t_R.sv" "$root"/rtl/macros/fakeram*.sv $netlist_files \
    "$root/rtl/lbs_pkg.sv" "$root/tests/latency/lbs_latency_tb.sv" > "$gates/build.log" 2>&1 \
    || { echo "FAIL lbs_latency_tb: gate-level build, see $gates/build.log"; exit 1; }
  echo "  $(($(date +%s) - start)) s, $(grep -o 'Maximum resident set size.*' "$gates/build.log")"
  run_bench "$gates/obj/Vlbs_latency_tb" "$gates"
  gate_options="--gates-run $gates/run.log --gates-check $gates/check.log --netlists $gates/netlists.txt"
fi

cd "$root"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain rtl tests/latency 2>/dev/null | grep -v results.rst)" ]; then
  commit="$commit with uncommitted changes to the RTL or the testbench"
fi
python3 "$root/tests/latency/report.py" --run "$out/run.log" --check "$out/check.log" $gate_options --commit "$commit" \
  --out "$results" || status=1
echo "wrote $results"
exit $status
