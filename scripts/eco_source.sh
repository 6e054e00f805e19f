#!/usr/bin/env bash
# usage: scripts/eco_source.sh [folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:-$root/build/rutland_jdc_13/source}

fail() {
    echo "eco_source: FAIL ($*)"
    exit 1
}

# a fresh copy of the frozen sources
patches=$(ls "$root"/eco/*.patch 2>/dev/null)
[ -n "$patches" ] || fail "no patch in $root/eco"
rm -rf "$folder.new" || fail "cannot clear $folder.new"
mkdir -p "$folder.new" || fail "cannot create $folder.new"
for part in rtl tb model tests doc; do
    cp -r "$root/$part" "$folder.new/" || fail "cannot copy $part"
done

# the patches in name order, each of which must apply whole
for patch_file in $patches; do
    patch -p1 -d "$folder.new" --forward --batch --no-backup-if-mismatch --reject-file=- \
        < "$patch_file" > "$folder.new/$(basename "$patch_file").log" 2>&1 \
        || fail "$(basename "$patch_file") does not apply, see $folder.new/$(basename "$patch_file").log"
done

# the cases come from the patched model and generator
(cd "$folder.new" && python3 model/make_cases.py --out tests/cases > make_cases.log 2>&1) \
    || fail "case generator, see $folder.new/make_cases.log"

rm -rf "$folder" && mv "$folder.new" "$folder" || fail "cannot move $folder.new to $folder"
echo "eco_source: $(echo "$patches" | wc -w) patches applied in $folder"
