#!/bin/sh
# Content hash of a stage's inputs: the stamp is rewritten only when the hash changes
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$({ [ $# -eq 0 ] || sha256sum "$@"; printf '%s\n' "$STAMP_SETTINGS"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
