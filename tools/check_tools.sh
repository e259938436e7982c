#!/usr/bin/env bash
# Installed tools
set -u
missing=0
for tool in signoff verilator openroad gatesyn laypnr eqcheck poppy; do
    if ! command -v "$tool" > /dev/null; then
        echo "tools: $tool is not installed"
        missing=1
    fi
done
exit $missing
