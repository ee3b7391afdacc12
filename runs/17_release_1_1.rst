Release 1.1: a new user's build, and the release run
=====================================================

Run 17 is the release build of release 1.1. It rebuilt the block as a new user would, from a fresh clone of commit 327f81a with an empty build folder and an empty HOME, with the README's one command, ``make signoff SIGNOFF_JOBS=12``: synthesis to GDS, the views, the whole sign-off run and every own check. The release run (``signoff run signoff/tph.toml --release``) then ran on run 16's build.

A fresh clone
-------------

The clone ran in a shell started with ``env -i`` and only ``PATH`` (the system folders), ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and ``TERM`` set. Run 16's ``make signoff`` (6 sign-off jobs), then the trial edit and its sign-off ran beside it for most of its time.

.. list-table:: Run 17, fresh clone of 327f81a, ``make signoff SIGNOFF_JOBS=12``
   :header-rows: 1

   * - Part
     - Result
   * - Synthesis to GDS
     - 1 h 15 min, from 22:46 to 00:01 (global route 20 min, detailed route 18 min at 12 threads, post-route stage 13 min)
   * - Views, whole sign-off run and own checks
     - 27 min; the whole command took 1 h 42 min
   * - Layout against run 16
     - The same files, byte for byte, from synthesis to routing (``1_synth.v`` to ``5_route.odb``), and the same ``6_final.def`` and netlist ``6_final.v``. ``6_final.gds`` differs only in the GDS time stamps (with every ``BGNLIB`` and ``BGNSTR`` date zeroed, both files have the SHA-256 ``184d1dbf...``), and ``6_final.spef`` only in its ``*DATE`` line. The databases of the post-route stage and of finishing (``5_eco_func.odb`` to ``6_final.odb``) differ as files: ``5_eco_func.odb`` in 202 bytes near its start, which were not examined further. The DEF and the netlist written from the final database are the same
   * - Views
     - The seven small views and the netlist equal run 16's, byte for byte (``SHA256SUMS``); sign-off's ``rebuilt`` passed 7 of 7
   * - Sign-off
     - ``SIGNOFF PASS tph: 29 passed; not applicable: lock, frozen, antenna, levels, faults``. Every figure equalled run 16's: setup +22.5 ps, hold +4.2 ps, power 81.13 mW, and ``record`` passed 20 of 20 against the ``runs/signoff.csv`` of run 15, which the clone held. ``lock`` had no lock folder to compare beside the clone
   * - Own checks
     - Every own check passed and every bad input failed (``make signoff`` exit 0)

Release run
-----------

``signoff run signoff/tph.toml --release -j 10`` ran in the checkout of commit 3cf97a8 on run 16's build, in 15 min 42 s. It ended ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``lock`` 2 of 2, ``rebuilt`` 7 of 7 and ``record`` 20 of 20 (runs/release_1.1_signoff.txt, the console output). The trial's recording run (runs/16_slew_split.rst) went on beside it the whole time, and wrote the trial's rows into ``runs/signoff.csv`` a minute and a half after the release run had ended. The rows of ``tph`` are as the release run read them.

DRC draws
---------

Four further draws of sign-off's drc (``signoff run signoff/tph.toml --only drc --seed 11`` to ``14``, each with its own ``--out``) ran on run 16's GDS, three jobs each, side by side. Each judged 88 windows, ran 258 rules and passed with no marker, in 839 to 981 s. Sign-off's own draw had passed in runs 16 and 17 and in the release run. The window files do not carry their places, so the number of different windows that the draws covered together was not counted.

Large views
-----------

``make views`` writes the views into ``build/tph/views`` with their checksums in ``SHA256SUMS``. The figures below are from run 16's build, which the release run judged. A rebuild gives the same netlist; its GDS and SPEF differ in their time stamps only, so their checksums differ from build to build (run 17's: GDS ``8507a4bc...``, SPEF ``ce46ce5c...``).

.. list-table:: Large views of release 1.1 (run 16's build)
   :header-rows: 1

   * - View
     - SHA-256
   * - ``tph.gds``
     - ``273c514a51df4a5c84373a97e4a536cfdf583c64399f534335601a2a96ec69d5``
   * - ``tph.v``
     - ``e7b4a132c73e2467e5622fa09e91d818d8af37fc5f073e6350aa9a55e219b97e``
   * - ``tph.spef``
     - ``c6101ce4309e97ca3db5f9d25176843a0c79c50236b97b41f6fd56b4334ce6f1``
