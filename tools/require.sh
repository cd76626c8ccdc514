#!/bin/bash
# Design tools on the machine
for tool in signoff verilator gatesyn laypnr eqcheck poppy openroad; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: all present"
