#!/usr/bin/env bash
# Runs chosen bench cases alone on an earlier release's sources and on rtl/, with the bench in tb/,
# and checks that each fails on the earlier sources and passes on rtl/.
#
# Usage: scripts/release_cases.sh NAME COMMIT PATCH|- CASE...
#   NAME    folder under build/release_cases for the copy, its design file and its runs
#   COMMIT  the commit whose rtl/ holds the earlier sources
#   PATCH   a patch applied to that copy first (- for none)
# Needs git (the commit's rtl/), the sign-off command and scripts/bench_items.py.
set -euo pipefail
[ $# -ge 4 ] || { sed -n 5,9p "$0" >&2; exit 2; }
name=$1 commit=$2 patch=$3; shift 3
dir=build/release_cases/$name
rm -rf "$dir" && mkdir -p "$dir"
git archive "$commit" rtl | tar -x -C "$dir"
if [ "$patch" != - ]; then patch -p1 --no-backup-if-mismatch -s -d "$dir" < "$patch"; fi
( cd "$dir" && sha256sum rtl/*.sv ) > "$dir/sources.sha256"
python3 - "$dir" "$@" <<'PY'
import json, sys
folder, cases = sys.argv[1], sys.argv[2:]
design = json.load(open("design.json"))
design["bench"]["plusargs"] = ["+test=" + case for case in cases]
json.dump(design, open(f"{folder}/now.json", "w"), indent=2)
design["files"] = [f"{folder}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
json.dump(design, open(f"{folder}/before.json", "w"), indent=2)
PY
for side in before now; do
  signoff run signoff/ilrx.toml -D design=$dir/$side.json --only bench -j 2 --out $dir/$side \
    > $dir/$side.log 2>&1 || true
  grep -E "^(PASS|FAIL|OPEN) +bench|^SIGNOFF" $dir/$side.log || { echo "$side: no bench verdict"; exit 1; }
done
status=0
if [ "$patch" = - ]; then echo "on $commit's rtl/:"; else echo "on $commit's rtl/ with $patch:"; fi; python3 scripts/bench_items.py $dir/before/report.json fail "$@" || status=1
echo "on rtl/:"; python3 scripts/bench_items.py $dir/now/report.json pass "$@" || status=1
exit $status
