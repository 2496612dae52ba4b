#!/bin/bash
# Tools that the flow, the simulations and the sign-off command need on PATH
status=0
for command in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do
  if ! command -v $command > /dev/null; then
    echo "missing tool: $command"
    status=2
  fi
done
exit $status
