#!/bin/bash
# -----------------------------------------------------------------------------
# require.sh
# Fails when a design tool of the machine is missing
# -----------------------------------------------------------------------------
set -euo pipefail

# The design tools come with the machine and are not packaged.
for tool in gatesyn laypnr poppy eqcheck signoff; do
  command -v "$tool" > /dev/null || { echo "ci: $tool is not installed"; exit 1; }
done
