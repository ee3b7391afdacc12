Spare cells, and the layout that carries them
=============================================

Run 15 rebuilt the block from synthesis with the spare-cell stage between placement and the clock tree (commits 9e83b0f to bca5bdf). Synthesis and placement are those of release 1.0. The stage placed 42 clusters of 16 fixed cells, 672 cells in all (``build/tph/reports/spares.txt``, picture in ``runs/spares.png``). Whole sign-off then ended ``SIGNOFF FAIL tph (not signed off): 28 passed; failed: electrical``, with one net over the slew limit. Release 1.1 is therefore not named, and the miss stands in ``signoff/pending``.

First pass and its faults
-------------------------

The first layout with spares (run 15a, commit b5f9c89) failed sign-off's parasitics, electrical and clocks checks.

- Parasitics: ``42 of 67002 loaded nets have no or partial parasitics``, every one a spare tie net. Each net was named like its tie cell (``spare_00_tielo``), so OpenSTA read the net's SPEF nodes as pins of the cell (``pin spare_00_tielo:74 not found``). The same name clash stopped Icarus on the final netlist (``'spare_39_tielo' has already been declared``). The nets are now ``spare_NN_tie``.
- Clocks: ``port_skew/func/SS/core_clk: 0.063898 ns (at most 0.05)``, 46 egress data registers late. The tree's repair had left them at +34.1 ps, as in release 1.0. The global route of ``delaynet_69_core_clk`` took 100.3 um where release 1.0's took 71.8 um, between the same cells, and the branch below it arrived 24 ps later.
- Electrical: ``slew/func/SS: 10 pins over; worst _51057_/B 0.3724 ns``, nine of them on one 19-load net of the C4 line address that detours round the monitor keep-out. Release 1.0 had the same driver, loads and wire length, and read 0.235 ns there. The routed wire was more resistive (215 ps of wire delay to the far loads).

Fixes in run 15
---------------

- The post-route stage (``flow/eco.tcl``) swaps the clock buffers above the latest port register to SLVT, one at a time, as long as no port register falls further before the mean. 15 cells moved the latest register from +71.8 to +34.9 ps in an OpenROAD reading, and setup rose from +11.0 to +20.4 ps (``5_eco_func.txt``). Sign-off's port skew is then 42.3 ps against 50 ps.
- A step after the swaps buffers the nets still over the slew limit and routes them again, with the fill taken out and put back. ``repair_design`` found 13 violations and inserted 12 buffers in 13 nets (``5_eco_repair.log``). On the C4 line net it put one ``BUFx12f`` beside the driver for all 19 loads, and the net was routed 203 um long. The far loads then read 0.432 ns, worse than before. This is the open miss. The fix is to split the net's loads by side of the keep-out, with a buffer at the centre of each group.

.. list-table:: Run 15 at each stage (func; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 56,369 cells, 54.68% of the core, the same database as release 1.0 (``place_area.txt``)
   * - Spare cells
     - 42 clusters, 672 cells, 77.77 um2; 322 candidate bins; farthest cell 3.48 um from its bin; clusters 8 to 27 um apart (``spares.txt``)
   * - Clock tree
     - setup +4.8 ps, hold +6.8 ps, hold buffers 3.43% of the cell area, the same as release 1.0 (``cts_summary.txt``)
   * - Global route
     - setup -122.0 ps before repair and +6.3 ps after; hold -2.0 ps (3) after; overflow 0 (``5_1_grt_timing.txt``)
   * - Detailed route
     - 0 router markers, 11 min 55 s at 12 threads
   * - Post-route swaps and repair
     - setup -48.0 ps (37) before and +20.4 ps after; hold +4.1 ps after 70 cells to RVT; 15 clock cells to SLVT for port skew; 12 slew buffers, 19 nets of moved cells routed again, 0 markers
   * - Final layout
     - 66,405 standard cells; utilization 58.29% (release 1.0: 58.35%); hold buffers 6.20%; SLVT 1.16% (``check_final.txt``)

Sign-off and own checks
-----------------------

``make signoff-whole SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` at commit 26455fb ran beside the trial edit and the DRC draws below, in 34 minutes, and renewed ``runs/signoff.csv``. Every own check of ``make signoff`` passed in the same build (``make -k -j 2`` of the steps, then ``make ir-maps``), every bad input failed, and the shift simulation passed through all 16 chains of the final netlist.

.. list-table:: Margins against release 1.0 (sign-off unless marked own)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Run 15
   * - Setup, SS
     - +11.6 ps
     - +19.9 ps (``c4_line_b[34]`` to ``u_inflight.match_b[25]``)
   * - Hold, FF
     - +4.1 ps
     - +0.9 ps (``c5_line_b[38]`` to the scan input of ``c4_line_a[34]``)
   * - Hold buffers (own)
     - 7.21%
     - 6.20%
   * - Worst data slew, SS
     - 0.316 ns
     - 0.432 ns, over the 0.32 ns limit (above)
   * - Port registers from the mean, SS
     - 40.1 ps
     - 42.3 ps
   * - IR at 1.25 times the peak (own), VDD and VSS
     - 2.41% and 2.49%
     - 2.40% and 2.51%
   * - IR in shift (own)
     - 0.77% and 0.90%
     - 0.78% and 0.91%
   * - Sign-off IR and power
     - 1.74%, 1.65%, 81.21 mW
     - 1.72%, 1.64%, 81.12 mW

Hold at FF lost 3.2 ps. The worst hold path is the scan input of ``c4_line_a[34]``, in the C5 match region, whose clock branch the post-route swaps did not touch. The hold swaps of the stage stop at their target of +4 ps in an OpenROAD reading that loads both corners, and sign-off reads one corner a session.

The hand-off SDC views, read one corner a session (``make views-check``), gave every worst setup and hold within 1.2 ps of sign-off's: setup +19.94 ps at SS in every mode, hold +11.62 ps at SS and +0.93 ps at FF, and FF setup 211.38 ps against 212.56 ps in func and capture.

Trial metal-only edit
---------------------

``make spare-trial`` put spare inverters ``spare_17_inv0`` and ``spare_17_inv1`` in series ahead of the data pin of ``u_counters.clear_pending[1]`` (``eco/trial_inverters.tcl``). It touched 3 cells and 4 nets (``_16725_``, ``eco_trial_inverted``, ``eco_trial_restored`` and ``spare_17_tie``), and detailed routing of the touched nets took 1,008 s at 12 threads beside the sign-off run, with 0 markers (``build/tph_trial/reports/eco_summary.txt``). On run 15a's layout the same edit took 583 s. ``signoff run signoff/tph_spare_trial.toml --only frozen,equiv,rtl,routing,drc,lvs,slack`` passed all seven checks (``SIGNOFF PARTIAL tph_spare_trial (not signed off): 7 passed``, since the other checks were left out). Frozen found no change in the base layers, the pins or the outline, with cells_added, cells_removed, cells_resized and cells_moved all 0 and nets_rerouted 4. Slack passed 54 of 54 items, and drc passed on its own draw of 88 windows. The trial is not released.

DRC draws
---------

Sign-off's drc judged 88 of the die's 437 windows in the whole run. Four further draws (``--only drc --seed 11`` to ``14``, each with its own ``--out``) judged 88 windows each on run 15's GDS and passed with no marker. Each draw writes its windows as files (``drc/window*.gds``) whose top cell keeps the whole die as its box, so the windows' places were not read from them, and the number of different windows that the five draws judged together was not counted. Run 15a's whole run had also passed drc on its own draw.

Not done
--------

- The slew miss above, so the layout is not signed off and release 1.1 is not named.
- A new user's ``make signoff`` from a clean checkout of the layout with spares was started at commit d4a9f69 and stopped once run 15a failed sign-off; it was not repeated on run 15.
- The release run with ``--release``.
