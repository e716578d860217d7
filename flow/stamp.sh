#!/bin/sh
# Content stamp
# Rewrites the stamp only when the settings or the files' content change, so
# that make reruns a stage only then.
set -eu
stamp=$1
settings=$2
shift 2
new=$(mktemp)
trap 'rm -f "$new"' EXIT
{
  printf '%s\n' "$settings"
  sha256sum "$@"
} > "$new"
if ! cmp -s "$new" "$stamp"; then
  mkdir -p "$(dirname "$stamp")"
  cp "$new" "$stamp"
fi
