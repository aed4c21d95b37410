#!/bin/bash
# Input stamp of a flow stage
#
# Usage: stamp.sh STAMP SETTINGS FILE...
# Writes STAMP with a hash of the settings and of each file's content, and
# leaves it untouched when the hash is unchanged, so make reruns a stage only
# when the content of its inputs changes.
set -euo pipefail

stamp=$1
settings=$2
shift 2

new=$(
  {
    printf 'settings %s\n' "$settings"
    for file in "$@"; do
      if [ -e "$file" ]; then
        printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
      else
        printf 'missing %s\n' "$file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
  echo "$new" > "$stamp"
fi
