Closure round: port-register skew, tie cells and layout hold margins
====================================================================

This run took the misses that run 09 left to their causes, changed the clock-tree edits, the global-route repair and the stage after routing, and rebuilt the back end from the placed database of run 09 (commits 3c4daca and 2480000). Synthesis and placement were kept, since their results do not depend on what changed.

Port registers and the routed clock
-----------------------------------

Run 09 ended with 23 port registers beyond 50 ps of the mean clock arrival, all egress data and line registers below ``u_egress.u_line_gate.u_icg_part8``. The arrivals of all 2,499 port registers were read at the tree, on the global routes and on the extracted layout of run 09 (late-derated at SS, mean removed):

.. list-table:: Run 09 port registers at each stage (ps from the mean, late-derated)
   :header-rows: 1

   * - Stage
     - Mean
     - Earliest
     - Latest
     - Correlation with the extracted layout
   * - Tree, placement parasitics
     - 478.2
     - -37.0
     - +35.6
     - 0.77
   * - Global routes, repaired
     - 498.7
     - -30.8
     - +49.8
     - 0.93
   * - Extracted layout
     - 472.8
     - -34.3
     - +69.1
     -

The drift from the tree to the extracted layout follows the registers' place and their clock cells. The egress data registers moved +7 to +39 ps against the mean, the ingress data registers -15 to -4 ps. On ``eg_data[159]`` the gate copy above it, an ``ICGx1``, drove its wire at 62 ps of slew on the global routes and 72 ps extracted, while the mean moved 26 ps earlier in routing and this register 5.5 ps.

The port-register repair at the tree now sizes up each ``ICGx1`` above a register within 10 ps of its aim (25 ps): it tries ``ICGx2``, ``ICGx3`` and ``ICGx4`` and keeps the size that brings the latest register below the gate earliest. The wires are left as estimated until the next legalization. On the tree of this run 46 gates were sized, among them the egress line gate copies ``part8`` to ``ICGx3`` (27.6 ps earlier) and ``part11`` to ``ICGx2`` (28.5 ps).

Clock-pin slew
--------------

``c5_data[430]`` read 62.2 ps at TT in run 09, against 60 ps, at the far end of a long leaf net of ``u_split.c5_body_clk_part12``. The same pin read 66.4 ps at SS on the tree and 67.0 ps at SS extracted, so the tree's estimate is good enough to act on. Taking the net's one dummy load (``clkload*``) off gained 0.2 ps. The registers whose clock pin reads over 58 ps at SS now get a ``BUFx12`` of their own at their centre. The first tree of this run also split two leaf nets of port registers, and three queue-read data registers came out 55 ps later, at +50 ps from the mean, so port registers are left out of the split. Six registers of ``c5_body_clk_part12`` were split in the end.

Tied test enables
-----------------

Synthesis leaves one tie-low cell. Its net reached the test enables of the four group gates and of the ten SRAM copies of group gate 0, and three constant buffers, across the core (0.68 ns of slew in run 09). A constant gets no buffer from ``repair_design``. ``repair_tie_fanout`` now gives each of the 17 pins a ``TIELOx1`` beside it, in the session of the tree edits.

Hold margins on the port paths
------------------------------

The hold misses of run 09 were scan inputs to port registers whose clocks arrived late, and two spare registers with 55 ps of skew. The routed layout moved them 13 ps or more after the global-route repair with its 10 ps margin. Three changes were made:

- The repair sessions estimate wires before they read the constraints. The port delays take their reference register (the one nearest the mean) from the arrivals at that moment, and before any estimate that was the register nearest the mean of an unloaded tree.
- Layout repairs hold against inputs that come 15 ps early (``input_hold_margin`` in the port constraints, which sign-off leaves at 0).
- The global-route hold margin is 15 ps instead of 10 ps.

Slew after routing
------------------

Four data nets met the slew limit on the global routes with their 20% margin and were 1% to 7% over it extracted in run 09 (``stage_data[201]/D`` at 0.342 ns). The stage after routing now sends the driver of each slew violator to SLVT, which keeps its outline and pins, unless hold at FF then falls below its target. On the routed database of run 09 that took three cells. The hold swaps to RVT are now undone where a pin that the cell drives passes 300 ps.

Stages
------

The tree stage ran once with a fault in the new leaf split: ``get_pins`` of a list of names with escaped brackets matched nothing, and ``insert_buffer`` warned ``RSZ-3015 ... no loads specified`` for two of three nets. That tree was stopped in its repair, and so was the next one, which split the port registers (above). The tree that went on was rebuilt from the edits onward with the same tree session. At the end of the tree stage setup was -5.5 ps at one endpoint and hold +0.5 ps (placement parasitics, ``cts_summary.txt``), with hold buffers at 3.58% of the cell area.

Global routing had no overflow. Its repair (``5_1_grt_timing.txt``) took 57 minutes, against about 25 in run 09, almost all of it in hold repair: the wider margins found 5,259 endpoints, and 645 insertions added 5,017 delay cells (+2.4% of the area).

.. code-block:: text

   before repair  setup_wns_ps -39.2  setup_tns_ps -432.4  hold_wns_ps -24.8  hold_violators 58
   after repair   setup_wns_ps -28.8  setup_tns_ps -613.7  hold_wns_ps 3.7    hold_violators 0

The setup misses after the repair were ingress inputs. ``tl_hdr[28]`` to ``u_ingress.skid_hdr[28]`` carried three ``HB4xp67`` cells, 380 ps at SS, and still had 94.9 ps of hold slack at FF on the global routes. Two of the three came from the tree stage. The capture register's clock there is 53 ps ahead of the reference register at SS and 50 ps behind it at FF, so the FF hold check asked for padding that the SS setup check cannot carry.

Detailed routing took 32 min 41 s at twelve threads and left no marker. The stage after routing (``5_eco_func.txt``, ``5_eco.txt``):

.. list-table:: Threshold swaps on the routed layout
   :header-rows: 1

   * - Session
     - Before
     - Swaps
     - After
   * - func, SS and FF
     - setup -41.0 ps (57), hold +3.9 ps
     - 388 cells to SLVT for setup, 3 for slew, 2 to RVT
     - setup +5.3 ps, hold +5.6 ps
   * - shift, FF
     - hold +5.0 ps
     - none
     - hold +5.0 ps

The slew step left 53 pins over, all loads of one net (``place6389``, a ``BUFx5`` already in SLVT with 54 loads).

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record`` took 49 minutes (``build/signoff/whole``). It ended SIGNOFF FAIL with 25 checks passed. ``slack`` and ``clocks`` failed only on their pending rows, under which nothing failed any more. ``gatesim`` and ``electrical`` were open. The pending list now holds the misses below.

.. list-table:: Sign-off, run 09 and this run
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Run 09
     - Run 10
   * - Setup at SS, func and capture
     - +6.1 ps
     - +4.8 ps (``tl_data[270]`` to ``u_ingress.skid_data[270]``)
   * - Setup in shift, SS and TT
     - +41.1 ps, +279.0 ps
     - +29.1 ps, +271.7 ps
   * - Hold, every mode
     - -8.4 ps at FF (4), -6.1 ps at TT, -2.1 ps at SS
     - met: +5.0 ps at FF, +14.5 ps at TT, +20.1 ps at SS
   * - Port registers from the mean, SS
     - 62.8 ps (23 of 2,486)
     - 35.6 ps (0 of 2,486)
   * - Clock-pin slew at TT
     - 62.2 ps (1 pin)
     - 52.0 ps
   * - Slew, SS
     - 26 pins, 0.68 ns
     - 53 pins on one net, 0.46 ns
   * - Capacitance
     - met
     - met
   * - Gate-level simulation
     - 21 of 22
     - 21 of 22
   * - DRC, LVS, routing, equivalence, RTL, crossings, mutants, coverage
     - pass
     - pass
   * - Power at TT, peak window
     - 80.97 mW
     - 81.50 mW
   * - IR drop at that power, VDD and VSS
     - 1.75%, 1.55%
     - 1.74%, 1.56%

The tied test enables and the clock-pin slew are met, and so are hold in every mode and the port-register window. The one slew net is new. It met the limit with the 20% margin of the global-route repair and reads 0.46 ns extracted, and as a placement buffer already in SLVT it has no swap left. The gate-level miss is the same run, now from the first random start, and its cause is found (Design review, F4): the scan chains bring unreset queue-read state into the merge registers of a bank, and the first capture pulse writes the bank.

Own checks
----------

Every own check passed except one, and every bad input failed. ``check-final`` failed on the hold-buffer area: 8.45% (8,382 cells) against under 8%, with SLVT at 1.45% and utilization at 58.87%. The hold margins of this run bought hold closure with area that the target does not allow. The shift simulation passed through all sixteen chains in 971 s, and the four-state simulation on three netlists. IR drop at 1.25 times the peak was 2.43% on VDD and 2.70% on VSS, and in shift 0.87% and 0.85%. The window check, the mutant 92 proof and the read-back of the views passed.

``make ir-maps`` first failed: ``ir_peak_VSS.csv`` gave a worst drop of 18.922 mV against 18.90 mV in the report. The solver prints the drop to three significant figures (``1.89e-02 V``), and the map check allowed 0.005 mV. It now allows half a unit of the last printed digit, and the four maps were drawn.

Release run
-----------

``signoff run signoff/tph.toml --release -j 8`` ran on the same layout after the pending list was renewed (``build/signoff/release``). A release allows nothing open, and it ended ``SIGNOFF FAIL tph (not signed off): 28 passed; failed: gatesim, electrical``, the two items that the pending list holds. Every slack item passed (54 of 54), with no pending row. A clean clone of commit 85a0a90 then ran ``.ci/run`` with an empty HOME and passed 13 of 13 in 26 min 36 s.

What is open
------------

- Hold-buffer area. The input margin applies to every input, and at the tree stage it padded inputs whose capture registers sit far from the reference register at one corner and not the other. The next round applies the margin only where the routed drift was measured (the late egress port registers), and brings the global-route margin back to 10 ps now that the port registers lie within 36 ps of the mean.
- Slew on ``place6389``'s net. The global-route repair needs more margin on high-fanout nets, for example a fanout limit on the placement buffers.
- The gate-level shift miss needs the RTL change of Design review, F4, and a rebuild from synthesis.
