#!/usr/bin/env bash
# Floorplan and scan check of a placed level
set -euo pipefail
cd "$(dirname "$0")/../.."

# Default to the level's placed database
level=""
odb=""
args=("$@")
for ((i = 0; i < $#; i++)); do
    case "${args[i]}" in
        --level) level="${args[i + 1]:-}" ;;
        --odb) odb="${args[i + 1]:-}" ;;
    esac
done
if [ -z "$odb" ] && [ -n "$level" ]; then
    args+=(--odb "build/$level/results/asap7/$level/base/3_place.odb")
fi

# openroad runs the script with its own Python, which has the odb module
exec openroad -no_init -no_splash -threads 1 -python -exit flow/checks/check_floorplan.py "${args[@]}"
