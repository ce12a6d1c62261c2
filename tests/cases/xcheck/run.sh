#!/usr/bin/env bash
# Synthesizes apc with response_valid_no_reset.patch applied and runs the X check on that netlist
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/xcheck/bad
patch_file=tests/cases/xcheck/response_valid_no_reset.patch

broken() {
  echo "xcheck case: $*"
  exit 2
}

[ -f build/kit/asap7_tech_m7.lef ] || broken "no kit views in build/kit (make kit)"

# Patched copy of the sources, with the flow and kit linked in
rm -rf "$work"
mkdir -p "$work/build" || broken "cannot create $work"
cp -r rtl "$work/rtl"
cp design.json "$work/design.json"
ln -s "$root/flow" "$work/flow"
ln -s "$root/build/kit" "$work/build/kit"
patch -s -d "$work" -p1 < "$patch_file" || broken "patch does not apply"

# Same synthesis recipe, run inside the copy so that its outputs stay there.
# The kit views are linked, not owned, so make must not rebuild them.
make -s -C "$work" -f "$root/Makefile" -o build/kit/asap7_tech_m7.lef synth > "$work/synth.out" 2>&1 || {
  tail -n 20 "$work/synth.out"
  broken "synthesis of the patched copy failed"
}

scripts/xcheck.sh "$work/build/apc/synth.v" "$work/check" | tee "$work/check.out"
status=$?

# The removed reset must show on cmp_resp_valid, whatever else fails
grep -Eq '^xcheck: cmp_resp_valid +checked +[0-9]+ edges, unknown +[1-9]' "$work/check.out" \
  || broken "cmp_resp_valid was never unknown, so the check missed the patch"
exit $status
