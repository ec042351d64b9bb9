#!/usr/bin/env bash
# Flat timing of the slice at one corner
set -euo pipefail
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

corner=SS
source=final
build=build
while [ $# -gt 0 ]; do
    case "$1" in
        --corner) corner="$2"; shift 2 ;;
        --source) source="$2"; shift 2 ;;
        --build) build="$2"; shift 2 ;;
        --groups) export FLAT_GROUPS=1; shift ;;
        *) echo "usage: $0 [--corner SS|FF] [--source final|placed] [--build DIR] [--groups]"; exit 2 ;;
    esac
done
case "$corner" in
    SS | FF) ;;
    *) echo "FAIL flat_timing: corner $corner is neither SS nor FF"; exit 1 ;;
esac
case "$source" in
    final | placed) ;;
    *) echo "FAIL flat_timing: source $source is neither final nor placed"; exit 1 ;;
esac

# Keep an input that the caller named, else take the default
default() {
    [ -n "${!1:-}" ] || export "$1=$2"
}

levels="lbs_slice lbs_tile lbs_reorder"
export FLAT_CORNER=$corner
default FLAT_REPORTS "build/checks/timing/$source/$corner"
default FLAT_SDC constraints/lbs_slice/func.sdc
mkdir -p "$FLAT_REPORTS"

# Take sign-off's final netlists and extracted parasitics
if [ "$source" = final ]; then
    for level in $levels; do
        default "FLAT_NETLIST_$level" "$build/signoff/$level/layout/final.v"
        default "FLAT_SPEF_$level" "$build/signoff/$level/parasitics/$corner.spef"
    done
    default FLAT_CLOCK_TREE 1
fi

# Or write netlists and estimated parasitics from the placed databases
# Estimates only test this script before the levels are routed, and clocks stay ideal.
if [ "$source" = placed ]; then
    placed=build/checks/timing/placed
    for level in $levels; do
        netlist="FLAT_NETLIST_$level"
        spef="FLAT_SPEF_$level"
        [ -n "${!netlist:-}" ] && [ -n "${!spef:-}" ] && continue
        odb="$build/$level/results/asap7/$level/base/3_place.odb"
        [ -f "$odb" ] || { echo "FAIL flat_timing: $odb is missing"; exit 1; }
        if [ ! "$placed/$level.spef" -nt "$odb" ] || [ ! "$placed/$level.v" -nt "$odb" ]; then
            echo "flat_timing: writing $level.v and $level.spef from $odb"
            FLAT_PREPARE_DB="$odb" FLAT_PREPARE_SPEF="$placed/$level.spef" FLAT_PREPARE_NETLIST="$placed/$level.v" \
                openroad -no_init -no_splash -threads 2 -exit flow/checks/flat_timing.tcl > "$placed/write_$level.log" 2>&1 \
                || { echo "FAIL flat_timing: writing $level failed, see $placed/write_$level.log"; exit 1; }
        fi
        default "FLAT_NETLIST_$level" "$placed/$level.v"
        default "FLAT_SPEF_$level" "$placed/$level.spef"
    done
    default FLAT_CLOCK_TREE 0
fi

# Time the slice in one OpenSTA session
# OpenSTA keeps the hierarchy, which read_spef -path needs, where openroad flattens it.
echo "flat_timing: $corner corner, $source netlists, reports in $FLAT_REPORTS"
status=0
sta -no_init -no_splash -threads 2 -exit flow/checks/flat_timing.tcl 2>&1 \
    | grep -v -e 'Warning 1212' -e 'Warning 198' | tee "$FLAT_REPORTS/flat_timing.log" || status=$?
if [ $status -ne 0 ] && ! grep -q '^FAIL flat_timing' "$FLAT_REPORTS/flat_timing.log"; then
    echo "FAIL flat_timing: the OpenSTA session stopped, see $FLAT_REPORTS/flat_timing.log"
fi
exit $status
