#!/bin/sh
# ============================================================================
# stamp.sh    input hash of a flow stage, rewritten only on change
# ============================================================================
# Usage: stamp.sh STAMP FILE... ; VARIANT, DESIGN_JSON and STAMP_EXTRA
# count as inputs too.
set -e
stamp=$1
shift
new=$stamp.new
{
    echo "VARIANT=$VARIANT DESIGN_JSON=$DESIGN_JSON $STAMP_EXTRA"
    sha256sum "$@"
} > "$new"
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
