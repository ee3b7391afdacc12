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

for file in "$models"/ICGx1_ASAP7_75t_R.sv "$models"/fakeram_256x128.sv "$models"/fakeram7_256x32.sv \
  "$models"/fakeram7_256x34.sv; do
  if [ ! -f "$file" ]; then
    echo "RESET_GATE FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
start=$(date +%s)

# the RTL runs as Yosys elaborates it for the four-state simulation, with its
# hierarchy kept for the bench's probes of the AXI registers. a netlist has
# none of those registers by name, so it runs the table sweep alone, which
# uses the ports only, with the cell models of the shift simulation
case $kind in
  rtl)
    for file in $source; do
      if [ ! -f "$file" ]; then
        echo "RESET_GATE FAIL: $file is missing"
        exit 1
      fi
    done
    RTL_FILES=$source RTL_OUT=$work/tph_rtl.v \
      yosys -q -c "$tests/xcheck/elaborate.tcl" -l "$work/elaborate.log" > /dev/null
    design=("$work/tph_rtl.v" "$models"/*.sv)
    defines=()
    ;;
  netlist|database)
    netlist=$source
    if [ "$kind" = database ]; then
      if [ ! -f "$source" ]; then
        echo "RESET_GATE FAIL: $source is missing"
        exit 1
      fi
      netlist=$work/tph.v
      rm -f "$netlist"
      NETLIST_DB=$source NETLIST_OUT=$netlist \
        openroad -exit -no_init -threads 1 "$tests/shift/netlist.tcl" > "$work/netlist.log" 2>&1
    fi
    if [ ! -f "$netlist" ]; then
      echo "RESET_GATE FAIL: $netlist is missing"
      exit 1
    fi
    "$tests/shift/cells.sh" "$work/cells"
    design=("$netlist" "$work"/cells/cells_*.v "$models"/fakeram*.sv)
    defines=(-DPORTS_ONLY)
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

iverilog -g2012 "${defines[@]}" -o "$work/reset_gate.vvp" -s tph_reset_gate_tb "$here/tph_reset_gate_tb.sv" \
  "${design[@]}" 2> >(grep -v "sorry: ifnone\|sorry: constant selects" >&2)
vvp -n "$work/reset_gate.vvp" | tee "$work/reset_gate.log"
echo "reset gate simulation took $(( $(date +%s) - start )) s"

grep -q "^RESET_GATE PASS: " "$work/reset_gate.log" && ! grep -q "^RESET_GATE FAIL" "$work/reset_gate.log"
