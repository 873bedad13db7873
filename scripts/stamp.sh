#!/usr/bin/env bash
# Rewrites the stamp OUT only when the content of the named files, or the given text, has changed
# Usage: stamp.sh OUT [--text TEXT] FILE...
set -euo pipefail
out=$1
shift
text=
if [ "${1:-}" = "--text" ]; then
    text=$2
    shift 2
fi
mkdir -p "$(dirname "$out")"
{ echo "$text"; sha256sum "$@"; } > "$out.new"
if cmp -s "$out.new" "$out"; then
    rm "$out.new"
else
    mv "$out.new" "$out"
fi
