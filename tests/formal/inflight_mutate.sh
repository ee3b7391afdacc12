#!/bin/bash
set -euo pipefail

usage="usage: inflight_mutate.sh mutant|local_sent|local_sent_mutant OUT"
variant=${1:?$usage}
out=${2:?$usage}
source=rtl/tph_inflight.sv
return_line='    assign return_hit[e] = ret_valid & (ret_tag == TAG_W'"'"'(e)) & entry_valid[e] & entry_east[e]'
leaving_line='      east_leaving <= alloc_a & {ENTRIES{!c5_local}};'

# mutant 21 of the sign-off draw holds the east flag of entry 21 at 1 in the
# credit return match. local_sent also marks a local line as sent one cycle
# after its allocation, which breaks the invariant that the proof rests on
case $variant in
  mutant) rename=1; mutate=1; local_sent=0 ;;
  local_sent) rename=0; mutate=0; local_sent=1 ;;
  local_sent_mutant) rename=1; mutate=1; local_sent=1 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

mkdir -p "$(dirname "$out")"
awk -v return_line="$return_line" -v leaving_line="$leaving_line" \
    -v rename=$rename -v mutate=$mutate -v local_sent=$local_sent '
  rename && $0 == "module tph_inflight" { print "module tph_inflight_mutant"; renamed++; next }
  mutate && $0 == return_line {
    sub(/entry_east\[e\]/, "(entry_east[e] | (e == 21))")
    print; returns++; next
  }
  local_sent && $0 == leaving_line { print "      east_leaving <= alloc_a;"; leavings++; next }
  { print }
  END {
    if (renamed != rename || returns != mutate || leavings != local_sent) exit 1
  }
' "$source" > "$out.tmp" || { echo "inflight_mutate.sh: $source no longer has the lines to change" >&2; exit 1; }

# the copy differs from the RTL in exactly the lines asked for
expected=$((rename + mutate + local_sent))
changes=$(diff "$source" "$out.tmp" | grep -c '^>' || true)
if [ "$changes" != "$expected" ]; then
  echo "inflight_mutate.sh: $changes lines changed, expected $expected" >&2
  exit 1
fi
mv "$out.tmp" "$out"
