#!/bin/bash
# Fails when a tool that the flow calls is not installed.
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
  command -v "$tool" >/dev/null || { echo "tools: $tool is not installed"; exit 1; }
done
