#!/usr/bin/env bash
# Input signature of a build stage
set -u

signature=${1:?signature: give the signature file, settings, -- and the inputs}
shift
stage=$(basename "$signature" .txt)

# split the settings from the inputs
settings=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  settings+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "signature: $stage: no input files after --" >&2
  exit 1
fi
shift

# refuse a missing input rather than leave it out
for input in "$@"; do
  if [ ! -f "$input" ] || [ ! -r "$input" ]; then
    echo "signature: $stage: input $input is missing or unreadable" >&2
    exit 1
  fi
done

# list the settings and the inputs' hashes
text=$(
  for setting in "${settings[@]}"; do printf 'setting %s\n' "$setting"; done
  sha256sum -- "$@"
) || { echo "signature: $stage: could not hash the inputs" >&2; exit 1; }

# Leave an unchanged file alone, because its date is what tells make that the
# stage still holds.
if [ -f "$signature" ] && [ "$text" = "$(cat "$signature")" ]; then
  echo "$signature"
  exit 0
fi

# name what changed
mkdir -p "$(dirname "$signature")" || exit 1
if [ -f "$signature" ]; then
  changed=$(sort "$signature" | comm -3 - <(sort <<< "$text") \
    | sed -e 's/^\t//' -e 's/^setting \([^=]*\)=.*/\1/' -e 's/^[0-9a-f]\{64\}  //' | sort -u | paste -sd ' ')
  echo "signature: $stage: changed $changed" >&2
else
  echo "signature: $stage: new" >&2
fi

# replace the file in one step
# The scratch file is made readable to all, because mktemp makes it private.
scratch=$(mktemp "$signature.XXXXXX") || exit 1
printf '%s\n' "$text" > "$scratch" && chmod 644 "$scratch" && mv -f "$scratch" "$signature" \
  || { rm -f "$scratch"; exit 1; }
echo "$signature"
