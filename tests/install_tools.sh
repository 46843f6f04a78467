#!/bin/bash
# Install the packages that the checks use
set -euo pipefail

# Check the installed design tools
missing=0
for tool in yosys openroad sta verilator iverilog signoff python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install_tools: $tool is not on PATH"
    missing=1
  fi
done

# Add Debian packages that may be absent on a new machine
if ! command -v bc >/dev/null 2>&1 || ! command -v flock >/dev/null 2>&1; then
  apt-get update -qq
  apt-get install -y -qq bc util-linux
fi

# Check the Python packages of the model
if ! python3 -c "import numpy" >/dev/null 2>&1; then
  python3 -m pip install --quiet numpy
fi

if [ "$missing" -ne 0 ]; then
  echo "install_tools: FAIL, design tools missing"
  exit 1
fi
echo "install_tools: every tool found"
