#!/usr/bin/env bash
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "eco/apply.sh: $1" >&2
  exit 1
}

[ $# -eq 1 ] && [ -n "$1" ] || fail "usage: eco/apply.sh DESTINATION"
mkdir -p "$1" || fail "cannot create $1"
DESTINATION=$(cd "$1" && pwd)
case "$DESTINATION/" in
  "$ROOT/build/"?*) ;;
  "$ROOT/"*) fail "$DESTINATION must be a folder under build/ or outside the repository, to keep the base sources" ;;
esac

# BASE SOURCES
# Only the copied items are replaced, so that nothing else under the destination is lost.
ITEMS="design.json rtl tb model formal scripts tests constraints signoff flow doc"
for item in $ITEMS; do
  [ -e "$ROOT/$item" ] || fail "no $item in $ROOT"
  rm -rf "${DESTINATION:?}/$item"
  cp -a "$ROOT/$item" "$DESTINATION/$item" || fail "cannot copy $item"
done

# PATCHES
# Every patch must apply without fuzz, and the first one that does not stops the copy.
mapfile -t PATCHES < <(find "$ROOT/eco/patches" -maxdepth 1 -name '*.patch' -type f | LC_ALL=C sort)
[ ${#PATCHES[@]} -gt 0 ] || fail "no patches in $ROOT/eco/patches"

for patch_file in "${PATCHES[@]}"; do
  name=$(basename "$patch_file")
  if ! output=$(patch -p1 -d "$DESTINATION" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
      < "$patch_file" 2>&1); then
    echo "$output" >&2
    fail "$name does not apply cleanly to the base sources, so $DESTINATION is incomplete"
  fi
  echo "$output" | sed "s/^/$name: /"
done
echo "eco/apply.sh: ${#PATCHES[@]} patches applied in $DESTINATION"
