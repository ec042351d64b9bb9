#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
out=build/checks/bad_inputs
mkdir -p "$out"
status=0
groups="${*:-scan timing targets four_state latency plans handoff}"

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

# Four-state simulation: the unbroken synthesized netlists
if [[ " $groups " == *" four_state "* ]]; then
top=build/lbs_slice/results/asap7/lbs_slice/base/1_2_yosys.v
echo "good input: $top"
if python3 flow/checks/four_state.py --out "$out/four_state_good" > "$out/four_state_good.log" 2>&1; then
    echo "pass four_state_good: $(tail -n 1 "$out/four_state_good.log")"
else
    echo "FAIL the unbroken netlists fail too, see $out/four_state_good.log"
    status=1
fi

# Four-state simulation: one reset-driven register of the top loses its reset
# The gate that feeds the flop's D input takes the reset from a reset stage through buffers and inverters, and that pin
# is tied to its value out of reset.
if python3 - u_egress_merge.eg_config "$top" "$out/four_state_no_reset.v" <<'PYTHON'
import re
import sys

register, source, target = sys.argv[1:]
text = open(source).read()
cells = {}
drivers = {}
for match in re.finditer(r"^  (\w+) (\\\S+ |\w+) \((.*?)\n  \);", text, re.M | re.S):
    name = match.group(2).strip()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    cells[name] = (match.group(1), pins, match)
    for pin in ("Y", "QN"):
        if pin in pins:
            drivers[pins[pin]] = name
flops = [name for name, (master, _, _) in cells.items()
         if master.startswith("DFF") and name.startswith(f"\\{register}$_SDFF")]
if len(flops) != 1:
    sys.exit(f"found {len(flops)} reset flops named {register}")
gate = drivers[cells[flops[0]][1]["D"]]
master, pins, match = cells[gate]
for pin, net in pins.items():
    if pin == "Y":
        continue
    inversions = 0
    while net in drivers and re.match(r"(BUF|INV)", cells[drivers[net]][0]):
        inversions += cells[drivers[net]][0].startswith("INV")
        net = cells[drivers[net]][1]["A"]
    origin = drivers.get(net)
    if origin and cells[origin][0].startswith("DFF") and "reset" in origin:
        # The reset stage holds rst_n, so its QN is low out of reset
        tie = "1'b1" if inversions % 2 else "1'b0"
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({tie})", match.group(3), count=1)
        open(target, "w").write(text[:match.start(3)] + body + text[match.end(3):])
        print(f"{flops[0]}: reset from {origin} removed at {master} {gate}, pin {pin} tied to {tie}")
        sys.exit(0)
sys.exit(f"no reset stage found at the gate that feeds {flops[0]}")
PYTHON
then
    expect_fail four_state_no_reset "^eg0_config +1 +x" \
        python3 flow/checks/four_state.py --netlist "lbs_slice=$out/four_state_no_reset.v" --out "$out/four_state_no_reset"
else
    echo "FAIL four_state_no_reset: the reset of u_egress_merge.eg_config was not found in $top"
    status=1
fi

# Four-state simulation: one clock gate of the top with its enable pin open
sed -e 's/\.ENA(\\u_config\.g_counter\[0\]\.u_gate\.enable )/.ENA()/' "$top" > "$out/four_state_open_enable.v"
expect_fail four_state_open_enable "clock gate u_config.g_counter.0..u_gate.u_icg has an unknown enable" \
    python3 flow/checks/four_state.py --netlist "lbs_slice=$out/four_state_open_enable.v" --out "$out/four_state_open_enable"

# Four-state simulation: no reorder netlist
expect_fail four_state_missing "netlist of lbs_reorder is missing" \
    python3 flow/checks/four_state.py --netlist "lbs_reorder=$out/absent.v" --out "$out/four_state_missing"
fi

# Gate-level latency: output 0's release register held low in the reorder unit's final netlist
# LATENCY_NETLISTS names another build folder with the final netlists, as for make latency-gates.
if [[ " $groups " == *" latency "* ]]; then
finals=$(cd "${LATENCY_NETLISTS:-build}" && pwd -P)
netlists=$out/latency_netlists
for level in lbs_slice lbs_tile lbs_reorder; do
    mkdir -p "$netlists/$level/results/asap7/$level/base"
    ln -sf "$finals/$level/results/asap7/$level/base/6_final.v" "$netlists/$level/results/asap7/$level/base/6_final.v"
done
reorder=$netlists/lbs_reorder/results/asap7/lbs_reorder/base/6_final.v
source=$(readlink "$reorder")
rm "$reorder"
python3 - "$source" "$reorder" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
flop = re.search(r"^ \w+ (\\g_output\[0\]\.u_output\.u_arbiter\.release_valid\$\S+)\s+\(", text, re.M)
if not flop:
    sys.exit("no release register of output 0")
end = text.index(";", flop.end())
body = re.sub(r"\.D\([^)]*\)", ".D(1'b0)", text[flop.end():end], count=1)
open(target, "w").write(text[:flop.end()] + body + text[end:])
print(f"{flop.group(1)}: D tied low")
PYTHON
expect_fail latency_release_stuck "FAIL lbs_latency_tb: [0-9]+ errors" \
    timeout 1800 sh tests/latency/run.sh --netlist "$netlists" --out "$out/latency_release_stuck"

# Gate-level latency: figures one cycle apart from the RTL's, though within the bound
rtl=$out/latency_release_stuck
sed -e '0,/cycles=7 bound=8/s//cycles=8 bound=8/' "$rtl/run.log" > "$out/latency_unequal_gates.log"
expect_fail latency_unequal "FAIL latency table: .* [1-9][0-9]* differences" \
    python3 tests/latency/report.py --run "$rtl/run.log" --check "$rtl/check.log" --gates-run "$out/latency_unequal_gates.log" \
    --gates-check "$rtl/check.log" --commit test --out "$out/latency_unequal.rst"

# Gate-level latency: a probe's register missing, and a netlist missing
sed -e 's/u_arbiter\.release_valid\$/u_arbiter.renamed$/' "$source" > "$reorder"
expect_fail latency_probe_missing "lbs_reorder has 0 registers named g_output.0..u_output.u_arbiter.release_valid" \
    python3 tests/latency/gate_level.py --netlists "$netlists" --out "$out/latency_probe_missing"
rm "$reorder"
expect_fail latency_netlist_missing "netlist of lbs_reorder is missing" \
    python3 tests/latency/gate_level.py --netlists "$netlists" --out "$out/latency_netlist_missing"
fi

# Bus plan and partition budgets: the routed build and its port timing (make port-timing)
if [[ " $groups " == *" plans "* ]]; then
build="${ROUTED_BUILD:-build}"
timing=build/checks/port_timing
top="$build/lbs_slice/results/asap7/lbs_slice/base"
plan=(openroad -no_init -python -exit flow/checks/bus_plan.py --build "$build" --run "bad-input test")
budgets=(python3 flow/checks/partition_budgets.py --run "bad-input test")
echo "good input: $top/6_final.odb"
if "${plan[@]}" --timing "$timing/SS/port_groups.tsv" --output "$out/bus_plan_good.rst" > "$out/bus_plan_good.log" 2>&1; then
    echo "pass bus_plan_good: $(tail -n 1 "$out/bus_plan_good.log")"
else
    echo "FAIL the routed build's bus plan fails too, see $out/bus_plan_good.log"
    status=1
fi
if "${budgets[@]}" --output "$out/partition_budgets_good.rst" > "$out/partition_budgets_good.log" 2>&1; then
    echo "pass partition_budgets_good: $(tail -n 1 "$out/partition_budgets_good.log")"
else
    echo "FAIL the port timing's budgets fail too, see $out/partition_budgets_good.log"
    status=1
fi

# Bus plan: a routed top whose tiles have lost their occupancy pins' nets
cat > "$out/no_occupancy.py" <<'PYTHON'
import sys

import odb

source, target = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
cut = 0
for inst in db.getChip().getBlock().getInsts():
    if inst.getMaster().isBlock():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("occupancy["):
                iterm.disconnect()
                cut += 1
odb.write_db(db, target)
print(f"{cut} occupancy pins disconnected")
PYTHON
openroad -no_init -python -exit "$out/no_occupancy.py" "$top/6_final.odb" "$out/no_occupancy.odb" > "$out/no_occupancy.log" 2>&1
expect_fail bus_plan_no_bus "occupancy: no net at" \
    "${plan[@]}" --slice "$out/no_occupancy.odb" --timing "$timing/SS/port_groups.tsv" --output "$out/bus_plan.rst"

# Bus plan: the placed top, whose nets have no wires
expect_fail bus_plan_unrouted "nets have no routed wire" \
    "${plan[@]}" --slice "$top/3_place.odb" --timing "$timing/SS/port_groups.tsv" --output "$out/bus_plan.rst"

# Bus plan: no port timing
expect_fail bus_plan_no_timing "no flat timing port groups at .*absent.tsv" \
    "${plan[@]}" --timing "$out/absent.tsv" --output "$out/bus_plan.rst"

# Partition budgets: the port groups without their path reports
mkdir -p "$out/budgets_no_reports"
cp "$timing/SS/port_groups.tsv" "$timing/SS/annotation.rpt" "$out/budgets_no_reports/"
expect_fail budgets_no_reports "the path report .* is missing" \
    "${budgets[@]}" --ss "$out/budgets_no_reports/port_groups.tsv" --output "$out/partition_budgets.rst"

# Partition budgets: no FF run
expect_fail budgets_no_corner "no flat timing port groups at .*absent.tsv" \
    "${budgets[@]}" --ff "$out/absent.tsv" --output "$out/partition_budgets.rst"
fi

# Hand-off: the unbroken build, checked without copying
# HANDOFF_SOURCE names another build folder, which is only read; the bad inputs are links into it.
if [[ " $groups " == *" handoff "* ]]; then
source_dir=$(realpath "${HANDOFF_SOURCE:-build}")
echo "good input: $source_dir"
if python3 flow/scripts/handoff.py --source "$source_dir" --check > "$out/handoff_good.log" 2>&1; then
    echo "pass handoff_good: $(tail -n 1 "$out/handoff_good.log")"
else
    echo "FAIL the unbroken build fails too, see $out/handoff_good.log"
    status=1
fi

# Hand-off: the reorder unit's TT parasitics missing
fake=$out/handoff_source
rm -rf "$fake"
mkdir -p "$fake/signoff/lbs_reorder/parasitics"
for level in lbs_tile lbs_reorder lbs_slice; do
    ln -s "$source_dir/$level" "$fake/$level"
done
for run in "$source_dir"/signoff/*/; do
    name=$(basename "$run")
    [ "$name" = lbs_reorder ] || ln -s "${run%/}" "$fake/signoff/$name"
done
for entry in "$source_dir"/signoff/lbs_reorder/*; do
    [ "$(basename "$entry")" = parasitics ] || ln -s "$entry" "$fake/signoff/lbs_reorder/"
done
for corner in SS FF; do
    ln -s "$source_dir/signoff/lbs_reorder/parasitics/$corner.spef" "$fake/signoff/lbs_reorder/parasitics/"
done
expect_fail handoff_missing_spef "lbs_reorder/parasitics/TT.spef is missing: run make signoff-lbs_reorder" \
    python3 flow/scripts/handoff.py --source "$fake" --check

# Hand-off: the reorder unit's sign-off run judged another routed database
ln -s "$source_dir/signoff/lbs_reorder/parasitics/TT.spef" "$fake/signoff/lbs_reorder/parasitics/"
rm "$fake/signoff/lbs_reorder/report.json"
python3 - "$source_dir/signoff/lbs_reorder/report.json" "$fake/signoff/lbs_reorder/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
report["inputs"]["build/lbs_reorder/results/asap7/lbs_reorder/base/6_final.odb"] = "0" * 64
json.dump(report, open(sys.argv[2], "w"))
PYTHON
expect_fail handoff_other_layout "judged another build/lbs_reorder/results/asap7/lbs_reorder/base/6_final.odb" \
    python3 flow/scripts/handoff.py --source "$fake" --check
fi

if [ $status -eq 0 ]; then
    echo "PASS own checks: every bad input failed as it must"
else
    echo "FAIL own checks on bad inputs"
fi
exit $status
