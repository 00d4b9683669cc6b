#!/usr/bin/env bash
# Writes eco/drop.patch from a git working tree of the frozen base that holds
# the final revision's changes to rtl/, tb/, model/, tests/ and designs/.
# make applies the patch to a copy of the base in build/drop/src, which also
# serves as a working tree for the next change: git init there, commit, edit,
# and run this script on it.
# Usage: eco/export_patch.sh WORKTREE
set -euo pipefail
tree=$1
paths=(rtl tb model tests designs)
git -C "$tree" add --intent-to-add -- "${paths[@]}"
{
  echo "Final revision of Viviers-TRFE: asymmetry correction ahead of the equalizers."
  echo "Written by eco/export_patch.sh against the frozen base; make applies it with patch -p1."
  echo
  git -C "$tree" diff --no-color -- "${paths[@]}"
} > eco/drop.patch
git -C "$tree" reset --quiet -- "${paths[@]}"
test -s eco/drop.patch
grep -c '^diff --git' eco/drop.patch | sed 's/$/ files in eco\/drop.patch/'
