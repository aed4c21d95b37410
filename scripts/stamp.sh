#!/bin/bash
# Flow stage input stamp

set -euo pipefail

stamp=$1
settings=$2
shift 2

# Hash the settings and the content of every input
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

# Rewrite the stamp only when the hash changes
# Make compares dates, so an untouched stamp keeps the stage from rerunning.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
  echo "$new" > "$stamp"
fi
