#!/usr/bin/env bash
# Content-keyed flow stage
#   stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the digest of the inputs' content and
# OUTPUT exists. A missing input is hashed as missing, so it reruns too.
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: no command for $stamp" >&2
  exit 2
fi
shift

# Hash names and contents of every input
digest=$(
  for file in "${inputs[@]}"; do
    echo "== $file"
    if [ -f "$file" ]; then
      cat "$file"
    else
      echo "missing"
    fi
  done | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, skipped"
  exit 0
fi

# Run the stage and record the digest only on success
echo "stage $name: running"
rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
