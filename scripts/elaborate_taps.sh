#!/usr/bin/env bash
# Lints the whole design with EQ_TAPS set to each value given, in a copy of
# the RTL, and fails on the first error. SOURCES names the folder that holds
# rtl/ and designs/ (default: the checkout).
# Usage: [SOURCES=DIR] elaborate_taps.sh BUILD N...
set -euo pipefail
build=$1
shift
sources=${SOURCES:-.}
for taps in "$@"; do
  work="$build/taps_$taps"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$sources/rtl" "$work/"
  sed -i "s/localparam int EQ_TAPS = [0-9]*;/localparam int EQ_TAPS = $taps;/" "$work/rtl/trfe_pkg.sv"
  grep -q "localparam int EQ_TAPS = $taps;" "$work/rtl/trfe_pkg.sv"
  files=$(python3 -c 'import json, os, sys; print(" ".join("rtl/" + os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' "$sources/designs/trfe.json")
  (cd "$work" && verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module trfe $files rtl/macro_models/*.v) \
    > "$work/lint.log" 2>&1 || { cat "$work/lint.log"; echo "EQ_TAPS = $taps: elaboration failed"; exit 1; }
  echo "EQ_TAPS = $taps: elaborated"
done
