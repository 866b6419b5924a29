#!/usr/bin/env bash
# Checked copy of a build product

# Copy a file and compare the copy with the checksum taken before
# A partition rebuild may rewrite the file meanwhile, and the copy then fails rather than mix
# two layouts. Arguments: source, target, checksum file from sha256sum.
set -euo pipefail
source=$1
target=$2
checksum=$3

cp "$source" "$target"
expected=$(cut -d ' ' -f 1 "$checksum")
found=$(sha256sum < "$target" | cut -d ' ' -f 1)
if [ "$expected" != "$found" ]; then
  echo "views: $source changed while it was copied, so run make views again"
  rm -f "$target"
  exit 1
fi
echo "views: copied $source to $target"
