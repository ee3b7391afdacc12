#!/bin/bash
set -euo pipefail

usage="usage: run.sh rtl|netlist|database SOURCE WORK"
kind=${1:?$usage}
source=${2:?$usage}
work=${3:?$usage}
[ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
models=${MODELS:-sim/models}
here=$(dirname "$0")
tests=$here/..

for file in "$models"/fakeram_256x128.sv "$models"/fakeram7_256x32.sv "$models"/fakeram7_256x34.sv; do
  if [ ! -f "$file" ]; then
    echo "SAMPLING FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
start=$(date +%s)

# the RTL runs as Yosys elaborates it for the four-state simulation, and the
# netlists with the same cell models as the shift simulation
case $kind in
  rtl)
    for file in $source; do
      if [ ! -f "$file" ]; then
        echo "SAMPLING FAIL: $file is missing"
        exit 1
      fi
    done
    RTL_FILES=$source RTL_OUT=$work/tph_rtl.v \
      yosys -q -c "$tests/xcheck/elaborate.tcl" -l "$work/elaborate.log" > /dev/null
    design=("$work/tph_rtl.v" "$models"/*.sv)
    ;;
  netlist|database)
    netlist=$source
    if [ "$kind" = database ]; then
      if [ ! -f "$source" ]; then
        echo "SAMPLING FAIL: $source is missing"
        exit 1
      fi
      netlist=$work/tph.v
      NETLIST_DB=$source NETLIST_OUT=$netlist \
        openroad -exit -no_init -threads 1 "$tests/shift/netlist.tcl" > "$work/netlist.log" 2>&1
    fi
    if [ ! -f "$netlist" ]; then
      echo "SAMPLING FAIL: $netlist is missing"
      exit 1
    fi
    "$tests/shift/cells.sh" "$work/cells"
    design=("$netlist" "$work"/cells/cells_*.v "$models"/fakeram*.sv)
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

iverilog -g2012 -o "$work/sampling.vvp" -s tph_sampling_tb "$here/tph_sampling_tb.sv" "${design[@]}" \
  2> >(grep -v "sorry: ifnone\|sorry: constant selects" >&2)
vvp -n "$work/sampling.vvp" | tee "$work/sampling.log"
echo "sampling simulation took $(( $(date +%s) - start )) s"

grep -q "^SAMPLING PASS: " "$work/sampling.log" && ! grep -q "^SAMPLING FAIL" "$work/sampling.log"
