#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

for tool in openroad python3; do
  if ! command -v $tool > /dev/null; then
    echo "IR FAIL: $tool not found"
    exit 1
  fi
done
if ! python3 -c "import numpy" 2> /dev/null; then
  echo "IR FAIL: the Python module numpy is not installed"
  exit 1
fi

exec python3 scripts/ir/run.py "$@"
