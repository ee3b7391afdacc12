source /opt/signoff/sdc.tcl

# core_clk, 1.1 GHz in this mode (the speed grade of release 3.0)
create_clock -name core_clk -period 909 [get_ports core_clk]

# axi_clk
set axi_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *clkgen*axi*u_icg*]
if {![llength $axi_gates]} {
    error "no divide-by-two gate found in tph_clkgen"
}
# the divide-by-two gate and its copies in other scan groups pass every second core_clk pulse
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gates -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_en is low while capturing, so every flip-flop takes its functional input at speed
set_case_analysis 0 [get_ports scan_en]
# test_mode is high in both test modes, so the resets bypass their synchronizers and act directly
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# interfaces
source constraints/ports.tcl

# resets
set reset_inputs [get_ports {core_rst_n axi_rst_n}]
# a zero delay gives the resets a clock, and the bound below replaces its checks; it takes
# no reference pin, because the bound ignores clock latency and the pin's latency would
# otherwise be charged against it once the tree is built
set_input_delay -clock core_clk 0 $reset_inputs
# the tester changes a reset only between capture cycles, and in test mode the reset reaches
# every register's synchronous reset directly, so the wire is bounded to one core_clk period
set_max_delay -ignore_clock_latency 909 -from $reset_inputs
# the bound replaces the hold check, because the reset never changes next to a capture edge
set_false_path -hold -from $reset_inputs
