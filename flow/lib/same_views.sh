#!/usr/bin/env bash
# =============================================================================
# same_views.sh
# Fails unless each named view in the first folder equals the one in the
# second, byte for byte
# =============================================================================
# Usage: same_views.sh FOLDER_A FOLDER_B NAME...
set -u
if [ $# -lt 3 ]; then
    echo "same_views: usage: same_views.sh FOLDER_A FOLDER_B NAME..." >&2
    exit 2
fi
a=$1
b=$2
shift 2
failed=0
for name in "$@"; do
    for file in "$a/$name" "$b/$name"; do
        if [ ! -f "$file" ]; then
            echo "same_views: $file is missing"
            failed=1
        fi
    done
    if [ -f "$a/$name" ] && [ -f "$b/$name" ]; then
        if cmp -s "$a/$name" "$b/$name"; then
            echo "same_views: $name is the same in $a and $b"
        else
            echo "same_views: $name differs between $a and $b, first at:"
            diff "$a/$name" "$b/$name" | head -4
            failed=1
        fi
    fi
done
exit $failed
