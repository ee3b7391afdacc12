SRAM enables in reset, fanout limit and narrower hold margins
=============================================================

This run rebuilt the block from synthesis at commit 3fb9d32, from a fresh clone with an empty build folder and an empty HOME, with ``make signoff SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record``. It carried three changes against run 10: the RTL fix of Design review F4, a fanout limit at placement, and narrower hold margins at the tree and on the global routes. It missed setup, and run 12 followed from its readings.

Changes
-------

- **SRAM enables (Design review F4).** Each SRAM wrapper now holds its macro enable low while the core domain is reset, as well as in shift. The gate-level shift test holds ``core_rst_n`` low through its capture pulses, so scan state in the merge registers cannot write a queue bank there, and a core reset keeps queue memory and tables in every cycle, as Interface, Resets specifies. The fix planned in run 10, the enables held low whenever ``test_mode`` is high, was tried first and failed ``make bench`` at RTL: ``test=shift,seed=9`` gave 20 mismatches (``BENCH MISMATCH at cycle 1741: AXI read of 418 gave 609a599a, expected 6ab31688``), because the specification lets the block run with ``test_mode`` high and ``scan_en`` low under direct resets, and the test reads the tables in that state. That version was not committed.
- **Fanout limit.** ``set_max_fanout 40`` before the placement repair, against run 10's slew miss on a 54-load buffer net.
- **Hold margins.** Inputs count 5 ps early instead of 15 ps at the tree and on the global routes, and the global-route hold margin is 12 ps instead of 15 ps, since run 10's margins took hold buffers to 8.45% of the cell area.

``make bench`` passed 14 of 14, ``make mutants`` 30 of 30 and 19 of 20 with the known survivor 92, and ``make coverage`` 3 of 3 on this RTL.

Stages
------

.. list-table:: Run 11 at each stage (func, SS for setup; FF for hold where stated)
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 57,593 cells, 54.77% of the core; the fanout repair found 204 nets over 40 loads and inserted 789 buffers (``3_place.log``)
   * - Clock tree
     - setup -32.9 ps (21 endpoints), hold +8.5 ps, hold buffers 3.95% of the cell area (``cts_summary.txt``); port registers -38.5 to +46.6 ps from the mean after the edits
   * - Global route
     - setup -43.9 ps before repair and -20.0 ps after; hold -18.1 ps (181 endpoints) before and -4.7 ps (10) after. The hold repair stopped at its cap: ``[ERROR RSZ-0060] Max buffer count reached`` after 1,423 insertions, with 4,225 endpoints inside the margin (``5_1_grt.log``)
   * - Detailed route
     - 0 router markers, 30 min 54 s at 12 threads
   * - Threshold swaps (extracted)
     - setup -39.8 ps (22) before, -12.2 ps (17) after 74 cells to SLVT; hold -13.1 ps (72) before, -0.9 ps (1) after 200 cells to RVT (``5_eco_func.txt``)
   * - Final layout
     - 66,625 cells, hold buffers 5.31% of the cell area (5,171 cells), utilization 58.41% (``final_area.txt``)

Sign-off
--------

``make signoff`` in the fresh clone took 2 h 28 min from the first step: synthesis to GDS in 1 h 37 min (detailed routing 30 min 54 s), then the whole sign-off run, the views and every own check in 51 min. The whole run (``build/signoff/whole`` of that clone) ended ``SIGNOFF FAIL tph (not signed off): 23 passed; failed: gatesim, slack, clocks, electrical, rebuilt``.

.. list-table:: Run 11 sign-off against run 10
   :header-rows: 1

   * - Item
     - Run 10
     - Run 11
   * - Gate-level ``test=shift,seed=9``, final netlist
     - fails (Design review F4)
     - passes: ``nothing fails under the pending row``
   * - Slew
     - 53 pins over at 0.46 ns against 0.32 ns
     - met: ``nothing fails under the pending row``
   * - Setup at SS, func and capture
     - +4.8 ps
     - -11.7 ps, 14 endpoints, ``qr_rsp_ready`` to ``u_qread.gen_store[1].u_entry_gate.u_icg_part8/ENA``
   * - Hold at FF
     - +5.0 ps
     - -0.9 ps at one endpoint, ``u_steer.spare[422]/QN`` to ``u_split.spare[161]/SI``, in every mode
   * - Port registers from the mean (SS)
     - 35.6 ps, 0 over
     - 57.5 ps, 115 of 2,485 over, led by ``eg_data[461]``
   * - Hold buffers (``make check-final``)
     - 8.45%
     - 5.31% (5,171 cells); SLVT 1.02%, utilization 58.41%
   * - Power, IR (sign-off)
     - 81.50 mW, 1.74% / 1.56%
     - 80.90 mW; ``ir`` passes
   * - IR at 1.25 times the peak, in shift (own script)
     - 2.43% / 2.70%, 0.87% / 0.85%
     - 2.47% / 2.44%, 0.82% / 0.78%

``rebuilt`` failed on the six views that the new layout changes, as it must until they are renewed. DRC, LVS, routing, equivalence, crossings, RTL, mutants, coverage, power and IR passed, and so did every own check and bad input: the shift simulation through all sixteen chains (969 s), the four-state simulation, the views' read-back, the window check and the mutant 92 proof.

Setup misses read on the final layout
-------------------------------------

The final layout was read in OpenROAD at SS with its extracted parasitics and the functional constraints.

- Sixteen of the seventeen endpoints were enables of the clock gates of the queue-read store (``u_qread.gen_store[1].u_entry_gate.u_icg_part8/ENA`` at -11.7 ps). The path starts at the ``qr_rsp_ready`` input, 450 ps after the mean arrival of the port registers (491 ps at the tree), and passes eight cells and a 40 ps wire buffer to a gate clocked at 298 ps, since each gate copy drives a ``BUFx12`` and a subtree of its own. The same endpoint read +10.8 ps at the tree in run 10, whose gate clock came 27 ps later and whose reference 14 ps earlier. The enable was ``store_push & (write_ptr == i)``, and ``store_push`` depends on ``qr_rsp_ready``.
- ``c5_data[343]/D`` at -10.0 ps: its path from ``u_split.c4_fine[0]`` passed two buffers of the fanout repair, ``BUFx2`` cells with 26 and 40 loads at 153 and 187 ps of slew, and two ``AO21x1`` at over 190 ps of slew, into a register clocked 163 ps before the launching one.

What followed (run 12)
----------------------

- The store entries now take the bank data whenever it arrives at their slot (``data_valid & (write_ptr == i)``). A line that goes straight to the output register leaves the store empty, so its slot holds nothing, and admission keeps a slot free for every line that arrives. The gate enable no longer depends on ``qr_rsp_ready``. ``make bench`` passed 14 of 14 on it.
- The fanout limit is taken out, since its ``BUFx2`` drivers cost more than the one net it was meant for.
- The global-route hold repair may insert up to 4% of the instances instead of 2%.
- The egress registers under ``u_egress.u_line_gate`` copies came out late again. On run 12's tree the gate sizing made two scan group gates ``ICGx3``, which moved a quarter of the port registers 28 to 37 ps earlier, so the mean fell 23 ps and the egress registers ended at +34.2 ps against the aim of 30 ps. The sizing now keeps a size only where it brings the latest port register nearer the mean of them all (run 13, on run 12's placement).
