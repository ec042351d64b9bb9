#!/usr/bin/env bash
# Floorplan check on bad inputs
set -euo pipefail
cd "$(dirname "$0")/../.."
exec openroad -no_init -no_splash -threads 1 -python -exit tests/floorplan/bad_inputs.py "$@"
