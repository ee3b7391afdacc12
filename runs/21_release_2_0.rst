Run 21: first layout of release 2.0
===================================

The release 2.0 candidate was built at commit 55f8100 from its RTL with the three changes of Specification, Power plan of release 2.0. Each stage ran by ``make``. The post-route repair is recorded below because it needed three changes during the run, each now part of ``flow/eco.tcl`` and ``mk/eco.mk``.

Power
-----

Sign-off's power check alone (``signoff run signoff/tph.toml --only power``) read 74.041 mW at TT on the peak window, against 81.137 mW for release 1.2 (run 20). ``make power-breakdown`` on that table:

.. code-block:: text

   figures power_mw 74.041, internal_power_mw 19.919, switching_power_mw 19.068, leakage_power_mw 0.054,
           clock_power_mw 7.373, sequential_power_mw 13.703, combinational_power_mw 16.579, macro_power_mw 36.386
   standard cells 37.655 mW

.. list-table:: Standard-cell power, release 1.2 (run 20) and the release 2.0 candidate (run 21), mW
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 2.0
     - Change
   * - Flip-flops
     - 14.96
     - 13.70
     - -1.26
   * - Clock tree and gates
     - 11.19
     - 7.37
     - -3.82
   * - Payload datapath
     - 10.24
     - 8.50
     - -1.74
   * - Control
     - 7.66
     - 7.34
     - -0.32
   * - Hold buffers
     - 0.72
     - 0.74
     - +0.02
   * - Standard cells (``cell_power_mw``)
     - 44.78
     - 37.66
     - -7.12 (-15.9%)

By unit the largest changes are ``tph_qread`` (2.57 to 0.93 mW: its datapath 1.48 to 0.00 and its flip-flops 0.64 to 0.05, the held read data), ``tph_split`` (12.78 to 11.00, mostly its clock cells, 3.21 to 1.55), ``tph_counters`` (1.42 to 0.66, the counter gates), ``tph_steer`` (2.78 to 2.32), ``tph_hdr_decode`` (2.36 to 1.88), ``tph_ingress`` (3.43 to 2.96) and ``tph_merge`` (6.12 to 5.55). ``tph_inflight`` is nearly unchanged (9.48 to 9.33), since its compare logic (6.83 mW) works in every cycle. The table is ``runs/21_power_breakdown.tsv``. The goal of at most 41.5 mW is met with 3.8 mW to spare, and the whole sign-off run below read the same figure.

Clock tree
----------

The tree has 1,465 clock cells against 3,196, and no buffer below a functional gate. At the end of the tree stage setup stood at +6.2 ps and hold at +15.0 ps, with 2,455 hold buffers (2.73% of the cell area; release 1.2 had +4.8 ps, +6.8 ps and 3,230). The tree's port-register balancing took out 19 leaf buffers above late egress gate copies and left the port registers from -30.4 to +52.7 ps round their mean in OpenROAD's reading with placement wires. Global routing had no overflow (wire length 797.6 mm in the router's estimate, 823.2 mm for release 1.2), and its repair ended at setup +1.9 ps and hold +3.8 ps, stopped by the repair's buffer limit (RSZ-0060).

Post-route repair
-----------------

* The threshold swaps left hold at -10.9 ps at 177 endpoints (the C3 to C4 rotator of ``tph_split``, with both corners loaded) and the latest port register at +51.4 ps after 11 clock cells to SLVT, functional gate copies among them. The repair now adds hold buffers inside its incremental route (``repair_timing -hold``, margin 3 ps, 2% buffer limit), which read +3.0 ps with no endpoint short.
* Its detailed route stopped twice on ``DRT-1231`` at ``u_split.c4_data[305]/SI``, with and without the new buffers. The log, which names the pin, could not be read from the session, so the repair removed every signal wire and routed again from the guides.
* That route ended with 52 markers (21 end-of-line keep-out, 13 shorts, 8 spacing and others). A clean-up route on the written database (``ECO_STEP=clean``) left 0.

In this run the clean-up ran by hand as its own session on the database that the repair had written, and the stamp of the stage was then renewed so that ``make`` went on to finishing. A fresh build runs the same two sessions in one ``make`` recipe, which was not tried here.

Own checks on the layout
------------------------

* ``make check-final``: 16 of 16. SLVT 0.57% (356 of 62,881 standard cells), hold buffers 5.74% of the cell area (5,340 cells, 544.9 of 9,496.2 um2), groups of 3,178, 3,177, 3,177 and 3,177 flip-flops, chains of 794 and 795, 12,709 scan flip-flops all in chains (the ``ST_INVALID_LOCAL`` flip-flop among them), 42 whole spare clusters, utilization 57.22%.
* ``make spare-reach``: every unit's control registers have a whole free cluster within 31.6 um at worst (``tph_qread``), so the check passes at 40 um. Registers in general still lie up to 107.6 um from a cluster in ``tph_egress`` and 99.0 um in ``tph_qread``, which are payload registers in the channels.
* The LEF of the new layout equals the committed one byte for byte. The Liberty models, SDC views and scan chains were renewed (``make views-update``).

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` at commit 55f8100 (the views renewed, ``signoff/pending`` empty) ended::

   SIGNOFF FAIL tph (not signed off): 25 passed; failed: gatesim, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

``goals`` passed with ``cell_power_mw`` = 37.655 mW, and so did ``power``, ``ir`` (1.60%), ``drc``, ``lvs``, ``routing``, ``equiv`` (6 of 6), ``rtl``, ``rebuilt`` (7 of 7, the LEF unchanged), ``bench``, ``coverage``, ``mutants`` and ``crossings``. What failed:

.. code-block:: text

   fail hold/func/FF: -0.00188 ns (at least 0), u_split.gen_coarse[13].choice[121]$_DFF_P_/QN to u_split.c4_data[185]$_DFF_P_/D; 2 of 27378 endpoints miss
   fail slew/func/TT: 61.511 ps (at most 60), gen_bank[0].u_merge.stage_data[209]$_DFF_P_/CLK; 7 of 12711 pins over
   fail slew/func/SS: 3 pins over; worst gen_bank[1].u_merge.u_stage_gate.u_icg_group3_part3/SE 0.3304 ns (at most 0.32)
   fail final/test=shift,seed=9: BENCH MISMATCH at cycle 3265: counter BEATS_ACCEPTED is 200, expected 201

.. list-table:: Slack by mode and corner, sign-off, run 21 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0006
     - +0.1240
     - +0.1833
     - +0.0089
     - +0.0103
     - -0.0019
   * - capture
     - +0.0006
     - +0.1240
     - +0.1833
     - +0.0089
     - +0.0103
     - -0.0019
   * - shift
     - +0.0027
     - +0.2892
     - +0.4385
     - +0.0191
     - +0.0103
     - +0.0044

The two hold misses are rotator endpoints that the post-route hold buffers were meant to cover, read with both corners loaded at +3.0 ps. The clock slew miss is at one merge gate copy whose flip-flops the full reroute spread further than the tree's estimate. The slew miss at the three ``SE`` pins was on a net that the slew split was meant to buffer but did not: the split matched no load whose name holds brackets, which run 22 found (runs/22_release_2_0_rebuild.rst). All four are listed in ``signoff/pending`` with these figures. The gate-level miss is one count in ``test=shift`` on the final netlist from three of the four starts (all ones, ``seed1`` and ``seed2``; ``seed3`` passed), while the RTL runs and the formal comparison of the netlists pass; its cause was not found in this run, and run 22 records it.

The port registers lie within 85.3 ps of the mean in sign-off's ``port_skew_ns`` figure, which the ``clocks`` check passed. Setup at SS is +0.6 ps, against +22.6 ps for release 1.2.

Own checks after the run: ``make ir-peak`` read 2.23% on VDD and 2.27% on VSS at 1.25 times the assumed peak, and ``make ir-shift`` 0.70% and 0.66%, both against 3% (maps in runs/ir). ``make drc-windows`` failed on the whole run's draw, because window85 falls in no single window by its criterion (59% of the file's small shapes in the likeliest window). ``make drc-windows-fails`` passed.

Not run: a repair of these misses, the fresh-clone rebuild, further DRC draws (only the whole run's draw exists) and the release run.
