#!/bin/bash
# Equivalence proof of one unit with and without a change of its RTL text, at the default parameters.
# Usage: scripts/checks/equal_change.sh UNIT FILE OLD NEW  (OLD must occur exactly once in FILE)
# Without arguments it proves that the term 'position + W == 4' of the inverse transform's short columns may be
# taken as 1 at W = 4.
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks-dev/equal_change
proof_seconds=${PROOF_SECONDS:-1200}

fail() {
    echo "equal_change: $*"
    echo "equal_change: FAIL"
    exit 1
}

if [ $# -eq 0 ]; then
    set -- inverse_transform rtl/inverse_transform.sv 'column_valid && !column_tall && position + W == 4' \
        "column_valid && !column_tall && 1'b1"
fi
[ $# -eq 4 ] || fail "give UNIT FILE OLD NEW, or nothing"
unit=$1
changed=$2
old=$3
new=$4

command -v yosys >/dev/null || fail "yosys not found"
[ -f "$root/$changed" ] || fail "missing $changed"
rm -rf "$work"
mkdir -p "$work/gate"

# RTL of both sides
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
    || fail "cannot read the RTL list of design.json"
gold=()
gate=()
for file in $files; do
    [ -f "$root/$file" ] || fail "missing RTL file $file"
    gold+=("$root/$file")
    if [ "$file" = "$changed" ]; then
        gate+=("$work/gate/$(basename "$file")")
    else
        gate+=("$root/$file")
    fi
done
python3 - "$root/$changed" "$work/gate/$(basename "$changed")" "$old" "$new" <<'EOF' || fail "change not applied"
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"'{old}' occurs {text.count(old)} times in {source}, not once")
open(target, "w").write(text.replace(old, new))
EOF

# Both sides are flattened, so the proof covers the unit's own submodules. equiv_simple and equiv_induct
# together prove every output and register equal from any state in which the registers agree.
side_script() {
    echo "read_slang --top $unit $*"
    echo "hierarchy -top $unit"
    echo "proc"
    echo "flatten"
    echo "chformal -remove"
    echo "opt_clean"
}
{
    side_script "${gold[@]}"
    echo "rename $unit gold"
    echo "design -stash gold"
    side_script "${gate[@]}"
    echo "rename $unit gate"
    echo "design -stash gate"
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_struct"
    echo "equiv_simple -seq 2"
    echo "equiv_induct"
    echo "equiv_status -assert"
} > "$work/proof.ys"

echo "equal_change: $unit with '$old' as '$new' in $changed"
timeout "$proof_seconds" yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "proof undecided after $proof_seconds s"
grep 'Unproven \$equiv' "$work/proof.log" | head -n 5
[ $status -eq 0 ] || fail "yosys exit $status, see $work/proof.log"
grep -q 'Equivalence successfully proven!' "$work/proof.log" || fail "no proof in $work/proof.log"
grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$work/proof.log" || fail "equiv_status not read"
echo "equal_change: PASS"
