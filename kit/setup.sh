#!/bin/bash
# usage: kit/setup.sh OUTPUT_DIR

set -euo pipefail

die() {
  echo "kit/setup.sh: error: $*" >&2
  exit 1
}

[ $# -eq 1 ] || die "usage: kit/setup.sh OUTPUT_DIR"
[ -n "${FLOW_HOME:-}" ] || die "FLOW_HOME is not set"

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
[ -d "$platform" ] || die "platform directory $platform not found"

macros="fakeram7_128x64 fakeregfile_128x64"
withdrawn=fakeram_256x64

# keep generated files out of the source tree
repo=$(cd "$(dirname "$0")/.." && pwd -P)
out=$(realpath -m "$1")
case "$out/" in
  "$repo"/build/*) ;;
  "$repo"/*) die "$1 lies inside the repository's sources; use a folder under build/" ;;
esac
mkdir -p "$out"

# a failed run must not leave an old list behind
rm -f "$out/macros.mk"

lefs=""
libs=""
for macro in $macros; do
  lef=$platform/lef/$macro.lef
  lib=$platform/lib/NLDM/$macro.lib
  [ -s "$lef" ] || die "LEF of $macro missing or empty: $lef"
  [ -s "$lib" ] || die "Liberty of $macro missing or empty: $lib"
  grep -q "^MACRO $macro\$" "$lef" || die "$lef does not define MACRO $macro"
  grep -Eq "^\s*cell\s*\(\s*$macro\s*\)" "$lib" || die "$lib does not define cell $macro"
  lefs="$lefs $lef"
  libs="$libs $lib"
done

cat > "$out/macros.mk.tmp" <<EOF
# written by kit/setup.sh from $platform
MACRO_NAMES = $macros

# the release has one typical view of each macro, so MACRO_LIBS serves every corner
MACRO_LEFS =$lefs
MACRO_LIBS =$libs

# neither macro has a GDS, and the platform's default pattern (fakeram.*) misses the register file
MACRO_GDS_ALLOW_EMPTY = fake.*
EOF

if grep -q "$withdrawn" "$out/macros.mk.tmp"; then
  rm -f "$out/macros.mk.tmp"
  die "the list names the withdrawn macro $withdrawn"
fi
mv "$out/macros.mk.tmp" "$out/macros.mk"

echo "kit/setup.sh: wrote $out/macros.mk ($macros)"
