#!/usr/bin/env bash
# Patched sources of the reset-count change
#
# Copies rtl/, model/ and tb/ and applies every patch in eco/fix to the copy. The copy replaces OUT/src only
# where its content changed, so that a stage that reads it is not run again for nothing. OUT/design.json is
# design.json with its RTL and bench files taken from the copy.
#
# Usage: scripts/fix_sources.sh OUT
set -euo pipefail

[ $# -eq 1 ] || { echo "fix sources: usage: fix_sources.sh OUT"; exit 2; }
out=$1
cd "$(dirname "$0")/.."
patches=(eco/fix/*.patch)
[ -e "${patches[0]}" ] || { echo "fix sources: no patch in eco/fix"; exit 1; }

# copy and patch
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
cp -r rtl model tb "$stage/"
for patch in "${patches[@]}"; do
  echo "fix sources: applying $patch"
  if ! patch -d "$stage" -p1 --forward --no-backup-if-mismatch --reject-file=- < "$patch"; then
    echo "fix sources: $patch does not apply"
    exit 1
  fi
done

# publish by content
mkdir -p "$out/src"
rsync -rc --delete "$stage/" "$out/src/"
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))

def moved(path):
    root = path.split("/")[0]
    return f"{out}/src/{path}" if root in ("rtl", "model", "tb") else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
text = json.dumps(design, indent=2) + "\n"
target = f"{out}/design.json"
try:
    same = open(target).read() == text
except FileNotFoundError:
    same = False
if not same:
    open(target, "w").write(text)
PY
echo "fix sources: $out/src and $out/design.json written"
