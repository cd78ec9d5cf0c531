#!/bin/bash
# Slice layout picture
set -eo pipefail
def=$1
image=$2
shift 2
big=$(mktemp --suffix=.png)
log=$(mktemp --suffix=.log)
trap 'rm -f "$big" "$log"' EXIT

# Draw large, since the viewer leaves out cells under a pixel, then shrink
PICTURE_DEF=$def PICTURE_FILE=$big PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
  timeout 600 openroad -gui -exit "$(dirname "$0")/picture.tcl" > "$log" 2>&1 \
  || { tail -n 20 "$log"; echo "picture: drawing failed"; exit 1; }
[ -s "$big" ] || { tail -n 20 "$log"; echo "picture: no image"; exit 1; }
convert "$big" -resize 900x -colors 64 "$image"
echo "picture: $image $(stat -c %s "$image") bytes"
