Design review
=============

The plan was reviewed against the requirements before design work began. Concrete cases were worked through it step by step, its budgets were recomputed, and only faults that could be shown with a failing case were kept. Every finding below was fixed in the plan as stated, and the fix is part of the Specification and Interface.

The rows that need the layout were covered by run 06, the first routed layout, and its whole sign-off run. The runs named ``test=...`` are the runs of the testbench.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - Beats alternate between an unaligned 64-byte local write (two partial lines) and an aligned full line east. With one line per cycle at C5, the three lines of each beat pair take three cycles, so the ingress accepts two beats in three and the banks work two cycles in three. The stated functional peak never occurs, and the power activity falls short of it.
     - C5 takes both lines of a beat in one cycle when both are local, through a second compare port with two allocations, and both banks start together. East lines stay at one per cycle.
     - ``test=workload``, peak phase with one beat accepted in every cycle, asserted by the testbench (the bank activity itself is not visible at the ports). Pipeline protocol model with two lines per cycle.
   * - R2
     - Moderate
     - Four 16-byte writes to one local line pass C5 three cycles apart when the entry is freed only after the bank write. Interleaving two such lines in the two banks then gives two lines in three cycles, not one per cycle.
     - A local entry counts as free to the compare in the cycle its bank write is issued, C6 for a full line and C7 for a merged line.
     - ``test=workload``, partial phase with repeated writes to one line at 1.0 line per cycle. Pipeline protocol model, which checks the merged data.
   * - R3
     - Serious
     - A core reset alone in mid-traffic resets the divide-by-two flip-flop. ``axi_clk`` stops or runs at 1 GHz during the reset and AXI handshakes are lost. Half of all such resets restart it one core cycle out of phase, and every AXI port path then fails.
     - The divider and ``axi_clk_phase`` are reset only while both reset inputs are asserted, through a third synchronizer on ``core_clk``.
     - ``test=core_reset`` and ``test=axi_reset`` with AXI traffic, checking that ``axi_clk_phase`` keeps its period. Four-state simulation, no X on ``axi_clk_phase``, passes on the RTL, the synthesized netlist and the final netlist of run 06.
   * - R4
     - Serious
     - A core reset alone while slice 2 holds eight credits. Returns for those old lines arrive after the reset, raise the credit count and free entries that new lines now hold, so a later write to one of those lines overtakes the earlier one.
     - ``eg_reset`` is high during a core reset. The slices clear their credit state and return nothing for earlier lines, and the counters restart full. A return that names an entry not waiting for it, or the wrong slice, is dropped and counted.
     - ``test=core_reset`` with credits outstanding and stale returns injected. Message protocol model, which includes a reset.
   * - R5
     - Moderate
     - Group gates built as ICGs with ``scan_en`` on the test enable open on every core edge in shift. All sixteen chains then shift together at 1 GHz and the stagger is lost.
     - Group gates take the enable ``!scan_en | (shift_phase == g)`` with the test enable tied low. Only functional gates and the divide-by-two gate take ``scan_en`` on the test enable.
     - Shift simulation on the final netlist, checking that each group moves only on its own phase: passes through all sixteen chains in run 06. Sign-off timing in shift, with the generated shift clocks matching the netlist: run 06 times every group on its own shift clock, and misses setup at the enables of group gate 0 and its SRAM copies (listed in the pending items). The testbench's shift run on the final netlist in sign-off's gate-level simulation flags ``scan_out[5]`` changing on edge 1, which is open.
   * - R6
     - Serious
     - A credit stall of two or more cycles holds a line in C2. The table macros drive X on ``rd_out`` after an idle cycle, or show another entry after a register-port or later read, so the line leaves with an unknown or wrong destination.
     - The table outputs are captured in a register in the cycle after every read. Register-port reads have their own capture.
     - ``test=stall``, long credit stalls with register-port table reads during traffic. Four-state simulation, passing on the RTL, the synthesized netlist and the final netlist of run 06.
   * - R7
     - Moderate
     - The platform's SRAM simulation models OR each write into the old word. A steering entry rewritten from slice 3 to slice 4 reads 7 (local), and a merged byte 0x00 over 0xFF stays 0xFF.
     - The project keeps its own models of the three macros, which write plainly and drive X on ``rd_out`` after a cycle without ``ce_in``. They are used in every RTL and netlist simulation and named to sign-off.
     - ``test=tables``, overwrites on both tables. ``test=queue_read``, queue-memory bytes overwritten from 1 to 0 and read back.
   * - R8
     - Serious
     - The workload run mixes idle, full-line and partial-line phases with no power window. The 2.4% limit is then judged at about 95% of the peak power, and a drop that passes can reach 3.15% at 1.25 times the peak.
     - The testbench prints the start and end of the peak phase, and the power and IR checks are windowed to it.
     - Sign-off power and IR on the window of ``test=workload``: run 06 counts activity from 1,606 to 2,389 ns of the 3,180 ns run, and both checks pass, with a drop of 1.83% on VDD and 1.56% on VSS against 2.4%. Run record of the peak power: runs/06_first_signoff.rst.
   * - R9
     - Serious
     - Partial lines alternating banks at one per cycle leave no free bank cycle, so a queue read waits as long as the host stream lasts.
     - Once a request has waited 8 cycles, C5 gives its bank to no host line until the read has had its access, which bounds the wait. The pipeline protocol model showed that a hold of one cycle alone can still starve the read, because a partial line's merged write may take that cycle. Throughput is measured without queue reads.
     - ``test=queue_read``, queue reads during the partial-line peak, asserting the bound. Message protocol model, which checks for starvation.
   * - R10
     - Moderate
     - Sign-off adds the stated SRAM power to each macro's own Liberty power, about 2.82 mW per macro at 1 GHz, so the SRAMs count about 63 mW instead of 35 mW.
     - Sign-off reads run-time copies of the three macro Liberty files with the power groups removed and the timing unchanged. The stated figure is then the whole SRAM power, marked as an estimate.
     - Sign-off power report, with macro power equal to the stated figures: run 06 reads the macro views without power groups and adds 4.0, 1.5 and 1.5 mW from the configuration.

A second reading of the plan, with the fixes above in place, gave the cases below.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Moderate
     - ``scan_en`` switches while ``core_clk`` runs. ``scan_en`` is constant in the SDC of every mode, so its change reaches the scan flip-flops and clock gates untimed, and a shift or capture edge can see it half switched.
     - None in the design. The test protocol settles it: ``core_clk`` is stopped low while ``scan_en`` changes and settles, and capture uses exactly two at-speed pulses.
     - Shift simulation, which applies that sequence.
   * - S2
     - Serious
     - A joint reset stops ``axi_clk``, so the AXI synchronizer and the AXI-domain registers see no edge during the reset and might never be reset.
     - The AXI domain is held in reset for at least 8 core cycles after ``axi_clk`` restarts, with the AXI ready and valid outputs low meanwhile.
     - ``test=joint_reset``. Four-state simulation.
   * - S3
     - Serious
     - After a core reset the counters restore full credits while a slice may still hold old lines, so a slice can receive more lines than it has room for.
     - Slices must discard unfinished lines and empty their buffers before ``eg_reset`` falls, and in func ``eg_reset`` lasts at least 16 core cycles (in ``test_mode`` it follows ``core_rst_n``).
     - ``test=core_reset``
   * - S4
     - Moderate
     - A 34-bit PASID context entry needs two 32-bit register writes. A lookup between them sees a mixed entry.
     - Bits 33:32 are staged by a write of ``PASID_HI``, which comes first. The write of ``PASID_LO`` commits all 34 bits in one table access.
     - ``test=tables``
   * - S5
     - Serious
     - Writes after power-up are steered by uninitialized table contents to arbitrary slices or into queue memory.
     - ``STEER_EN`` resets to 0. Every write is dropped and counted until software sets it.
     - ``test=core_reset`` and ``test=tables``, with the first write after the power-up reset dropped. ``test=axi_reset``, with the first write after an AXI reset alone dropped.

Readings of the full passes to GDS gave the cases below (F4 from the sign-off of run 09).

.. list-table:: Findings on the full passes
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - Moderate
     - The workload run asserts one beat accepted in every cycle of the peak phase, but nothing checks that the macros work in every cycle of the power window, on which the power and IR figures rest. A peak beat that writes one line of bank 0 alone leaves bank 1 idle for two cycles, and the rate check of the run does not see it.
     - A check bound to the three macro models samples every macro at each ``core_clk`` edge from ``peak_start_ns`` to ``peak_end_ns``. Every edge must find both banks and both tables with ``ce_in`` high and a known write enable and address, which is an access to the models. An idle bank or table is a testbench mismatch that names it and the cycle. Sign-off's testbench may not reach inside the design, so the check is built beside it from the testbench files.
     - ``make bench-window``: ``test=workload`` on the RTL passes, with 783 cycles from 1,606 to 2,389 ns, 10 macros and no idle cycle. ``make bench-idle-fails``: the same run with ``+peak_idle_bank=1`` fails with bank 1 idle at cycles 1,998 and 1,999 and no other mismatch. Both runs gave the same result on the final netlist of run 08, as flattened for sign-off's gate-level simulation. Sign-off's own testbench runs do not include the check.
   * - F2
     - Minor
     - Mutant 92 of the sign-off draw (``c4_valid`` stuck at 1 in the C5 load enable of ``tph_split``) survives. Its listing argued that it is not observable with ``scan_en`` low, but the only proof offered, sign-off's on the whole block, was undecided, so the argument was not machine-checked.
     - None in the design. A SymbiYosys miter of ``tph_split`` against a copy with the one change, made at build time, proves by k-induction that the outputs are equal in every cycle where the block reads them, with ``scan_en`` low. The readers outside the module are argued from the RTL. The mutant stays listed as a survivor, with the proof and the reason given in Specification, Verification.
     - ``make formal-mutant``: PASS at depth 2 in 166 s, base case and induction step on yices, two processes. ``make formal-mutant-fails``: the load enable stuck at 0 fails at step 4 and ``advance`` stuck at 1 in it at step 5, each with a counterexample trace.
   * - F3
     - Minor
     - The clean-checkout rebuild of run 07 stopped at global routing, so detailed routing, finishing and the GDS had not been rebuilt from committed files.
     - None in the design. ``make gds`` ran on a fresh clone with an empty build folder and an empty HOME.
     - Run 09: the clone of commit 5e03f61 rebuilt every stage in 8,839 s, with every database, the DEF and the netlist byte for byte equal to the build that sign-off read. The two GDS files differ only in the dates of their library and structure records. The whole sign-off was not repeated on the clean build.
   * - F4
     - Moderate
     - Sign-off's gate-level run of ``test=shift`` fails on the final netlist from some random starts. The test shifts 400 core cycles, 100 places of chains 794 and 795 long, so after the shift the merge registers of bank 1 hold what 100 places up their chain held, among them queue-read registers that no reset clears. The first capture pulse then writes the bank with those enables and addresses (row 10, which is line 21, from the failing start), and a later queue read of that line returns the written bytes. The synthesized netlist has no scan paths and passes. The specification promises SRAM contents through shift only, while the test expects them to survive the capture too.
     - Fixed in the RTL for run 11: each SRAM wrapper holds its macro enable low while the core domain is reset as well as in shift, and the test holds ``core_rst_n`` low through its capture pulses, so the bank is not written. The plan recorded with run 10, enables low whenever ``test_mode`` is high, failed the testbench's ``test=shift`` at RTL (20 mismatches on table reads), because the specification lets the block run with ``test_mode`` high and ``scan_en`` low under direct resets, and the test reads tables and queue memory in that state; it was not kept.
     - Sign-off ``gatesim``, ``final/test=shift,seed=9``: fails in runs 09 and 10, passes in run 11 on the final netlist of the fixed RTL (``nothing fails under the pending row``). Before the fix, a probe build of the flattened final netlist, with the same stimulus, found a bank write at the first capture edge from 8 of 13 starts, 3 of them to a line that the test holds, and with each macro enable gated in a patched copy of that netlist all 13 starts passed.

.. list-table:: Findings on the hand-off of release 1.0
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Moderate
     - Release 1.0 has no spare cells, so a logic change found after tape-out needs every mask.
     - 42 clusters of 16 fixed spare cells (672 cells, 77.77 um2) are placed after placement and before the clock tree, weighted to the control logic and kept out of the payload channels and the C5 match region (Specification, Spare cells). The metal-only ECO stage ``flow/eco_metal.tcl`` rewires them from a change file on the routed database, and ``signoff/tph_spare_trial.toml`` judges a change with the base layers frozen.
     - ``make check-final`` and ``make check-final-fails`` on the final layouts of runs 15 and 16; run 16's sign-off (SIGNOFF PASS) in runs/16_slew_split.rst, the trial edit in runs/15_spare_cells.rst and runs/16_slew_split.rst.
   * - G2
     - Moderate
     - The SDC views were read back only with SS and FF in one session, which gave hold -91.46 ps at SS and -183.91 ps at FF against sign-off's +12.7 and +4.1 ps.
     - None in the views. With both corners loaded, a generated clock (``axi_clk``, ``shift_clk0`` to ``shift_clk3``) takes its latency up to its gate from the worse corner for each check, with no common-path credit. ``make views-check`` now reads each mode's view one corner a session and holds its worst setup and hold to sign-off's own slack run within 2 ps. ``make views-check-fails`` adds a view without the AXI multicycle path, which must fail.
     - On the release 1.0 layout rebuilt from its commit, every one of the 12 figures came within 1.1 ps of sign-off's (the FF setup of ``tl_valid``, whose input delay refers to another register pin). Runs 15 and 16 repeat the reading on the layout with spares, every figure within 1.2 ps.
   * - G3
     - Minor
     - The multicycle paths from ``axi_reset_hold`` to the AXI handshake outputs rested on the assertion ``hold_on_axi_edge``, which fails in the first cycle of an all-ones start.
     - None in the design. ``make formal-axi-hold`` proves the property by k-induction on ``tph_clkgen`` from the second core edge after any start, and ``make formal-axi-hold-fails`` requires a counterexample from a flag that clears a core edge early. The precondition before the first reset is stated in Specification, Resets. The assertion's all-ones failure stays listed.
     - Both targets in CI and in ``make signoff``: the proof passes at a depth of four core cycles in about 1 s, the changed design fails at step 19.
   * - G4
     - Minor
     - Sign-off's DRC judged 88 of the die's 437 windows in the release run, and no other draw had been made.
     - None in the layout. Four further draws of the whole sign-off's drc (``--seed``) on the layout of run 15, and one further draw of mutants, whose three survivors got two new testbench checks and a proof.
     - runs/15_spare_cells.rst (DRC draws). Mutants with ``--seed 2``: 29 of 30 caught after the new checks in ``test=stall``, 20 of 20 in control logic. The one survivor is proved unobservable (``make formal-inflight-east``).

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - Moderate
     - The spares had never held state. The spare flip-flop's clock was tied low and the trial edit used two inverters, so no change that needs a register had been made in metal.
     - Release 1.2 builds ``CTRL.ST_INVALID_LOCAL`` on the spare flip-flop of cluster 17, its clock joined to the ``axi_clk`` leaf net of ``STEER_EN``, and its reset through its data input (Specification, Metal revision 1).
     - Run 18: equivalence with the changed RTL's netlist and with the RTL, ``frozen`` with 0 cells added, removed, resized and moved, slack in every mode with the flip-flop as a clock sink (arrival 310.9 ps at FF and 535.6 ps at SS, as its leaf neighbours), gate-level simulation of the changed testbench on the patched netlist. The first routed change left the ``ID`` bit unchanged, which ``equiv`` found (``s_axil_rdata[0]``), and was corrected.
   * - H2
     - Minor
     - Spare reach was not measured. All 42 clusters lie west of the queue memory, and nothing told an ECO planner how far each unit's registers are from a spare.
     - ``make spare-reach`` measures each unit's median and worst distance to a whole free cluster and to a free flip-flop, for all registers and for control registers. The table and the changes that need long wires are in the integration notes (Spare reach).
     - Run 18's layout; ``make spare-reach-fails`` requires a failure on a missing layout, a layout without spares, a short cluster, an unassigned register, an unparsed line and a stale pattern.
   * - H3
     - Minor
     - Hold at FF had 4.2 ps of margin in release 1.1, so a metal change beside the clock tree could spend it.
     - None in the layout. ``make release-timing`` times every net that the change touched, and every register of the ``axi_clk`` leaf net that it joined, on release 1.1's layout and on the changed one.
     - Run 18: the worst hold at FF stays +4.2 ps, on a path that the change does not touch. On the touched nets and sinks hold at FF lost at most 22.4 ps, at the held write data bit 1 (76.5 to 54.1 ps), because it now also feeds the new flip-flop, and the smallest touched figure is +5.6 ps at ``cnt_index[3]`` (+6.1 ps before).

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - Minor
     - No test showed when ``STEER_EN``, ``ST_INVALID_LOCAL`` and ``DEFAULT_DEST`` are sampled, because the testbench changes ``CTRL`` only while no write is in flight.
     - A directed bench of its own (``tests/sampling``) changes the three bits by AXI writes at offsets of -3 to +3 core cycles from the sample of writes in flight, and checks each write's destination, its counters and the queue memory against the bits at the samples of Specification, Pipeline: ``STEER_EN`` in C1, ``DEFAULT_DEST`` and ``ST_INVALID_LOCAL`` in C2. It takes the cycle in which a ``CTRL`` write reaches the core from the write's response edge.
     - ``make sampling-sim``: 448 writes (240 east, 142 local, 66 dropped) on the RTL and on the final netlist. ``make sampling-sim-fails``: a copy of the RTL that samples one core cycle late fails with 35 mismatches, each one a late sample. Not covered: writes that stall in C2, partial lines and resets during the changes.
   * - J2
     - Minor
     - The spares reached the east and middle of the die only over long wires (egress 137 um, splitter 108 um, queue reads 57 um, in-flight 50 um), since no cluster was placed in the payload channels or the match region.
     - The spare placement gives every control register a whole cluster within 32 um of its bin first, ranking channel, crowded-channel and match-region bins below the open core (Specification, Spare cells). ``make spare-reach`` fails where a unit's control registers lie over 40 um from a whole free cluster.
     - Run 21: 9 clusters placed for the 1,151 control registers, and every unit's control registers had a whole free cluster within 31.6 um. Run 22 (the rebuilt layout): within 30.8 um at worst (``tph_qread``), so ``make spare-reach`` passes at 40 um. On the release 1.2 layout it fails with control registers of four units beyond 40 um, as it must.
   * - J3
     - Minor
     - Hold at FF had 4.2 ps of margin in releases 1.1 and 1.2.
     - The hold bar is unchanged (hold at least 0 with 8 ps of uncertainty). The clock tree of release 2.0 has no buffers below the gates, which changes every hold path, so the margin is reported per mode and corner.
     - Run 22 (sign-off): hold at SS +13.1 ps, at TT +10.8 ps and at FF +4.2 ps, the same in ``func``, ``capture`` and ``shift``; the table is in runs/22_release_2_0_rebuild.rst. The post-route repair and the last-fix stage aim at 3 and 4 ps at FF in their own extraction. Run 21 had -1.9 ps at FF after a full reroute, which the repair no longer needs. The margin at FF stays as small as in releases 1.1 and 1.2.
   * - J4
     - Minor
     - Sign-off's DRC judges 88 of the die's 437 windows in a draw, and how many windows the draws covered together had not been counted.
     - ``make drc-windows`` places each window file of each draw on the die's grid by the centres of its small shapes, since the files do not name their windows, and counts the union. ``make drc-draws`` runs further draws, each in a folder of its own.
     - ``make drc-windows`` on one draw of the release 1.2 layout placed all 88 window files, each in one window; ``make drc-windows-fails`` requires a failure on a draw without window files and on a file spread over several windows. On run 21's draw the count failed on window85 (59% of its small shapes in its likeliest window, the rest in the margin round it). The count now places such a file by its extent, where one window lies at least 3 um nearer to all its shapes than the next; on run 21's draw the two readings agreed on 86 of 88 files, and window85 was placed 7 um clear. Run 22: On the release 2.0 layout of run 22 the whole run's draw and ``make drc-draws`` with seeds 11 to 18 judged 275 of 437 windows together (``make drc-windows DRC_SEEDS="11 12 13 14 15 16 17 18"`` placed every window file, six of them by their extent). Each draw had 0 violations, and 59,669 to 64,766 markers of the rules that stock blocks break, which the check counts apart (``drc_stock_markers``). The release run drew the same windows as the whole run. The later draws added only 8 to 18 new windows each, so the draws are not spread evenly over the die, and 162 windows have never been judged. Open.

.. list-table:: Findings on release 2.0
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - Major
     - After a joint reset in ``test_mode`` the core left reset with the pins while ``axi_clk`` had not yet risen, and took the AXI registers' old values. In the gate-level ``test=shift`` run of run 21 a counter clear left from scan shift cleared ``BEATS_ACCEPTED`` in the cycle that counted the first beat, from three of four starts. The RTL bench could not see it, because the RTL has no chains.
     - The core takes ``steer_en``, ``default_dest``, ``st_invalid_local``, the counter clears and the table request through the hold flag (Specification, Resets).
     - Run 22: ``gatesim`` 22 of 22 from all four starts. ``make reset-gate-sim`` sets up a pending clear and ``STEER_EN`` at a test-mode joint reset on the RTL, and ``make reset-gate-sim-fails`` shows the ungated copy losing one count. The ``STEER_EN`` case passes on the ungated copy too, since the steering stage samples the bit after the first ``axi_clk`` edge has reset it, and no test drives a stale table request.
   * - K2
     - Minor
     - The post-route slew split matched no load whose name holds brackets, with only a warning, so four of six nets stayed unsplit in run 21 and three scan-enable pins ended at 0.33 ns.
     - Each load pin is looked up alone and a missing one stops the stage. A last-fix stage adds a repeater half way to the far loads of a net near the limit, and mends clock pin slew and hold at FF (Specification, Repair after routing).
     - On run 21's database the stage cleared every slew violation and took hold at FF to +4.0 ps. Run 22: worst data slew 0.288 ns and clock pin slew 53.7 ps at sign-off.
   * - K3
     - Minor
     - The SDC views read worst setup 4.06 ps below sign-off at SS and 2.34 ps above it at FF in ``func`` and ``capture``, against the 2 ps of ``make views-check``, because the one view serves both corners with one reference register for the core port budgets.
     - The final SPEF holds the platform's via resistances and equals sign-off's extraction. With both corners loaded, the best of the 12,586 ``core_clk`` register pins lies 2.5 ps after the mean at SS and 2.6 ps before it at FF, so one reference register cannot bring both corners within 2 ps. Since release 3.0 the views are written per mode and corner (L1).
     - Closed by L1.

.. list-table:: Findings on the reading of release 2.0 for release 3.0
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - Minor
     - ``make views-check`` failed on the ``func`` and ``capture`` SDC views (4.06 ps at SS against 2 ps), so ``make signoff`` exited 2 on a layout that sign-off passed. One view per mode with one reference register cannot be right at both corners.
     - One SDC view per mode and corner (``tph_MODE_CORNER.sdc``), each written in a session with that corner alone and its own reference register, and read back at its corner (Integration notes, Hand-off views).
     - On release 2.0's layout all six readings came within 0.00 ps of sign-off's. ``make views-check-fails`` adds an FF view whose port budgets are 3 ps longer and requires that its setup line fail alone. That case fails only while the worst FF setup path of ``func`` runs through a port. Run 24: all six readings of release 3.0 within 0.01 ps of sign-off's, and the 3 ps view failed with -3.00 ps at FF. Run 25: a fresh clone's ``make signoff`` passed ``make views-check`` and ``make views-check-fails`` and exited 0.
   * - L2
     - Moderate
     - The sampling bench covered non-stalling full-line traffic only. The reset-gate bench's ``STEER_EN`` case could not fail on the ungated copy, and no case drove a stale table request.
     - The sampling bench changes ``CTRL`` while writes wait behind a credit stall, around partial lines of one and two lines, and through core, AXI and joint resets in traffic (733 writes). The reset-gate bench holds ``STEER_EN`` and a table request in the AXI registers into the first cycles after a joint reset.
     - ``make sampling-sim-fails`` requires four faulty copies to fail with their own mismatches (late sample 49, held sample 3, ``CTRL`` cleared by the core reset 46, ``STEER_EN`` kept through the AXI reset 30). ``make reset-gate-sim-fails`` requires six mismatches on the ungated copy, among them the held beat steered east and the stale table write. The held ``STEER_EN`` and the stale request are forced by the bench, because no reset sequence at the ports leaves them in the RTL. The new sampling cases ran on the RTL and, in run 24, on the final netlist.
   * - L3
     - Moderate
     - The post-route repair and the last-fix stage extracted without via resistance, so their slack read a few ps beside sign-off's.
     - Every post-route stage extracts with ``flow/extract.tcl``, as finishing does.
     - Run 24: the last stage read setup +8.4 ps and hold +4.0 ps, sign-off +8.4 ps at SS and +1.7 ps at FF. The largest difference is 0.0 ps in setup and 2.3 ps in hold. The last stage reads hold with SS and FF loaded in one session, and the finishing stage's reading at FF alone equals sign-off's.
   * - L4
     - Minor
     - Nine DRC draws of release 2.0 judged 275 of 437 windows together, and the later draws added 8 to 18 windows each.
     - ``make drc-draws-until`` draws from a first seed until five draws in a row add no window, several at once and counted in seed order, using again a passed draw of the same GDS. It writes a map of the windows never judged and what they hold. The count places a window file by its extent within sign-off's 0.6 um margin first, and by the centres of its small shapes only where the extent is unclear: by centres, a file beside a macro in the draw of seed 102 fell into another file's window.
     - Open. Runs 26 and 27: seeds 101 to 119 on release 3.1's GDS, each with 0 violations. With the whole run, seeds 101 to 115 judged 297 of 437 windows, and seeds 107 to 115 added 8, 3, 12, 4, 7, 5, 8, 3 and 3. The loop's count failed on the same file of seed 116 as on release 3.0 (window87, 9.84 um from two windows by its extent), so seed 116 is not counted. Counted by hand without it, seeds 117 to 119 added 4, 4 and 2, for 307 of 437 (runs/27_release_3_1_clone.rst, runs/27_drc_draws.txt). Run 25: seeds 101 to 113 on release 3.0's GDS, each with 0 violations. Together with the whole run they judged 292 of 437 windows. The last five draws added 16, 4, 6, 4 and 6, so five draws in a row without a new window are not reached. Of the 145 windows never judged, 94 hold no cell origin (over the SRAMs, or fill alone). The other 51 hold 2.6% of the placed instances, 26 of them in the three southern rows (runs/25_release_3_0_clone.rst, runs/25_drc_draws.txt). Seeds 114 and 115 brought the count to 300. Seeds 116 and 117 passed with 0 violations but are not counted, because the count fails on a file of seed 116 that lies 9.84 um from two windows by its extent. ``make drc-windows-fails`` requires failures on a draw without window files, a file spread over windows, a cache entry that does not fit its draw, a DEF without placed cells, and the loop without the whole run.
