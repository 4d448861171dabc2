#!/bin/bash
# Make target check
# Arguments are make variables for every dry run, such as FINAL=build/flow/final.
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy the tracked and unignored files, as a clean checkout has them
tree=$work/tree
mkdir -p "$tree"
if ! git ls-files -z --cached --others --exclude-standard | xargs -0 -I{} sh -c 'test ! -e "{}" || echo "{}"' \
    | tar -cf - -T - | tar -xf - -C "$tree"; then
  echo "FAIL  copy of the checkout"
  exit 1
fi
if [ -e "$tree/build" ]; then
  echo "FAIL  the copy holds a build folder"
  exit 1
fi
echo "Copied $(find "$tree" -type f | wc -l) files into an empty checkout"

# Collect the targets that make help and the README name
if ! make --no-print-directory -C "$tree" help > "$work/help.txt"; then
  echo "FAIL  make help"
  exit 1
fi
with_variables=$(sed -nE 's/^make ([a-z0-9-]+) [A-Z_0-9]+=.*/\1/p' "$work/help.txt" | sort -u)
named=$( { sed -nE 's/^make ([a-z0-9-]+).*/\1/p' "$work/help.txt"
           grep -oE '`make [a-z0-9-]+' README.md | sed 's/`make //'; } | sort -u)
if [ -z "$named" ]; then
  echo "FAIL  no target found in make help or the README"
  exit 1
fi

# Dry-run each target that needs no variable
passed=0
failed=0
skipped=0
for target in $named; do
  if grep -qx "$target" <<< "$with_variables"; then
    echo "SKIP  make $target: needs the variables that make help gives it"
    skipped=$((skipped + 1))
    continue
  fi
  log=$work/$target.log
  if make -n --no-print-directory -C "$tree" "$@" "$target" > "$log" 2>&1; then
    echo "PASS  make $target ($(grep -c . "$log") lines of commands)"
    passed=$((passed + 1))
  else
    echo "FAIL  make $target: $(grep -m1 -E 'No rule|\*\*\*|rror' "$log" || tail -n1 "$log")"
    failed=$((failed + 1))
  fi
done

# Check that every commit that the flow exports is in this clone
for commit in $(cat "$work"/*.log | sed -nE 's/.*git -C [^ ]+ archive ([0-9a-f]+).*/\1/p' | sort -u); do
  if git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "PASS  commit $commit, which the flow exports, is in this clone"
    passed=$((passed + 1))
  else
    echo "FAIL  commit $commit, which the flow exports, is not in this clone"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed, $skipped not run"
[ "$failed" -eq 0 ]
