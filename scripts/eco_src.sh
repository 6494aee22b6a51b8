#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build}
ECO_SRC=${ECO_SRC:-$BUILD_DIR/eco/src}
ECO_PATCHES=${ECO_PATCHES:-eco}
patches="$ECO_PATCHES/rtl.patch $ECO_PATCHES/model.patch $ECO_PATCHES/tb.patch"

fail() {
  echo "eco_src FAIL: $*" >&2
  exit 1
}

# inputs
command -v patch >/dev/null || fail "patch not found"
for file in $patches; do
  [ -f "$file" ] || fail "no $file"
done
case "$ECO_SRC" in
  "" | / | . | ..) fail "ECO_SRC is '$ECO_SRC'" ;;
esac

# The copy is patched beside the target and moved into place only when every patch applies, so a failed run
# leaves no source tree for a later build to pick up. Fuzz is refused, because a fuzzed hunk can land on the
# wrong lines of a bench that has moved on.
staging="$ECO_SRC.new"
rm -rf "$staging" "$ECO_SRC"
mkdir -p "$staging" || fail "cannot create $staging"
cp -r rtl tb "$staging/" || fail "cannot copy rtl/ and tb/"

for file in $patches; do
  if ! patch -d "$staging" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < "$file" > "$staging.log" 2>&1; then
    cat "$staging.log" >&2
    rm -rf "$staging" "$staging.log"
    fail "$file does not apply to rtl/ and tb/"
  fi
done
rm -f "$staging.log"

mv "$staging" "$ECO_SRC" || fail "cannot move $staging to $ECO_SRC"
echo "eco_src: $ECO_SRC from $patches"
