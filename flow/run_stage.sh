#!/bin/sh
# Run a flow stage unless the content of its inputs is unchanged
#
#   flow/run_stage.sh STAMP LOG "INPUTS" "OUTPUTS" COMMAND...
#
# The stamp holds one hash over the command and every input's content, so a stage is redone only
# when an input's content changes, whatever the file dates say.
set -e
stamp=$1
log=$2
inputs=$3
outputs=$4
shift 4

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage: missing input $file" >&2
    exit 1
  fi
done
hash=$( { echo "$*"; for file in $inputs; do sha256sum "$file"; done; } | sha256sum | cut -c1-64)

fresh=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || fresh=no
for file in $outputs; do
  [ -f "$file" ] || fresh=no
done
if [ $fresh = yes ]; then
  echo "stage: $(basename "$stamp" .stamp) is up to date"
  exit 0
fi

echo "stage: running $(basename "$stamp" .stamp), log in $log"
rm -f "$stamp"
mkdir -p "$(dirname "$log")"
if ! "$@" >"$log" 2>&1; then
  tail -n 20 "$log" >&2
  echo "stage: $(basename "$stamp" .stamp) failed, see $log" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "stage: $(basename "$stamp" .stamp) wrote no $file" >&2
    exit 1
  fi
done
echo "$hash" >"$stamp"
