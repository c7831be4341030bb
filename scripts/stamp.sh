#!/bin/bash
# usage: scripts/stamp.sh STAMP FILE...
# Writes the hash of the files' names and contents to STAMP, and touches STAMP only when it changes,
# so make redoes a stage for new content and never for a new date alone.
set -euo pipefail
stamp=$1
shift
hash=$(sha256sum -- "$@" | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$hash" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
