#!/usr/bin/env bash
# Usage: stage.sh STAMP SETTINGS INPUT... -- COMMAND...
#
# Runs COMMAND unless STAMP holds the hash of SETTINGS, COMMAND (less its
# NUM_CORES) and the contents of every INPUT, so that a stage is redone when
# what it reads changes, whatever the files' dates. The stamp is written only
# after COMMAND succeeds.
set -euo pipefail

stamp=$1
settings=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

hash=$(
  {
    printf '%s\n' "$settings"
    printf '%s\n' "$*" | sed -E 's/NUM_CORES=[^ ]+//'
    for input in "${inputs[@]}"; do
      if [ ! -f "$input" ]; then
        echo "stage.sh: input $input is missing" >&2
        exit 2
      fi
      printf '%s %s\n' "$(basename "$input")" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# make -n still runs this script, because its line calls make, and the command then only prints, so
# a dry run must neither run the stage nor write its stamp.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [ "${flags#*n}" != "$flags" ]; then
  echo "$(basename "$stamp" .stamp): dry run, stamp left as it is"
  exit 0
fi

# Another run of the same stage waits here, then finds the stamp current.
mkdir -p "$(dirname "$stamp")"
exec 9> "$stamp.lock"
flock 9

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
echo "$hash" > "$stamp"
