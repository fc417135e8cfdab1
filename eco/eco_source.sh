#!/usr/bin/env bash
# Release 1.1 source copy
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/eco_source.sh COPY DESIGN_JSON PATCH...
# Copies the RTL, bench, model and design file into COPY, applies the patches there, and writes
# DESIGN_JSON with every path pointing into COPY. The committed files are never changed.
copy="${1:?give the folder of the copy}"
design_json="${2:?give the design file to write}"
shift 2

# Copy the frozen sources beside the copy
fresh="$copy.new"
rm -rf "$fresh"
mkdir -p "$fresh"
cp -r rtl tb model tests design.json "$fresh"/

# Apply the patches in order
for patch_file in "$@"; do
    echo "eco_source: applying $patch_file"
    patch -p1 -s --no-backup-if-mismatch -d "$fresh" < "$patch_file"
done

# Keep a copy whose content is unchanged, since a sign-off run may be reading it
if [ -d "$copy" ] && diff -rq "$copy" "$fresh" > /dev/null; then
    echo "eco_source: $copy unchanged"
    rm -rf "$fresh"
else
    rm -rf "$copy"
    mv "$fresh" "$copy"
fi

# Point the design file at the copy
python3 - "$copy" "$design_json" <<'EOF'
import json
import sys

copy, out = sys.argv[1], sys.argv[2]
design = json.load(open(f"{copy}/design.json"))

def moved(path):
    return f"{copy}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
text = json.dumps(design, indent=2) + "\n"
try:
    unchanged = open(out).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(out, "w") as handle:
        handle.write(text)
print(f"eco_source: {out} names {len(design['files'])} RTL files in {copy}")
EOF
