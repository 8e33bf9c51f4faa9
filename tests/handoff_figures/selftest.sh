#!/usr/bin/env bash
# ============================================================================
# selftest.sh : hand-off figure tables on good and spoiled inputs
# ============================================================================

# tests/handoff_figures/selftest.sh HANDOFF_DIR HANDOFF_WORK TEST_DIR
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: tests/handoff_figures/selftest.sh HANDOFF_DIR HANDOFF_WORK TEST_DIR"
  exit 1
fi
handoff="$(readlink -f "$1")"
handoff_work="$(readlink -f "$2")"
work="$3"
for folder in "$handoff" "$handoff_work"; do
  if [ ! -d "$folder" ]; then
    echo "FAIL  selftest: folder $folder is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
names=(--run selftest --bank-run selftest --commit "$(git rev-parse --short HEAD)")

passed=0
failed=0

# Linked copy of both folders, without this test's own folder: NAME
linked() {
  mkdir -p "$work/$1/handoff" "$work/$1/handoff_work"
  ln -s "$handoff"/* "$work/$1/handoff/"
  for file in "$handoff_work"/*; do
    [ "$(readlink -f "$file")" = "$(readlink -f "$work")" ] || ln -s "$file" "$work/$1/handoff_work/"
  done
}

# One run on a copy: NAME FINDING, where an empty finding expects a pass
run() {
  local name="$1" finding="$2"
  local output="$work/$name.rst" log="$work/$name.log"
  scripts/handoff_figures.py "${names[@]}" --handoff "$work/$name/handoff" \
    --work "$work/$name/handoff_work" --output "$output" > "$log" 2>&1
  status=$?
  if [ -z "$finding" ]; then
    if [ $status -eq 0 ] && grep -q "^\.\. part: end$" "$output"; then
      echo "PASS  $name inputs accepted: $(tail -n 1 "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL  $name inputs refused, see $log"
      grep "^FAIL" "$log"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && [ ! -e "$output" ] && grep -q "^FAIL  .*$finding" "$log"; then
    echo "PASS  $name refused: $(grep -m 1 "^FAIL" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit status $status, output $( [ -e "$output" ] && echo written || echo absent ), no '$finding' finding, see $log"
    failed=$((failed + 1))
  fi
}

# Good folders
linked good
run good ""

# Liberty area log of the partition removed
linked missing_log
rm "$work/missing_log/handoff_work/liberty_area_vlsu_bank.log"
run missing_log "liberty_area_vlsu_bank.log is missing"

# Manifest line whose size is not a number
linked bad_manifest
manifest="$work/bad_manifest/handoff/MANIFEST.txt"
rm "$manifest"
sed -E 's/^(vlsu\.lef +[0-9]+)[0-9]( )/\1x\2/' "$handoff/MANIFEST.txt" > "$manifest"
if grep -qE "^vlsu\.lef +[0-9]+x " "$manifest"; then
  run bad_manifest "line not understood"
else
  echo "FAIL  bad_manifest: the manifest could not be spoiled"
  failed=$((failed + 1))
fi

echo "handoff_figures selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
