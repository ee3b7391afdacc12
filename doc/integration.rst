Integration notes
=================

Sumbawa-TPH is delivered as one hardened flat block, ``tph``, with a single clock input, two reset inputs and one supply. The PCIe controller's transaction layer connects on the west edge, the cache slices on the east edge, the queue engine and the AXI4-Lite fabric on the north edge, and the clock, resets, test controls and scan ports on the south edge. Port behaviour and register contents are specified in Interface, and the targets in Specification, Targets.

Pins
----

Every signal port has one pin on the die edge, 0.5 um deep and as wide as its layer's wires. The west and east edges use M4 and M6 and the north and south edges M5 and M7, in turn from pin to pin. The pins of each group are spread evenly over their part of the edge and snapped to the layer's tracks, as planned in Specification, Floorplan. The payload buses are split around the monitor keep-out and the bank corridor, so that ``tl_data`` and ``eg_data`` enter and leave beside the logic that handles them.

Positions are pin centres along the edge, in um from the die's lower left corner: y on the west and east edges and x on the north and south edges. The die is 187.812 x 225.450 um. Pitch is the mean over the group. Both tables were printed by ``flow/pin_map.tcl`` from the final database of run 26 (``PIN_MAP_DB=build/tph/6_final.odb openroad -exit -no_init -threads 1 flow/pin_map.tcl``) and are pasted here unchanged.

.. list-table:: Pins by edge and layer
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - From (um)
     - To (um)
   * - west
     - 642
     - M4 321, M6 321
     - 7.116
     - 218.320
   * - east
     - 657
     - M4 329, M6 328
     - 7.116
     - 218.320
   * - north
     - 632
     - M5 317, M7 315
     - 21.564
     - 181.308
   * - south
     - 37
     - M5 19, M7 18
     - 8.076
     - 177.808

.. csv-table:: Pin map
   :header: Edge, Ports, Pins, Layers, From (um), To (um), Pitch (um)
   :widths: 9, 33, 8, 18, 11, 11, 10

   west, "``tl_data[255:0]``", 256, "M4 128, M6 128", 7.116, 98.960, 0.360
   west, "``tl_valid``", 1, "M4 1", 100.284, 100.284, ""
   west, "``tl_ready``", 1, "M6 1", 100.432, 100.432, ""
   west, "``tl_hdr[127:0]``", 128, "M4 64, M6 64", 100.668, 125.200, 0.193
   west, "``tl_data[511:256]``", 256, "M4 128, M6 128", 126.444, 218.320, 0.360
   east, "``eg_data[255:0]``", 256, "M4 128, M6 128", 7.116, 91.408, 0.331
   east, "``eg_valid``", 1, "M4 1", 91.692, 91.692, ""
   east, "``eg_dest[2:0]``", 3, "M4 1, M6 2", 91.984, 92.560, 0.288
   east, "``eg_tag[5:0]``", 6, "M4 3, M6 3", 92.892, 94.352, 0.292
   east, "``eg_line[57:0]``", 58, "M4 29, M6 29", 94.620, 111.248, 0.292
   east, "``eg_be[63:0]``", 64, "M4 32, M6 32", 111.564, 130.000, 0.293
   east, "``eg_ph[1:0]``", 2, "M4 1, M6 1", 130.284, 130.576, 0.292
   east, "``eg_reset``", 1, "M4 1", 130.860, 130.860, ""
   east, "``cr_valid``", 1, "M6 1", 131.152, 131.152, ""
   east, "``cr_dest[2:0]``", 3, "M4 2, M6 1", 131.436, 132.012, 0.288
   east, "``cr_tag[5:0]``", 6, "M4 3, M6 3", 132.304, 133.788, 0.297
   east, "``eg_data[511:256]``", 256, "M4 128, M6 128", 134.076, 218.320, 0.330
   north, "``s_axil_araddr[11:0]``", 12, "M5 6, M7 6", 21.564, 24.336, 0.252
   north, "``s_axil_arready``", 1, "M5 1", 24.588, 24.588, ""
   north, "``s_axil_arvalid``", 1, "M7 1", 24.848, 24.848, ""
   north, "``s_axil_awaddr[11:0]``", 12, "M5 6, M7 6", 25.116, 27.920, 0.255
   north, "``s_axil_awready``", 1, "M5 1", 28.140, 28.140, ""
   north, "``s_axil_awvalid``", 1, "M7 1", 28.368, 28.368, ""
   north, "``s_axil_bready``", 1, "M5 1", 28.668, 28.668, ""
   north, "``s_axil_bresp[1:0]``", 2, "M5 1, M7 1", 28.880, 29.148, 0.268
   north, "``s_axil_bvalid``", 1, "M7 1", 29.392, 29.392, ""
   north, "``s_axil_rdata[31:0]``", 32, "M5 16, M7 16", 29.676, 37.520, 0.253
   north, "``s_axil_rready``", 1, "M5 1", 37.788, 37.788, ""
   north, "``s_axil_rresp[1:0]``", 2, "M5 1, M7 1", 38.032, 38.268, 0.236
   north, "``s_axil_rvalid``", 1, "M7 1", 38.544, 38.544, ""
   north, "``s_axil_wdata[31:0]``", 32, "M5 16, M7 16", 38.796, 46.608, 0.252
   north, "``s_axil_wready``", 1, "M5 1", 46.860, 46.860, ""
   north, "``s_axil_wstrb[3:0]``", 4, "M5 2, M7 2", 47.120, 47.868, 0.249
   north, "``s_axil_wvalid``", 1, "M7 1", 48.144, 48.144, ""
   north, "``axi_clk_phase``", 1, "M5 1", 48.396, 48.396, ""
   north, "``qr_req_valid``", 1, "M5 1", 48.636, 48.636, ""
   north, "``qr_req_ready``", 1, "M7 1", 48.912, 48.912, ""
   north, "``qr_req_line[8:0]``", 9, "M5 5, M7 4", 49.164, 51.180, 0.252
   north, "``qr_rsp_valid``", 1, "M7 1", 51.408, 51.408, ""
   north, "``qr_rsp_ready``", 1, "M5 1", 51.708, 51.708, ""
   north, "``qr_rsp_data[511:0]``", 512, "M5 256, M7 256", 51.920, 181.308, 0.253
   south, "``scan_in[7:0]``, ``scan_out[7:0]``", 16, "M5 8, M7 8", 8.076, 57.936, 3.324
   south, "``core_rst_n``", 1, "M5 1", 60.204, 60.204, ""
   south, "``axi_rst_n``", 1, "M7 1", 61.392, 61.392, ""
   south, "``core_clk``", 1, "M5 1", 62.604, 62.604, ""
   south, "``scan_en``", 1, "M7 1", 63.760, 63.760, ""
   south, "``test_mode``", 1, "M5 1", 65.004, 65.004, ""
   south, "``scan_in[15:8]``, ``scan_out[15:8]``", 16, "M5 8, M7 8", 69.228, 177.808, 7.239

Clocks
------

``core_clk`` is the only clock input. Every flip-flop hangs from its one root, and the block makes its other clocks from it with clock gates in ``tph_clkgen``. Release 3.0 is timed at the periods of its 1.1 GHz grade.

.. list-table:: Clocks of release 3.0
   :header-rows: 1
   :widths: 18 40 24 18

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - Port ``core_clk``
     - 0.909 ns in func and capture, 1.0 ns in shift
     - all
   * - ``axi_clk``
     - ``core_clk`` gated every second cycle
     - 1.818 ns
     - func, capture
   * - ``shift_clk0`` to ``shift_clk3``
     - ``core_clk`` gated at shift phase 0 to 3
     - 4.0 ns, rising at 0, 1, 2 and 3 ns
     - shift

.. list-table:: Clock insertion at the ``core_clk`` pin, run 26
   :header-rows: 1
   :widths: 40 30 30

   * - Liberty view
     - Shortest (ps)
     - Longest (ps)
   * - ``tph_ss.lib``, SS
     - 221.9
     - 494.1
   * - ``tph_ff.lib``, FF
     - 168.0
     - 302.7

The insertion figures are the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the ``core_clk`` pin in the Liberty views of run 26. They give the shortest and longest clock path from the pin to a register clock pin inside the block. The views time the AXI registers from the ``core_clk`` pin through their divider gate, so those registers lie within the same range. The views hold no mean arrival and nothing of the shift clocks. A chip that times the block through these views finds the tree inside every arc, and its clock tree builder takes the two figures as the insertion delay of the ``core_clk`` pin. The port budgets count from the mean clock arrival at the port registers, and every port register of run 26 lies within 38.0 ps of that mean at SS (sign-off).

The block divides ``core_clk`` by two into ``axi_clk`` for its AXI4-Lite slave, so the AXI ports are synchronous to ``core_clk`` but change and are sampled only on every second core edge. ``axi_clk_phase`` is a ``core_clk`` register output that is high in each core cycle ending on a rising edge of ``axi_clk``.

The chip clocks its AXI4-Lite port to the block from the same ``core_clk`` through a clock gate whose enable is ``axi_clk_phase``. The gate passes exactly the core edges that are ``axi_clk`` edges inside the block, so both sides of the AXI port see the same edges without a divider of their own. The gate also follows the block through a joint reset, when ``axi_clk`` stops and ``axi_clk_phase`` stays low, and through the restart after it. A free-running divider in the chip would instead need realigning after every joint reset. ``axi_clk_phase`` has an output budget of 0.50 ns on ``core_clk``, which leaves the chip the rest of the core cycle to the setup of its gate.

``axi_clk`` and ``axi_clk_phase`` run on unbroken through a reset of either domain alone. The chip need not stop its AXI clock for a core reset.

Where the chip times the block through its Liberty model, the AXI port arcs refer to the ``core_clk`` pin. Paths between the chip's AXI fabric and these ports are then two-cycle paths on ``core_clk``, because both ends launch and capture only on ``axi_clk`` edges. The chip states them as multicycle paths of two for setup and one for hold. With the netlist, the parasitics and the block's SDC, the generated ``axi_clk`` gives the same result. Inside the block the five AXI handshake outputs are also gated by a ``core_clk`` register, the hold flag after a joint reset. The flag changes only at core edges where ``axi_clk`` rises, or would rise while it is stopped, so these outputs keep their two-cycle paths.

In shift the four group gates turn ``core_clk`` into ``shift_clk0`` to ``shift_clk3``. Each gate passes one core pulse in four, so each shift clock runs at 250 MHz with the core clock's 0.5 ns high pulse, and group g shifts on core edges 4n+g+1 after ``scan_en`` is sampled high. The stagger of one core period means that each core edge moves the flip-flops of one group only, a quarter of the total, because the tester supply and the package cannot take every flip-flop switching on one edge. The shift constraints create the four clocks on the gate outputs from edges 2g+1, 2g+2 and 2g+9 of ``core_clk``. No shift clock leaves the block, and the tester drives ``core_clk`` alone.

Resets
------

Both reset inputs are asynchronous and active low. The block samples each through its own synchronizer, and every flip-flop inside is reset synchronously. ``core_clk`` must therefore run while a reset input is low, or the reset does not act. The inputs must be free of glitches, and each must stay low for at least four core cycles. The cycle counts below are those of Interface, Resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What the block does
     - What the chip must do
   * - ``core_rst_n`` alone
     - Resets the core domain and, in func, holds it for 16 core cycles after the synchronized release. ``eg_reset`` is high, and ``tl_ready``, ``qr_req_ready``, ``qr_rsp_valid`` and ``eg_valid`` are low. Lines in the pipeline and open queue reads are lost, the in-flight table empties, every slice gets its 16 credits back and the counters clear. Queue memory and tables keep their contents, since the SRAMs are disabled during the reset. Table accesses that meet the reset answer SLVERR (Interface, Resets) and ``STATUS.CORE_RESET`` reads 1.
     - Quiesce the transaction layer and the queue engine first, or have the queue engine reissue its open reads. The slices clear themselves under ``eg_reset`` as described below. The AXI clock keeps running.
   * - ``axi_rst_n`` alone
     - Resets the AXI domain. ``CTRL`` clears, so ``STEER_EN`` is 0 and every following write is dropped. The staging registers clear and a transaction in progress is lost. The AXI ready and valid outputs are low. Lines already steered complete.
     - Reset or quiesce the AXI port of the fabric with it, because a transaction in progress ends without a response. Software must set ``CTRL`` again. The tables keep their contents.
   * - Both
     - Resets both domains, the ``axi_clk`` divider and ``axi_clk_phase``. ``axi_clk`` stops low and restarts at the fourth or fifth core edge after the first input is released, and the AXI domain leaves reset 8 core cycles after that edge.
     - Use this at power-up, with both inputs low together for at least four core cycles. With one input alone the divider starts from an unknown state and ``axi_clk_phase`` is unknown in simulation. The inputs may be released in either order.

Software can tell the end of a core reset from ``STATUS.CORE_RESET``. In ``test_mode`` the synchronizers are bypassed and the inputs act directly on the next core edge. The AXI ready and valid outputs follow ``axi_rst_n`` through its synchronizer in every mode, so no reset input reaches them through logic alone.

The combination of ``scan_en`` high and ``test_mode`` low is not a mode. The chip must hold ``scan_en`` low whenever ``test_mode`` is low.

``eg_reset`` and the slices
---------------------------

``eg_reset`` is a registered ``core_clk`` output with the egress budget. It is high while the core domain is in reset, including the stretch after the reset input is released, and it rises and falls at the times given in Specification, Resets. While it is high every slice must discard the lines it has received and not finished, empty its receive buffer, and keep no credit and no state for those lines. All of this must be done before ``eg_reset`` falls. In func ``eg_reset`` lasts at least 16 core cycles, and in ``test_mode`` it follows ``core_rst_n``. After it falls the block sends up to 16 lines to each slice before the first credit comes back, so each slice must then have 16 free places.

A slice on ``core_clk`` samples ``eg_reset`` directly. A slice on another clock synchronizes it, and its synchronizer latency counts against the width of ``eg_reset``.

``eg_reset`` and ``eg_valid`` are unknown after power-up until ``eg_reset`` first rises, because both come from flip-flops that load the next value of the core reset. The slices must be held in their own reset over that time and ignore the egress port until ``eg_reset`` has been seen high.

Port budgets
------------

Each interface has an input and output delay budget on its clock. A budget counts from the mean arrival of the port's clock at the block's registers, not from the clock pin. An input budget is the time the chip may take after that arrival to bring the data to the pin, and the block uses the rest of the period. An output budget is the time the chip needs from the pin to its own register, and the block delivers the data that much before the next edge. Every minimum delay is 0, so the chip must hold inputs until the mean clock arrival at the block's registers, and it sees outputs change no earlier than that arrival.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 30 18 14 14

   * - Ports
     - Modes
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``tl_*``
     - func, capture
     - ``core_clk``
     - 0.50
     - 0.50
   * - ``eg_*``
     - func, capture
     - ``core_clk``
     - 
     - 0.40
   * - ``cr_*``
     - func, capture
     - ``core_clk``
     - 0.40
     - 
   * - ``qr_*``
     - func, capture
     - ``core_clk``
     - 0.45
     - 0.45
   * - ``s_axil_*``
     - func, capture
     - ``axi_clk``
     - 1.0
     - 1.0
   * - ``axi_clk_phase``
     - func, capture
     - ``core_clk``
     - 
     - 0.50
   * - ``scan_in[c]``, ``scan_out[c]``
     - shift
     - ``shift_clk`` of group c / 4
     - 1.6
     - 1.6
   * - ``scan_in``, ``scan_out``
     - func, capture, held
     - ``core_clk``
     - 0.10
     - 0.10
   * - ``tl_*``, ``eg_*``, ``cr_*``, ``qr_*``, ``s_axil_*``, ``axi_clk_phase``
     - shift, held
     - ``core_clk``
     - 0.10
     - 0.10

The budgets stand in ``constraints/ports.tcl`` and ``constraints/shift.sdc`` and are held by sign-off through the locked limits and ``signoff/tph.toml``. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF. The chip holds the scan inputs and ignores the scan outputs outside shift, and holds the functional inputs and ignores the functional outputs in shift, so those ports keep only the nominal 0.10 ns. The reset inputs are asynchronous, and inside the block their wires are bounded to one core period with no hold check. ``scan_en`` and ``test_mode`` are static within a mode, so neither has a budget.

Supply, bumps and IR drop
-------------------------

The block has one supply, VDD, and its ground, VSS, at the kit's nominal 0.70 V. Timing is signed off at the SS corner, 0.63 V. Supply enters from above, through bumps on the block's M8 and M9 mesh, and the abstract gives VDD and VSS as pins on every M8 and M9 strap.

Twenty bumps, ten of each net, alternate on a 50 um grid centred on the die, at the sites given in Specification, Power. The pads are taken as 16 um squares. Each pad feeds the M9 straps of its own net under it at points 2 um apart (``signoff/tph.sources.toml``), and every drop figure below is taken from these points. The chip places the block so that its bump grid falls on these sites with the same nets, or reruns the IR analysis with its own bump positions and pad sizes.

The limit is 3% per rail at 1.25 times the functional peak power, and 3% in shift at 50% toggle. Drops of the levels add, from the package through the bumps to the block's cells, so the 3% is shared between the chip and the block. The block's share is its own static drop from its bump feed points to its cells, and the levels above the bumps may take what is left. The table gives the block's share and what is left above it for the release 3.1 layout. The functional row is the project's own script at 1.25 times an assumed peak at 1.1 GHz, whose activity (every data pin toggling in half its cycles, no clock gating credited) lies above the workload's, so it sets the block's share.

.. list-table:: IR share of the block, run 26, TT
   :header-rows: 1
   :widths: 24 10 9 12 12 9 12 12

   * - Case
     - Power
     - VDD, block
     - VDD, left
     - VDD, worst cell pin (um)
     - VSS, block
     - VSS, left
     - VSS, worst cell pin (um)
   * - 1.25 times the functional peak, ``make ir-peak``
     - 150.0 mW
     - 2.66%
     - 0.34% (2.4 mV)
     - 61.99, 99.63
     - 2.46%
     - 0.54% (3.8 mV)
     - 61.99, 99.36
   * - Shift at 50% toggle, ``make ir-shift``
     - 20.9 mW
     - 1.03%
     - 1.97% (13.8 mV)
     - 61.99, 99.63
     - 0.98%
     - 2.02% (14.1 mV)
     - 61.99, 99.36
   * - Sign-off's IR check, peak window of the workload
     - 81.35 mW
     - 1.92%
     - 
     - 
     - 1.72%
     - 
     - 

Sign-off's own check is held to 2.4% (3% / 1.25) at the workload's power, and its figures scaled to 1.25 times that power (2.40% and 2.15%) stay below the script's. Every one of these figures rests on the SRAM power estimates of Specification, Power, taken at 1.1 GHz (4.4 mW per 256x128 macro and 1.65 mW per table at one access per cycle, 0.2 mW each in shift), so all are estimates. The worst cell pins are given in um from the die's lower left corner. In run 26 they lie just below the south edge of the monitor keep-out, at its centre, in both modes and on both rails, and sign-off's check finds its worst drop at the same place. ``make ir-maps`` draws both rails in both modes from the reports of ``make ir-peak`` and ``make ir-shift`` (Hand-off views).

Monitor keep-out
----------------

The block leaves a 25 x 25 um hole for the chip's process and thermal monitor, centred a third of the way in from the block's west edge (x = 62.604 um) at half the core's height, with its edges moved outward onto sites and rows. In the final layout of run 26 it spans x 50.058 to 75.114 um and y 100.170 to 125.280 um from the die's lower left corner, so it holds the monitor's 25 um square at x 50.104 to 75.104 um. It moves with the outline if the die size changes. The block places no cell and routes nothing on M1 to M7 inside the hole. The floorplan makes it a hard placement blockage with routing obstructions on M1 to M7 (``flow/macros.tcl``), and the abstract draws its M1 to M7 obstructions over the whole die except the hole.

The M8 and M9 mesh passes over the hole, and the VSS bump at (68.906, 112.725) um lies over it. Signals to the monitor would have to cross the block on M8 or M9, which carry the mesh, and no route for them has been planned.

Test-mode protocol
------------------

The tester drives ``core_clk``, the reset inputs, ``scan_en``, ``test_mode`` and the scan ports. A pattern is applied as follows:

1. Stop ``core_clk`` low. Raise ``test_mode`` and hold both reset inputs high unless the pattern drives them.
2. Raise ``scan_en`` and leave it settled for at least 10 ns before the next rising edge.
3. Shift with ``core_clk`` running at up to 1.0 GHz for four edges per bit of the longest chain. Group g (chains 4g to 4g+3) shifts on core edges 4n+g+1. Drive ``scan_in`` of a chain in group g after its group's edge and within the input budget. Strobe its ``scan_out`` after its group's edge plus one shift period less the output budget, and before the group's next edge. The tester therefore uses four timing sets, one core period apart.
4. Stop ``core_clk`` low, lower ``scan_en`` and wait 10 ns.
5. Apply exactly two ``core_clk`` pulses at speed, one to launch and one to capture, then stop ``core_clk`` low again.
6. Raise ``scan_en``, wait 10 ns, and shift out the result while the next pattern shifts in.

``scan_en`` changes only while ``core_clk`` is stopped, because it reaches every scan flip-flop and clock gate and is constant in the constraints of each mode. Only one of the two capture pulses reaches ``axi_clk``, so the AXI domain is tested for stuck-at faults only. The chains invert between flip-flops, and the chain definitions give each chain's order and so its parity. Each ``scan_out`` passes an AND gate with ``test_mode``. The SRAMs are disabled in shift and while the core domain is reset, and keep their contents. In capture their enables, write enables and addresses follow flip-flops that the pattern loaded, so a capture pulse with ``core_rst_n`` high can write them; with ``core_rst_n`` held low through both pulses they are disabled, and the queue memory and tables keep their contents through the whole test. Their outputs are unknown in capture.

Hand-off views
--------------

``make views`` writes the views of the release layout into ``build/tph/views``, with ``SHA256SUMS`` over all of them. The LEF, the Liberty models, the SDC files and the chain list open with a line that names their source and one that points to the README and ``signoff/pending`` of the commit that made them for the layout's sign-off state. ``make views-update`` copies these small views into ``views/`` in the repository. ``make views-check`` reads the abstract and both models back in OpenROAD, and the SDC of each mode and corner in OpenSTA on the netlist and SPEF with that corner's Liberty alone, where its worst setup and hold must come within 2 ps of those of sign-off's own slack run. With both corners in one session, a generated clock (``axi_clk`` and the four shift clocks) takes its latency up to its gate from the worse corner for each check, with no common-path credit, which gave hold -91.46 ps at SS and -183.91 ps at FF on release 1.0. Read one corner at a time, every figure of release 1.0 came within 1.1 ps and every figure of runs 15 and 16 within 1.2 ps of sign-off's. Run 12 built the views of its layout, and sign-off found the committed small views equal to those just built (``rebuilt``, 7 of 7). Run 14 built the same layout again from a fresh clone and wrote the SRAM derate lines of the SDC views in another order; since commit a732a21 that run of lines is written sorted, each line once, and the small views of both builds are equal byte for byte. GDS and SPEF carry the time of their writing, so their checksums change from build to build; the checksums of release 1.0 are in runs/14_release.rst.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 32 54

   * - View
     - How it is made
     - What it covers and leaves out
   * - GDS, ``tph.gds``
     - The final DEF streamed out by KLayout with the platform's layer map and cell layouts (``flow/gds.py``)
     - The whole layout. The kit ships no layout for the fakeram macros, so their cells stay empty.
   * - LEF, ``tph.lef``
     - Abstract of the final database (``write_abstract_lef``), with the obstructions drawn again by ``flow/views.tcl``
     - Every signal pin at its edge, VDD and VSS as pins on every M8 and M9 strap, and M1 to M7 blocked over the die except the monitor hole. M8 and M9 carry nothing else.
   * - Liberty, ``tph_ss.lib`` and ``tph_ff.lib``
     - ``write_timing_model`` on the final layout with its parasitics, one session per corner, from the functional constraints without input drivers and without ``axi_clk``
     - The functional mode only, with every arc on the ``core_clk`` pin, AXI arcs included. The test modes (capture and shift) and the shift clocks are not in it, and neither are the chip's two-cycle AXI paths, which the chip states itself. The SRAMs have a typical view only, so arcs through them are estimates. No power.
   * - Netlist, ``tph.v``
     - ``write_verilog`` of the final database without fill, decap and tap cells
     - The scan-inserted netlist with its clock tree, repair and hold buffers. No supply connections.
   * - SPEF, ``tph.spef``
     - Copy of the extraction of the final layout
     - Signal nets of the final layout. The platform's extraction rules have one corner, so the same file serves SS and FF.
   * - SDC, ``tph_MODE_CORNER.sdc`` for ``func``, ``capture`` and ``shift`` at ``ss`` and ``ff``
     - Each mode's constraints read on the final layout with one corner loaded, one session for each mode and corner, and written out with ``write_sdc``
     - Clocks, case analysis, port budgets, drivers and loads, derates and exceptions of each mode. The port delays refer to register pins of this netlist, which stand for the mean clock arrival at the file's corner, so each file serves this netlist at its own corner alone. On the release 2.0 layout no register lay within 2.5 ps of the mean at both corners, so each corner has files of its own. Read at its own corner, as sign-off times, each gives sign-off's worst setup and hold within 2 ps (``make views-check``). With SS and FF in one session the generated clocks mix the corners' latencies, so such a reading is not sign-off's.
   * - Scan chains, ``tph_scan_chains.txt``
     - The stitching report traced again through the final netlist by ``flow/views.tcl``
     - The four groups with their shift clocks, phases, flip-flop counts and gates, the two flip-flops held out of the chains, and each chain's ports, length, flip-flops in order and polarity. Stitching also writes the chains as a DEF ``SCANCHAINS`` section (``build/tph/reports/scan_chains.def``, one partition per group).
   * - IR maps, ``ir_map_peak_VDD.png``, ``ir_map_peak_VSS.png``, ``ir_map_shift_VDD.png``, ``ir_map_shift_VSS.png``
     - ``make ir-maps`` (``flow/ir_maps.py``) from the reports and node voltages of ``make ir-peak`` and ``make ir-shift``, into ``build/tph/reports``
     - Static drop at the cell supply pins in 1 um squares, with the worst drop marked and written in the title, the die, the macros, the monitor hole and the net's bumps. SRAM power is marked as an estimate on every map. Dynamic drop, drop inside the macros and drop above the bumps are left out.
   * - SRAM models, ``sim/models``
     - Written by the project
     - Simulation models of the three macros, which write plainly where the platform's models OR each write into the old word

The views of release 1.2 come from the layout of run 18, release 1.1's with the metal change. Its LEF and scan chains equal release 1.1's byte for byte, and its Liberty models differ by a few femtoseconds. In its SDC views the AXI port delays refer to ``cnt_clear[9]`` in place of ``s_axil_rdata[28]``, because the new flip-flop on the ``axi_clk`` tree moved the mean arrival a little. The views of release 1.1 came from the layout of run 16 and those of release 1.0 from run 12's.


Spare cells and metal-only changes
----------------------------------

The layout carries 42 clusters of spare cells in its base layers, 672 cells named ``spare_NN_ROLE``, placed so that every unit's control registers have a whole cluster within 40 um (Specification, Spare cells, and ``runs/spares.png``). Each cluster holds a scan flip-flop, a 2:1 mux made of an AO22 and its select inverter, NAND2, NOR2, AND2, OR2 and XOR2, AOI21 and OAI21, two inverters, two buffers and a tie-low and a tie-high cell. Every spare input is on the cluster's tie-low net ``spare_NN_tie``, the spare flip-flop's clock too, and every output is open. In release 2.0 every spare is free. ``make check-final`` requires each of them as built, fixed in place and, but for the flip-flops, ``dont_touch``.

A logic change after tape-out is made in metal by the ECO stage ``flow/eco_metal.tcl`` on the routed database. The change is a Tcl file of ``eco_connect PIN NET`` lines, each moving one pin to a net. A net that does not exist is created only if its name begins with ``eco_``, so that a misspelt existing net stops the change. A spare's pin may leave only its cluster's own nets, and any other pin moved must be a load. The stage reads the final database, applies the change inside an incremental global route, removes the wires of every net that a pin left or joined, routes those nets again, and refuses a change that adds, removes, moves or resizes a cell. It was used for the trial edit of release 1.1 and the change of release 1.2 (commits 628cd9c and e813fa3, which also hold the make targets and the sign-off configuration with the base layers frozen that judged them). It has not been run on the layout of release 2.0, and a change made with it needs such a configuration again (``[frozen]`` against the released database, and the netlist of the changed RTL as ``files.synth``).

Spare reach
~~~~~~~~~~~

``make spare-reach`` (``flow/spare_reach.py``) measures, on the final DEF, how far each unit's registers lie from the nearest cluster that still has all its kinds free and from the nearest free spare flip-flop, and fails where a unit's control registers lie more than 40 um from a whole free cluster. Control registers are the registers that are neither payload nor C5 match registers, by the patterns of ``flow/spares.tcl``. The figures below are from the release 2.0 layout of run 22, where all 42 clusters are free, so the distances to a free flip-flop equal those to a whole cluster.

.. list-table:: Manhattan distance in um from register centres to the nearest free spare cluster
   :header-rows: 1

   * - Unit
     - Registers
     - Median, whole cluster
     - Worst, whole cluster
     - Median, free flop
     - Worst, free flop
     - Clock gates
     - Control registers
     - Control median, whole cluster
     - Control worst, whole cluster
     - Control median, free flop
     - Control worst, free flop
   * - u_ingress
     - 1319
     - 9.4
     - 20.9
     - 9.4
     - 20.9
     - 54
     - 2
     - 6.4
     - 7.6
     - 6.4
     - 7.6
   * - u_hdr_decode
     - 647
     - 8.2
     - 17.9
     - 8.2
     - 17.9
     - 27
     - 1
     - 6.9
     - 6.9
     - 6.9
     - 6.9
   * - u_steer
     - 1297
     - 7.5
     - 19.3
     - 7.5
     - 19.3
     - 56
     - 25
     - 9.7
     - 18.1
     - 9.7
     - 18.1
   * - u_split
     - 2884
     - 10.9
     - 61.6
     - 10.9
     - 61.6
     - 174
     - 102
     - 12.0
     - 29.4
     - 12.0
     - 29.4
   * - u_inflight
     - 2362
     - 22.5
     - 51.9
     - 22.5
     - 51.9
     - 141
     - 301
     - 14.2
     - 29.9
     - 14.2
     - 29.9
   * - u_egress
     - 686
     - 40.3
     - 97.3
     - 40.3
     - 97.3
     - 40
     - 12
     - 25.6
     - 29.3
     - 25.6
     - 29.3
   * - u_egress credit
     - 52
     - 12.3
     - 21.5
     - 12.3
     - 21.5
     - 0
     - 52
     - 12.3
     - 21.5
     - 12.3
     - 21.5
   * - u_merge
     - 1252
     - 25.5
     - 64.0
     - 25.5
     - 64.0
     - 68
     - 0
     - -
     - -
     - -
     - -
   * - u_qread
     - 2254
     - 36.2
     - 99.4
     - 36.2
     - 99.4
     - 170
     - 34
     - 4.3
     - 30.8
     - 4.3
     - 30.8
   * - u_counters
     - 581
     - 5.6
     - 14.0
     - 5.6
     - 14.0
     - 35
     - 546
     - 5.6
     - 14.0
     - 5.6
     - 14.0
   * - u_axil
     - 127
     - 7.6
     - 17.7
     - 7.6
     - 17.7
     - 4
     - 57
     - 5.8
     - 16.3
     - 5.8
     - 16.3
   * - u_clkgen
     - 23
     - 12.4
     - 107.5
     - 12.4
     - 107.5
     - 15
     - 8
     - 10.6
     - 12.1
     - 10.6
     - 12.1
   * - u_reset_sync
     - 11
     - 8.9
     - 11.3
     - 8.9
     - 11.3
     - 0
     - 11
     - 8.9
     - 11.3
     - 8.9
     - 11.3

Every control register has a whole cluster within 30.8 um. Payload registers in the channels and the corridor still lie further: up to 99.4 um in the queue-read store, 97.3 um in the egress register at the east edge and 64.0 um in the merge stages, so a change to the datapath itself needs long wires.

Open items
----------

The layout of run 18, release 1.1's with the metal change, passed the whole sign-off run with nothing in ``signoff/pending``, and release 1.2 rests on it: a fresh clone rebuilt it and passed, and the release run on commit d940685 ended ``SIGNOFF PASS tph: 31 passed; not applicable: antenna, levels, faults`` (runs/19_release_1_2.rst). The layout of run 16 is release 1.1's: the release run on commit 3cf97a8 ended ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults`` (runs/17_release_1_1.rst). Release 1.0 rests on run 12's layout (runs/14_release.rst). What stays open:

- The SRAMs are the platform's placeholder macros, with a typical timing view only and no layout. Arcs through them are estimates, their cells are empty in the GDS, and their power is assumed (at 1.1 GHz 4.4 mW per 256x128 bank and 1.65 mW per table at one access per cycle, 0.2 mW each in shift), so the power and IR figures and maps are estimates.
- Sign-off's LVS traces metal and vias to the cells' pins and extracts no device, because the kit has no LVS deck. Its DRC judges 88 of the die's 437 windows in a draw; besides each release run's draw, four further draws passed on the layouts of runs 15 and 16, and the number of different windows that the draws covered together was not counted.
- The chip's two-cycle AXI paths are the chip's to state where it uses the Liberty models (Clocks).
- The flip-flop of ``ST_INVALID_LOCAL`` is on no scan chain, so a pattern generator sees it as unknown in capture (Spare cells and metal-only changes).
- The testbench changes ``CTRL`` only while no write is in flight, as it does for ``STEER_EN`` and ``DEFAULT_DEST``, so no test shows that ``ST_INVALID_LOCAL`` is sampled exactly when a write is steered. Sign-off's ``rtl`` compares the patched layout with the RTL register by register.
- The spares reach the east and middle of the die only over wires of more than 50 um (Spare reach).
