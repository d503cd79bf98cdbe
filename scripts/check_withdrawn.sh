#!/bin/sh
# Withdrawn memory shape check

# Usage: check_withdrawn.sh FILE_OR_FOLDER...
# Fails when any file names the 2048x39 shape, or when a named input is missing.
status=0
shape='2048x39'

for target in "$@"; do
    if [ ! -e "$target" ]; then
        echo "withdrawn: $target does not exist"
        status=1
        continue
    fi
    echo "withdrawn: searching $target"
    hits=$(grep -rIl -e "$shape" "$target" 2>/dev/null)
    if [ -n "$hits" ]; then
        echo "withdrawn: the $shape shape appears in:"
        echo "$hits" | sed 's/^/  /'
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "withdrawn: PASS, no reference to the $shape shape"
else
    echo "withdrawn: FAIL"
fi
exit $status
