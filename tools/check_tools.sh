#!/bin/bash
# Tools of the flow on PATH
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if command -v "$command" >/dev/null 2>&1; then
    echo "tools: $command found"
  else
    echo "tools: $command is missing; it is installed with the machine, not by a package"
    status=1
  fi
done
exit $status
