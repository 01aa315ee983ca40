#!/usr/bin/env bash
# ============================================================================
# check_tools.sh   Tools that the flow and the sign-off need
# ============================================================================
# Installed with the machine; a missing one stops the run.
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
