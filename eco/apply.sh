#!/usr/bin/env bash
# Patched copy of the sources for release 1.1
set -euo pipefail
cd "$(dirname "$0")/.."

copy=${1:-build/eco}
echo "eco: writing the patched sources into $copy"
rm -rf "$copy"
mkdir -p "$copy/scripts" "$copy/signoff"
cp -r rtl tb sim "$copy/"
cp scripts/bench.sh "$copy/scripts/"
cp signoff/pending "$copy/signoff/"
cp design.json "$copy/"

# Apply each patch exactly, without fuzz
for patch_file in eco/rtl.patch eco/tb.patch; do
  echo "eco: applying $patch_file"
  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -d "$copy" < "$patch_file"
done

# Name the copy's files from the project's root, as sign-off reads them
python3 - "$copy" <<'PY'
import json, sys
copy = sys.argv[1]
path = copy + "/design.json"
design = json.load(open(path))
def moved(name):
    return copy + "/" + name if name.split("/")[0] in ("rtl", "tb") else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
PY
echo "eco: $(ls "$copy"/rtl/*.sv | wc -l) RTL files and $(ls "$copy"/tb/*.sv | wc -l) bench files patched"
