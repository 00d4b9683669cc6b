#!/usr/bin/env bash
# Writes a patch of eco/ from a git working tree that holds the change to
# rtl/, tb/, model/, tests/ and designs/.
# drop.patch is the final revision's change against the frozen base. make
# applies it to a copy of the base in build/drop/src, which also serves as a
# working tree for the next change: git init there, commit, edit, and run
# this script on it.
# bus_reset.patch is release 1.2's change, and hold.patch the delay hold on
# top of it. make applies them to the base and to the final revision, whose
# own changes lie close to them in places, so they keep one line of context,
# which patch then matches in both.
# A third argument names the commit of the worktree that holds the sources
# the patch applies to, where the change is committed on top of it.
# bus_reset_drop.patch and hold_drop.patch hold what each changes in the
# final revision's own bench, tests and cases; make applies each after the
# patches below it.
# Usage: eco/export_patch.sh WORKTREE [drop|bus_reset|bus_reset_drop|hold|hold_drop] [BASE_COMMIT]
set -euo pipefail
tree=$1
name=${2:-drop}
base=${3:-}
paths=(rtl tb model tests designs)
case $name in
  drop)
    title="Final revision of Viviers-TRFE: asymmetry correction ahead of the equalizers."
    origin="against the frozen base"
    context=3 ;;
  bus_reset)
    title="Release 1.2 of Viviers-TRFE: the change to the top, built into each revision's routed top as an ECO."
    origin="against the base; it also applies after drop.patch"
    context=1 ;;
  bus_reset_drop)
    title="Release 1.2 on the final revision: its own bench, model tests and cases with the change to the top."
    origin="against the final revision with bus_reset.patch applied"
    context=3 ;;
  hold)
    title="Delay hold of Viviers-TRFE, under development for release 1.3: the change to the top on release 1.2."
    origin="against the base with bus_reset.patch applied; it also applies after the final revision's patches"
    context=1 ;;
  hold_drop)
    title="Delay hold on the final revision: its own bench, model tests and cases with the change to the top."
    origin="against the final revision with bus_reset.patch, bus_reset_drop.patch and hold.patch applied"
    context=3 ;;
  *)
    echo "export_patch.sh: no patch named $name" >&2
    exit 1 ;;
esac
patch=eco/$name.patch
git -C "$tree" add --intent-to-add -- "${paths[@]}"
{
  echo "$title"
  echo "Written by eco/export_patch.sh $origin; make applies it with patch -p1."
  echo
  git -C "$tree" diff --no-color --unified=$context $base -- "${paths[@]}"
} > $patch
git -C "$tree" reset --quiet -- "${paths[@]}"
test -s $patch
grep -c '^diff --git' $patch | sed "s#\$# files in $patch#"
