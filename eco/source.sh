#!/bin/sh
# Patched copy of the sources for the ECO
# Usage: eco/source.sh PATCH DESTINATION
set -eu

patch_file=$1
destination=$2

rm -rf "$destination"
mkdir -p "$destination"
cp -r rtl tb model design.json "$destination"
patch -s -p1 -d "$destination" < "$patch_file"
find "$destination" -name '*.orig' -delete

# Paths in the copy's design.json count from the project root, like the release's.
python3 - "$destination" <<'PYTHON'
import json
import sys

destination = sys.argv[1]
path = destination + "/design.json"
with open(path) as file:
    design = json.load(file)
design["files"] = [destination + "/" + name for name in design["files"]]
design["bench"]["files"] = [destination + "/" + name for name in design["bench"]["files"]]
design["model"] = destination + "/" + design["model"]
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PYTHON
