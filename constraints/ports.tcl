set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Layout repairs hold against inputs that come earlier by input_hold_margin,
# which the flow sets. Routing left port registers up to 20 ps later against
# the mean than the global routes did in run 09. Sign-off reads 0.
set input_min [expr {[info exists ::input_hold_margin] ? -$::input_hold_margin : 0}]

# ingress, west edge
set ingress_inputs [get_ports {tl_valid tl_hdr[*] tl_data[*]}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min $input_min $ingress_inputs
set_output_delay {*}$core_outside -max 500 [get_ports tl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tl_ready]

# egress, east edge
set egress_outputs [get_ports {eg_valid eg_dest[*] eg_tag[*] eg_line[*] eg_be[*] eg_data[*] eg_ph[*] eg_reset}]
set_output_delay {*}$core_outside -max 400 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# credit return, east edge
set credit_inputs [get_ports {cr_valid cr_dest[*] cr_tag[*]}]
set_input_delay {*}$core_outside -max 400 $credit_inputs
set_input_delay {*}$core_outside -min $input_min $credit_inputs

# queue read, north edge
set queue_inputs [get_ports {qr_req_valid qr_req_line[*] qr_rsp_ready}]
set queue_outputs [get_ports {qr_req_ready qr_rsp_valid qr_rsp_data[*]}]
set_input_delay {*}$core_outside -max 450 $queue_inputs
set_input_delay {*}$core_outside -min $input_min $queue_inputs
set_output_delay {*}$core_outside -max 450 $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# axi4-lite, north edge
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min $input_min $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# the hold flag after a joint reset is a core_clk register that gates the AXI handshake outputs,
# but it changes only at a core_clk edge where axi_clk rises or where a stopped axi_clk would
# have risen, so those outputs get a whole axi_clk period from it (assertions hold_on_axi_edge
# and hold_then_phase_low in tph_clkgen)
set axi_hold_flag [get_cells {axi_reset_hold$*}]
set axi_handshake [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
set_multicycle_path -setup -start 2 -from $axi_hold_flag -to $axi_handshake
# the hold check stays on the launching edge itself
set_multicycle_path -hold -start 1 -from $axi_hold_flag -to $axi_handshake

# axi clock phase, north edge
set_output_delay {*}$core_outside -max 500 [get_ports axi_clk_phase]
set_output_delay {*}$core_outside -min 0 [get_ports axi_clk_phase]

# scan ports
# the chip holds scan_in and ignores scan_out outside shift, so they keep only a nominal 100 ps budget
set_input_delay {*}$core_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
