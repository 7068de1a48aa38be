#!/bin/sh
# ==============================================================================
# make_copy.sh
# Copy of rtl/ with one mutant patch applied
# ==============================================================================
# Usage: make_copy.sh PATCH DEST [PREFIX]
# With PREFIX, every module and package of the copy is renamed PREFIX plus its
# own name, so that the copy can be read beside the original sources.

set -e

patch_file=$1
dest=$2
prefix=$3

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl "$dest/"
patch --no-backup-if-mismatch -s -p1 -d "$dest" < "$patch_file"

if [ -n "$prefix" ]; then
    sed -i -E "s/\b(electra_wce[a-z0-9_]*|wce_[a-z0-9_]+)\b/${prefix}\1/g" "$dest"/rtl/*.sv
fi
