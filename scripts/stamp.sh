#!/bin/sh
# Stage input stamp

set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"
: > "$fresh"

# Hash settings and files
while [ $# -gt 0 ]; do
    case $1 in
        -v)
            printf 'setting %s\n' "$2" >> "$fresh"
            shift 2
            ;;
        *)
            if [ ! -f "$1" ]; then
                echo "stamp: missing input $1" >&2
                rm -f "$fresh"
                exit 1
            fi
            sha256sum "$1" >> "$fresh"
            shift
            ;;
    esac
done

# Keep the old stamp when nothing changed. Make compares its date with the
# stage output, so a checkout that gives files new dates reruns nothing.
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
    exit 0
fi

# Name the inputs that changed
if [ -f "$stamp" ]; then
    changed=$(diff "$stamp" "$fresh" | sed -n 's/^> [0-9a-f]*  //p; s/^> setting /setting /p' | tr '\n' ' ')
    echo "stamp: $(basename "$stamp") changed: $changed"
else
    echo "stamp: $(basename "$stamp") is new"
fi
mv "$fresh" "$stamp"
