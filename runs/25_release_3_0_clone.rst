Release 3.0: a new user's build, and further DRC draws
======================================================

Run 25 has two parts. First, it rebuilt release 3.0 as a new user would: from a fresh clone of commit 72cf8e6, with an empty build folder, an empty HOME and the README's one command, ``make signoff SIGNOFF_JOBS=12``. Second, beside that build, it drew sign-off's DRC with further seeds on run 24's GDS, as design review L4 asks.

The clone ran in a shell started with ``env -i``. Only ``PATH`` (the system folders), ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and ``TERM`` were set. The clone lay beside the lock folder, so ``lock`` could compare.

Commits after 72cf8e6 change only the DRC draw loop (``make drc-draws-until``, ``flow/drc_windows.py``), documents and run records. No stage of the build reads them.

Fresh clone of 72cf8e6
----------------------

.. list-table:: Run 25, fresh clone of 72cf8e6, ``make signoff SIGNOFF_JOBS=12``
   :header-rows: 1

   * - Part
     - Result
   * - Synthesis to GDS
     - 3 h 19 min, from 02:18 to 05:37, with the DRC draws below on 9 of the 15 cores.
   * - Netlists and layout
     - ``1_synth.v``, the floorplan, placement, tree, global-route and routed databases, and ``6_final.def`` and the final netlist (``tph.v``, SHA-256 ``358fbc82...``) all equal run 24's byte for byte.
   * - SPEF and GDS
     - The SPEF equals run 24's except for its ``*DATE`` line. The GDS differs from run 24's only in the time stamps of its library and 174 structure headers (``BGNLIB``, ``BGNSTR``), compared record by record; the other 10,052,012 records are equal.
   * - Views, whole sign-off run and own checks
     - 1 h 16 min; the whole command took 4 h 34 min, from 02:18 to 06:53.
   * - Sign-off
     - ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults``.
   * - ``make signoff`` exit status
     - 0.
   * - Timing
     - Every figure equal to run 24's. Setup: +8.4 ps at SS in func and capture, +104.8 ps in shift. Hold: +1.7 ps at FF, +11.4 ps at TT, +16.8 ps at SS, and +4.0 ps in shift at FF.
   * - Power, IR and slew
     - ``cell_power_mw`` 42.265 mW (82.28 mW in all). IR drop 1.89%. Clock pins 51.2 ps.
   * - Sign-off checks
     - ``rebuilt`` 10 of 10: the committed small views equal the clone's. ``gatesim`` 22 of 22, ``equiv`` 6 of 6, ``record`` 21 of 21, ``lock`` 3 of 3.
   * - Own checks
     - Every own check passed, and every bad input failed:

       - ``make check-final``: 16 of 16.
       - ``make spare-reach``: no unit's control registers beyond 40 um of a whole free cluster, with a report equal to run 24's.
       - ``make ir-peak`` and ``make ir-shift``: passed, with reports equal to run 24's.
       - ``make views-check``: all six SDC readings and the block passed.
       - ``make views-check-fails``: the four bad views failed.
       - Also passed: ``make shift-sim``, ``xcheck-sim``, the sampling and reset-gate simulations, the three proofs, ``path-groups`` and ``drc-windows``.

This is the first time ``make signoff`` has run from start to end on release 3.0 under the per-corner views of design review L1. It exited 0.

Further DRC draws (design review L4)
------------------------------------

The draws were made on run 24's GDS, whose DEF and records other than the time stamps equal the clone's. Each draw judges 88 of the die's 437 windows of about 10 um. Sign-off picks those windows favouring the ones with more signal wires.

Two loops ran:

- **First loop** (commit b30d318): seeds 101 on, three at a time with three cores each. Its count stopped on seed 102, which placed two window files in one window. One of those files lies beside a macro, and 59% of its small shapes lie in the window east of its own. From a658121, ``flow/drc_windows.py`` places a file by its extent first. Sign-off cuts every shape that touches the window grown by 0.6 um, so the extent bounds the window. The file's small shapes decide only where the extent is unclear. On the whole run and seeds 101 to 103, the extent overruled the centres on three files, each 0.60 um from its shapes. Of the 143 files placed by centres, 142 agree with the nearest window by extent. The one that does not lies over a macro at the die's east edge, where the extent does not decide.
- **Second loop**, ``make drc-draws-until DRC_FIRST_SEED=101 DRC_DRAW_PARALLEL=3 DRC_DRAW_JOBS=3 DRC_MAX_DRAWS=100 DRC_UNTIL_MINUTES=130``: it used seeds 101 to 104 again, since they were drawn on the same GDS, and drew 105 to 113. Each draw took 37 to 44 minutes.

Every draw's ``drc`` check passed with 0 violations. The loop stopped at its time budget with exit 1, after 13 draws. No draw came without a new window, against five in a row.

.. list-table:: Windows judged, in seed order after the whole run's 88 (runs/25_drc_draws.txt)
   :header-rows: 1

   * - Seeds
     - New windows, each in turn
     - Judged together
   * - 101 to 104
     - 57, 32, 25, 20
     - 222 of 437
   * - 105 to 109
     - 12, 8, 11, 3, 16
     - 272
   * - 110 to 113
     - 4, 6, 4, 6
     - 292

145 windows were never judged:

- 94 hold no cell origin, so they lie over the SRAMs or hold fill alone. They form the columns of the queue memory banks in the east and the table macros.
- The other 51 hold 1,633 of the 63,505 placed instances (2.6%), at most 112 in one window, against 451 in the fullest. 26 of them lie in the three southern rows (y below 29.4 um), 14 in the southern row alone, and 11 in the five northern rows.

The map is in runs/25_drc_draws.txt.

Since seed 109 the draws have added 3 to 16 windows each. Sign-off seldom draws windows with few wires, so five draws in a row without a new window are still far off. The loop takes up again where it stopped, because a passed draw of the same GDS is used again. L4 stays open.

A third loop drew seeds 114 to 117, four at a time (``DRC_DRAW_PARALLEL=4``, 38 and 39 minutes each). Each of the four draws passed ``drc`` with 0 violations. Seeds 114 and 115 added 5 and 3 windows, so 300 of 437 windows are judged. The count then failed on seed 116: one of its files (window87, 58% of its small shapes in the likeliest window) lies 9.84 um from two windows by its extent, so the count cannot place it. Seeds 116 and 117 are therefore not counted. This is a listed miss of the count, not of the layout. The map in runs/25_drc_draws.txt is the one of seeds 101 to 113.

