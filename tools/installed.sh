#!/bin/sh
# Fails unless every tool that the build and its checks call is on PATH
status=0
for tool in signoff verilator yosys openroad klayout gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "installed: $tool is not on PATH"
    status=1
  fi
done
exit $status
