#!/bin/bash
# Copy a source file and plant one fault in the copy with a sed expression.
# Each command of a compound expression (s/../../;s/../../) must change the
# file, so that a part that stops matching does not go unnoticed.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: plant.sh SOURCE COPY SED_EXPRESSION" >&2
  exit 2
fi
mkdir -p "$(dirname "$2")"
cp "$1" "$2"
rest="$3"
while [ -n "$rest" ]; do
  case "$rest" in
    *";s/"*) part="${rest%%;s/*}"; rest="s/${rest#*;s/}" ;;
    *) part="$rest"; rest="" ;;
  esac
  sed -e "$part" "$2" > "$2.next"
  if cmp -s "$2" "$2.next"; then
    rm -f "$2.next"
    echo "plant.sh: '$part' changed nothing in $1, so the fault was not planted" >&2
    exit 1
  fi
  mv "$2.next" "$2"
done
diff "$1" "$2" || true
