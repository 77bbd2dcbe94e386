#!/bin/bash
# the design tools that the flow, the benches and the equivalence jobs call must be on PATH
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
