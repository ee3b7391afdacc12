#!/bin/bash
set -euo pipefail

usage="usage: axi_hold_mutate.sh clear_early OUT"
variant=${1:?$usage}
out=${2:?$usage}
source=rtl/tph_clkgen.sv
original='    if (hold_update) begin'

# the flag also loads when the count has run out, so it clears one core edge
# after the fourth axi_clk edge instead of on the fifth
case $variant in
  clear_early) changed="    if (hold_update | (hold_count == 3'd0)) begin" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

mkdir -p "$(dirname "$out")"
awk -v original="$original" -v changed="$changed" '
  $0 == original { print changed; hits++; next }
  { print }
  END { if (hits != 1) exit 1 }
' "$source" > "$out.tmp" || { echo "axi_hold_mutate.sh: $source no longer has the hold flag enable line" >&2; exit 1; }

changes=$(diff "$source" "$out.tmp" | grep -c '^>' || true)
if [ "$changes" != 1 ]; then
  echo "axi_hold_mutate.sh: $changes lines changed, expected 1" >&2
  exit 1
fi
mv "$out.tmp" "$out"
