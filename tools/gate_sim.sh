#!/bin/bash
# -----------------------------------------------------------------------------
# gate_sim.sh
# Poppy four-state run of a gate-level testbench
# -----------------------------------------------------------------------------
set -euo pipefail

# Top module, file list, then plusargs for the testbench
top=$1
list=$2
shift 2

# Specify blocks are left out, so the run is zero-delay from X. The copies of
# the cell models give each register output a small delay of its own.
exec "${POPPY:-poppy}" sim -nospecify --threads 4 --seed 1 --top "$top" -f "$list" "$@"
