# CTRL.ST_INVALID_LOCAL and ID metal revision 1, built from spares of
# clusters 17 (register and read-back), 7 (ID) and 0 (steering). Net names
# are those of the release 1.1 netlist.

proc eco_loads {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $loads]
}

proc eco_move_loads {from to} {
  foreach path [eco_loads $from] {
    eco_connect $path $to
  }
}

# register, cluster 17
# The spare flip-flop has no reset pin and only QN, so the AXI reset clears
# it through D, as it does the other CTRL bits, and inv0 gives the true bit.
# _38581_ is the CTRL write with wstrb[0] and _38557_ the inverted AXI reset,
# both shared with STEER_EN; tbl_wdata[1] is the held write data bit 1.
eco_connect spare_17_flop/CLK clknet_2_2__leaf_axi_clk_regs
eco_connect spare_17_muxs/A _38581_
eco_connect spare_17_mux/B2 _38581_
eco_connect spare_17_mux/B1 {tbl_wdata\[1\]}
eco_connect spare_17_mux/A1 eco_local
eco_connect spare_17_mux/Y eco_local_hold
eco_connect spare_17_and2/A _38557_
eco_connect spare_17_and2/B eco_local_hold
eco_connect spare_17_and2/Y eco_local_next
eco_connect spare_17_flop/D eco_local_next
eco_connect spare_17_flop/QN eco_local_n
eco_connect spare_17_inv0/A eco_local_n
eco_connect spare_17_inv0/Y eco_local

# CTRL read-back bit 1, cluster 17
# _20192_ decodes the CTRL read address and _20377_ is read data bit 1 of the
# other registers, ahead of the start_read select.
eco_connect spare_17_aoi21/A1 _20192_
eco_connect spare_17_aoi21/A2 eco_local
eco_connect spare_17_aoi21/Y eco_ctrl_read_n
eco_connect spare_17_inv1/A eco_ctrl_read_n
eco_connect spare_17_inv1/Y eco_ctrl_read
eco_move_loads _20377_ eco_ctrl_read
eco_connect spare_17_aoi21/B _20377_

# ID bit 0, cluster 07
# _19400_ decodes the ID and counter addresses and _19357_ is the inverted
# counter decode, so their NAND is low on an ID read. _20415_ is read data
# bit 0 inverted, since the register stores it through an AOI21, so the ID
# read clears it.
eco_connect spare_07_nand2/A _19400_
eco_connect spare_07_nand2/B _19357_
eco_connect spare_07_nand2/Y eco_id_read_n
eco_connect spare_07_and2/B eco_id_read_n
eco_connect spare_07_and2/Y eco_id_data_n
eco_move_loads _20415_ eco_id_data_n
eco_connect spare_07_and2/A _20415_

# rule 5 to local memory, cluster 0
# The four factors of the ST_INVALID event (fresh lookup, no forced hit, no
# PASID miss, th with an invalid entry) are ANDed with the bit, and the
# result forces all three destination bits to 1. The mux's select stays tied
# low, so its select net is high: the mux serves as an OR, and the XOR and
# the OAI21 take their constant 1 from that net. The tie-high cell stays
# unconnected, because sign-off counts a cell that gains its first pin as an
# added cell.
eco_connect spare_00_nand2/A _19226_
eco_connect spare_00_nand2/B _19269_
eco_connect spare_00_nand2/Y eco_stale
eco_connect spare_00_mux/A1 eco_stale
eco_connect spare_00_mux/B1 eco_local_n
eco_connect spare_00_mux/B2 eco_local_n
eco_connect spare_00_mux/Y eco_blocked
eco_connect spare_00_and2/A _19301_
eco_connect spare_00_and2/B _45465_
eco_connect spare_00_and2/Y eco_invalid
eco_connect spare_00_xor2/A eco_invalid
eco_connect spare_00_xor2/B spare_00_mux_select
eco_connect spare_00_xor2/Y eco_invalid_n
eco_connect spare_00_nor2/A eco_blocked
eco_connect spare_00_nor2/B eco_invalid_n
eco_connect spare_00_nor2/Y eco_to_local

# destination bits, cluster 0
eco_connect spare_00_aoi21/A1 eco_to_local
eco_connect spare_00_aoi21/A2 eco_to_local
eco_connect spare_00_aoi21/Y eco_dest0_n
eco_connect spare_00_inv0/A eco_dest0_n
eco_connect spare_00_inv0/Y eco_dest0
eco_move_loads {u_steer.dest\[0\]} eco_dest0
eco_connect spare_00_aoi21/B {u_steer.dest\[0\]}

eco_connect spare_00_oai21/A2 eco_to_local
eco_connect spare_00_oai21/B spare_00_mux_select
eco_connect spare_00_oai21/Y eco_dest1_n
eco_connect spare_00_inv1/A eco_dest1_n
eco_connect spare_00_inv1/Y eco_dest1
eco_move_loads {u_steer.dest\[1\]} eco_dest1
eco_connect spare_00_oai21/A1 {u_steer.dest\[1\]}

eco_connect spare_00_or2/B eco_to_local
eco_connect spare_00_or2/Y eco_dest2
eco_move_loads {u_steer.dest\[2\]} eco_dest2
eco_connect spare_00_or2/A {u_steer.dest\[2\]}
