#!/bin/sh
# LATEST STITCHED STAGE
# The last stage no older than the one before it
dir=$1
found=""
for stage in 4_place 5_clock 6_groute; do
  database="$dir/$stage.odb"
  if [ ! -f "$database" ] || { [ -n "$found" ] && [ "$database" -ot "$found" ]; }; then
    break
  fi
  found=$database
done
if [ -z "$found" ]; then
  echo "latest_stage: no stitched database in $dir" >&2
  exit 1
fi
echo "$found"
