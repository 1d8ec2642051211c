#!/bin/sh
# Buddy allocator mutant
set -e
source=$1
out=$2
line=$3
old=$4
new=$5

# Check that the line holds the text to replace
if ! sed -n "${line}p" "$source" | grep -qF -- "$old"; then
  echo "make_mutant: FAIL line $line of $source does not hold: $old"
  exit 1
fi

# Replace it on that line only and rename the module
mkdir -p "$(dirname "$out")"
awk -v line="$line" -v old="$old" -v new="$new" '
  NR == line {
    at = index($0, old)
    $0 = substr($0, 1, at - 1) new substr($0, at + length(old))
  }
  /^module buddy_allocator$/ { $0 = "module buddy_allocator_mutant" }
  { print }
' "$source" > "$out"

# Check that exactly one line changed besides the module name
changed=$(diff "$source" "$out" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "make_mutant: FAIL expected 2 changed lines in $out, found $changed"
  exit 1
fi
echo "make_mutant: line $line of $source: $old -> $new"
diff "$source" "$out" | grep '^>' | sed 's/^> */make_mutant:   /'
