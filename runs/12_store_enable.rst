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

Run 13 (commit c530f7b) kept a size only where it brought the latest port register nearer the mean of all of them, in two passes, and ran from run 12's placed database. Its tree ended at -39.2 to +26.8 ps, with setup +12.6 ps and hold +6.7 ps. Its global-route hold repair then reached the 4% cap (``[ERROR RSZ-0060] Max buffer count reached`` after 2,757 insertions), and left setup at -21.4 ps at ``u_inflight.match_a[31]`` and hold at -7.1 ps, against run 12's +2.4 ps and -2.1 ps. Run 12 read 449.3 ps of mean and at most +44.9 ps (late-derated, no register over 50 ps) in an OpenROAD reading of its final layout with the functional constraints at SS, where run 11's final layout read +75.1 ps and sign-off 57.5 ps. The chain went on from run 12, and commit b628f3f restores its sizing.
