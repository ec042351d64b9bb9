#!/bin/sh
# Build and run the top-level smoke testbenches with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_top
mkdir -p "$out"
units="$root/rtl/lbs_pkg.sv $root/rtl/lbs_clock_gate.sv $root/rtl/macros/ICGx1_ASAP7_75t_R.sv $root/rtl/top/*.sv"
slice="$root/rtl/lbs_pkg.sv $(ls $root/rtl/lbs_*.sv | grep -v lbs_pkg.sv) $root/rtl/top/*.sv $root/rtl/tile/*.sv $root/rtl/reorder/*.sv $root/rtl/macros/*.sv"
status=0
for bench in tb_lbs_ingress tb_lbs_config tb_lbs_slice_smoke; do
  if [ "$bench" = tb_lbs_slice_smoke ]; then
    sources=$slice
  else
    sources=$units
  fi
  echo "building $bench"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$out/$bench" $sources "$root/tests/unit/top/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { echo "FAIL $bench: build, see $out/$bench.build.log"; status=1; continue; }
  echo "running $bench"
  "$out/$bench/V$bench" | tee "$out/$bench.log"
  grep -q "^PASS $bench" "$out/$bench.log" || status=1
done
exit $status
