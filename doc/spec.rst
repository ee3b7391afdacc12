Specification
=============

Sumbawa-TPH is the inbound TLP processing-hint and steering translator of the 400G server NIC. It sits behind the transaction layer of the PCIe Gen5 x16 controller and takes one host memory write per ``core_clk`` cycle as a 512-bit payload beat with a 128-bit header sideband. Each write is steered by its steering tag, processing hint and PASID to one of seven cache slices on the egress port or to 32 KB of local queue memory. The block cuts every write into 64-byte lines, keeps the writes to one line in arrival order, and merges partial local lines into the queue memory by byte-enable read-modify-write. The queue engine reads that memory over its own port, and software reaches the steering tables and event counters over AXI4-Lite on ``axi_clk``, which is ``core_clk`` divided by two. The block is hardened flat in ASAP7 as the single level ``tph`` with ten SRAM macros.

What the block shows at its ports and registers, including every count, bound and reset behaviour that the testbench checks, is specified in Interface. This chapter describes how the block is built.

Data flow and units
-------------------

A write enters at the west edge, passes the monitor keep-out, and either leaves at the east edge or is written into the queue memory, which the queue engine reads from the north edge. Each unit is one module in one file. SRAMs, clock gates and synchronizers are instantiated only through their wrappers.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 56 26

   * - Unit
     - Function
     - Main state
   * - ``tph_ingress``
     - Main entry and skid entry on the transaction-layer port. ``tl_ready`` comes from its own flip-flop.
     - 2 x 640 bits
   * - ``tph_hdr_decode``
     - Extracts address, length, byte enables, steering tag, processing hint and PASID. Drops and counts malformed beats.
     - Decoded write
   * - ``tph_steer``
     - Reads the steering-tag table and the PASID context cache, checks the PASID tag and picks the destination. Arbitrates table accesses from the register port. Holds the registered advance of the front.
     - 2 table macros, destination capture, spare write
   * - ``tph_split``
     - Cuts a write at 64-byte boundaries into one or two lines, rotates the payload to the line and forms the 64 byte enables and the 58-bit line addresses. Holds stages C3 to C5.
     - C3 with spare, C4, C5
   * - ``tph_addr_add``
     - Address arithmetic of the splitter as a sparse prefix adder
     - None
   * - ``tph_inflight``
     - In-flight line table of ``INFLIGHT_ENTRIES`` entries (32, range 24 to 48) with two 58-bit compare ports, allocation of up to two entries per cycle and the issue check of C5
     - Entries x about 64 bits, match vectors, count of entries in use
   * - ``tph_egress``
     - East output register, registered credit return, credit counters of the seven slices, ``eg_reset``
     - Output register, 7 counters
   * - ``tph_merge``
     - One per bank. Stages the line from C5, schedules full-line writes, partial-line reads, merged writes and queue reads, and merges bytes lane by lane at the macro pins.
     - Staged line and byte enables
   * - ``tph_qmem_bank``
     - One bank of four ``tph_sram_256x128`` wrappers, 128 bits each
     - 4 macros
   * - ``tph_qread``
     - Queue-engine read port with request queue, age limit, read pipeline and response buffer
     - Request queue of 2, response buffer of 3 and output register
   * - ``tph_axil``
     - AXI4-Lite slave on ``axi_clk`` with the register map, the table window and the PASID staging registers
     - Registers
   * - ``tph_counters``
     - The sixteen event counters, in the core domain
     - 16 x 32 bits
   * - ``tph_clkgen``
     - Shift phase counter, the four group gates, the divide-by-two gate of ``axi_clk`` and the AXI hold after a joint reset
     - 8 flip-flops
   * - ``tph_reset_sync``
     - Reset synchronizers and the core reset stretch
     - 3 synchronizers, 4-bit counter
   * - Wrappers
     - ``tph_sram_256x128`` (fakeram_256x128), ``tph_sram_256x32`` (fakeram7_256x32), ``tph_sram_256x34`` (fakeram7_256x34), ``tph_clock_gate`` (ICG), ``tph_sync``
     - None

The ten macros are single-port with one cycle of read latency, no write mask and every signal pin on one long edge on M4. Byte merging therefore needs a read before the write. The platform's simulation models OR each write into the old word, so the project keeps its own models of the three macros, which write plainly and drive X on ``rd_out`` after any cycle without ``ce_in``. These models are used in every RTL and netlist simulation and are named to sign-off.

Pipeline
--------

The core pipeline moves one beat per cycle and stalls in order. The payload travels in clock-gated registers beside the control, and each gate opens only when its stage loads. The table gives the cycle of each stage for a beat accepted at the ingress handshake in cycle t with no stall.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 8 20 64

   * - Stage
     - Cycle
     - Unit
     - Work
   * - C0
     - t+1
     - ``tph_ingress``
     - Main entry of the ingress. The header fields and the malformed check are decoded from it, and a malformed beat is dropped here.
   * - C1
     - t+2
     - ``tph_hdr_decode``
     - Decoded write. Both tables are read at ``st`` and ``pasid[7:0]``. A write is dropped here while ``STEER_EN`` is 0.
   * - C2
     - t+3
     - ``tph_steer``
     - Table data arrive. The PASID tag is compared and the destination taken by the rules of Interface, Steering. A write that the splitter does not take moves to the spare entry.
   * - C3
     - t+4
     - ``tph_split``
     - Register of the steered write with a one-beat spare. Byte enables per DW shifted to the offset, the line count (one or two), the second line address from ``tph_addr_add`` and the first rotate step by ``addr[5:4]`` x 16 bytes.
   * - C4
     - t+5
     - ``tph_split``, ``tph_inflight``
     - Second rotate step by ``addr[3:2]`` x 4 bytes. Both line addresses are compared against every in-flight entry.
   * - C5
     - t+6
     - ``tph_split``, ``tph_inflight``
     - Registered beat and match vectors. Issue check and allocation. An east line takes its credit and a local line its bank. The beat stays in C5 while the check fails.
   * - C6
     - t+7
     - ``tph_egress`` or ``tph_merge``
     - An east line is in the egress register with ``eg_valid`` high. A full local line writes its bank. A partial local line reads its bank.
   * - C7
     - t+8
     - ``tph_merge``
     - The merged write of a partial line, to the same bank.

Backpressure is registered at three points. ``tl_ready`` comes from a flip-flop of the ingress. Decode and steering advance together on one registered advance signal, which is the ready of both stages, and a write that the splitter does not take in an advance cycle moves to a spare entry (one ``write_t``) at the steering output. The front then waits until the spare has left, so the splitter's ready does not reach the ingress clock gates. The splitter's own ready is a flip-flop, and its C3 spare holds the one beat that this ready lets in during a stall. C3, C4 and C5 advance together on one signal from C5, which is high when C5 is empty or its beat leaves.

The table macros drive X on ``rd_out`` in any cycle after one without a read, and a register-port access or a later lookup changes what they show. A write that stalls in C2 for two or more cycles would then leave with an unknown or wrong destination. The steering stage therefore captures the 3-bit destination in the cycle after every table read (finding R6 of Design review), and register-port reads have their own capture of the entry read. A register-port access takes the table in the cycle after its request is seen (state ``ACCESS_TABLE`` of ``tph_steer``), so the front knows one cycle ahead that its lookup must wait.

A beat passes C5 when none of its lines hits an in-flight entry, enough entries are free, an east line has a credit, and the bank of every local line is neither busy nor held. The free check reads a registered count of entries in use, which is ``STATUS.INFLIGHT_USED``, and the credit check a registered flag per slice. The lowest one or two free entries are allocated. A beat of two local lines passes whole through both compare ports. The two lines of an east beat leave one per cycle, the second moving into the first port after the first has left. A beat waits in C5 for any of the causes below.

.. list-table:: Causes of a wait in C5
   :header-rows: 1
   :widths: 45 20 35

   * - Cause
     - Lines affected
     - Counter
   * - An entry of the same line is in flight
     - All
     - ``HIT_STALLS``
   * - No free entry (two for a beat of two local lines)
     - All
     - ``ENTRY_STALLS``
   * - No credit for the slice
     - East
     - ``CREDIT_STALLS``
   * - Bank busy with the merged write of an earlier line
     - Local
     - None
   * - Bank held for an old queue read
     - Local
     - None. ``QUEUE_READ_FORCED`` counts the reads served this way.

Address arithmetic
~~~~~~~~~~~~~~~~~~

Whether a write gives two lines depends only on a five-bit sum of ``addr[5:2]`` and the length in DW. The one wide operation is the increment of the 58-bit line address for the second line, modulo 2^58. ``tph_addr_add`` implements it as a sparse prefix adder. The prefix tree forms only the carry into each four-bit block, with a radix-2 Kogge-Stone tree over the 15 blocks (four levels). Each block precomputes its sums for a carry-in of 0 and of 1 off the critical path, and the block carry selects between them at the end. The structure follows the sparse trees in "A 240ps 64b Carry-Lookahead Adder in 90nm CMOS", where sparseness of four gives the largest gain for radix-2 trees, and the sparse tree with carry-select blocks in "A 64b Adder Using Self-Calibrating Differential Output Prediction Logic". The adder is written out rather than left to synthesis so that its depth is fixed and leaves the rest of C3 to the rotate.

In-flight table and ordering
----------------------------

Each entry holds a valid bit, the 58-bit line address, the destination and whether the line is east and has left. Both C4 line addresses are compared against every entry one cycle ahead, and against the C5 lines for the entries allocated in that same cycle. The registered match vectors, masked by the entries still live, give the hit in C5. The result is the same as a compare and allocation both made in C5, so a line compares against an entry allocated in the previous cycle. When both lines of a beat are local, C5 takes them together and allocates two entries. The two lines are consecutive, so they lie in different banks and never match each other. East lines pass C5 one per cycle because the egress link carries one line.

An entry is freed as follows:

* A local entry counts as free to the compare in the cycle its bank write is issued, C6 for a full line and C7 for a merged line.
* An east entry is freed when a credit return names its tag and its slice, as set out in Interface, Lines.

A line that hits an entry waits until that entry is freed. A line therefore passes C5 only after every earlier write to its line has been issued to its bank or finished by its slice, and bank writes are issued in pipeline order. Writes to one line complete in arrival order whatever their destinations. The egress and credit-return ports carry the entry number as a 6-bit tag, so their widths do not change with ``INFLIGHT_ENTRIES``.

The entry count sets how long a credit round trip the block can cover at full rate. An east line holds its entry from allocation in C5 until the registered credit return is accepted and the entry can be allocated again, about d + 3 cycles for a slice that returns the credit d cycles after the line leaves. One east line per cycle then needs about d + 3 entries, 23 for the workload's d = 20, against 32 provided. Local lines hold an entry for one or two cycles only. With 24 entries the margin would be one entry, and writes would stall as soon as credits return more slowly.

Note that a single slice has 16 credits, which go round in the same d + 3 cycles, so a stream to one slice alone runs at 16 / (d + 3) of the link, 0.70 for d = 20. Full throughput on east lines needs at least two slices in the stream.

Queue memory
------------

The queue memory holds 512 lines of 64 bytes in two banks. The bank is line bit 0 and the row within the bank is ``line[8:1]``. Byte lane k (bytes 16k to 16k+15) of a line is held in macro k of its bank, for k from 0 to 3, so a bank of four 256x128 macros stores a whole line per row.

A full local line writes all four macros of its bank in one cycle. A partial line reads its bank in cycle t and writes the merged line in cycle t+1. Each ``tph_merge`` stages the line it takes from C5 in its own register, and the C5 data fan out to the staging registers of both banks. The merge is lane-local. Each macro's ``rd_out`` is merged with the staged bytes under the byte enables and returned to the same macro's ``wd_in``. ``tph_merge`` gives the bank to a queue read only in a cycle left free by host writes, as described under Queue reads.

Throughput
~~~~~~~~~~

The sustained rates below are the ones stated in Interface, Order and throughput. They hold with credits available and no queue reads.

* Full lines. C5 passes one line per cycle. An east line uses the egress register for one cycle and a full local line uses its bank for one cycle, so full lines pass at one per cycle to any mix of destinations.
* Partial lines. A partial line occupies its bank for two cycles (read, merged write), so one bank serves one partial line every two cycles. Lines that alternate banks interleave their reads and writes, and together they pass at one per cycle.
* Repeated writes to one line. A write to line X in C5 at cycle t reads the bank at t+1 and writes it at t+2. Its entry counts as free in cycle t+2, so the next write to X passes C5 at t+2 and reads at t+3, after the write. Writes to one line thus pass every second cycle, which is the bank's own rate, and interleaving two lines in different banks restores one per cycle.
* The functional peak. Beats alternate between an unaligned 64-byte local write and an aligned full line east. The local beat gives two partial lines, one in each bank, which C5 takes together in one cycle. Both banks read in the next cycle and write in the one after, while the full line passes C5 and leaves east. The ingress takes one beat per cycle and every bank reads or writes in every cycle.

Queue reads
~~~~~~~~~~~

``tph_qread`` queues requests in order and offers the head request to its bank. ``tph_merge`` grants it in a bank cycle that neither a merged write nor a new line needs. Under the partial-line peak no bank cycle is free, so without a limit a request would wait as long as the host stream lasts. Once the head request has waited 8 cycles, C5 gives its bank to no host line until the read has had its access. The pipeline protocol model showed that a hold of one cycle alone can starve the read, because a partial line's merged write may take that cycle.

The wait is bounded as follows, for a request accepted in cycle a at the head of the queue. It has waited 8 cycles in cycle a+8, and from then C5 takes no line for its bank. A partial line that passed C5 in cycle a+7 reads the bank in a+8 and writes it in a+9. The read is granted in a+9, when neither the merge nor C5 wants the bank, and has its access in a+10. This is the bound of Interface, Queue read port, and a request queued behind another waits one cycle more. The response then passes the macro's read cycle and the response buffer, which holds four lines with the output register. Throughput figures are measured without queue reads because every held cycle takes a bank cycle from the host stream.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 38 20 20

   * - Clock (SDC name)
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - Port ``core_clk``
     - 0.909 ns in func and capture, 1.0 ns in shift
     - func, capture, shift
   * - ``axi_clk``
     - ``core_clk`` gated every second cycle in ``tph_clkgen``
     - 1.818 ns
     - func, capture
   * - ``shift_clk0`` to ``shift_clk3``
     - ``core_clk`` gated at shift phase 0 to 3 in ``tph_clkgen``
     - 4.0 ns, staggered by 1.0 ns
     - shift

Every flip-flop hangs from the one ``core_clk`` root. The gated clocks keep the core clock's high pulse, so ``axi_clk`` is high for 0.4545 ns in 1.818 ns and each shift clock for 0.5 ns in 4.0 ns. Only rising edges are used. Paths between ``core_clk`` and ``axi_clk`` are synchronous and timed over one core period, and no synchronizer is used between them.

Clock structure
~~~~~~~~~~~~~~~

Below the root each scan group g has its own group gate. Its enable is ``!scan_en | (shift_phase == g)`` and its test enable is tied low. The gate is open in functional and capture modes and passes only the core edges of its own phase in shift. A group gate must not take ``scan_en`` on its test enable, because it would then open on every core edge in shift and all sixteen chains would shift together.

In the RTL every register except the shift phase counter, and every functional clock gate, hangs below group gate 0. Scan insertion moves each flip-flop below the gate of its own group, and a functional gate whose flip-flops fall into more than one group is cloned, one copy per group. Functional gates take ``scan_en`` on their test enable, so they are open in shift. The ``axi_clk`` gate is treated in the same way. It also takes ``scan_en`` on its test enable, so the AXI-domain registers shift on the clock of the group gate above it. In run 02 (placement, commit d32ea9b) every AXI-domain flip-flop fell into group 2, so the ``axi_clk`` gate was moved below group gate 2 and not cloned. The divider drives ``axi_clk_phase``, which is high in the core cycle that ends on a rising edge of ``axi_clk``.

The shift phase counter is a two-bit counter on the root. It is held at 0 while ``scan_en`` is low, so after ``scan_en`` rises, group g shifts on core edges 4n+g+1, and the tester knows the phase from its own inputs. The counter is not in a scan chain because it must count while the chains shift. In the layout it is clocked from the net of group gate 0's clock pin, at the level of the gates that its enables reach (Clock tree).

Clock tree
~~~~~~~~~~

The tree is built by the project's clock script (``flow/cts.tcl``) on the placed design with the functional constraints and the test controls free. Before the tree is built, every functional gate that drives more than 24 flip-flops is copied so that each copy drives at most 24 flip-flops near it, split by location. A gate that drove hundreds of flip-flops through three or four buffer levels sat about 240 ps ahead of them in the tree, and its enable lost that time. With the split, the copies drive their flip-flops directly, and the enable paths met setup after the first repair (run 05). Where an input port decides a gate's enable (``tl_valid`` for the ingress gates, ``qr_rsp_ready`` and ``s_axil_wvalid`` for their gates), the cells between the port and the enable, other than the buffer at the pin and any cell that drives more than four loads, are moved half way from the port's pin to the centre of the copies before the enables are buffered. The enable has the port's budget against the gate's early clock, and in run 26 the ingress cone, left 53 um north of ``tl_valid``, reached the southern copies 124 um away and missed setup by 27 ps at global route. At global route, the hold repair may add up to 5% of the cells, and the repaired design is routed again in full, because the incremental route of the repaired nets ended with overflow in run 26 where a full route of the same placement had none.

The SRAM clock pins are taken off before the tree is built and joined afterwards, so that the tree builder does not put them on a macro tree of their own. Each SRAM gets its own copy of group gate 0, placed beside its clock pin, whose clock is taken from the root tree above the group gates. Delay cells at the pin then bring each SRAM to 60 ps ahead of the mean register arrival at SS. Clocking them early removes most of the SRAM inputs' 50 ps hold requirement and gives the read paths the same time. Hung below group gate 0 in the middle of the core, the SRAMs were clocked 50 to 110 ps late, and hold repair at their inputs ran past 10% of the cell area.

Each SRAM clock pin is driven by a ``BUFx4``, with the delay cells ahead of it. A delay cell (``HB4xp67``, at most 23 fF) driving the pin's 25 fF broke the capacitance limit in run 06.

The tree builder put the shift phase counter on a leaf of its own and padded it with 14 delay buffers to the register arrival, about 250 ps after the group gates and 380 ps after the SRAM gate copies. Its enables then missed setup in shift by 495 ps at SS in run 06. Once the tree is built, the counter's flip-flops are joined to the net that clocks group gate 0 and placed beside that gate, and the buffers left without loads are taken out. In a session of its own (edits made in the tree's session left the estimator's parasitics inconsistent), the port registers are then brought round their mean clock arrival. A delay buffer that the tree builder put above late port registers is taken out where no port register below it would then arrive more than 25 ps early. The clock gate above port registers more than 30 ps early, or else their last clock buffer, gets ``BUFx2`` cells at its clock pin, about 23 ps each at SS. Slew and capacitance are then repaired with the test controls free, which buffers the enable nets to the gate copies beside the SRAMs and the ``scan_en`` and ``test_mode`` nets to every gate copy.

Timing is repaired in sessions of one mode each: setup at SS, hold with SS and FF loaded together in ``func`` and ``capture``, the hold paths of ``axi_clk`` at FF alone, hold in ``shift`` at each corner, and setup at SS again. With two corners loaded, the divided clock takes the slow corner's latency up to its divider at the fast corner too, so its hold paths are left out of those sessions and repaired at FF alone. In ``shift`` the repair runs with ``scan_en`` free, because OpenSTA passes no edge through a functional gate whose enable is also held constant, and the registers below it would go untimed. Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the platform otherwise bars.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The routed database is repaired by threshold swaps (``flow/eco.tcl``, ``make eco``) and, since run 15, by a slew step that adds buffers on a few nets (below). Every flavour of a cell has the same outline and pins, so a swap keeps every wire, and the finishing stage reads the swapped database. Repair that adds cells and reroutes the whole layout was dropped after run 07, where it moved setup by 50 ps and hold by 12 ps.

The stage extracts the routed layout with the kit's rules in a session that writes no database, because extraction orders the wires again and drops the router's patches. On the routed database of run 06 a DEF written after extraction had 1,981 patch rectangles against 105,268 before, which accounts for the routing-rule misses that sign-off read in run 07. The swaps follow in two sessions on that extraction:

* ``func``, SS and FF loaded, ``axi_clk`` hold left out as in the tree's sessions. Every cell on a path with less than 5 ps of setup slack goes to SLVT, in rounds until none is left. Cells on paths with less than 4 ps of hold slack at FF then go to RVT, from the endpoint back, where the setup slack through the cell stays 20 ps above the target plus three times the hold shortfall.
* ``shift``, FF alone, hold only, with a floor of 400 ps of setup slack at FF for each swap.

On the routed database of run 06 the two sessions took setup from -42.4 ps to +6.1 ps with 261 cells to SLVT, hold at FF from -7.9 ps to +3.5 ps with 170 cells to RVT, and shift hold from -1.7 ps to +4.0 ps with 32 more. The extraction is the one that sign-off's figures agree with: the session read -42.4 ps before the swaps, as sign-off did.

Since run 15 the stage has two more parts, and the second adds cells:

* In the ``func`` session the clock buffers above the latest port register go to SLVT, one at a time, as long as no port register falls further before the mean. In run 15 this moved the latest port register from +71.8 to +34.9 ps in an OpenROAD reading.
* A last session splits by place the nets whose slew, in the stage's extraction at SS, is over the limit of 0.32 ns or within 30 ps of it. The loads of each such net with four loads or more fall into groups, none wider than 20 um from its centre (k-means seeded by the load farthest from the driver), and each group gets an SLVT ``BUFx4f`` at the load nearest its centre. Clock and ``dont_touch`` nets are left as they are. ``repair_design`` then takes the nets with fewer loads. Only the split nets and the nets of cells that legalization moved lose their wires. They are routed again incrementally, with the fill taken out and put back, and the stage fails on any router marker.

Release 2.0 changed the last session and added a stage after it:

* The last session also adds hold buffers at FF (``repair_timing -hold`` with 3 ps of margin, 2% of cells at most) inside the incremental route, and a clean-up session routes again where markers are left. When the router stops on a pin without an access point (``DRT-1231``), the session reads the pin from the router's messages, removes the wires of that pin's net and routes again; after three such stops it removes every signal wire and routes from the guides. In run 21 the pin could not be read (the log file is written only when the session ends), so every wire was removed, and the route from the guides moved hold at FF by up to 5 ps and left three scan-enable pins over the slew limit.
* In run 21 the split of the last session matched no load whose name holds brackets: the pins went to ``get_pins`` as one Tcl list of escaped names, which it takes as one pattern, and ``insert_buffer`` only warned (``RSZ-3015``). Four of the six nets meant for the split were left whole. Each pin is now looked up alone, and a pin that is not found stops the stage.
* A stage of last fixes (``flow/eco_fix.tcl``, ``make eco-fix``, ``5_fix.odb``) reads the repaired layout's own extraction. Clock gates and buffers above clock pins within 2 ps of the clock slew limit at TT go to a faster threshold; cells on hold paths at FF with less than 4 ps go one threshold slower (SLVT to LVT to RVT; RVT is the slowest) where setup at SS keeps 25 ps plus three times the shortfall, in ``func`` and then in ``shift``; and a last session adds hold buffers where the swaps fell short and puts a repeater half way from the driver to the far loads of each net within 15 ps of the data slew limit, since those loads are slow through the wire's own resistance. The new cells are legalized with every other cell locked, only the nets on new cells are routed again, and the stage fails on any router marker. The finishing stage reads its database.

Release 3.0 changed two things:

* Every post-route stage extracts as finishing and sign-off do, with the platform's via resistances put on the cut layers first (``flow/extract.tcl``, design review L3).
* Sign-off holds the port registers within 5% of the period of their mean arrival, 45.4 ps at 0.909 ns, and the stage above only pulls late registers in. After the clock step, a session at SS takes the clock cells above the earliest port register one threshold slower (SLVT to LVT to RVT), nearest the register first. A swap stays only where the earliest register comes later, the latest stays within 5 ps of the window, setup at SS keeps 25 ps or its value before the step, and no register clock pin gets a slower edge than the worst one before. In run 24 three swaps moved the earliest register from -48.6 to -40.2 ps, with the latest at +42.8 ps.

In run 15 that last session had only ``repair_design``. It put one buffer beside the driver of a 19-load net that detours round the keep-out, and the far loads read 0.432 ns. On the same database (run 16, runs/16_slew_split.rst) the split took 14 nets, with 21 buffers, and ``repair_design`` added 7 more. The 14 nets, the new ones and 60 nets of moved cells were routed again, with 0 router markers and no pin over the limit after extraction. Sign-off read a worst data slew of 0.288 ns at SS.

Resets
~~~~~~

``core_rst_n`` and ``axi_rst_n`` are asynchronous inputs. No ASAP7 scan flip-flop has an asynchronous reset, so every flip-flop is reset synchronously and each input is sampled by a two-stage synchronizer. There are three synchronizers:

* ``core_rst_n`` on ``core_clk``, which resets the core domain.
* ``axi_rst_n`` on ``axi_clk``, which resets the AXI domain.
* ``axi_rst_n`` on ``core_clk``. Its output and that of the core synchronizer form the joint reset, which is active while both inputs are asserted.

The core reset ``core_rst`` is the register after the synchronizer and the stretch counter, so the core flip-flops are reset 3 to 4 core cycles after the pin changes. ``eg_reset``, ``tl_ready`` and ``eg_valid`` come from their own flip-flops, which load the next value of the core reset (``core_rst_next``). They switch with ``core_rst``, and ``eg_reset`` rises 2 to 3 core cycles after the pin falls. A four-bit counter holds the core reset for the stretch given in Interface, Resets, counted from the cycle the synchronizer output falls. The stretch gives the slices a fixed minimum time in ``eg_reset`` to discard the lines they hold, because the credit counters restart at their full value when it ends.

The joint reset alone resets the ``axi_clk`` divider and ``axi_clk_phase``. A reset of either domain alone therefore leaves ``axi_clk`` running with its phase unbroken. If the divider were reset by the core reset, ``axi_clk`` would stop or run at the core rate during the reset, and half of all core resets would restart it one core cycle out of phase.

During a joint reset ``axi_clk`` is stopped, and the AXI synchronizer cannot clock the reset in. A hold flag in ``tph_clkgen`` (``hold``, a ``core_clk`` register) therefore keeps the AXI domain in reset and its ready and valid outputs low. The joint reset sets the flag, and a three-bit counter clears it after four rising edges of ``axi_clk``, whatever state the AXI synchronizer powered up in. The flag changes only at a core edge where ``axi_clk`` rises, or at the end of the second cycle of a joint reset, so the next rising edge of ``axi_clk`` is at least two core edges away. The assertions ``hold_on_axi_edge`` and ``hold_then_phase_low`` check this in simulation, and ``make formal-axi-hold`` proves it (Verification). The port constraints give the five AXI handshake outputs (``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``) a two-cycle setup path from the flag on that basis. The AXI port gating also takes the synchronized AXI reset request in every mode (``axi_port_reset``), so no reset pin reaches an AXI output through logic alone. The resulting restart of ``axi_clk`` and release of the AXI domain are given in Interface, Resets.

Before the first joint reset every register of ``tph_clkgen`` may hold any value, the hold flag and the registered joint reset among them. From the second core edge after power-up the flag changes only where ``axi_clk`` rises or would have risen. At the first edge a registered joint reset that powered up high can set the flag where ``axi_clk`` neither rises nor would have, and ``axi_clk`` still does not rise at the next core edge. The chip does not rely on that edge, because Interface, Resets requires a joint reset of at least four core cycles at power-up, which sets the flag again before the AXI domain is released.

In ``test_mode`` the synchronizers are bypassed and the reset inputs act directly, so the tester controls every reset in one cycle. The AXI port gating still follows ``axi_rst_n`` through its synchronizer.

The core reads the AXI domain's control through the hold flag (release 2.0): ``steer_en``, ``default_dest``, ``st_invalid_local``, the counter clears and the table request read as their reset values while the flag is set. A joint reset stops ``axi_clk``, so the AXI registers keep their old values until the first ``axi_clk`` edge after it, and after scan shift those values are arbitrary. In functional mode the core reset outlasts the flag (16 core cycles of stretch against four ``axi_clk`` edges), so the gating changes no output. In ``test_mode`` the core leaves reset with the pins while the flag is still set, and without the gating the core took the old values for a cycle or two: in the gate-level run ``test=shift`` of run 21 a counter clear left over from scan shift cleared ``BEATS_ACCEPTED`` in the cycle that counted the first beat after the capture-mode reset, from three of the four starts (all ones and two random ones). The flag lets the AXI reset act at each of its four ``axi_clk`` edges, so the registers hold their reset values by the time it clears.

Modes
~~~~~

The block has three modes, each with its own SDC arranged by clock and interface. The pin values are given in Interface, Clocks and test modes.

* ``func``. ``core_clk`` and ``axi_clk`` run. ``scan_en`` and ``test_mode`` are held low by case analysis.
* ``capture``. At-speed capture on ``core_clk`` with ``scan_en`` low and ``test_mode`` high. The functional paths are timed as in ``func``. Only one of two consecutive capture pulses reaches ``axi_clk``, so the AXI domain is tested for stuck-at faults only.
* ``shift``. ``scan_en`` and ``test_mode`` high, the four shift clocks run and the scan ports are timed on the shift clock of their group. Chains never leave their group, so every scan path starts and ends on one shift clock. The SRAMs are disabled, and the handshake outputs (``tl_ready``, ``qr_req_ready``, ``eg_valid``, ``qr_rsp_valid`` and the AXI ready and valid outputs) are held low while ``scan_en`` is high.

In every mode the paths from the reset inputs are bounded to one core period and have no hold check.

Floorplan
---------

Cells and macros fill 54% of the core, and the die around the core is 1.2 times as tall as it is wide. The core is inset from the die by 5.4 um on the west and east sides, and the margins above and below are set so that the die comes out 1.2 tall on whole rows. Utilization counts the standard cells, the tap cells and the macros against the core area. The core size is derived from the standard-cell area S of the scan-inserted netlist and the tap cell area T.

Macro area:

.. math::

   A_m = 8 \times 16.72 \times 84 + 8.36 \times 42 + 8.93 \times 42 = 11{,}235.84 + 351.12 + 375.06 = 11{,}962.02\ \mu m^2

Core area, width and height:

.. math::

   A_c = \frac{A_m + S + T}{0.54}, \qquad W = \sqrt{A_c / 1.2}, \qquad H = 1.2\,W

The planning estimate S + T = 7,200 um2 gave a core of 171.99 x 206.55 um, and run 02's netlist (S = 8,344 um2) set the core used since then.

The RTL is frozen at commit 5048eb9, and the outline is fixed from its netlist. Synthesis and scan swap of the frozen RTL (run 05, ``build/tph/3_scan.odb``) give the figures below. The core is set to 177 x 213.5 um (``CORE_WIDTH`` and ``CORE_HEIGHT``), which the floorplan rounds to 177.012 x 213.570 um (3,278 sites by 791 rows). Its area of 37,804 um2 is 0.3% below A_c, so the scan-inserted netlist fills 54.18% of the core.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells of the scan-inserted netlist, S
     - 54,782 cells, 8,348.39 um2
   * - Tap cells, T
     - 5,934 cells, 173.04 um2
   * - Macros, A_m
     - 10, 11,962.02 um2
   * - Core area A_c = (A_m + S + T) / 0.54
     - 37,932 um2
   * - Core width W and height H = 1.2 W
     - 177.80 um and 213.36 um
   * - Core as placed
     - 177.012 x 213.570 um
   * - Die, with 5.4 um west and east and 5.94 um south and north
     - 187.812 x 225.450 um, 1.2004 tall over wide

Macros, keep-out, rows, taps, pins, grid and bumps are placed by scripts that work from the core and die edges and find macros and ports by query. A later RTL change needs a reason from a report, a review finding or a failing test, and the outline is then derived again in the same way. The placement check accepts a utilization within 2 points of 54% and a die within 1% of 1.2 tall over wide.

The keep-out for the chip's process and thermal monitor is 25 x 25 um, centred a third of the way in from the block's west edge, which is the die outline that the chip sees (x = 62.604 um of the die's 187.812 um), at half the core's height, with its edges moved outward onto sites and rows. In run 26 it spans x 50.058 to 75.114 um and y 100.17 to 125.28 um from the die's lower left corner, round the monitor's x 50.104 to 75.104 um. It is a hard placement blockage with routing obstructions on M1 to M7, so only M8, M9 and the V8 vias between them pass over it. Every row that crosses or touches it is cut at its edges, because the outer rail of a touching row would lie half inside.

.. list-table:: Macro placement in run 02
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - x (um)
     - y (um)
     - Orientation
   * - Bank 0, lanes 0 to 3
     - 79.488, 114.210, 130.950, 165.672
     - 133.920
     - MY, R0, MY, R0
   * - Bank 1, lanes 0 to 3
     - 79.488, 114.210, 130.950, 165.672
     - 7.560
     - R180, MX, R180, MX
   * - Steering-tag table (256x32)
     - 21.438
     - 177.120
     - MY
   * - PASID context cache (256x34)
     - 47.844
     - 177.120
     - R0

Positions are the lower left corners of the macros, in um from the die's lower left corner. Each bank is two face-to-face pairs against the east edge of the core, bank 0 at the north edge and bank 1 at the south edge. Lanes 0 and 1 and lanes 2 and 3 face each other across an 18 um channel, and lanes 1 and 2 sit back to back. Bank 1 is mirrored about the corridor between the banks, so that the read data pins of both banks lie nearest to it. The two tables face each other across an 18 um channel at the north edge, 16 um in from the west edge of the core. Each macro's lower edge is moved from the core edge inward to the first row that puts its pins on M4 tracks. The corridor between the banks is 42.36 um tall, and the keep-out lies level with it, west of the banks.

Tap cells (``TAPCELL_ASAP7_75t_R``, also used as end caps) are placed every 25 um. Rows keep a halo of 1 um beside a macro and 2.16 um above and below it. The vertical halo is the common period of rows and M4 tracks, and it removes the strip that the grid leaves between a macro and the core edge. Row pieces narrower than 14 um get no tap and are dropped.

Standard cells are placed by timing-driven and routability-driven global placement at a target density of 0.60, with no regions. The free area is about a third full, so this density keeps the logic near its macros and pins. The byte merge is lane-local, so the merge logic of lane k depends only on the pins of macro k and the staged line.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 10 14 10 66

   * - Edge
     - Layers
     - Pins
     - Order along the edge
   * - West
     - M4, M6
     - 642
     - ``tl_data[255:0]`` south of the keep-out, ``tl_valid``, ``tl_ready`` and ``tl_hdr`` level with it, ``tl_data[511:256]`` north of it
   * - East
     - M4, M6
     - 657
     - ``eg_data[255:0]`` beside bank 1, the other ``eg_*`` and the ``cr_*`` ports level with the corridor, ``eg_data[511:256]`` beside bank 0
   * - North
     - M5, M7
     - 632
     - ``s_axil_*`` and ``axi_clk_phase`` over the tables, then the ``qr_*`` ports eastward over bank 0
   * - South
     - M5, M7
     - 37
     - ``scan_in`` and ``scan_out`` of chains 0 to 7, the clock, resets and test controls below the keep-out, then chains 8 to 15

The pins of each group are spread evenly along their part of the edge and alternate between the edge's two layers. In run 02 the placement check passes all 16 of its checks, which cover utilization, aspect, the keep-out, the edge and layer of every port, macro positions and orientations, the top routing layer and the scan balance. Run 05 routed this floorplan globally with no overflow.


Spare cells
~~~~~~~~~~~

The block carries spare gates in its base layers, so that a later logic change can be made in metal alone. The changes expected after tape-out are to the steering rules, the register map, the counters and the in-flight and credit control, which need gates rather than datapath. The spares come in 42 clusters of 16 cells each, 672 cells in all, about 1% of the 66,718 standard cells of release 1.0. They take 77.77 um2, 0.21% of the core.

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 14 30 56

   * - Name
     - Cell
     - Use
   * - ``flop``
     - ``SDFHx2_ASAP7_75t_R``
     - Scan flip-flop. Its clock and every input are tied low, and it is on no scan chain.
   * - ``mux``, ``muxs``
     - ``AO22x2_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
     - 2:1 mux. The kit has no mux cell, so the AO22 is wired with its own select inverter (``muxs`` drives ``A2``). The data inputs are ``A1`` and ``B1``, and the select drives ``muxs/A`` and ``B2``.
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``
     - ``NAND2x2``, ``NOR2x2``, ``AND2x2``, ``OR2x2``, ``XOR2x2`` (RVT)
     - Two-input gates
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1`` (RVT)
     - Complex gates
   * - ``inv0``, ``inv1``
     - ``INVx2``, ``INVx4`` (RVT)
     - Inverters
   * - ``buf0``, ``buf1``
     - ``BUFx2``, ``BUFx4`` (RVT)
     - Buffers, the larger one for a net that crosses a cluster's reach
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - The tie-low cell drives every spare input of the cluster. The tie-high cell is a spare constant, its output open.

Every cell is named ``spare_NN_ROLE``, with NN the cluster from 00 to 41, and the cluster's nets ``spare_NN_tie`` and ``spare_NN_mux_select``. A net never takes the name of an instance, because OpenSTA then reads the net's SPEF nodes (``spare_NN_tielo:74``) as pins of that instance and leaves the net unannotated. Outputs are left open. The gates are x2 (x1 for the AOI and OAI, the smallest allowed), with one inverter and one buffer of x4, so that a spare can drive a net across a cluster's reach, about half of the 8 to 27 um between neighbouring clusters.

``flow/spares.tcl`` places the clusters after placement and before the clock tree, from ``build/tph/3_place.odb`` into ``3_spares.odb``. The core is cut into 4 um bins. A bin is refused where it lies within 3 um of a macro or the keep-out or within 2 um of the core edge, or where it holds no cell. The other bins fall into four ranks. Rank 0 is the open core. Rank 1 lies in a payload channel: the 18 um channels between the facing lanes of the queue memory, over the whole height of the core, and the corridor between the two banks, from their west edge to the core's east edge, which carries the merged lines to every lane and the read data to the egress. Rank 2 is a channel bin whose 12 um square holds more than 24 payload registers, where the channel's wires crowd. Rank 3 is the C5 match region, which holds the worst setup paths (``c4_line_b`` to ``u_inflight.match_b``): the fan-in cone of the ``u_inflight.match_*`` registers, about 9,500 gates, as every bin where the cone is over a quarter of the cells, and two bins around it.

The clusters are placed in two passes, and no two are closer than 8 um. The first pass gives every control register a cluster within 32 um (Manhattan, from the register to the bin centre), which leaves 8 um of the 40 um aim for legalization and the cluster's own width. Each step takes the bin that reaches the most control registers still without one, with that count weighted by 1, 0.5, 0.2 and 0.1 for ranks 0 to 3, so that a channel or the match region takes a cluster only where no open bin reaches its registers. The control registers are every register that is neither payload nor match nor a clock gate, 1,151 in release 2.0, and the first pass needed 9 clusters for them. The second pass places the rest in rank 0 bins, each at the bin farthest from the clusters already placed, with the distance weighted by up to 2.5 times by the control registers within 14 um. Detailed placement legalizes the cells, at most 3.5 um from their bin's centre, and they are then fixed (``FIRM``), so that repair and legalization never move them. Every spare but the flip-flop is ``dont_touch``, and so is every spare net, so that no repair sizes, buffers or removes them. The flip-flop is left free of ``dont_touch``, because the tree builder stops on a register marked so, and nothing else touches a register without a timing path. The supplies are connected before ``dont_touch`` is set, because ``global_connect`` skips such cells.

``make spares`` writes ``build/tph/reports/spares.txt`` (each cluster's place and the control registers around it) and a picture of the clusters (``runs/spares.png``). ``make check-final`` requires 42 full clusters, every spare cell fixed, every spare input on its cluster's tie net (the mux's ``A2`` on its select) and no spare output reaching a cell outside its cluster, and ``make check-final-fails`` shows it failing on a floating spare input and a spare that can move. The spare flip-flops are left out of the scan-chain comparison, and no spare is counted as a hold buffer. How an ECO uses them is given in the integration notes (Spare cells and metal-only changes).

Register bit ``ST_INVALID_LOCAL``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added ``CTRL.ST_INVALID_LOCAL`` in metal alone, with 19 spare cells of release 1.1's layout and its flip-flop on no scan chain (its commit, e813fa3, holds the change and its description). Release 2.0 takes the bit from the RTL into the base layers: its flip-flop is an ordinary ``CTRL`` bit on the ``axi_clk`` tree, reset with the other bits and on a scan chain, and every spare cell is free again. ``ID`` keeps release 1.2's value (Interface, Register map).

Power
-----

The block has one supply, VDD, with ground VSS. M1 and M2 carry the standard-cell rails. Straps run on M5 (0.12 um wide at 5.4 um pitch), M6 (0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um). M8 and M9 carry 1.6 um straps at 10 um pitch, with VDD and VSS straps 5 um apart. Signals route on M2 to M7 and clocks on M4 to M7. The macros have their supply pins as M4 stripes, and each macro gets M5 straps of its own, placed from its edges, which join those pins to the core M6 straps. The via arrays from M6 to M9 are given their cut pitch (0.078 um from M6 to M8, 0.114 um from M8 to M9), because the generator's own arrays place V6, V7 and V8 cuts closer than the rule deck allows.

Twenty bumps, VDD and VSS alternating in both directions on a 50 um grid, sit in four columns and five rows centred on the die. Their centres are at (18.906 + 50i, 12.725 + 50j) um from the die's lower left corner, for i from 0 to 3 and j from 0 to 4, with VDD where i + j is even. The pads are taken as 16 um squares, which is an assumption. The M8 and M9 straps are offset so that every pad lies over straps of both nets. Each pad feeds the M9 straps of its own net under it at points 2 um apart, and the IR analysis takes these points as its sources.

The IR limit is 3% per rail at 1.25 times the functional peak power. Static drop is linear in current, so the limit at the peak power itself is 3% / 1.25 = 2.4%, which is the locked limit. At the typical supply of 0.70 V this is 16.8 mV per rail. In shift the drop must stay within 3% at 50% toggle.

The functional peak is the stream of beats that alternate between an unaligned 64-byte local write and an aligned full line east, as derived under Throughput. Every bank reads or writes in every cycle while full lines leave east every second cycle. The workload run of the testbench prints the start and end of this phase, and the power and IR checks are windowed to it. Without the window the average over idle and lighter phases would understate the peak.

.. list-table:: SRAM power (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Functional peak
     - Shift
   * - fakeram_256x128
     - 8
     - 4 mW each, 32 mW
     - 0.2 mW each
   * - fakeram7_256x32, fakeram7_256x34
     - 2
     - 1.5 mW each, 3 mW
     - 0.2 mW each
   * - Total
     - 10
     - 35 mW
     - 2 mW

These SRAM figures are estimates, and every power and IR result built on them is marked as an estimate. Sign-off adds the stated figure to each macro's own Liberty power. The platform's Liberty files already give about 2.82 mW per macro at 1 GHz, so the SRAMs would count about 63 mW instead of 35 mW. The flow therefore gives sign-off run-time copies of the three macro Liberty files with their power groups removed and their timing unchanged, and the estimate is then the whole SRAM power. Run 06 measured 80.99 mW at TT on the peak window, SRAMs included.

Power by unit and cell class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standard-cell power is the power check's total less its macro power (``cell_power_mw``). The macro power includes the switching of the macros' output nets, so the check reads 36.36 mW for the macros of release 1.2, against the 35 mW of the estimates. ``make power-breakdown`` (``flow/power_breakdown.py``) sorts the check's per-instance table by unit and cell class on the final layout. Clock cells are those reached from ``core_clk`` through buffers, inverters and gate clock pins, up to the register clock pins, and every clock gate. Hold buffers are the cells of hold repair (``hold*``). The remaining cells are payload datapath or control by the registers, macro pins and ports that most of their loads lead to, and the payload registers are those of the spare placement's pattern (data, byte enables, line addresses and headers). Registers keep the unit of their name. The script fails when the table and the layout name different instances, when a line cannot be read, or when the table's sums differ from the check's figures.

.. list-table:: Standard-cell power of release 1.2 at TT on the peak window (run 20), 44.78 mW
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - Flip-flops
     - 12,710
     - 12.48
     - 2.45
     - 14.96
     - 33.4%
   * - Clock tree and gates
     - 3,196
     - 6.55
     - 4.63
     - 11.19
     - 25.0%
   * - Payload datapath
     - 24,580
     - 2.75
     - 7.49
     - 10.24
     - 22.9%
   * - Control
     - 19,246
     - 2.61
     - 5.04
     - 7.66
     - 17.1%
   * - Hold buffers
     - 6,013
     - 0.39
     - 0.33
     - 0.72
     - 1.6%
   * - Spares
     - 672
     - 0.00
     - 0.00
     - 0.00
     - 0.0%

Leakage is 0.067 mW of the total. By unit the largest are ``tph_split`` (12.78 mW, of which 5.62 in flip-flops and 3.73 in the rotators), ``tph_inflight`` (9.48 mW, 7.15 of it in the compare logic of the two 58-bit ports against 32 entries), the two ``tph_merge`` units (6.12 mW), ``tph_ingress`` (3.43 mW), ``tph_steer`` (2.78 mW), ``tph_egress`` (2.77 mW), ``tph_qread`` (2.57 mW), ``tph_hdr_decode`` (2.36 mW) and ``tph_counters`` (1.42 mW). The causes, ranked by what can be recovered:

#. The clock tree below the functional gates. The tree builder gave every gated net a root buffer and two branch buffers, each a ``BUFx12``, and a dummy load, for at most 24 flip-flops. 2,113 of the 3,196 clock cells stood below the 538 gate copies, and every open gate drove them in every cycle.
#. Queue-read data in a window without queue reads. The bank data that the merges read passed the queue-read bank select in every cycle and reached the response entries' data pins, so ``tph_qread`` drew 1.48 mW in its datapath and 0.64 mW in flip-flops that were never clocked.
#. The event counters. Their 512 count flip-flops were clocked in every cycle, 1.38 mW in clock pins and clock cells, although most counters see no event in the peak window.
#. The payload pipeline itself. Every stage up to C5 holds a new beat in every cycle of the window, and the egress and merge registers are already clocked only for their own lines, so their flip-flops, rotators and compare logic are the work of the block.
#. Hold buffers, 1.6% of the power. 4,433 of the 6,013 sit on scan paths between chain neighbours, and most of those follow flip-flops that hold still in the window.

Power plan of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 takes three changes, one for each of the first three causes. The expected savings are estimates from run 20's table.

.. list-table:: Changes of release 2.0
   :header-rows: 1
   :widths: 24 52 24

   * - Change
     - What is done
     - Expected saving
   * - Clock tree without buffers below the gates
     - The tree is built on the root, group and ``axi_clk`` nets alone. Each functional gate copy drives its flip-flops itself, at most 24 within 32 um of half perimeter, sized ``ICGx5`` above 12 loads, ``ICGx3`` above 4 and ``ICGx2`` below. Each group of at most 8 copies within 30 um gets one ``BUFx8`` above it, and ungated flip-flops more than 8 ps ahead of the gated mean get up to three ``BUFx4`` so that the two kinds arrive together.
     - About 5 mW. On release 1.2's placement with every gate open, OpenSTA at TT read 20.7 mW in the clock network with the old tree and 10.6 mW with the new one.
   * - Queue-read data held
     - The bank select of ``tph_qread`` gives zero outside a response (``data_valid`` low), so the data that the merges read stops at the select.
     - About 1.8 mW (the unit's 1.48 mW datapath and most of its 0.64 mW in flip-flops)
   * - Counters clock-gated
     - Each of the 16 counters has its own gate, open in a cycle with an event, a clear or reset.
     - About 1.0 mW, less the gates' own 16 clock pins

The other levers were judged on the same table and left as they are. The payload stages up to C5 carry a valid beat in every cycle of the window, so holding their buses saves nothing there, and the egress and merge registers already load only their own lines. The wide payload registers have no reset, and the reset terms of the control registers are a small part of the 7.66 mW of control. Hold buffers draw 0.72 mW, so their count is left to the hold repair, whose bar is unchanged (hold at least 0 with 8 ps of uncertainty). Leakage at TT is 0.067 mW, so no threshold swap can recover power, and the flip-flops are already the smallest scan flip-flop. The outline, pins and macro places are fixed, so the floorplan's channels and the wire length (711.7 mm) are not changed.

The first layout of release 2.0 (run 21) draws 37.66 mW in its standard cells, 7.12 mW (15.9%) below release 1.2: 3.82 mW less in the clock tree and gates, 1.74 mW less in the payload datapath (almost all of it the queue-read data), 1.26 mW less in flip-flops and 0.32 mW less in control. Sign-off's power check read 74.04 mW in all, with 36.39 mW in the macros.

The released layout (run 22) is a rebuild after the gating of the AXI control by the hold flag (Resets). Its tree came out later, with 1,620 clock cells, and its standard cells draw 38.38 mW, 6.40 mW (14.3%) below release 1.2: clock tree and gates 7.90 mW, flip-flops 13.79 mW, payload datapath 8.57 mW, control 7.33 mW and hold buffers 0.80 mW. Sign-off's power check read 74.79 mW in all, with 36.40 mW in the macros.

Timing plan of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 runs ``core_clk`` at 1.1 GHz (0.909 ns) in func and capture. Release 2.0's routed layout (run 22, rebuilt byte for byte as run 24's reference) was timed at that period by a sign-off timing run of its own on copies of the constraints, and by ``make path-groups`` on its final database and extraction. Sign-off read setup at SS of -78.0 ps in func and capture, with 607 of 27,381 endpoints missing by 12.44 ns in all. Hold and shift passed. The placed database of release 2.0, read as the placement repair sees it (ideal clocks, placement parasitics, clock wires on M5), gave -88.7 ps at 0.909 ns.

.. list-table:: Setup path groups of release 2.0 at 0.909 ns, SS, sign-off's extraction (make path-groups)
   :header-rows: 1

   * - Start unit
     - End unit
     - Endpoints under 0
     - Worst slack, ps
     - Logic depth
     - Cells, ps
     - Wires, ps
     - Clock, ps
   * - ingress ports (``tl_data``)
     - ``u_ingress`` skid and C0 registers
     - 394
     - -78.0
     - 4 to 5
     - 355
     - 3
     - budget 500 ps from the mean
   * - C4 line registers
     - ``u_inflight.match_a`` / ``match_b``
     - 57
     - -73.5
     - 12
     - 761
     - 118
     - 46
   * - in-flight entry valids
     - C5 gate enables in ``u_split``, ``u_inflight`` and the merges
     - 93
     - -49.2
     - 13 to 15
     - 706
     - 84
     - 81
   * - credit return registers (``ret_dest``)
     - ``u_egress`` slice counters
     - 18
     - -39.0
     - 21
     - 832
     - 47
     - 14
   * - ``qr_rsp_ready``
     - ``u_qread`` response gates
     - 31
     - -37.5
     - 10
     - 277
     - 51
     - budget 450 ps from the mean
   * - ``u_split`` address adder
     - C4 line registers
     - 7
     - -27.5
     - 16
     - 836
     - 13
     - 44

The clock column is the launch latency less the capture latency and the common-path credit. Insertion at SS is 451 ps on the mean port register (0.909 ns reading), and 5% OCV on the part that two registers do not share costs every path. The enable of a functional gate copy is captured at the gate's clock pin, one cell above the flip-flops that launch it, so paths into gate enables lose 80 ps to the clock where data paths lose 15 to 45 ps. The causes, ranked by the endpoints and slack that they cost:

#. The period itself at the ingress and queue-read ports. Their budgets stay in ns, so the 500 ps ingress budget leaves 409 ps where it left 500, for four or five cells.
#. The C5 in-flight compare, a 58-bit compare against 32 entries behind an allocation forward whose select depends on the C5 take.
#. The entry valids, the credit mux and the take in front of the C5 gate enables, made worse by the gate clock taken one cell early.
#. The credit return decoded at each entry and counted through a five-bit add in the slice counters, 21 levels.
#. Routing against the estimates. In run 24 the routed extraction read 25 ps below the global-route estimates, and release 2.0's post-route stages extracted without via resistance, so they aimed a few ps beside sign-off.

Levers
^^^^^^

Each lever was judged at placement and global route, at SS with the flow's OCV and uncertainty, before a full route.

.. list-table:: Levers of release 3.0
   :header-rows: 1
   :widths: 22 40 38

   * - Lever
     - Expected
     - Judged
   * - Synthesis to 909 ps and repair with SLVT (thresholds)
     - The placement repair, the repairs after the tree and at global route and the routed threshold swaps all reach SLVT, which is about 15% faster than LVT at SS. At 35% allowed and 0.4% used in release 2.0, about 90 ps can be bought on the worst paths for leakage that is small at TT.
     - Taken. Run 24 met +4.0 ps after placement repair (from -371.4 ps), +8.9 ps after the tree's repair (estimates), -1.0 ps after global-route repair, -26.1 ps on the routed extraction and +8.8 ps after 86 threshold swaps to SLVT.
   * - Repair stages with sign-off's extraction
     - The routed swaps then aim at sign-off's slack, not a few ps beside it.
     - Taken (design review L3). The last stage read +8.4 ps, and the finishing reading agreed.
   * - RTL: the C5 compare registered without the allocation forward, the take and the C5 valid computed a cycle early, the credit return decoded at the port register
     - Three to ten logic levels off each of the three deep groups, 60 to 100 ps each, with no change of latency at any port.
     - Judged at placement only: +14.3 ps after repair and -223.4 ps before it, against +4.0 and -371.4 ps. It passed the testbench, coverage, ``equiv``, ``rtl`` and the proofs, but the mutant draw on the changed text left four survivors in control logic (16 of 20 caught), two of them in the slice credit count, which the locked testbench does not drain. It is held for a later release.
   * - The clock tree
     - A shorter tree lowers the unshared OCV term by about 5% of what it saves.
     - Left as in release 2.0 (456 ps on the mean port register at SS). Port registers within 5% of the period, 45.4 ps, needed a new step (Repair after routing).
   * - Floorplan, placement and sizing
     - The C5 match region and the payload channels are not the binding paths once the compare is repaired.
     - Left as in release 2.0, with the same outline, keep-out, pins and macro places.

Targets
-------

.. list-table:: Targets
   :header-rows: 1
   :widths: 24 52 24

   * - Item
     - Target
     - Checked by
   * - Corners
     - Setup at SS, 0.63 V, 100 C with OCV. Hold at SS and at FF.
     - Sign-off
   * - Clocks
     - ``core_clk`` 0.909 ns (1.1 GHz) in func and capture, against the requirement's 1.0 GHz, and 1.0 ns in shift. ``axi_clk`` 1.818 ns, divided from ``core_clk`` and synchronous to it. ``shift_clk0`` to ``shift_clk3`` 4.0 ns, staggered by 1.0 ns.
     - Sign-off
   * - Uncertainty
     - Setup 30 ps, hold 8 ps, every clock
     - Sign-off
   * - Modes
     - ``func``, ``capture``, ``shift``
     - Sign-off
   * - Ingress, west
     - ``tl_*`` in 0.50 ns, out 0.50 ns on ``core_clk``
     - Sign-off
   * - Egress, east
     - ``eg_*`` out 0.40 ns on ``core_clk``
     - Sign-off
   * - Credit return, east
     - ``cr_*`` in 0.40 ns on ``core_clk``
     - Sign-off
   * - Queue read, north
     - ``qr_*`` in 0.45 ns, out 0.45 ns on ``core_clk``
     - Sign-off
   * - AXI4-Lite, north
     - ``s_axil_*`` in 1.0 ns, out 1.0 ns on ``axi_clk``. ``axi_clk_phase`` out 0.50 ns on ``core_clk``.
     - Sign-off
   * - Scan, south
     - ``scan_in``, ``scan_out`` in 1.6 ns, out 1.6 ns on each chain's shift clock
     - Sign-off
   * - Control, south
     - Resets asynchronous, ``scan_en`` and ``test_mode`` static in each mode
     - Sign-off
   * - Threshold voltage
     - SLVT at most 35% of instances. LVT unrestricted.
     - Own script
   * - Outline
     - Die 1.2 tall by 1 wide, 54% utilization of the core, fixed at RTL freeze
     - Own script
   * - Keep-out
     - 25 x 25 um centred a third of the way in from the die's west edge (x = 62.604 um) at half the core's height. No cells and no M1 to M7.
     - Own script
   * - Routing
     - Signals on M1 to M7. M8 and M9 carry power only.
     - Sign-off
   * - Supply
     - VDD and VSS bumps alternating at 50 um pitch over the whole block
     - Sign-off
   * - IR drop
     - 3% per rail at 1.25 times the functional peak, 2.4% at the peak. 3% in shift at 50% toggle.
     - Sign-off, own script for shift
   * - Hold buffers
     - Under 8% of standard-cell area
     - Own script
   * - Scan balance
     - Groups within 2% of each other in flip-flop count. Chains within 2% in length.
     - Own script
   * - Throughput
     - At least 1.0 full and 1.0 partial lines per cycle
     - Testbench

Port delays count from the mean clock arrival at the registers. How the chip meets them is described in Integration notes.

Test
----

Scan is full. Sixteen chains form four groups of four, and each group shifts on its own shift clock. The ASAP7 scan flip-flop (SDFH) has only an inverted output, so the chains invert between flip-flops. Clock gates are ICG cells.

Scan is inserted in the placement flow. After the floorplan every plain flip-flop except the two held ones below is swapped for the SDFH of the same size and threshold voltage. After global placement the flip-flops are split by location into 16 regions of nearly equal count, each split cutting the longer side. The first two splits form the four groups and the later ones the four chains of each group. Each chain is stitched in columns of alternating direction, an even number of them, so that it starts and ends on the south side of its region. Each flip-flop is then moved below the gate of its own group, as described under Clock structure. Each chain ends in an AND gate (``scan_out_gate_k``) that drives ``scan_out[k]`` from the last flip-flop's output and ``test_mode``, so ``scan_out`` is low in functional mode.

Two flip-flops stay out of the chains. They form the shift phase counter, which counts on the root clock while the chains shift. The first stage of each reset synchronizer is kept immediately before its second stage in its chain, so that no chain ends on it.

The chain and group definitions are written as a DEF ``SCANCHAINS`` file (``build/tph/reports/scan_chains.def``), with one partition per group, and as a text list (``scan_chains.txt``) that also names the held flip-flops, the synchronizer pairs and the cloned gates.

The shift clocks are staggered by one core cycle. The tester supply and the package cannot take every flip-flop switching on one edge, and with the stagger each core edge moves only a quarter of them. The cost is that the groups are deliberately offset by 1 to 3 ns. Because chains stay within a group, no scan path crosses between shift clocks, and hold in shift is checked on each shift clock and at the scan ports.

The SRAMs are not scanned. Their chip enables are low while ``scan_en`` is high and while the core domain is reset, so they neither toggle nor lose their contents in shift, nor in capture pulses given with ``core_rst_n`` low. In capture their outputs are unknown to the pattern generator. The reset synchronizers are bypassed in ``test_mode``.

The test protocol is given in Interface, Clocks and test modes. ``scan_en`` changes only while ``core_clk`` is stopped low and settles before the next edge, because ``scan_en`` reaches every scan flip-flop and clock gate and is constant in the SDC of each mode. Capture uses exactly two at-speed ``core_clk`` pulses, one to launch and one to capture.

Implementation results
----------------------

Synthesis maps the flip-flops to LVT ``DFFHQNx1``, whose clock-to-output and setup times at SS are shorter than those of RVT, and the logic to LVT and RVT at SS. SLVT is left to the placement repair. Run 01 (first synthesis, commit 5533782) compared two sizes of the in-flight table. Sign-off counts cells without buffers and ties against the planned size of about 48,000, and 32 entries come nearest it. With the credit round trip above, ``INFLIGHT_ENTRIES`` stays 32.

.. list-table:: Synthesis
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Cells
     - Cells without buffers and ties
     - Flip-flops
   * - Run 01, 24 entries
     - 48,263
     - 45,242
     - 11,589
   * - Run 01, 32 entries
     - 51,225
     - 47,834
     - 12,141
   * - Run 02, 32 entries (RTL of commit e49a730)
     - 54,452
     - 50,796
     - 12,710

The RTL of run 02 adds the registered front readiness, the hold flag on ``axi_clk`` edges and the port gating in shift. Run 02 (placement, commit d32ea9b, six threads) floorplanned, scan-inserted and placed this netlist. Its timing is at SS with 5% derates (OCV), 30 ps setup uncertainty, placement parasitics and ideal clocks.

.. list-table:: Placement, run 02
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Worst setup slack
     - ``func`` +6.5 ps, ``capture`` +6.5 ps, ``shift`` +23.6 ps, TNS 0 in every mode. The shift figure left 631 scan inputs untimed behind a clock gate with a constant enable. Run 03 (commit 5048eb9, the clean CI run) times them all and gives ``func`` and ``capture`` +8.6 ps and ``shift`` +12.4 ps, TNS 0.
   * - Standard cells
     - 56,996 cells, 8,591 um2, including 6,124 repair buffers of 581 um2
   * - Flip-flops
     - 12,708 scan, 2 plain
   * - Scan
     - 3,177 flip-flops per group, chains of 794 and 795. 49 gate copies added for 35 functional gates.
   * - Threshold voltage
     - LVT 34.1%, RVT 65.9%, SLVT 0.01% of instances

The worst paths run from the valid flip-flops of the in-flight entries into clock-gate enables, led by ``u_inflight.gen_entry[12].valid`` to ``u_split.u_c5_head_gate.u_icg/ENA`` at +6.5 ps. Apart from one path into the C5 match registers at +26.9 ps, the next group runs from the registered credit return (``ret_tag``, ``ret_dest``) into the slice credit registers (``u_egress.gen_slice[*].avail`` and ``count``) at +34 ps.

Run 06 routed variant E of the clock tree (run 05) to GDS with no router marker. The final layout has 63,973 standard cells (9,634 um2), 3,795 hold buffers (4.02% of standard-cell area), 0.71% SLVT cells and a utilization of 57.58%.

.. list-table:: Final layout, run 06, sign-off extraction
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Setup at SS
     - ``func`` and ``capture`` -42.4 ps at 32 endpoints (the C5 match registers), ``shift`` -494.6 ps at 21 enables of group gate 0 and its SRAM copies
   * - Hold at FF
     - ``func`` and ``capture`` -7.9 ps at 17 endpoints, ``shift`` -3.5 ps at 8
   * - Port registers
     - up to 62 ps from the mean clock arrival at SS, 94 of 2,486 beyond 50 ps
   * - Power at TT, peak window
     - 80.99 mW, SRAMs at their estimates
   * - Static IR drop at that power
     - VDD 1.83%, VSS 1.56%
   * - Static IR drop, project's script
     - shift 0.90%, 1.25 times an assumed peak 2.53%

DRC, LVS, routing, equivalence with the synthesized netlist and the RTL, and the crossings pass in sign-off. The open items are listed in the sign-off configuration's pending list.

Run 09 (commits 5a83f1e and 5e03f61) rebuilt the back end with the clock-tree changes and the threshold swaps above, from the same placed database. The final layout has 65,049 standard cells (9,748 um2), 4,734 hold buffers (4.96% of standard-cell area), 1.01% SLVT cells and a utilization of 57.89%. A clean checkout rebuilt every stage to the same databases and GDS.

.. list-table:: Final layout, run 09, sign-off extraction
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Setup at SS
     - ``func`` and ``capture`` +6.1 ps, ``shift`` +41.1 ps (+279.0 ps at TT)
   * - Hold
     - at FF -8.4 ps at 4 endpoints in ``func`` and ``capture``, at TT -6.1 ps and at SS -2.1 ps at one (``scan_in[7]`` to ``eg_line[19]``), met in ``shift``
   * - Port registers
     - up to 62.8 ps from the mean clock arrival at SS, 23 of 2,486 beyond 50 ps
   * - Electrical
     - capacitance met, 26 pins over the slew limit at SS, led by a tied-low test-enable net at 0.68 ns
   * - Power at TT, peak window
     - 80.97 mW, SRAMs at their estimates
   * - Static IR drop at that power
     - VDD 1.75%, VSS 1.55%
   * - Static IR drop, project's script
     - shift 0.86% and 0.84%, 1.25 times an assumed peak 2.43% and 2.74%

Run 10 (commits 3c4daca and 2480000) changed the tree edits, the global-route repair and the stage after routing, from the same placed database. The gate copies above late port registers were sized up, the slowest leaf net was split, every test enable got its own tie cell, and layout hold repair counted inputs 15 ps early with a 15 ps margin at global routing. The final layout has 68,716 standard cells (10,122 um2), 8,382 hold buffers (8.45% of standard-cell area, over the target of 8%), 1.45% SLVT cells and a utilization of 58.87%.

.. list-table:: Final layout, run 10, sign-off extraction
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Setup at SS
     - ``func`` and ``capture`` +4.8 ps, ``shift`` +29.1 ps (+271.7 ps at TT)
   * - Hold
     - met in every mode, +5.0 ps at FF, +14.5 ps at TT, +20.1 ps at SS
   * - Port registers
     - within 35.6 ps of the mean clock arrival at SS
   * - Electrical
     - capacitance met, clock pins at most 52.0 ps at TT, 53 pins of one net over the slew limit at 0.46 ns
   * - Power at TT, peak window
     - 81.50 mW, SRAMs at their estimates
   * - Static IR drop at that power
     - VDD 1.74%, VSS 1.56%
   * - Static IR drop, project's script
     - shift 0.87% and 0.85%, 1.25 times an assumed peak 2.43% and 2.70%

Run 11 (commit 3fb9d32) rebuilt the block from synthesis after the RTL fix of Design review F4 (the SRAM enables also fall with the core reset). Its gate-level shift test and the slew limit passed, and it missed setup by 11.7 ps at the queue-read store's clock-gate enables, hold by 0.9 ps at one endpoint and the port-register window with 57.5 ps. Run 12 (commits dee9d5b and 7b5861e) rebuilt it again with the store entries loading on every arrival at their slot, which takes ``qr_rsp_ready`` out of the gate enables, and with flip-flops among the slew step's threshold swaps. Its final layout has 66,718 standard cells (9,924 um2), 7,013 hold buffers (7.21% of standard-cell area), 0.95% SLVT cells and a utilization of 58.35%. Run 13 tried another port-register sizing on run 12's placement and was not kept (runs/12_store_enable.rst).

.. list-table:: Final layout, run 12, sign-off extraction
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Setup at SS
     - ``func``, ``capture`` and ``shift`` +11.6 ps (``shift`` +281.4 ps at TT)
   * - Hold
     - met in every mode, +4.1 ps at FF, +10.6 ps at TT, +12.7 ps at SS
   * - Port registers
     - within 40.1 ps of the mean clock arrival at SS, 0 of 2,486 over 50 ps
   * - Electrical
     - slew and capacitance met, clock pins at most 44.1 ps at TT
   * - Power at TT, peak window
     - 81.21 mW, SRAMs at their estimates
   * - Static IR drop at that power
     - VDD 1.74%, VSS 1.65%
   * - Static IR drop, project's script
     - shift 0.77% and 0.90%, 1.25 times an assumed peak 2.41% and 2.49%

Run 15 (commits 9e83b0f to bca5bdf) rebuilt the block with 672 spare cells between placement and the clock tree (Spare cells), and missed the slew limit on one net (runs/15_spare_cells.rst). Run 16 (commit 2886034) took run 15's swapped routed database through the slew split of the post-route stage (Repair after routing). Its final layout, release 1.1's, has 66,417 standard cells (9,902 um2), 6,013 hold buffers (6.20% of standard-cell area), 1.18% SLVT cells and a utilization of 58.29%.

.. list-table:: Final layout, run 16, sign-off extraction
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Setup at SS
     - ``func``, ``capture`` and ``shift`` +22.5 ps (``shift`` +281.2 ps at TT)
   * - Hold
     - met in every mode, +4.2 ps at FF, +10.9 ps at TT, +11.6 ps at SS
   * - Port registers
     - within 42.3 ps of the mean clock arrival at SS, 0 of 2,486 over 50 ps
   * - Electrical
     - slew and capacitance met, data pins at most 0.288 ns at SS, clock pins at most 46.8 ps at TT
   * - Power at TT, peak window
     - 81.13 mW, SRAMs at their estimates
   * - Static IR drop at that power
     - VDD 1.72%, VSS 1.64%
   * - Static IR drop, project's script
     - shift 0.78% and 0.91%, 1.25 times an assumed peak 2.40% and 2.51%

Run 22 (commit 3c2e35b, runs/22_release_2_0_rebuild.rst) rebuilt the block for release 2.0 from its RTL, with the gated counters, held queue-read data, gated clock nets off the tree and the AXI control gated by the hold flag. Its final layout has 63,516 standard cells (9,567 um2), 5,856 hold buffers (6.25% of standard-cell area), 0.40% SLVT cells and a utilization of 57.41%, and its whole sign-off run passed.

.. list-table:: Final layout, run 22 (release 2.0), sign-off extraction
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Result
   * - Setup at SS
     - ``func`` and ``capture`` +13.0 ps, ``shift`` +19.4 ps
   * - Hold
     - met in every mode, +4.2 ps at FF, +10.8 ps at TT, +13.1 ps at SS
   * - Port registers
     - within 45.1 ps of the mean clock arrival at SS, 0 of 2,487 over 50 ps
   * - Electrical
     - slew and capacitance met, data pins at most 0.288 ns at SS, clock pins at most 53.7 ps at TT
   * - Power at TT, peak window
     - 74.79 mW, of which 38.38 mW in the standard cells, SRAMs at their estimates
   * - Static IR drop at that power
     - VDD 1.75%, VSS 1.65%
   * - Static IR drop, project's script
     - shift 1.16% and 1.05%, 1.25 times an assumed peak 2.49% and 2.37%

Run 08 (commit 25c35be) ran ``make signoff`` as one command on the layout of run 06: finishing, the GDS, the whole sign-off and every own check. Sign-off ended SIGNOFF OPEN with 25 checks passed, gate-level simulation among them after two testbench changes, and every miss of slack, clocks and electrical on the pending list with the figures above. Run 07 took a repair round on the routed database through the same command (Repair after routing). It met setup in shift and the SRAM clock capacitance and left one port register 3.4 ps outside the window, but routed again it missed setup by 47.1 ps and hold by 7.3 ps, and sign-off read routing-rule misses in its database, so the chain finishes the routed database as before.

Verification
------------

The specification and a reference model come before the RTL. The reference model is written from Interface and predicts every output transfer and register read. The self-checking testbench is written from the specification and compares the design with the reference model in every run. It has 11 runs: ``test=workload``, three of ``test=random``, ``test=core_reset``, ``test=axi_reset``, ``test=joint_reset``, ``test=stall``, ``test=tables``, ``test=queue_read`` and ``test=shift``. The shift run also applies two joint resets in capture mode with the clock running, one sampled on an ``axi_clk`` edge and one between, and checks that the AXI ready and valid outputs are low from the edge at which the reset acts. ``test=tables`` sends the same writes with ``CTRL.ST_INVALID_LOCAL`` clear and set through rule 5 with and without a PASID hit, rules 2 to 4 and writes without ``th``, and checks each destination, the counters and the queue memory. ``test=axi_reset`` and ``test=joint_reset`` set the bit before each reset and read it back as 0 after, and odd epochs of ``test=random`` run with it set.

.. list-table:: Verification
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Content
     - Result
   * - Protocol models
     - Two Murphi models, one of the messages (writes, allocation, egress, credit return with reset, merge, queue reads) and one of the C5 to C7 pipeline cycle by cycle. They check ownership, data, order and deadlock. Their scope is described in Protocol models.
     - Pass
   * - Workload run
     - Sustained full-line, partial-line and peak phases with credits returned 20 cycles after each line leaves and no queue reads. Prints ``FIGURE full_lines_per_cycle``, ``FIGURE partial_lines_per_cycle`` and the start and end of the peak phase.
     - Passes
   * - Reset runs
     - Core, AXI and joint reset, each alone, in mid-traffic, with an access in the first cycle after the reset ends
     - Pass
   * - Other runs
     - Tables and PASID staging, long stalls, queue reads under the peak, malformed beats, random traffic, shift
     - Pass
   * - Coverage
     - Lines and branches of the RTL over all runs
     - 100% of lines and branches
   * - Mutants
     - Mutants drawn from all logic and from control logic, each run against the testbench
     - Default draw: 30 of 30 caught, in control logic 19 of 20, one more set aside, on the RTL of release 1.2 as on release 1.1's. On the changed RTL the first draw left one mutant of the new logic (the ``CTRL`` address decode of ``ST_INVALID_LOCAL`` with address bit 5 stuck at 0), which ``test=tables`` now catches by writing every address one bit away from ``CTRL``. Draw with ``--seed 2``: 29 of 30 and 20 of 20 after the two checks added to ``test=stall`` (the lowest free in-flight entries through ``eg_tag`` and ``STATUS``, and no ``HIT_STALLS`` for local pairs back to back on distinct lines).
   * - Shift simulation
     - Flushes every chain with the clocks of ``tph_clkgen`` and checks that each group moves only on its own phase
     - Passes on the final netlists of runs 12, 16 and 18, all 16 chains
   * - Four-state simulation
     - Icarus, no control output unknown after each reset
     - Passes on the RTL and on the synthesized and final netlists of runs 12, 16 and 18
   * - Sign-off
     - Testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in every mode at SS and FF, layout, power and IR on the windowed peak
     - Run 12: SIGNOFF PASS, 28 checks pass with nothing pending, among them DRC, LVS, equivalence, gate-level simulation, slack in every mode, clocks, electrical, power and IR. Run 14 rebuilt the same layout from a fresh clone, and the release run on it ended ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults`` (runs/14_release.rst). Run 16, the layout of release 1.1: SIGNOFF PASS, 29 checks pass with nothing pending. Run 17 rebuilt it from a fresh clone, and the release run on it ended ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults`` (runs/17_release_1_1.rst). Run 18, the layout of release 1.2 (release 1.1's with the metal change): SIGNOFF PASS, 30 checks pass with nothing pending, ``frozen`` among them, and ``equiv`` and ``rtl`` against the changed RTL (runs/18_release_1_2.rst).

.. list-table:: Mutants not caught
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Effect
   * - ``u_split``, ``c4_valid`` stuck at 1 in the C5 load enable
     - Survived, and stays listed, because sign-off's proof on the whole block was undecided after its time limit. The mutant only adds loads of the C5 registers while C4 holds no beat and ``c5_valid`` stays low.

       With ``scan_en`` low and the same inputs from a reset, ``tph_split`` and its mutant give equal ``in_ready``, ``c5_valid``, ``c4_line_a`` and ``c4_line_b`` in every cycle, and equal C5 outputs (``c5_line_a`` to ``c5_data``, ``bank_row``, ``bank_be`` and ``bank_full``) in every cycle with ``c5_valid`` high. This is proved without a bound by k-induction in SymbiYosys on the module alone. The registers before C5, which have no reset, power up equal in both copies, and the C5 data registers may power up differently. The proof assumes that ``c5_shift`` is high only with ``c5_valid``, as ``tph_inflight`` drives it, and leaves ``c5_done`` and the reset free, so it also covers capture mode, where ``test_mode`` only changes the reset path. ``make formal-mutant`` passes at depth 2 in 166 s. The same miter gives a counterexample when the load enable is stuck at 0 (step 4) and when ``advance`` is stuck at 1 in it (step 5), which ``make formal-mutant-fails`` requires.

       The rest of the block is argued from the RTL and is not machine-checked. ``tph_inflight``, ``tph_egress`` and ``tph_merge`` use the C5 outputs only in cycles with ``take``, which needs ``c5_valid``, so with ``scan_en`` low every output of the block is equal in every cycle. In shift mode the open clock gates load ``eg_line``, ``eg_be`` and ``eg_data`` at every edge, so the mutant changes them while ``eg_valid`` is low, where Interface defines no value. The scan-inserted netlist shifts its chains there instead, so no test is written for it.
   * - ``u_clkgen``, ``shift_phase == g`` stuck at 1 in the group gate enable
     - Set aside by sign-off as a change in scan mode only
   * - ``u_counters``, ``rst`` stuck at 1 in the gate enable of counter 2 (mutant 8 of the default draw)
     - Survived, and stays listed, because sign-off's proof leaves clock gates aside. The mutant holds counter 2's clock gate open. In a cycle where the design's gate stays shut, the reset, the clear and both event bits of that counter are low, so its next value is its own value and the open gate loads what the register already holds. With a reset in the first cycle and every other input, ``scan_en`` and ``rd_index`` included, free, ``make formal-counters`` proves by k-induction in SymbiYosys, on ``tph_counters`` with the clock gate model, that every register is equal in both copies and that ``rd_value``, the module's only output, is equal in every cycle, so no output of the block can differ. It passes at depth 2 in about 2 s (run 27). ``make formal-counters-fails`` requires a counterexample on ``rd_value`` (step 3) from a copy whose counter 2 gate enable has lost its event term.
   * - ``u_inflight``, ``gen_entry[21].east`` stuck at 1 in the credit return match (mutant 21 of the draw with ``--seed 2``)
     - Survived, and stays listed. The mutant lets a credit return that names tag 21 free that entry without checking its east flag. An entry is marked sent only in the cycle after an east allocation, and every allocation clears the sent flag, so from a reset every sent entry holds an east line and no sequence at the ports of the block can tell the mutant from the design. With a reset in the first cycle and every other input, ``scan_en`` included, free, ``make formal-inflight-east`` proves by k-induction in SymbiYosys that this holds in each of the 32 entries and that ``tph_inflight`` and the mutant give equal outputs in every cycle. It passes at depth 2 in 70 s, and ``make formal-inflight-east-fails`` requires a counterexample (step 3) when a local line is also marked sent.

``make formal-axi-hold`` proves by k-induction in SymbiYosys, on ``tph_clkgen`` with the clock gate model and ``scan_en`` low, that the hold flag changes only at a core edge where ``axi_clk`` rises or would have risen had the joint reset not stopped it, from the second core edge after any start. It also proves that ``axi_clk`` never rises at the core edge after a change of the flag, which is the basis of the two-cycle path to the AXI handshake outputs, and the assertions ``hold_on_axi_edge`` and ``hold_then_phase_low`` from the second core edge. Each formal step is half a core period, every register starts free, and the joint reset is free in every step, which covers both settings of ``test_mode``. The proof passes at a depth of four core cycles in about 1 s, together with covers that reach each kind of change of the flag after a joint reset. ``make formal-axi-hold-fails`` requires a counterexample when the flag also loads once its count has run out, which clears it one core edge before the fifth ``axi_clk`` edge. Shift mode, and ``scan_en`` changing during a run, are outside the proof. In shift mode ``scan_en`` holds the AXI handshake outputs low (``port_enable``), so the flag does not reach them there.

The simulation assertion ``hold_on_axi_edge`` fails in the first cycle whenever the hold flag powers up high, as from an all-ones start (Verilator's ``+verilator+rand+reset+1``) and from some random starts, before any reset has acted, because Verilator's ``$past`` starts at 0 and the assertion sees a change that did not happen. The sign-off testbench runs on the RTL start from zeros, and its netlist runs carry no assertions, so no sign-off check sees this. It stays listed as a weakness of the assertion, since the proof above covers the same property from the second edge.

Two directed benches check when the core takes ``CTRL`` and what it takes from the AXI domain after a reset. ``make sampling-sim`` runs tests/sampling on the RTL and on the final netlist from the same source, and ``make sampling-sim-rtl`` on the RTL alone. The bench changes ``STEER_EN``, ``DEFAULT_DEST`` and ``ST_INVALID_LOCAL`` by AXI writes -3 to +3 core cycles from the samples of full-line writes, streamed and alone, and of lone partial writes of one and two lines onto queue memory lines of known contents. It changes ``CTRL`` while writes wait behind a credit stall of slice 3, between two reads of ``ST_INVALID`` that show which writes were steered before the change, and it applies a core reset, an AXI reset and a joint reset in a stream of writes, with ``CTRL`` written during the core reset and set again after the other two. Every write is checked by its destination, its east lines and its queue memory line against ``CTRL`` at its samples, in C1 and C2 for a write that does not stall and when it is counted for one that does. Lines that leave within the cycles in which a core reset takes hold may be lost or not. On the RTL the bench checks 733 writes and passes in about 12 s. ``make sampling-sim-fails`` requires four faulty copies of the RTL to fail with their own mismatches only: one that samples one core cycle late (49 mismatches, every one a late sample, partial writes among them), one that applies ``DEFAULT_DEST`` and ``ST_INVALID_LOCAL`` when a write leaves C2 (the held write of each of the three stall trials), one that clears ``CTRL`` with the core reset instead of the AXI reset, and one that keeps ``STEER_EN`` through an AXI reset. The stall, partial-line and reset cases have been run on the RTL only, not yet on the final netlist.

``make reset-gate-sim`` runs tests/reset_gate on the RTL in capture mode, where the reset pins act directly, and checks that the core takes no AXI control while the hold flag is set after a joint reset. A counter clear is left pending across one reset, ``STEER_EN`` is set before a second and held at 1 through the first cycles after a third, and a write of a steering table entry stands in the request registers from the first cycle after a fourth. The last two are forced by the bench while the flag is set. In the RTL no reset sequence leaves them there, because the first ``axi_clk`` edge clears the registers one core cycle after the core leaves reset, before any beat reaches C1, and a request that stands through the core reset is parked by the reset of ``tph_steer`` and never served, with or without the gating. ``make reset-gate-sim-fails`` requires the copy without the gating to fail with six mismatches: one count lost to the stale clear, the held beat steered east, and the table entry overwritten, read back and counted in ``TABLE_ACCESSES``. The case with ``STEER_EN`` set before the reset passes on that copy too.

The same bench then applies a core reset alone through register port accesses to the tables, as the Interface chapter (Register map, Resets) allows at any time. For writes and reads of ``ST_ENTRY`` and ``PASID_LO``, ``core_rst_n`` falls from 2 core cycles before to 10 after the ``axi_clk`` edge at which the address and data handshakes complete and stays low for 6 core cycles, and the entry is read back once ``eg_reset`` has fallen. The bench measures each access's table cycle, the core cycle that ends on the second ``axi_clk`` edge after the handshake, and derives the response that Interface, Resets requires from it. A cycle counts as in reset when the edge that ends it sees the core domain in reset. In capture the reset acts directly. In func it takes effect two to three core cycles after the pin changes and lasts 16 core cycles beyond its release, and a point that only some of those latencies put in reset may answer either way. The table cycle ends 3 core cycles after the handshake at every point, so SLVERR is required with ``core_rst_n`` falling up to 3 core cycles after the handshake in capture and up to 0 in func, either response is allowed at 1 in func, and OKAY is required from 4 in capture and from 2 in func. A write must give that response, with the new entry in the table after OKAY and the old one after SLVERR. A read must give it with the stored word after OKAY and 0 after SLVERR, and leave the entry unchanged, and a ``PASID_HI`` read after it must return the bits of the last ``PASID_LO`` read that answered OKAY. The sweep runs in capture and again in func after a joint reset. In ``make reset-gate-sim`` at commit 55b9309's RTL, every access answers SLVERR up to 3 core cycles in capture and up to 0 in func, and OKAY after, which includes OKAY at the open point. ``make reset-gate-sim-fails`` requires three faulty copies of ``tph_steer`` to fail with their own mismatches only. A copy whose core reset sets the table error flag in every access state fails with exactly 22: writes and reads of both tables that answer SLVERR where OKAY is required, with ``core_rst_n`` falling 4 to 6 core cycles after the handshake in capture and 2 to 3 in func, and the writes at 1 in func, which answer SLVERR and leave the new entry. A copy that captures no read word while the core domain is in reset fails with exactly 6: the reads of both tables that took the table before the reset answer OKAY with a stale word, at 4 core cycles after the handshake in capture and 1 in func, and the ``PASID_HI`` read after each ``PASID_LO`` read returns stale bits. A copy that lets an access finish through a reset in its table cycle fails with exactly 8: writes and reads of both tables that answer OKAY with correct data where SLVERR is required, at 3 core cycles after the handshake in capture and 0 in func. The bench elaborates the RTL at the default ``INFLIGHT_ENTRIES``. ``make reset-gate-sim-layout`` runs the table sweep alone, at the ports, on the netlist of the final layout with the cell models of the shift simulation and without delays, and ``make reset-gate-sim-layout-fails`` requires that netlist with the table error flag's data input tied low to fail with exactly 45 mismatches: every write and read that must answer SLVERR answers OKAY, and each ``PASID_HI`` read after such a ``PASID_LO`` read returns the bits of the last read that took the table, not of the one that answered OKAY. It does not test the core cycle before the table cycle on its own, since every point that requires SLVERR also has the table cycle in reset, and it does not check that a reset in that cycle brings the response one ``axi_clk`` cycle early.

``make handshake-sim`` runs tests/handshake on the RTL for three rules of the Interface that the top-level testbench does not exercise. At the ingress port, a write held behind a line whose credit return is withheld lowers ``tl_ready``, and while it is low the bench changes the offered beat's header, address and data, withdraws it and offers others. Every beat taken in a cycle with ``tl_valid`` and ``tl_ready`` high must leave exactly once with its contents of that cycle, at the egress port or in queue memory, no line of a beat that was not taken may appear, and ``BEATS_ACCEPTED`` and the line counters must rise by the beats taken. At the queue read port, requests are changed and withdrawn while ``qr_req_ready`` is low, and every response must carry the line requested in its cycle of acceptance, in order, with ``QUEUE_READS`` counting only accepted requests. In func, the block is brought to idle as the Interface defines it and ``core_clk`` is stopped low for 1,000 periods. ``axi_clk`` must show no edge during the stop, and after it the counters, ``CTRL``, the tables, the ``PASID_HI`` staging registers and queue memory must read as before, steering must follow them, and a burst of 17 lines to one slice must stop after 16 until a credit returns. On the RTL it passes in about 2 s with 64 of 119 offered beats and 27 of 64 offered requests taken (run 27). ``make handshake-sim-fails`` requires five faulty copies to fail in their own case with exact counts: a front that takes a beat on ``tl_valid`` alone (18 mismatches), one that takes the beat a cycle late (33), a queue read port that takes a request without ``qr_req_ready`` (32) or a cycle late (24), and credit counters clocked through a gate that misses a refund in a cycle with neither a take nor a return (2). No faulty copy loses state because of the stop itself, since nothing changes without a clock edge in a zero-delay simulation, so the stop case's checks were seen to fail only on a changed copy of the bench that is not kept. The bench runs on the RTL only, at the default ``INFLIGHT_ENTRIES``, and reads the internal ``axi_clk`` net.

Each counterexample of the protocol models becomes a testbench case. The runs that cover each review finding are listed in Design review.

References
----------

* S. Kao, R. Zlatanovici, B. Nikolic, "A 240ps 64b Carry-Lookahead Adder in 90nm CMOS".
* K. H. Chong, L. McMurchie, C. Sechen, "A 64b Adder Using Self-Calibrating Differential Output Prediction Logic", ISSCC 2006.
