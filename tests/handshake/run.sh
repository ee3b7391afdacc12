#!/bin/bash
set -euo pipefail

usage="usage: run.sh RTL_FILES WORK"
source=${1:?$usage}
work=${2:?$usage}
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
models=${MODELS:-sim/models}
here=$(dirname "$0")
tests=$here/..

for file in "$models"/ICGx1_ASAP7_75t_R.sv "$models"/fakeram_256x128.sv "$models"/fakeram7_256x32.sv \
  "$models"/fakeram7_256x34.sv $source; do
  if [ ! -f "$file" ]; then
    echo "HANDSHAKE FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
start=$(date +%s)

# the RTL runs as Yosys elaborates it for the four-state simulation
RTL_FILES=$source RTL_OUT=$work/tph_rtl.v \
  yosys -q -c "$tests/xcheck/elaborate.tcl" -l "$work/elaborate.log" > /dev/null

iverilog -g2012 -o "$work/handshake.vvp" -s tph_handshake_tb "$here/tph_handshake_tb.sv" "$work/tph_rtl.v" \
  "$models"/*.sv 2> >(grep -v "sorry: constant selects" >&2)
vvp -n "$work/handshake.vvp" | tee "$work/handshake.log"
echo "handshake simulation took $(( $(date +%s) - start )) s"

grep -q "^HANDSHAKE PASS: " "$work/handshake.log" && ! grep -q "^HANDSHAKE FAIL" "$work/handshake.log"
