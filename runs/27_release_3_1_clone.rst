Release 3.1: a new user's build, new directed checks, and further DRC draws
==========================================================================

Run 27 rebuilt release 3.1 as a new user would, added a proof and three directed checks, and drew sign-off's DRC with further seeds on run 26's GDS (design review L4).

The clone ran in a shell started with ``env -i``. Only ``PATH`` (the system folders), ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and ``TERM`` were set. It lay beside the lock folder, so ``lock`` could compare. Commits after 55b9309 change documents, own checks and their make files, and ``.gitignore``. No stage of the build reads them.

Fresh clone of 55b9309
----------------------

.. list-table:: Run 27, fresh clone of 55b9309, ``make signoff SIGNOFF_JOBS=12``
   :header-rows: 1

   * - Part
     - Result
   * - Synthesis to GDS
     - 1 h 35 min, from 22:06 to 23:41, with one DRC draw beside it on 3 of the 15 cores. Synthesis took 38 s.
   * - Netlists and layout
     - ``1_synth.v``, the floorplan, placement, tree, global-route and routed databases, ``6_final.def`` and the final netlist (``tph.v``, SHA-256 ``eff31ca2...``) all equal run 26's byte for byte. ``6_final.odb`` differs as a file; the DEF and netlist written from it are equal.
   * - SPEF and GDS
     - The SPEF equals run 26's except for its ``*DATE`` line. The GDS has the same 9,866,737 records as run 26's, and only 169 differ, all of them time stamps (``BGNLIB``, ``BGNSTR``).
   * - Views, whole sign-off run and own checks
     - 31 min; the whole command took 2 h 6 min, from 22:06:43 to 00:12:41.
   * - Sign-off
     - ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``rebuilt`` among the passes, so the committed small views equal the clone's.
   * - Figures
     - All 122 figures of the whole run's report equal run 26's except the RTL simulation time: setup +8.6 ps at SS, hold +3.9 ps at FF, ``cell_power_mw`` 41.374 mW (81.35 mW in all), IR drop 1.92%, clock pins 50.7 ps, port skew 80.2 ps.
   * - ``make signoff`` exit status
     - 0. Every own check passed and every bad input failed. Their reports equal run 26's except for run times and the DRC window count, which in run 26's folder has since counted the further draws below.
   * - ``make ir-maps``
     - Drew the four maps (peak 2.658% and 2.453%, shift 1.035% and 0.984%). This is the first ``make signoff`` from start to end since the maps' rounding was mended.

New checks
----------

The clone was then brought to commit 1e12a12 and ran the new checks against its own layout, in 1 min 17 s together:

.. code-block:: text

   make formal-counters           successful proof by k-induction (mutant 8 of the default draw)
   make formal-counters-fails     counterexample on equal_rd_value at step 3
   make reset-gate-sim            RESET_GATE PASS (Interface, Resets response required at every point)
   make reset-gate-sim-fails      6, 22, 6 and 8 mismatches on the four faulty copies
   make reset-gate-sim-layout     RESET_GATE PASS: table accesses through a core reset in capture and func, at the ports only
   make reset-gate-sim-layout-fails   45 mismatches with the table error flag tied clear
   make handshake-sim             HANDSHAKE PASS: ingress 64 beats taken of 119 on the port, 46 offered with tl_ready low;
                                  queue read 27 requests accepted, 37 offered with qr_req_ready low;
                                  clock stop of 1000 core periods in func
   make handshake-sim-fails       18, 33, 32, 24 and 2 mismatches on the five faulty copies

The reset-gate bench now derives the response that Interface, Resets requires from each access's measured table cycle, which ends 3 core cycles after the handshake. Both the RTL and the final netlist answer:

.. code-block:: text

   table reset: ST_ENTRY writes in capture, Interface requires SLVERR at -2 to +3, OKAY at +4 to +10, table cycle at handshake+3
   table reset: ST_ENTRY writes in func, core_rst_n low from handshake-2 to +10: SLVERR at -2 to +0, OKAY at +1 to +10
   table reset: ST_ENTRY writes in func, Interface requires SLVERR at -2 to +0, either at +1, OKAY at +2 to +10, table cycle at handshake+3

Before this change the bench accepted SLVERR with 0 for a read at any point, so release 3.0's error flag failed on its writes alone (12 mismatches). It now fails on the reads at the same points too (22). The new copy that finishes an access through a reset in its table cycle answers OKAY with correct data, which only the required response shows. The gate-level run is logic only: no delays and the cell models of the shift simulation.

Not checked: a reset in the cycle before the table cycle on its own, the early response that it brings, and the clock-stop case against a faulty copy of its own (Specification, Verification).

Further DRC draws (design review L4)
------------------------------------

The draws were made on run 26's GDS, whose records other than the time stamps equal the clone's. A first loop, ``make drc-draws-until DRC_FIRST_SEED=101 DRC_DRAW_PARALLEL=1 DRC_DRAW_JOBS=3``, used seeds 101 to 106 of run 26 again and drew 107 to 114 beside the clone's build, 16 to 20 minutes each. It was stopped during seed 115 once the build had finished, and a second loop with four draws at once (``DRC_DRAW_PARALLEL=4``, ``DRC_UNTIL_MINUTES=100``) drew seeds 115 to 119. Every draw's ``drc`` check passed with 0 violations.

The second loop's count then failed on seed 116, as on release 3.0 in run 25, on the file of the same name and with the same tie::

   FAIL  build/signoff/drc_seed116/drc/window87.gds does not fall clearly in one window (55% in the likeliest, and by extent 9.84 um against 9.84 um)

The file's cell shapes lie at x = 164.5 um, y = 219.0 um in the north-east, but it also holds power straps and long wires that cross the die, so neither its extent nor its small shapes decide the window. The loop ends on a failed count, so it stopped there with exit 1. ``flow/drc_windows.py`` was then run by hand on the whole run and seeds 101 to 115 and 117 to 119, leaving seed 116 out. That count passed, and its map is runs/27_drc_draws.txt.

.. list-table:: Windows judged, in seed order after the whole run's 88
   :header-rows: 1

   * - Seeds
     - New windows, each in turn
     - Judged together
   * - 101 to 106 (run 26)
     - 56, 30, 28, 18, 16, 8
     - 244 of 437
   * - 107 to 115
     - 8, 3, 12, 4, 7, 5, 8, 3, 3
     - 297
   * - 117 to 119, counted by hand without 116
     - 4, 4, 2
     - 307

Of the 130 windows never judged, 86 hold no cell origin (over the SRAMs, or fill alone). The other 44 hold 1,176 of the 63,223 placed instances (1.9%), at most 103 in one window against 497 in the fullest. The draws still add 2 to 8 windows each, so five draws in a row without a new window are far off, and L4 stays open. Seed 116 passed ``drc`` with 0 violations but is not counted.
