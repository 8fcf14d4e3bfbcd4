#!/usr/bin/env bash
set -euo pipefail

signature=$1
shift
mkdir -p "$(dirname "$signature")"
temporary=$signature.tmp

settings=()
files=()
for input in "$@"; do
  case $input in
    *=*)
      settings+=("$input")
      ;;
    # A list file names more inputs, and files that no longer exist drop out.
    @*)
      if [ -f "${input#@}" ]; then
        while read -r listed; do
          if [ -n "$listed" ] && [ -f "$listed" ]; then
            files+=("$listed")
          fi
        done < "${input#@}"
      fi
      ;;
    *)
      if [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
      fi
      files+=("$input")
      ;;
  esac
done

{
  for setting in "${settings[@]}"; do
    echo "setting $setting"
  done
  printf '%s\n' "${files[@]}" | LC_ALL=C sort -u | while read -r file; do
    echo "file $file $(sha256sum < "$file" | cut -d' ' -f1)"
  done
} > "$temporary"

# The signature is rewritten only when its content changes, so make reruns a
# stage on new content and never on new file dates alone.
if cmp -s "$temporary" "$signature"; then
  rm -f "$temporary"
else
  mv -f "$temporary" "$signature"
  echo "stamp.sh: inputs of $(basename "$signature" .sig) changed"
fi
