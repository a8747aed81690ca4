#!/usr/bin/env bash
set -euo pipefail

stamp=${1:?usage: stamp.sh STAMP SETTINGS INPUT...}
settings=${2:?usage: stamp.sh STAMP SETTINGS INPUT...}
shift 2

mkdir -p "$(dirname "$stamp")"
listing=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$listing"' EXIT
{
  echo "settings $settings"
  sha256sum "$@"
} > "$listing"

# UNCHANGED INPUTS
# The stamp keeps its date, so that the stage's result stays current.
if cmp -s "$listing" "$stamp"; then
  exit 0
fi

# NEW OR CHANGED INPUTS
# A new stamp written for adoption is dated to the epoch, older than any result beside it.
if [[ -e $stamp ]]; then
  changed=$(diff "$stamp" "$listing" | sed -n -E -e 's/^> settings .*/settings/p' -e 's/^> [0-9a-f]{64}  //p' \
    | sed -E 's#^.*/([^/]+)\.sha256$#\1#' | tr '\n' ' ' || true)
  changed=${changed% }
  status="changed ${changed:-input list}"
elif [[ -n ${STAMP_ADOPT:-} ]]; then
  touch -d @0 "$listing"
  status=adopted
else
  status=new
fi
chmod 644 "$listing"
mv "$listing" "$stamp"
echo "stamp $(basename "$stamp" .sha256): $status"
