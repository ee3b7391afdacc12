Interface
=========

This chapter specifies what Sumbawa-TPH shows at its ports and registers. It is the reference for the testbench and the reference model. Every time is counted in ``core_clk`` cycles unless stated otherwise.

Ports
-----

The ingress, egress, credit-return and queue-read ports and ``axi_clk_phase`` are synchronous to ``core_clk``. The AXI4-Lite ports are synchronous to ``axi_clk``, which is ``core_clk`` divided by two inside the block, and ``axi_clk_phase`` tells the chip which ``core_clk`` edges are ``axi_clk`` edges. The scan ports are synchronous to the shift clock of their chain's group. The resets are asynchronous, and ``scan_en`` and ``test_mode`` are static within a mode.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - Core clock, 0.909 ns in func and capture from release 3.0 (1.0 ns in earlier releases), 1.0 ns from the tester in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Core domain reset, active low, asynchronous
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - AXI domain reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, static in each mode
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode, static in each mode
   * - ``tl_valid``, ``tl_ready``
     - in, out
     - 1, 1
     - west
     - Ingress handshake. A beat is accepted only in a cycle with both high, so ``tl_valid`` may fall, and the beat change, before it is accepted
   * - ``tl_hdr``
     - in
     - 128
     - west
     - Header sideband of the beat
   * - ``tl_data``
     - in
     - 512
     - west
     - Payload of the beat, DW 0 in bits 31:0
   * - ``eg_valid``
     - out
     - 1
     - east
     - One line to a slice in this cycle
   * - ``eg_dest``
     - out
     - 3
     - east
     - Slice number, 0 to 6
   * - ``eg_tag``
     - out
     - 6
     - east
     - In-flight entry of the line, returned with its credit
   * - ``eg_line``
     - out
     - 58
     - east
     - Line address (byte address bits 63:6)
   * - ``eg_be``
     - out
     - 64
     - east
     - Byte enables, bit k for byte k of the line
   * - ``eg_data``
     - out
     - 512
     - east
     - Line data, byte k in bits 8k+7:8k
   * - ``eg_ph``
     - out
     - 2
     - east
     - Processing hint of the write, 0 when the header has no TPH
   * - ``eg_reset``
     - out
     - 1
     - east
     - High while the core domain is in reset
   * - ``cr_valid``
     - in
     - 1
     - east
     - One credit return in this cycle
   * - ``cr_dest``, ``cr_tag``
     - in
     - 3, 6
     - east
     - Slice and tag of the returned line
   * - ``qr_req_valid``, ``qr_req_ready``
     - in, out
     - 1, 1
     - north
     - Queue read request handshake. A request is accepted only in a cycle with both high, so ``qr_req_valid`` may fall, and the request change, before it is accepted
   * - ``qr_req_line``
     - in
     - 9
     - north
     - Queue memory line to read
   * - ``qr_rsp_valid``, ``qr_rsp_ready``
     - out, in
     - 1, 1
     - north
     - Queue read response handshake
   * - ``qr_rsp_data``
     - out
     - 512
     - north
     - Line read, byte k in bits 8k+7:8k, valid only while ``qr_rsp_valid`` is high
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - north
     - Write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - north
     - Write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - north
     - Write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - north
     - Write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - north
     - Write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - north
     - Write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - north
     - Read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - north
     - Read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - north
     - Read data handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - north
     - Read data and response, OKAY (0) or SLVERR (2)
   * - ``axi_clk_phase``
     - out
     - 1
     - north
     - High in each ``core_clk`` cycle that ends on a rising edge of ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - Scan chain ends; ``scan_out`` is low while ``test_mode`` is low

Ingress
-------

A beat carries one host memory write of 1 to 16 DW. The header sideband has the fields below; bits not listed are ignored.

.. list-table:: Header sideband ``tl_hdr``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``addr``
     - Byte address of DW 0; bits 1:0 are ignored and taken as 0
   * - 73:64
     - ``length``
     - Length in DW
   * - 77:74
     - ``first_be``
     - Byte enables of DW 0
   * - 81:78
     - ``last_be``
     - Byte enables of the last DW
   * - 89:82
     - ``st``
     - Steering tag
   * - 91:90
     - ``ph``
     - Processing hint
   * - 92
     - ``th``
     - The write carries a processing hint and steering tag
   * - 112:93
     - ``pasid``
     - Process address space ID
   * - 113
     - ``pasid_valid``
     - The write carries a PASID
   * - 120:114
     - ``fmt_type``
     - 0x40 (memory write, 32-bit address) or 0x60 (memory write, 64-bit address)

For ``fmt_type`` 0x40, address bits 63:32 are taken as 0. Byte b of the write (b from 0 to 4 x ``length`` - 1) is ``tl_data[8b+7:8b]`` and goes to byte address ``addr`` + b. Byte b is enabled when it lies in DW 0 and its bit of ``first_be`` is set, or in the last DW (``length`` above 1) and its bit of ``last_be`` is set, or in any DW between them.

A beat is malformed, and is dropped and counted in ``BEATS_MALFORMED``, when any of these holds:

* ``fmt_type`` is neither 0x40 nor 0x60.
* ``length`` is 0 or above 16.
* ``first_be`` is 0.
* ``length`` is 1 and ``last_be`` is not 0.
* ``length`` is above 1 and ``last_be`` is 0.

Every accepted beat is counted in ``BEATS_ACCEPTED``, malformed or not.

Steering
--------

Each well-formed write reads entry ``st`` of the steering-tag table and entry ``pasid[7:0]`` of the PASID context cache, and takes one destination: slice 0 to 6 on the egress port, or 7 for local queue memory.

.. list-table:: Steering-tag table entry (32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``dest_ph0``
     - Destination for ``ph`` = 0
   * - 5:3
     - ``dest_ph1``
     - Destination for ``ph`` = 1
   * - 8:6
     - ``dest_ph2``
     - Destination for ``ph`` = 2
   * - 11:9
     - ``dest_ph3``
     - Destination for ``ph`` = 3
   * - 12
     - ``valid``
     - The entry is in use
   * - 31:13
     - 
     - Stored and read back, no function

.. list-table:: PASID context entry (34 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - The entry is in use
   * - 12:1
     - ``tag``
     - ``pasid[19:8]`` of the context held
   * - 15:13
     - ``dest``
     - Destination of the context
   * - 16
     - ``force``
     - Use ``dest`` whatever the steering tag says
   * - 33:17
     - 
     - Stored and read back, no function

The PASID hits when ``pasid_valid`` is set, the entry is valid and its ``tag`` equals ``pasid[19:8]``. The destination is the first that applies:

1. ``CTRL.STEER_EN`` is 0: the write is dropped and counted in ``WRITES_DISABLED``.
2. ``pasid_valid`` is set and the PASID misses: ``CTRL.DEFAULT_DEST``, counted in ``PASID_MISS``.
3. The PASID hits and ``force`` is set: the entry's ``dest``.
4. ``th`` is set and the steering entry is valid: the steering entry's destination for ``ph``.
5. ``th`` is set and the steering entry is invalid: counted in ``ST_INVALID``. Local queue memory (destination 7) if ``CTRL.ST_INVALID_LOCAL`` is set, rule 6 or 7 otherwise.
6. The PASID hits: the entry's ``dest``.
7. Otherwise: ``CTRL.DEFAULT_DEST``.

``ST_INVALID`` is counted only when rule 5 is reached, whatever ``ST_INVALID_LOCAL`` holds. ``STEER_EN``, ``ST_INVALID_LOCAL`` and ``DEFAULT_DEST`` are sampled when a write is steered, which is also when ``WRITES_DISABLED``, ``PASID_MISS`` and ``ST_INVALID`` are counted. ``STEER_EN`` resets to 0, so no write after power-up is steered by uninitialized table contents. Software loads both tables and then sets it. The egress ``eg_ph`` is ``ph`` when ``th`` is set and 0 otherwise.

Lines
-----

A write is cut at 64-byte boundaries. It gives one line, or two when ``addr[5:0]`` + 4 x ``length`` exceeds 64; the second line address is the first plus one, modulo 2^58. Each line carries the write's bytes at their offsets in the line and byte enables for exactly those bytes. A line with all 64 byte enables set is a full line, any other a partial line.

Local lines (destination 7) go to queue memory line ``line[8:0]``, in bank ``line[0]``. A full local line is written as it stands. A partial local line replaces exactly its enabled bytes; the other bytes keep their values.

East lines (destinations 0 to 6) leave on the egress port with one ``eg_valid`` cycle each, at most one line per cycle. A line leaves only while its slice has a credit. Each slice starts with 16 credits. A line takes one credit and one in-flight entry, and ``eg_tag`` names the entry. The slice returns the credit with ``cr_valid``, ``cr_dest`` and ``cr_tag`` when it has finished the line. A return is accepted when entry ``cr_tag`` holds an east line of slice ``cr_dest`` that has left and not yet been returned. An accepted return adds one credit, frees the entry and is counted in ``CREDIT_RETURNS``. Any other return changes nothing and is counted in ``CREDIT_DROPPED``. A return while the core domain is in reset is ignored and not counted. Returns are registered at the east edge: a return in cycle r is judged in cycle r+1 against the entry as it stands then, so a return in the cycle of the line's ``eg_valid`` is accepted and an earlier one is dropped. The freed entry and the added credit can be used from cycle r+2.

Bytes of ``eg_data`` whose enable is clear are driven as 0. Lines are counted in ``LINES_EAST`` in their ``eg_valid`` cycle, in ``LINES_LOCAL_FULL`` when their bank write is issued and in ``LINES_LOCAL_PARTIAL`` when their merged write is issued. ``HIT_STALLS``, ``ENTRY_STALLS`` and ``CREDIT_STALLS`` count each cycle in which the oldest waiting beat is held for that cause, each at most once a cycle; waits for a busy bank are not counted.

Order and throughput
--------------------

Writes to one line complete in arrival order, whatever their destinations. A write to a line with an entry still in flight waits until that entry is freed. An east line's entry is freed by its accepted credit return, a local line's entry when its bank write is issued. Lines of different 64-byte addresses may complete in any order, except that local lines which share a queue memory line (equal ``line[8:0]``) are written in arrival order, because each bank serves its lines in order.

A slice holds at most 16 lines, so a stream of east lines to a single slice runs at 16 lines per credit round trip. One line per cycle needs the credits of at least two slices, or local lines, in the mix.

With credits available and no queue reads, the block accepts one beat per cycle while the beats are full aligned lines, and one beat per cycle while they are partial local lines that alternate banks, including repeated writes to one line. A beat of an unaligned 64-byte local write gives two partial lines, one in each bank, so a stream of them passes at one beat every two cycles, one partial line per cycle, and at one beat per cycle when they alternate with full lines east.

Queue read port
---------------

A request names a queue memory line. Responses return in request order, each with the 512-bit line. ``qr_req_ready`` is high while fewer than four requests wait for their response to be taken and at most one waits for its bank access. A read returns the line as it stands at its bank access, which includes every bank write issued before it. The order between a read and a host write whose bank write has not been issued is free. A request waits for a bank cycle that host writes leave free. Once the oldest request has waited 8 cycles, no host line is given its bank until that request has had its access, so while ``qr_rsp_ready`` is high a request has its bank access at most 10 cycles after it is accepted, or 11 when it was queued behind another, and ``qr_rsp_valid`` rises for it at most 13 cycles after it is accepted. Each accepted request is counted in ``QUEUE_READS``, and each request served after waiting 8 cycles in ``QUEUE_READ_FORCED``.

Register map
------------

The AXI4-Lite port has 12-bit byte addresses and 32-bit data. The write address, write data and read address channels each have a holding register and complete their handshakes whenever it is empty, while transactions execute one at a time. When a write (address and data both held) and a read are both waiting, the write goes first. An access starts at the ``axi_clk`` edge at which its last address or data handshake completes, or, when another transaction is executing then, at the edge at which the response of that transaction is taken. A register access answers one ``axi_clk`` cycle after it starts, and a table access three ``axi_clk`` cycles later than that. Addresses with bits 1:0 not zero are handled as if those bits were zero. Unmapped addresses read as 0, ignore writes and answer OKAY. Writes to RO registers are ignored and answer OKAY.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5450_0101
     - Bits 31:16 block identifier 0x5450; bits 15:8 version, 0x01; bits 7:0 metal revision, 0x01 from release 1.2 (0x00 in releases 1.0 and 1.1). Release 2.0 reads the same value as release 1.2
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``STEER_EN``; bit 1 ``ST_INVALID_LOCAL``; bits 6:4 ``DEFAULT_DEST``; other bits read 0. Honours ``wstrb[0]``
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - Bit 0 ``CORE_RESET``, the core domain is in reset (Resets). Bits 13:8 ``INFLIGHT_USED``, entries in use, local lines included for the one or two cycles they hold one. Both read as they stand at the ``axi_clk`` edge at which ``s_axil_rvalid`` rises
   * - 0x010
     - ``COUNTER_CLEAR``
     - WO
     - 
     - Writing 1 to bit i clears counter i; reads 0. Honours ``wstrb[0]`` for bits 7:0 and ``wstrb[1]`` for bits 15:8
   * - 0x100 + 4i
     - ``COUNTER[i]``
     - RO
     - 0
     - Event counter i, i from 0 to 15, 32 bits, wrapping
   * - 0x400 + 4i
     - ``ST_ENTRY[i]``
     - RW
     - 
     - Steering-tag table entry i, i from 0 to 255
   * - 0x800 + 8i
     - ``PASID_LO[i]``
     - RW
     - 
     - PASID context entry i, bits 31:0
   * - 0x804 + 8i
     - ``PASID_HI[i]``
     - RW
     - 
     - PASID context entry i, bits 33:32 in bits 1:0; bits 31:2 read 0

Table entries have no reset value; their contents after power-up are unknown.

Releases 1.2 and 2.0 have the same function, register map and ``ID``, and differ in their base layers. No register of the block tells them apart, so a chip that carries the block tells them apart by its own die revision.

Release 3.0 is a speed grade of release 2.0: a new layout with the same function, pins, register map and ``ID``, timed for ``core_clk`` at 1.1 GHz (0.909 ns) in functional operation and at-speed capture and for ``axi_clk`` at 550 MHz (1.818 ns). The port budgets keep their values in ns, and every latency in cycles is unchanged. The block cannot tell the grades apart either, so the chip reads the grade from its own die revision and sets the clock to match. Release 3.1 has release 3.0's grade, register map and ``ID``. It differs in the response of a table access that a core reset meets after the access has taken the table (Resets), and in the place of the five control pins on the south edge under the monitor keep-out (Integration notes, Pins).

A PASID context entry is replaced with two writes, ``PASID_HI`` first. A write of ``PASID_HI`` only loads a staging register. A write of ``PASID_LO`` writes all 34 bits, the staged two and its own 32, in one access, so a lookup never sees a mixed entry. A read of ``PASID_LO`` reads the entry, returns bits 31:0 and keeps bits 33:32 for a following read of ``PASID_HI``, which returns them without reading the table. There is one staging register for writes and one for reads, shared by all entries, so the index of a ``PASID_HI`` access does not matter. Staged write bits stay until the next ``PASID_HI`` write or an AXI reset. A ``PASID_HI`` read returns the bits kept by the last ``PASID_LO`` read that answered OKAY, or 0 after an AXI reset. ``PASID_HI`` accesses never use the table, answer OKAY even during a core reset and are not counted in ``TABLE_ACCESSES``. Writes anywhere from 0x400 to 0xFFF with ``wstrb`` other than 0xF are discarded and answer SLVERR. A table read that answers SLVERR returns 0. Accesses that answer SLVERR are not counted.

A table access from the register port takes the table in one core cycle. A lookup that needs the table in that cycle waits one cycle and so sees the new entry; a lookup that read the table earlier keeps the entry it read. A table write or a ``CTRL`` write reaches every lookup after its response.

.. list-table:: Event counters
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - ``BEATS_ACCEPTED``
     - Beats accepted at the ingress handshake
   * - 1
     - ``BEATS_MALFORMED``
     - Beats dropped as malformed
   * - 2
     - ``WRITES_DISABLED``
     - Writes dropped because ``STEER_EN`` is 0
   * - 3
     - ``PASID_MISS``
     - Writes whose PASID missed
   * - 4
     - ``ST_INVALID``
     - Writes with ``th`` set whose steering entry is invalid
   * - 5
     - ``LINES_EAST``
     - Lines sent east
   * - 6
     - ``LINES_LOCAL_FULL``
     - Full local lines written
   * - 7
     - ``LINES_LOCAL_PARTIAL``
     - Partial local lines merged
   * - 8
     - ``HIT_STALLS``
     - Cycles a line waited on an entry of its own line
   * - 9
     - ``CREDIT_STALLS``
     - Cycles an east line waited for a credit
   * - 10
     - ``ENTRY_STALLS``
     - Cycles a line waited for a free entry
   * - 11
     - ``CREDIT_RETURNS``
     - Credit returns accepted
   * - 12
     - ``CREDIT_DROPPED``
     - Credit returns dropped
   * - 13
     - ``QUEUE_READS``
     - Queue read requests accepted
   * - 14
     - ``QUEUE_READ_FORCED``
     - Queue reads served after waiting 8 cycles
   * - 15
     - ``TABLE_ACCESSES``
     - Table reads and writes from the register port

A counter read returns the counter as it stands at the ``axi_clk`` edge at which ``s_axil_rvalid`` rises; events in the two core cycles that end on that edge are not included. A clear acts for one ``axi_clk`` period (two core cycles), and events in those cycles are lost.

Clocks and test modes
---------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``axi_clk``
   * - ``capture``
     - 1
     - 0
     - ``core_clk``, ``axi_clk``
   * - ``shift``
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``

``axi_clk`` runs whenever the joint reset (both reset inputs asserted) is not active. ``axi_clk_phase`` is high in the core cycle that ends on a rising edge of ``axi_clk``, so it alternates every cycle.

In func, ``core_clk`` may be stopped low while the block is idle and no reset input is low. The block is idle when every accepted beat has left the pipeline, every line sent east has had its credit returned, every queue read has been answered and no AXI4-Lite transaction is open. The block keeps its state, and ``axi_clk`` stops with it.

In ``test_mode`` the reset synchronizers are bypassed and the reset inputs act directly, so the tester controls reset; the order in which the port handshakes and ``eg_reset`` change at the end of such a reset is not specified. The SRAMs are disabled while ``scan_en`` is high and while the core domain is reset, so in a scan test with ``core_rst_n`` held low through the capture pulses the queue memory and tables keep their contents. While ``scan_en`` is high the block takes and offers no transfer: ``tl_ready``, ``qr_req_ready``, ``eg_valid``, ``qr_rsp_valid`` and the AXI ready and valid outputs are low.

A pin state with ``scan_en`` high and ``test_mode`` low is not a mode and must not be applied. The sixteen chains form four groups of four; chain 4g to 4g+3 form group g. The tester changes ``scan_en`` only while ``core_clk`` is stopped low, and leaves it settled for at least 10 ns before the next rising edge. After ``scan_en`` rises, group g shifts on rising edges 4n+g+1 of ``core_clk``, so one bit moves through every chain in four core cycles. A pattern is loaded with 4 x L core edges for chains of length L. Capture follows with ``core_clk`` stopped, ``scan_en`` low, then exactly two ``core_clk`` pulses at speed, and ``core_clk`` stopped again before ``scan_en`` rises. The scan chains invert between flip-flops, as the scan flip-flop has only an inverted output.

Resets
------

Each reset input may change at any time. It is sampled by a two-stage synchronizer in its own domain, so it takes effect two to three cycles of that domain after it changes. ``core_clk`` must run while a reset is asserted, because every flip-flop is reset synchronously. The low time of each reset input must be at least four core cycles. At power-up both inputs must be low together for at least four core cycles, which is a joint reset, so that the ``axi_clk`` divider starts from a known state.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The core domain is reset and, in func, stays in reset for 16 core cycles after the synchronized reset is released. During that time ``tl_ready``, ``qr_req_ready``, ``qr_rsp_valid`` and ``eg_valid`` are low and ``eg_reset`` is high. Lines in the pipeline and queue reads not yet answered are lost. The in-flight table is emptied, every slice gets its 16 credits back and the event counters clear. Queue memory and tables keep their contents: the SRAMs are disabled in every cycle of the reset, so an access that was due in the cycle the reset took effect is dropped. Table accesses from the register port answer SLVERR as set out below, counter reads return 0, and ``STATUS.CORE_RESET`` reads 1. ``axi_clk`` and ``axi_clk_phase`` run on unbroken.
   * - ``axi_rst_n`` alone
     - The AXI domain is reset: ``CTRL`` clears, so ``STEER_EN`` and ``ST_INVALID_LOCAL`` are 0 and every following write is dropped until software sets it again. The staging registers clear. The AXI ready and valid outputs are low during the reset, and a transaction in progress is lost. Lines already steered complete. ``axi_clk`` and ``axi_clk_phase`` run on unbroken.
   * - both
     - Both inputs low together for at least four core cycles is a joint reset. A shorter overlap acts either as a joint reset or as the two resets alone. Both domains are reset as above. The ``axi_clk`` divider and ``axi_clk_phase`` are reset too: ``axi_clk`` stops low and ``axi_clk_phase`` is low. When the joint reset ends, the first rising edge of ``axi_clk`` comes at the fourth or fifth core edge after the first of the two inputs is released, and the AXI domain stays in reset for 8 core cycles after that edge, with the AXI ready and valid outputs low, whatever state its synchronizer powered up in.

A table access takes the table in its table cycle, the core cycle that ends on the second ``axi_clk`` edge after the access starts. It answers SLVERR, and leaves the table unchanged, when the core domain is in reset in its table cycle or in the core cycle before it. A reset in the core cycle before it also brings the response one ``axi_clk`` cycle early. An access whose table cycle has passed out of reset answers as usual, OKAY and with its data for a read, even when a core reset comes before its response.

A slice must treat ``eg_reset`` as follows: it discards every line it has received and not finished, empties its receive buffer, returns no credit for those lines and keeps no state of them, all before ``eg_reset`` falls. In func, ``eg_reset`` lasts at least 16 core cycles. In ``test_mode`` it follows ``core_rst_n``. After it falls, the block assumes 16 free places in each slice.

In the first cycle after a reset ends, each port of the domain accepts a transfer: ``tl_ready`` and ``qr_req_ready`` are high in the first cycle after ``eg_reset`` falls, and the AXI ready outputs are high in the first ``axi_clk`` cycle after the AXI domain leaves reset.

While the AXI domain is held in reset after a joint reset, the core works with ``CTRL`` at its reset value, with no counter clear and no table access, whatever the AXI registers held before. This matters in ``test_mode``, where the reset inputs act directly and the core may leave reset before ``axi_clk`` has risen: a write accepted then is dropped, as with ``STEER_EN`` at 0, and counted in ``BEATS_ACCEPTED`` and ``WRITES_DISABLED``.
