#!/bin/sh
# =============================================================================
# content_stamp.sh : rewrite a stamp file only when input content changes
# =============================================================================

# Usage: content_stamp.sh STAMP FILE... . The stamp holds the SHA-256 of every
# input. Its date moves only when that content changes, so make rebuilds a
# stage on a new checkout only where an input really differs.

set -eu

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi

echo "$new" > "$stamp"
