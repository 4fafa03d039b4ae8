#!/usr/bin/env bash
# ASAP7 platform for this release
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow folder}/platforms/asap7"
target="${1:-build/platform/asap7}"
stamp="$target.sha256"

# The memory release withdraws this shape. Every view of it is left out of the copy.
withdrawn="fakeram_256x128"

# Hash the platform and this script by content
digest=$(
    {
        (cd "$source_dir" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum)
        sha256sum < "$0"
    } | sha256sum | cut -d' ' -f1
)

if [[ -d "$target" && -f "$stamp" && "$(cat "$stamp")" == "$digest" ]]; then
    echo "tech_setup: $target is up to date ($digest)"
    exit 0
fi

# Copy the platform
echo "tech_setup: copying $source_dir to $target"
mkdir -p "$(dirname "$target")"
rm -rf "$target.new" "$stamp"
cp -a "$source_dir" "$target.new"

# Remove the withdrawn shape
echo "tech_setup: removing $withdrawn"
find "$target.new" -name "$withdrawn.*" -print -delete

# Allow empty GDS for the remaining memories only
shapes=$(cd "$target.new/lef" && ls fakeram*.lef | sed 's/\.lef$//' | paste -sd'|')
sed -i "s/^export GDS_ALLOW_EMPTY ?= fakeram\.\*$/export GDS_ALLOW_EMPTY ?= ($shapes)\\\\b/" "$target.new/config.mk"
grep -q "^export GDS_ALLOW_EMPTY ?= ($shapes)" "$target.new/config.mk" || {
    echo "tech_setup: GDS_ALLOW_EMPTY not found in config.mk" >&2
    exit 1
}

# Check that nothing names the shape any more
if found=$(grep -rlI --exclude='*.gz' "$withdrawn" "$target.new"); then
    echo "tech_setup: $withdrawn is still named in:" >&2
    echo "$found" >&2
    exit 1
fi
if [[ -n "$(find "$target.new" -name "*$withdrawn*")" ]]; then
    echo "tech_setup: a view of $withdrawn is left in the copy" >&2
    exit 1
fi

# Install the copy
rm -rf "$target"
mv "$target.new" "$target"
echo "$digest" > "$stamp"
echo "tech_setup: memories $(echo "$shapes" | tr '|' ' ')"
echo "tech_setup: $target ready ($digest)"
