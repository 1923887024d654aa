#!/usr/bin/env bash
# Revision 2 source copy
set -euo pipefail

out=${1:?usage: eco/reacquire/prepare.sh BUILD_DIR}
patch_file=eco/reacquire/revision2.patch
python=${PYTHON:-python3}
command -v patch >/dev/null || { echo "prepare: patch is not installed"; exit 1; }
[ -f "$patch_file" ] || { echo "prepare: missing $patch_file"; exit 1; }

# Copy release 1.4's sources
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl model tb tests design.json "$out/src/"
echo "prepare: copied release 1.4's RTL, model, bench and cases to $out/src"

# Apply the patch exactly
# No fuzz and no offset search beyond what patch allows at zero fuzz, so a patch that no longer fits release 1.4's
# files stops here.
patch -d "$out/src" -p1 -F0 --forward --no-backup-if-mismatch < "$patch_file"
echo "prepare: applied $patch_file"

# Write the cases with the patched model
(cd "$out/src" && "$python" model/gen_cases.py --out tests/cases)
echo "prepare: the patched model wrote the cases in $out/src/tests/cases"

# Write the design description of the copy
# Its paths lead from the project's root into the copy, and every bench run reads the copy's cases.
"$python" - "$out" <<'PY'
import json
import sys

out = sys.argv[1].rstrip("/")
src = out + "/src/"
with open(src + "design.json") as handle:
    design = json.load(handle)
design["files"] = [src + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [src + name for name in bench["files"]]
bench["data"] = [src + name for name in bench["data"]]
bench["plusargs"] = [entry + " +cases=" + src + "tests/cases" for entry in bench["plusargs"]]
design["model"] = src + design["model"]
with open(out + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("prepare: wrote " + out + "/design.json")
PY
