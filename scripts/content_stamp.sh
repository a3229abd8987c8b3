#!/usr/bin/env bash
# Rewrites STAMP only when the content of the files differs from what it records, so
# that a stage reruns on changed content and not on a new checkout's file dates
set -euo pipefail
stamp=$1
shift
digest=$(sha256sum "$@" | cut -d" " -f1 | sha256sum | cut -c1-64)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
