#!/bin/bash
# Content stamp of a stage: stamp.sh STAMP SETTINGS INPUT...

# The stamp holds the settings and a hash of each input, and is rewritten
# only when one of them differs, so make redoes a stage on new content and
# never on a new date alone.

set -o pipefail
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
# The inputs are hashed in a fixed order, so that a change in the order of
# make's prerequisites alone redoes nothing.
{
  echo "settings  $settings"
  sha256sum -- "$@" | sort -k 2
} > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
  exit 0
fi

# name what changed, one line for the stage
if [ -f "$stamp" ]; then
  changed=$(diff <(sort "$stamp") <(sort "$stamp.new") \
    | awk '/^[<>] / { print ($2 == "settings") ? "settings" : $3 }' | sort -u | tr '\n' ' ')
  echo "$(basename "$stamp"): redo, changed $changed"
else
  echo "$(basename "$stamp"): first run"
fi
mv "$stamp.new" "$stamp"
