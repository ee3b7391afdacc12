Release 1.0: a new user's build, and the release run
===================================================

Run 14 is the release build. It rebuilt the block as a new user would, from a fresh clone of commit f3ea993 with an empty build folder and an empty HOME, with the README's one command, ``make signoff SIGNOFF_JOBS=12``: synthesis to GDS, the views, the whole sign-off run and every own check. It found one fault in the views, which is fixed (below), and the release run (``signoff run signoff/tph.toml --release``) then passed on the layout.

A fresh clone
-------------

The clone ran in a shell started with ``env -i`` and only ``PATH`` (the system folders), ``HOME`` (an empty folder), ``FLOW_HOME`` and ``PYTHON_EXE`` set. For its first 37 minutes the release run on run 12's build (below) ran beside it at 12 threads.

.. list-table:: Run 14, fresh clone of f3ea993, ``make signoff SIGNOFF_JOBS=12``
   :header-rows: 1

   * - Part
     - Result
   * - Synthesis to GDS
     - 2 h 29 min (global route 50 min, detailed route 37 min at 12 threads)
   * - Views, whole sign-off run and own checks
     - 53 min; the whole command took 3 h 22 min
   * - Layout against run 12
     - The same file, byte for byte, at every stage from synthesis to routing (``1_synth.v`` to ``5_route.odb``), and the same ``6_final.def`` and netlist ``6_final.v``. ``6_final.gds`` differs only in the GDS time stamps (every ``BGNLIB`` and ``BGNSTR`` record; with them zeroed the two files have the same SHA-256), and ``6_final.spef`` only in its ``*DATE`` line
   * - Sign-off
     - ``SIGNOFF FAIL tph (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults``. Every figure equalled run 12's: setup +11.6 ps, hold +4.1 ps, power 81.21 mW, and the ``record`` check passed (20 of 20 within 2% of ``runs/signoff.csv``). ``lock`` had no lock folder to compare beside the clone
   * - Own checks
     - Every own check passed and every bad input failed; the IR maps gave the figures of run 12 (2.409% and 2.486% at 1.25 times the peak, 0.770% and 0.897% in shift)

The views fault
---------------

``rebuilt`` failed on the three SDC views (``views/tph_func.sdc``, ``tph_capture.sdc`` and ``tph_shift.sdc``): run 14 wrote them with the SRAM derate lines in another order than run 12. ``write_sdc`` lists the derates of library cells in an order that changes from one session to the next, and lists each of them once for each loaded corner. The views are written with both corners loaded, so each SRAM derate stood twice, in a different order in each build. No other line differed.

Commit a732a21 sorts that run of lines in ``flow/views.tcl`` and keeps each line once; it stops with an error unless the written SDC holds exactly one run of library-cell derates. Commit 5ba6202 renews the three SDC views (``make views-update``). ``make views`` then ran on both builds, in 11 min each: the small views of run 12's and run 14's builds were equal, byte for byte (``SHA256SUMS``), and so were the netlists; GDS and SPEF differed only in their time stamps as above. In run 14's build, ``signoff run signoff/tph.toml --only rebuilt`` passed 7 of 7, and ``make views-check views-check-fails`` passed with both bad views failing (7 min 55 s).

Release run
-----------

``signoff run signoff/tph.toml --release -j 12 --out build/signoff/release`` ran twice in the main checkout, on run 12's build, with the lock folder present:

.. list-table:: Release runs on the layout of run 12
   :header-rows: 1

   * - Commit
     - Verdict
     - Time
   * - f3ea993 (before the views fix)
     - ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults``; ``lock`` 2 of 2, ``rebuilt`` 7 of 7, ``record`` 20 of 20
     - 36 min 32 s
   * - 5ba6202 (the views renewed)
     - ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults``; ``lock`` 2 of 2, ``rebuilt`` 7 of 7, ``record`` 20 of 20
     - 38 min 54 s

``runs/release_1.0_signoff.txt`` holds the console output of the release run at 5ba6202. The first release run passed because its build's views were the ones committed; the fault showed only in a second build, which is why the release rests on the run at 5ba6202. The layout, and with it every figure of the README's targets table, is run 12's (commit dee9d5b with the threshold-swap stage of 7b5861e); run 14 shows that the release commit rebuilds it.

Large views
-----------

``make views`` writes these into ``build/tph/views`` with their checksums in ``SHA256SUMS``. The figures below are from run 12's build, which the release run judged. A rebuild gives the same netlist; its GDS and SPEF differ in their time stamps only, so their checksums differ from build to build (run 14's: GDS ``e991c5d5...``, SPEF ``5f01c850...``).

.. list-table:: Large views of release 1.0 (run 12's build)
   :header-rows: 1

   * - View
     - SHA-256
   * - ``tph.gds``
     - ``6a5d82b82776cdfe0d53578d8bec919b8f06012e9e6cff82a3d835972803ed75``
   * - ``tph.v``
     - ``88e1566c6e5b5bea1e176f3f301e34888e78beab966727f6fd7cc6efe4d2e07d``
   * - ``tph.spef``
     - ``166c0b32165f67b063035904889f6f6620239453a1d84cd275a768d7490baaf9``

Not done
--------

- After the views fix no whole ``make signoff`` ran again from a fresh clone; run 14's build was brought up to the fix with ``make views`` and the ``rebuilt`` check alone.
- ``make views-check`` reads each SDC with SS and FF in one session, as the SDC is written, and compares its figures with those of the layout's constraints in the same session. Those slack figures are not sign-off's (hold reads -91.46 ps at SS and -183.91 ps at FF there, against +12.7 ps and +4.1 ps in sign-off), and no reading of the SDC views one corner at a time has been compared with sign-off.
