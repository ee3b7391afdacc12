# the block's modes, ports, macros, workload and listed structures, shared by the
# release configuration and the metal-only ECO's
design = "design.json"

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is added after global placement and compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and the chains stitched after global placement"

# port budgets that the specification leaves to this block
[[timing.port]]
name = "axi_clk_phase"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]

# scan ports are held by the chip outside shift, and the functional ports in shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "tl_*"
modes = ["shift"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "qr_*"
modes = ["shift"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "axi_clk_phase"
modes = ["shift"]
output_ns = [0.0, 0.1]

# the project's own macro models: plain writes, and rd_out unknown after a cycle without ce_in
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]
lib = { typical = "build/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]
lib = { typical = "build/lib/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.sv"]
lib = { typical = "build/lib/fakeram7_256x34.lib" }

# ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["tl_hdr[0]", "tl_hdr[1]", "tl_hdr[121]", "tl_hdr[122]", "tl_hdr[123]", "tl_hdr[124]", "tl_hdr[125]", "tl_hdr[126]", "tl_hdr[127]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "address bits 1:0 of a header and of an AXI access are ignored, and header bits 127:121 carry no field (Interface, Header sideband and Register map)"

[[allow]]
what = "constant_output"
names = ["eg_tag[5]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the in-flight table has 32 entries, so the top tag bit is 0, and the only AXI responses are OKAY (0) and SLVERR (2)"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_core_sync.sync_meta"]
modes = ["func"]
reason = "the core reset enters through its two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset_sync.u_axi_sync.sync_meta", "u_reset_sync.u_joint_sync.sync_meta"]
modes = ["func"]
reason = "the AXI reset enters through its synchronizer on axi_clk and the joint-reset synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["capture"]
reason = "in test_mode the reset synchronizers are bypassed and the tester drives the resets directly as test inputs, bounded to one core period by the capture constraints (Interface, Clocks and test modes)"
