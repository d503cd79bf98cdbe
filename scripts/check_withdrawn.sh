#!/bin/sh
# Withdrawn memory shape check

# Usage: check_withdrawn.sh FILE_OR_FOLDER...
# Fails when any file, text or binary, names the 2048x39 shape in any letter case, when a named
# input is missing or unreadable, or when no input is named.
status=0
shape='2048x39'

if [ $# -eq 0 ]; then
    echo "withdrawn: FAIL, nothing to search"
    exit 1
fi

for target in "$@"; do
    if [ ! -e "$target" ]; then
        echo "withdrawn: $target does not exist"
        status=1
        continue
    fi
    files=$(find "$target" -type f | wc -l)
    echo "withdrawn: searching $target ($files files)"
    hits=$(grep -rail -e "$shape" "$target")
    found=$?
    if [ $found -gt 1 ]; then
        echo "withdrawn: $target could not be read in full"
        status=1
    fi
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
