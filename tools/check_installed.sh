#!/usr/bin/env bash
# Check that the team's tools and the open tools are installed

missing=0
for command in gatesyn laypnr poppy eqcheck verilator openroad klayout signoff; do
  if command -v "$command" > /dev/null; then
    echo "found $command"
  else
    echo "missing $command"
    missing=1
  fi
done
exit $missing
