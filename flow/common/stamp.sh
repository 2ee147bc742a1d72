#!/bin/sh
# Content stamp of a stage: the settings on stdin and a hash of each input file. The stamp is
# rewritten only when it differs, so make redoes a stage on changed content and never on dates.
set -eu

stamp=$1
shift

fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT
cat >"$fresh"
sha256sum "$@" >>"$fresh"

if ! cmp -s "$fresh" "$stamp"; then
  mv "$fresh" "$stamp"
  echo "$(basename "$stamp"): inputs changed"
fi
