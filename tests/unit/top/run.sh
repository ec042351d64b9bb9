#!/bin/sh
# Build and run the top-level unit smoke testbenches with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_top
mkdir -p "$out"
rtl="$root/rtl/lbs_pkg.sv $root/rtl/lbs_clock_gate.sv $root/rtl/macros/ICGx1_ASAP7_75t_R.sv $root/rtl/top/*.sv"
status=0
for bench in tb_lbs_ingress tb_lbs_config; do
  echo "building $bench"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$out/$bench" $rtl "$root/tests/unit/top/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { echo "FAIL $bench: build, see $out/$bench.build.log"; status=1; continue; }
  echo "running $bench"
  "$out/$bench/V$bench" | tee "$out/$bench.log"
  grep -q "^PASS $bench" "$out/$bench.log" || status=1
done
exit $status
