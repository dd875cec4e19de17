#!/usr/bin/env bash
# Remake the SATURATION patch from an edited copy
#
# Usage: eco/make_patch.sh COPY [PATCH]   (PATCH defaults to eco/saturation.patch)
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: eco/make_patch.sh COPY [PATCH]" >&2
    exit 2
fi
copy=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$(realpath -m "${2:-$root/eco/saturation.patch}")
parts=(design.json rtl tb model tests)

for part in "${parts[@]}"; do
    if [ ! -e "$copy/$part" ]; then
        echo "make_patch: $copy has no $part" >&2
        exit 1
    fi
done

# Name the two sides a/ and b/, so that the patch applies with -p1
sides=$(mktemp -d)
trap 'rm -rf "$sides"' EXIT
ln -s "$root" "$sides/a"
ln -s "$copy" "$sides/b"

# Compare the project's files with the copy's, leaving out what tools write
# beside them. Dates are dropped from the file headers so that the patch
# follows content, except the epoch dates that mark added and removed files.
{
    echo "SATURATION register of release 1.2, against the project's design.json, rtl, tb, model and tests."
    echo "Written by eco/make_patch.sh; apply from the project's root with patch -p1."
    echo
    cd "$sides"
    for part in "${parts[@]}"; do
        status=0
        LC_ALL=C diff -ruN -x __pycache__ -x '*.pyc' -x obj_dir -x '*.vcd' -x '*.fst' -x '*.log' \
            "a/$part" "b/$part" || status=$?
        if [ $status -gt 1 ]; then
            echo "make_patch: diff failed on $part" >&2
            exit 1
        fi
    done | sed -E '/^(---|\+\+\+) [ab]\//{/\t1970-01-01 /!s/\t.*$//}'
} > "$patch_file.new"

files=$(grep -c '^+++ b/' "$patch_file.new" || true)
if [ "$files" -eq 0 ]; then
    rm "$patch_file.new"
    echo "make_patch: the copy equals the project's files, no patch written" >&2
    exit 1
fi
mv "$patch_file.new" "$patch_file"
echo "make_patch: $files files changed, written to $patch_file"
