#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
out=build/checks/bad_inputs
mkdir -p "$out"
status=0
groups="${*:-scan timing targets}"

# Run a check that must fail, and look for its message
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    echo "bad input: $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "FAIL $name: the check passed, see $out/$name.log"
        status=1
    elif ! grep -E -q "$pattern" "$out/$name.log"; then
        echo "FAIL $name: the check failed without '$pattern', see $out/$name.log"
        tail -5 "$out/$name.log"
        status=1
    else
        echo "pass $name: $(grep -E -m1 "$pattern" "$out/$name.log")"
    fi
}

# Break one flop of the tile's placed netlist, by line edits of openroad's netlist format
break_flop() {
    local pin=$1 source=$2 target=$3
    python3 - "$pin" "$source" "$target" <<'PYTHON'
import re
import sys

pin, source, target = sys.argv[1:]
text = open(source).read()
flops = [match for match in re.finditer(r"^ SDFHx\d_ASAP7_75t_\w+ (\S+)\s+\(", text, re.M)]
flop = flops[len(flops) // 2]
end = text.index(";", flop.end())
body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[flop.end():end], count=1)
open(target, "w").write(text[:flop.end()] + body + text[end:])
print(f"{flop.group(1)}: {pin} tied low")
PYTHON
}

# Scan shift: a flop that captures its functional input, which the trace alone misses
if [[ " $groups " == *" scan "* ]]; then
# The last netlist written from the tile's placement serves while the tile is being rebuilt
tile=build/checks/scan/placed/lbs_tile.v
if [ ! -f "$tile" ]; then
    python3 flow/checks/scan_shift.py --level lbs_tile --source placed > "$out/scan_placed.log" 2>&1
fi
echo "good input: $tile"
if python3 flow/checks/scan_shift.py --level lbs_tile --netlist "lbs_tile=$tile" --out "$out/scan_good" > "$out/scan_good.log" 2>&1; then
    echo "pass scan_good: $(tail -n 1 "$out/scan_good.log")"
else
    echo "FAIL the unbroken tile netlist fails too, see $out/scan_good.log"
    status=1
fi
break_flop SE "$tile" "$out/scan_enable_low.v"
expect_fail scan_enable_low "FAIL scan_shift: .* faults|bits wrong" \
    python3 flow/checks/scan_shift.py --level lbs_tile --netlist "lbs_tile=$out/scan_enable_low.v" --out "$out/scan_enable_low"

# Scan shift: a chain cut at one scan input
break_flop SI "$tile" "$out/scan_cut.v"
expect_fail scan_cut "is cut after" \
    python3 flow/checks/scan_shift.py --level lbs_tile --netlist "lbs_tile=$out/scan_cut.v" --out "$out/scan_cut"

# Scan shift: no netlist
expect_fail scan_missing "netlist of lbs_tile is missing" \
    python3 flow/checks/scan_shift.py --level lbs_tile --netlist "lbs_tile=$out/absent.v" --out "$out/scan_missing"

fi

# Flat timing: a partition's parasitics missing
# Every input is named, so the test runs on the last written placed views while a level is being rebuilt.
if [[ " $groups " == *" timing "* ]]; then
placed=build/checks/timing/placed
for level in lbs_slice lbs_tile lbs_reorder; do
    export "FLAT_NETLIST_$level=$placed/$level.v" "FLAT_SPEF_$level=$placed/$level.spef"
done
expect_fail timing_missing "FAIL flat_timing: .*absent.spef is missing" \
    env FLAT_SPEF_lbs_reorder="$out/absent.spef" FLAT_REPORTS="$out/timing_missing" \
    flow/checks/flat_timing.sh --corner SS --source placed

# Flat timing: the reorder unit's parasitics cut short after 2,000 nets
awk '/^\*D_NET/ { nets++ } nets <= 2000' "$placed/lbs_reorder.spef" > "$out/reorder_short.spef"
expect_fail timing_short_spef "drivers have no parasitics" \
    env FLAT_SPEF_lbs_reorder="$out/reorder_short.spef" FLAT_REPORTS="$out/timing_short_spef" \
    flow/checks/flat_timing.sh --corner FF --source placed

fi

# Targets: an ingress latency over its bound
if [[ " $groups " == *" targets "* ]]; then
sed -e '0,/^     - 7$/s//     - 9/' tests/latency/results.rst > "$out/latency_over.rst"
expect_fail latency_over "latency ingress .* FAIL" \
    python3 flow/checks/targets.py --only latency --latency "$out/latency_over.rst" --out "$out/targets"

# Targets: no latency results
expect_fail latency_missing "latency results: .* is missing" \
    python3 flow/checks/targets.py --only latency --latency "$out/absent.rst" --out "$out/targets"

# Targets: no clock tree database
expect_fail clock_missing "lbs_tile clock tree: .*absent.odb is missing" \
    python3 flow/checks/targets.py --only clocks --corner SS --db "lbs_tile:clock=$out/absent.odb" --out "$out/targets"
fi

if [ $status -eq 0 ]; then
    echo "PASS own checks: every bad input failed as it must"
else
    echo "FAIL own checks on bad inputs"
fi
exit $status
