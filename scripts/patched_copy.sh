#!/usr/bin/env bash
# Patched copy of the checkout
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: patched_copy.sh DEST [PATCH ...]" >&2
  exit 2
fi
dest=$1
shift

# check the patches first
for patch in "$@"; do
  if [ ! -f "$patch" ]; then
    echo "patched_copy: no patch $patch" >&2
    exit 1
  fi
done

# copy the working tree without build output
rm -rf "$dest"
mkdir -p "$dest"
tar -C . --exclude=./build --exclude=./.git -cf - . | tar -C "$dest" -xf -
echo "patched_copy: checkout copied to $dest"

# apply each patch in order
for patch in "$@"; do
  patch -d "$dest" -p1 --forward --batch --quiet < "$patch"
  echo "patched_copy: applied $patch"
done
