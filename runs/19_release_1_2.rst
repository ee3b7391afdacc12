Release 1.2: a new user's build, and the release run
=====================================================

Run 19 is the release build of release 1.2. It rebuilt the block as a new user would, from a fresh clone of commit e813fa3 with an empty build folder and an empty HOME, with the README's one command, ``make signoff SIGNOFF_JOBS=12``: release 1.1's layout from release 1.1's sources, the metal change, the netlist of the changed RTL, the views, the whole sign-off run and every own check. The release run (``signoff run signoff/tph.toml --release``) ran on run 18's build.

A fresh clone
-------------

The clone ran in a shell started with ``env -i`` and only ``PATH`` (the system folders), ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and ``TERM`` set. Run 18's ``make signoff`` (6 sign-off jobs), the release run and a local CI run went on beside it for most of its time.

.. list-table:: Run 19, fresh clone of e813fa3, ``make signoff SIGNOFF_JOBS=12``
   :header-rows: 1

   * - Part
     - Result
   * - Base layout (release 1.1's)
     - 1 h 15 min, from 04:13 to about 05:28. ``make base-sources-check`` passed (21 sources equal release 1.1's). ``1_synth.v`` to ``5_route.odb`` are the same files as in the build of run 18 byte for byte, and so are ``6_final.def`` and the final netlist, whose SHA-256 ``e7b4a132...`` is that of release 1.1's ``tph.v``
   * - Metal change, finishing and GDS
     - 10 min: 445 s of detailed routing for the touched nets, 0 router markers. ``6_final.def`` and ``6_final.v`` equal run 18's byte for byte; ``5_eco.odb`` differs as a file, which was not examined further
   * - Netlist of the changed RTL
     - The same ``1_synth.v`` as run 18's
   * - Views, whole sign-off run and own checks
     - 25 min, from 05:38 to 06:03; the whole command took 1 h 50 min (6,601 s)
   * - Sign-off
     - ``SIGNOFF PASS tph: 30 passed; not applicable: lock, antenna, levels, faults``. ``frozen`` recorded 0 cells added, removed, resized and moved and 38 nets rerouted against the clone's own release 1.1 database, ``equiv`` and ``rtl`` passed 6 of 6, ``gatesim`` 22 of 22, and ``record`` 20 of 20 against the ``runs/signoff.csv`` that the clone held. Every figure equalled run 18's: setup +22.6 ps, hold +4.2 ps, power 81.14 mW. ``lock`` had no lock folder to compare beside the clone
   * - Own checks
     - Every own check passed and every bad input failed (``make signoff`` exit 0). The shift simulation took 574 s; ``make check-final`` counted 653 spare cells free and 19 in use. The seven small views and the netlist equal run 18's byte for byte (``SHA256SUMS``); the GDS and the SPEF differ, as they carry the time of their writing

Release run
-----------

``signoff run signoff/tph.toml --release -j 10`` ran in the checkout of commit d940685 on run 18's build, from 04:58 to 05:18. It ended ``SIGNOFF PASS tph: 31 passed; not applicable: antenna, levels, faults``, with ``lock`` 2 of 2, ``rebuilt`` 7 of 7, ``frozen`` 3 of 3 (0 cells added, removed, resized and moved, 38 nets rerouted) and ``record`` 20 of 20 (runs/release_1.2_signoff.txt, the console output).

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit d7a22ec, in ``env -i`` with an empty HOME, ended ``ci: 20 passed, 0 failed`` in 1,070 s, beside this run's sign-off. The same run on a clean clone of commit df1f0be, with the machine otherwise idle, ended ``ci: 20 passed, 0 failed`` in 715 s.
