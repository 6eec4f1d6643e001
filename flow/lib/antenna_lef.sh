#!/usr/bin/env bash
# usage: antenna_lef.sh LEF
# Gives every input pin of an abstract a gate area in place. The abstract
# has no antenna data, so that without it the top's router would leave long
# nets into the block unrepaired.
set -euo pipefail

lef=$1
awk '
  /^ *PIN / { pin = 1 }
  { print }
  pin && /DIRECTION INPUT *;/ { print "    ANTENNAGATEAREA 0.06 ;"; pin = 0 }
  /^ *END / { pin = 0 }
' "$lef" > "$lef.tmp"
count=$(grep -c ANTENNAGATEAREA "$lef.tmp" || true)
if [ "$count" -eq 0 ]; then
  echo "antenna_lef.sh: no input pin found in $lef" >&2
  exit 1
fi
mv "$lef.tmp" "$lef"
echo "antenna_lef.sh: $count input pins of $lef given a gate area"
