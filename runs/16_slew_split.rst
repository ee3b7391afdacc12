Slew split after routing: the layout of release 1.1
====================================================

Run 16 started from run 15's swapped routed database (``5_eco_shift.odb``, the same placement, clock tree and routing as run 15). It replaced the last session of the post-route stage (commit 2886034, ``flow/eco.tcl``). Where run 15 ran ``repair_design`` alone on the nets over the slew limit, run 16 splits by place the nets that are over the limit or within 30 ps of it. Whole sign-off then ended ``SIGNOFF PASS tph: 29 passed``, with ``signoff/pending`` empty.

The split
---------

Run 15's miss was one 19-load net of the C4 line address (``net5612``). Its driver, ``place5612`` (``BUFx6f`` SLVT), stands east of the monitor keep-out, at 77.3, 106.5 um. Its loads lie in three places: eight south-west of the keep-out, three west of it and eight north of it, up to 60 um away. ``repair_design`` had put one ``BUFx12f`` beside the driver, which left the same long, resistive wire to the far loads, and they read 0.432 ns.

The new session reads the stage's own extraction at SS with the limit lowered by 30 ps. It found 101 pins on 14 nets (10 pins over the limit itself). Clock and ``dont_touch`` nets are left out, and none was among the 14. A net with four loads or more has its loads grouped by k-means on their places, with the fewest groups whose loads all lie within 20 um (Manhattan) of the group's centre. Each group gets an SLVT ``BUFx4f`` at the load nearest its centre. ``repair_design -slew_margin 10`` then takes the nets with fewer loads. Excerpt of ``build/tph/reports/5_eco_repair.txt`` (load lists shortened):

.. code-block:: text

   slew violators before 10
   pins within 30 ps of the limit or over 101, on 14 nets
   net net5612: 19 loads in 4 groups, driver at 77.33 106.52
     eco_split_9 at 66.47 163.49: _51163_/A2 _51095_/B _51057_/B _49164_/B
     eco_split_10 at 51.03 91.39: _51374_/B _50853_/B _50847_/B _50687_/B _50683_/A2 _50201_/B _50197_/A2
     eco_split_11 at 62.80 137.84: _52698_/A1 _51869_/B _51258_/B _49902_/B _48091_/B
     eco_split_12 at 49.25 120.02: _51717_/B _51716_/B1 _50433_/B
   net net3812: 76 loads in 2 groups, driver at 65.77 141.62
   net net5967: 107 loads in 2 groups, driver at 152.33 198.04
   net net9429: 37 loads in 7 groups, driver at 107.14 94.91
   nets of moved cells routed again 60
   router_markers 0
   slew violators after 0 (extracted at ss)

- Split: 7 nets, 21 buffers. ``net9429`` is the test-enable net to 37 clock-gate test inputs. Three nets of four or five loads each had one load 47 to 59 um from the driver. Six nets of one to three loads, and one of 14 loads in one group, went to ``repair_design``, which inserted 7 buffers in 7 nets (``RSZ-0038``).
- Detailed routing of the touched nets took 7 min 9 s at 12 threads, with 0 markers. In the same session, after the database was written, an extraction found no pin over the limit at SS.
- The session was first run by hand on a copy of its inputs (the committed script, ``DESIGN_DIR`` pointing at the copy, 12 threads, as ``make eco`` runs it). Its database was then put in ``build/tph`` and the stage's checksum file written, and ``make gds`` went on from finishing. A fresh clone rebuilds every stage with ``make`` (below).

.. list-table:: Run 16 at each stage (func; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement to detailed route
     - run 15's databases (runs/15_spare_cells.rst)
   * - Post-route swaps
     - as run 15: setup -48.0 ps (37) before, +11.0 ps after 263 cells to SLVT; 15 clock cells to SLVT for port skew; hold +4.15 ps at FF in the stage's two-corner reading (``5_eco_func.txt``)
   * - Slew split
     - 14 nets within 30 ps of the limit or over it; 21 split buffers and 7 from ``repair_design``; 0 markers; 0 pins over after extraction
   * - Final layout
     - 66,417 standard cells (run 15: 66,405); utilization 58.29%; hold buffers 6.20% (6,013 cells); SLVT 1.18% (783 cells); 16 chains of 794 and 795, 3,177 flops a group; 42 spare clusters whole (``check_final.txt``)

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` at commit 327f81a (views renewed on this layout) ran the whole sign-off and every own check, three at a time, in about 35 minutes, beside a fresh clone's build. It ended ``SIGNOFF PASS tph: 29 passed; not applicable: frozen, antenna, levels, faults, record`` (``record`` is not judged in a run that renews ``runs/signoff.csv``). Every own check passed and every bad input failed. The shift simulation passed through all 16 chains of the final netlist in 480 s.

.. list-table:: Margins (sign-off unless marked own)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Run 15
     - Run 16
   * - Setup, SS, every mode
     - +11.6 ps
     - +19.9 ps
     - +22.5 ps (``c4_line_b[34]`` to ``u_inflight.match_b[25]``)
   * - Setup in shift, TT
     - +281.4 ps
     -
     - +281.2 ps
   * - Hold, FF
     - +4.1 ps
     - +0.9 ps
     - +4.2 ps (``u_split.gen_coarse[0].choice[51]`` to ``u_split.c4_data[19]``); shift +4.3 ps
   * - Hold, TT and SS
     - +10.6 and +12.7 ps
     -
     - +10.9 and +11.6 ps
   * - Worst data slew, SS
     - 0.316 ns
     - 0.432 ns (over)
     - 0.288 ns (``output8560/A``); 0.291 ns at FF
   * - Clock slew, TT
     - 44.1 ps
     -
     - 46.8 ps against 60 ps
   * - Port registers from the mean, SS
     - 40.1 ps
     - 42.3 ps
     - 42.3 ps (0 of 2,486 over 50 ps)
   * - Power at TT, workload window
     - 81.21 mW
     - 81.12 mW
     - 81.13 mW
   * - Sign-off IR, VDD and VSS
     - 1.74% and 1.65%
     - 1.72% and 1.64%
     - 1.72% and 1.64%
   * - IR at 1.25 times the peak (own)
     - 2.41% and 2.49%
     - 2.40% and 2.51%
     - 2.40% and 2.51% against 3%
   * - IR in shift (own)
     - 0.77% and 0.90%
     - 0.78% and 0.91%
     - 0.78% and 0.91% against 3%
   * - Hold buffers (own)
     - 7.21%
     - 6.20%
     - 6.20%

The worst hold path at FF in run 15, ``c5_line_b[38]`` to the scan input of ``c4_line_a[34]``, was on one of the split nets (``eco_split_4`` now drives that scan input), and that input is no longer the worst at FF. The hand-off SDC views, read one corner a session (``make views-check``), gave every worst setup and hold within 1.2 ps of sign-off's: setup +22.52 ps at SS in every mode, hold +11.63 ps at SS and +3.80 ps against +4.18 ps at FF, and FF setup 211.37 ps against 212.55 ps in func and capture.

Sign-off's drc judged its own draw of 88 windows, with no marker.

Trial metal-only edit on this layout
------------------------------------

``make spare-trial`` made the trial edit of run 15 on run 16's final database: spare inverters ``spare_17_inv0`` and ``spare_17_inv1`` in series ahead of the data pin of ``u_counters.clear_pending[1]`` (``eco/trial_inverters.tcl``). It touched 3 cells and 4 nets, and detailed routing of the touched nets took 572 s at 12 threads, with 0 markers (``build/tph_trial/reports/eco_summary.txt``). This time the trial's configuration ran whole rather than with ``--only``.

- ``make spare-trial-signoff`` ended ``SIGNOFF FAIL tph_spare_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults``. ``record`` failed because ``runs/signoff.csv`` had no row for the trial configuration.
- ``signoff run signoff/tph_spare_trial.toml -j 4 --record`` then ended ``SIGNOFF PASS tph_spare_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, and wrote the trial's rows into ``runs/signoff.csv``.
- Frozen passed 3 of 3 (base layers, pins and outline unchanged), with cells_added, cells_removed, cells_resized and cells_moved all 0 and nets_rerouted 4. The trial's setup, hold and power equal run 16's (+22.5 ps, +4.2 ps, 81.13 mW).
- The trial is not released.
