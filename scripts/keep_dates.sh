#!/bin/sh
# keep_dates.sh record|restore LIST
set -eu

mode=${1:-}
list=${2:-}
if [ -z "$mode" ] || [ -z "$list" ]; then
  echo "usage: keep_dates.sh record|restore LIST" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# FLOW INPUTS
inputs() {
  git ls-files Makefile design.json rtl flow constraints scripts eco signoff
}

case $mode in
  record)
    mkdir -p "$(dirname "$list")"
    inputs | xargs sha256sum > "$list"
    echo "recorded $(wc -l < "$list") flow inputs in $list"
    ;;
  restore)
    if [ ! -s "$list" ]; then
      echo "FAIL: no record of the build's inputs at $list" >&2
      exit 1
    fi
    # A checkout writes every file anew, and the flow's make would then redo
    # every stage. Inputs whose content equals the record get a date before
    # any result, so only the stages behind a changed input run again.
    kept=0
    changed=0
    for file in $(inputs); do
      recorded=$(awk -v name="$file" '$2 == name { print $1 }' "$list")
      current=$(sha256sum "$file" | cut -d ' ' -f 1)
      if [ "$recorded" = "$current" ]; then
        touch -d '2000-01-01 00:00:00' "$file"
        kept=$((kept + 1))
      else
        echo "changed since the build: $file"
        changed=$((changed + 1))
      fi
    done
    echo "$kept inputs as recorded, $changed changed or new"
    ;;
  *)
    echo "usage: keep_dates.sh record|restore LIST" >&2
    exit 2
    ;;
esac
