#!/usr/bin/env bash
# Content stamp
# Usage: stamp.sh STAMP [WORD...] -- FILE...
# The stamp is rewritten only when the digest of the words and the files' contents changes,
# so make redoes a stage for a changed input and never for a touched one.
set -euo pipefail
stamp=$1
shift
words=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    words+=("$1")
    shift
done
[ $# -gt 0 ] && shift

# hash each input
digest=$({
    printf '%s\n' "${words[@]:-}"
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "stamp: missing input $file" >&2
            exit 1
        fi
        printf '%s ' "$file"
        sha256sum < "$file"
    done
} | sha256sum | cut -d' ' -f1)

# replace only on a change
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stamp: $stamp unchanged"
else
    mkdir -p "$(dirname "$stamp")"
    echo "$digest" > "$stamp"
    echo "stamp: $stamp changed"
fi
