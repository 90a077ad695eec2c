#!/usr/bin/env bash
# Usage: same_hash.sh FILE FILE
set -euo pipefail

first=$(sha256sum < "$1" | cut -d' ' -f1)
second=$(sha256sum < "$2" | cut -d' ' -f1)
echo "$first  $1"
echo "$second  $2"
if [ "$first" != "$second" ]; then
  echo "same_hash.sh: the files differ" >&2
  exit 1
fi
echo "same_hash.sh: equal"
