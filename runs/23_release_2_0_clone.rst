Release 2.0: a new user's build
===============================

Run 23 rebuilt release 2.0 as a new user would, from a fresh clone of commit 828fcb2 with an empty build folder and an empty HOME, with the README's one command, ``make signoff SIGNOFF_JOBS=12``. The clone ran in a shell started with ``env -i`` and only ``PATH`` (the system folders), ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and ``TERM`` set. The release run, four DRC draws and a local CI run went on beside it for part of its time. Commits after 828fcb2 change only documents and run records.

.. list-table:: Run 23, fresh clone of 828fcb2, ``make signoff SIGNOFF_JOBS=12``
   :header-rows: 1

   * - Part
     - Result
   * - Synthesis to GDS
     - 1 h 35 min, from 15:58 to 17:32. ``1_synth.v``, ``6_final.def`` and the final netlist (``tph.v``, SHA-256 ``d27bf1e7...``) equal run 22's byte for byte; the SPEF equals it but for its ``*DATE`` line, and the GDS differs in its time stamps
   * - Views, whole sign-off run and own checks
     - 31 min; the whole command took 2 h 6 min (7,577 s)
   * - Sign-off
     - ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults``, with every figure equal to run 22's: setup +13.0 ps at SS, hold +4.2 ps at FF, ``cell_power_mw`` 38.384 mW, IR drop 1.75%. ``gatesim`` passed 22 of 22, ``equiv`` 6 of 6 and ``record`` 21 of 21. ``lock`` passed, as the clone lay beside the lock folder
   * - Own checks
     - Every own check passed and every bad input failed, except ``make views-check``, which failed on the four SDC readings of ``func`` and ``capture`` exactly as in run 22 (Design review K3). ``make signoff`` therefore ended with exit 2. ``make check-final`` 16 of 16, ``make spare-reach`` within 30.8 um, ``make ir-peak`` 2.49% and 2.37%, ``make ir-shift`` 1.16% and 1.05%, ``make shift-sim`` 16 of 16 chains. The seven small views equal the committed ones (``rebuilt`` 7 of 7)
