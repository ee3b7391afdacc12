#!/bin/bash
set -euo pipefail

usage="usage: counters_mutate.sh open|events_lost OUT"
variant=${1:?$usage}
out=${2:?$usage}
source=rtl/tph_counters.sv
original='      .en(rst | clear_pending[i] | (|pending[i])),'

# open is mutant 8 of the sign-off draw: the reset term of counter 2's gate
# enable stuck at 1, which holds that gate open. events_lost drops the event
# term of the same enable, so counter 2 never counts, and is seen at rd_value
case $variant in
  open) changed="      .en(((i == 2) ? 1'b1 : rst) | clear_pending[i] | (|pending[i]))," ;;
  events_lost) changed="      .en(rst | clear_pending[i] | ((i == 2) ? 1'b0 : (|pending[i])))," ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

mkdir -p "$(dirname "$out")"
awk -v original="$original" -v changed="$changed" '
  $0 == "module tph_counters" { print "module tph_counters_mutant"; renamed++; next }
  $0 == original { print changed; hits++; next }
  { print }
  END { if (renamed != 1 || hits != 1) exit 1 }
' "$source" > "$out.tmp" || { echo "counters_mutate.sh: $source no longer has the gate enable line" >&2; exit 1; }

# the copy differs from the RTL in exactly the module name and the enable
changes=$(diff "$source" "$out.tmp" | grep -c '^>' || true)
if [ "$changes" != 2 ]; then
  echo "counters_mutate.sh: $changes lines changed, expected 2" >&2
  exit 1
fi
mv "$out.tmp" "$out"
