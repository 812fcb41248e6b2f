#!/usr/bin/env bash
# Run-time platform copy

set -euo pipefail

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
output=${1:?usage: make_platform.sh OUTPUT_DIR}
platform_source=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram_source=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram

for source in "$platform_source" "$sram_source"; do
  if [ ! -d "$source" ]; then
    echo "make_platform: missing $source" >&2
    exit 1
  fi
done

# Build into a scratch folder and swap it in only when complete
staging=$(mktemp -d "${output%/}.staging.XXXXXX")
trap 'rm -rf "$staging"' EXIT

# Copy the ORFS platform, and the kit's SRAM views and simulation models
echo "make_platform: copying $platform_source"
cp -r "$platform_source" "$staging/ihp-sg13g2"
echo "make_platform: copying $sram_source"
cp -r "$sram_source" "$staging/sg13g2_sram"

# Delete every view of the withdrawn shape
removed=0
while IFS= read -r -d '' file; do
  echo "make_platform: delete ${file#$staging/}"
  rm -f "$file"
  removed=$((removed + 1))
done < <(find "$staging" -type f -name "*${withdrawn}*" -print0)

# Drop the withdrawn name from every text list that names it
while IFS= read -r file; do
  lines=$(grep -c "$withdrawn" "$file")
  echo "make_platform: drop $lines line(s) from ${file#$staging/}"
  sed -i "/${withdrawn}/d" "$file"
done < <(grep -rlI "$withdrawn" "$staging" || true)

# Check that nothing, text or binary, still names the shape
if [ "$removed" -eq 0 ]; then
  echo "make_platform: no view of $withdrawn was found to delete" >&2
  exit 1
fi
left=$(grep -rla "$withdrawn" "$staging" || true)
if [ -n "$left" ]; then
  echo "make_platform: $withdrawn is still named in:" >&2
  echo "$left" >&2
  exit 1
fi

rm -rf "$output"
mkdir -p "$(dirname "$output")"
mv "$staging" "$output"
trap - EXIT
echo "make_platform: wrote $output ($removed files deleted, no reference to $withdrawn left)"
