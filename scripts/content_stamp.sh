#!/bin/sh
# =============================================================================
# content_stamp.sh : rewrite a stamp file only when input content changes
# =============================================================================

# Usage: content_stamp.sh STAMP [--value=NAME=VALUE | FILE]... . The stamp
# holds the SHA-256 of every input file and of every setting given as a
# --value, so that a stage reruns when a make variable that it reads changes. Its date moves only when that content changes, so make rebuilds a
# stage on a new checkout only where an input really differs.

set -eu

stamp=$1
shift

values=""
for arg do
    shift
    case $arg in
        --value=*) values="$values${arg#--value=};" ;;
        *) set -- "$@" "$arg" ;;
    esac
done

mkdir -p "$(dirname "$stamp")"
if [ -n "$values" ]; then
    new=$( { sha256sum "$@"; echo "$values"; } | sha256sum | cut -d' ' -f1)
else
    new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
fi

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi

echo "$new" > "$stamp"
