#!/bin/sh
# Content stamp for make

# Usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the files' contents differ from the last time, so that a stage is
# redone when its inputs change and not when only their dates do.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
sum=$( (echo "$*"; cat "$@") | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
