Queue-read store enable, and a variant of the port-register sizing
==================================================================

Run 12 rebuilt the block from synthesis at commit dee9d5b, from a fresh clone with an empty build folder and an empty HOME (``make gds``). It carried the fixes that run 11's readings called for (runs/11_reset_gated_srams.rst): the queue-read store entries take the bank data whenever it arrives at their slot, so their clock-gate enables no longer depend on ``qr_rsp_ready``; the fanout limit at placement is taken out; and the global-route hold repair may insert up to 4% of the instances. Run 13 branched from run 12's placed database to try a change in the port-register sizing, and was not kept. The threshold-swap stage of run 12 was then run again with one change (commit 7b5861e), and the whole sign-off followed.

Stages
------

.. list-table:: Run 12 at each stage (func; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 56,369 cells, 54.68% of the core (``place_area.txt``)
   * - Clock tree
     - setup +4.8 ps, hold +6.8 ps, hold buffers 3.46% of the cell area (``cts_summary.txt``); port registers -38.4 to +34.2 ps from the mean after the edits (``cts_port_skew.txt``)
   * - Global route
     - setup -67.6 ps before repair and +2.4 ps after; hold -32.9 ps (188 endpoints) before and -2.1 ps (3, scan inputs of ``u_split.c4_data``) after. The hold repair reached its margin with 1,175 insertions, under the cap (``5_1_grt.log``)
   * - Detailed route
     - 0 router markers after 19 iterations, 40 min 1 s at 12 threads beside run 13's global route
   * - Threshold swaps, first round (extracted)
     - setup -35.3 ps (6) before and +11.6 ps (0) after 101 cells to SLVT; hold -3.1 ps (3) before and +4.1 ps after 12 cells to RVT; three pins left over the slew limit (``5_eco_func.txt``)

The three slew misses were on one net: ``gen_bank[0].u_merge.stage_data[111]``, an ``SDFHx1`` in LVT, drove ``_71263_/B`` (0.342 ns against 0.32 ns at SS) and the scan input of ``gen_bank[1].u_merge.stage_data[126]``, a register by the other queue bank. The slew step of the stage left flip-flops out. It now swaps them too, with the same hold test (commit 7b5861e), and the stage was run again from the routed database: the flip-flop went to SLVT, no pin was left over the limit, and setup (+11.6 ps) and hold (+4.1 ps) were as before (``5_eco_func.txt``).

Run 13: port-register sizing judged on all port registers
---------------------------------------------------------

On run 12's tree the port-register repair sized two scan group gates to ``ICGx3``, since that brought the latest register below each gate earlier. That moved a quarter of the port registers 28 to 37 ps earlier, the mean fell 23 ps, and the egress data registers under other gates ended at +34.2 ps against the aim of 30 ps. Run 11's egress registers had moved 11 ps later between the tree and sign-off, so the same drift would leave about 45 ps of the 50 ps window.

Run 13 (commit c530f7b) kept a size only where it brought the latest port register nearer the mean of all of them, in two passes, and ran from run 12's placed database. Its tree ended at -39.2 to +26.8 ps, with setup +12.6 ps and hold +6.7 ps. Its global-route hold repair then reached the 4% cap (``[ERROR RSZ-0060] Max buffer count reached`` after 2,757 insertions), and left setup at -21.4 ps at ``u_inflight.match_a[31]`` and hold at -7.1 ps, against run 12's +2.4 ps and -2.1 ps. Run 13 went on to its final layout, beside run 12. After its threshold swaps setup was +6.4 ps and hold -10.7 ps at one endpoint, with four pins over the slew limit (``5_eco_func.txt``). An OpenROAD reading of each final layout with the functional constraints at SS, late-derated, counting the port registers as the tree's repair finds them, gave:

.. list-table:: Port registers on the final layouts, OpenROAD reading at SS (ps from the mean, late-derated)
   :header-rows: 1

   * - Run
     - Mean
     - Earliest
     - Latest
     - Over 50 ps
     - Sign-off
   * - 11
     - 471.8
     - -44.5
     - +75.1
     - 214
     - 57.5 ps, 115 over
   * - 12
     - 449.3
     - -39.4
     - +44.9
     - 0
     - see below
   * - 13
     - 464.3
     - -28.9
     - +52.5
     - 47
     - not run

This reading counts more registers than sign-off and reads later figures, so it ranks the layouts and does not stand for sign-off. Run 13's sizing gained 7.4 ps at the tree and lost it in routing, and cost hold buffers. The chain went on from run 12, and commit b628f3f restores its sizing.

Sign-off
--------

After the second round of threshold swaps, ``make views`` and ``make views-update`` renewed the small views, and ``make signoff SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record`` ran in the same clone (47 min). The whole run ended ``SIGNOFF PASS tph: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`` with an empty ``signoff/pending`` (``lock`` had no lock folder to compare beside that clone), and every own check passed and every bad input failed.

.. list-table:: Run 12 sign-off (build/signoff/whole of that clone)
   :header-rows: 1

   * - Item
     - Run 11
     - Run 12
   * - Setup at SS
     - -11.7 ps, 14 endpoints
     - +11.6 ps in every mode (+281.4 ps in shift at TT)
   * - Hold
     - -0.9 ps at FF, one endpoint
     - +4.1 ps at FF, +10.6 ps at TT, +12.7 ps at SS
   * - Port registers from the mean (SS)
     - 57.5 ps, 115 over
     - 40.1 ps (``eg_data[156]``), 0 of 2,486 over
   * - Clock-pin slew (TT)
     - met
     - 44.1 ps against 60 ps
   * - Slew and capacitance
     - met
     - met; worst data pin 0.316 ns against 0.32 ns at SS
   * - Gate-level simulation
     - 22 of 22 runs and the pending row
     - 22 of 22 runs
   * - Power (TT, workload window), IR
     - 80.90 mW
     - 81.21 mW; VDD 1.74%, VSS 1.65% against 2.4%
   * - Hold buffers, SLVT, utilization (``make check-final``)
     - 5.31%, 1.02%, 58.41%
     - 7.21% (7,013 cells), 0.95%, 58.35%
   * - IR, own script: 1.25 times the peak, shift
     - 2.47% / 2.44%, 0.82% / 0.78%
     - 2.41% / 2.49% (149.0 mW), 0.77% / 0.90% (23.6 mW)
   * - Shift simulation, all sixteen chains
     - passes, 969 s
     - passes, 940 s; both bad inputs fail

The figures of this run are in ``runs/signoff.csv``, written by ``--record``. The release run (``signoff run signoff/tph.toml --release``) on this layout is recorded in runs/14_release.rst.
