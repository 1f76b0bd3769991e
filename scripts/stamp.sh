#!/bin/sh
# rewrite the stamp only when the inputs' content changes, so that make
# follows content rather than the dates of a freshly laid work tree
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$( (echo "$@"; cat "$@") | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
