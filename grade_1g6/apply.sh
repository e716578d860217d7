#!/usr/bin/env bash
# 1.6 GHz grade sources
# Copy the release sources to a folder, apply release 1.1's patches and then
# the grade's own, and write the design files that sign-off reads from the
# project's root. The release files stay as they are.
# Usage: grade_1g6/apply.sh FOLDER ECO_PATCHES -- GRADE_PATCHES
set -euo pipefail
out=$1
shift
work="$out.new"
rm -rf "$work"
mkdir -p "$work/doc"

# copy the release sources
cp -r Makefile tools flow constraints rtl tb model tests checks designs design.json "$work/"
cp doc/interface.rst "$work/doc/"

# The grade has no ECO stage: its top is laid out whole.
mkdir -p "$work/eco"
echo "# The 1.6 GHz grade's copy has no ECO stage." > "$work/eco/eco.mk"

# apply release 1.1, then the grade
stage="release 1.1"
for patch in "$@"; do
  if [ "$patch" = "--" ]; then
    stage="the grade"
    continue
  fi
  if ! patch -d "$work" -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -s < "$patch"; then
    echo "apply: $patch of $stage does not apply"
    exit 1
  fi
done

# Write each level's design file for sign-off, naming the copy's files from
# the project's root. The copy's own design files stay as they are, for the
# copy's make and testbench scripts.
python3 - "$work" "$out" <<'PY'
import json, sys
work, prefix = sys.argv[1], sys.argv[2].rstrip("/")
local = lambda name: f"{prefix}/{name}"
for source, target in (("design.json", "wga_top_1g6.json"), ("designs/wga_tile.json", "wga_tile_1g6.json")):
    design = json.load(open(f"{work}/{source}"))
    design["files"] = [local(name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [local(name) for name in bench["files"]]
    bench["data"] = [local(name) for name in bench["data"]]
    bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
    design["spec"] = local(design["spec"])
    design["model"] = local(design["model"])
    with open(f"{work}/{target}", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
PY
# Bring the copy up to date in place, rewriting only the files whose
# content changed, so that runs reading it or working in it go on.
mkdir -p "$out"
rsync -rlp --checksum --delete "$work/" "$out/"
rm -rf "$work"
echo "apply: 1.6 GHz grade sources in $out"
