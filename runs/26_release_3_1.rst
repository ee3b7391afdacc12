Release 3.1: the table response through a core reset, and the keep-out on the die's third
=========================================================================================

Run 26 built release 3.1 from the RTL with ``make gds`` into an empty build folder, then ran ``make views-update`` and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``. It carries two mends of release 3.0.

- ``tph_steer`` cleared the register port's error flag at the end of ``ACCESS_DATA`` and set it on every core reset, also in ``ACCESS_DATA`` and ``ACCESS_DONE``, after the macro had been written. ``tph_axil`` takes the response from the flag 2 to 4 core cycles after ``ACCESS_DONE``, so a core reset in that window answered SLVERR to a write that had taken the table. The flag now clears at the edge that ends ``ACCESS_TABLE`` with the reset low, which is the edge that accesses the macro, and a reset sets it only in ``ACCESS_IDLE`` and ``ACCESS_TABLE`` (commit 14d381b).
- ``flow/macros.tcl`` centred the keep-out a third of the way across the core, at x = 64.422 um. It is now centred a third of the way across the die, at x = 62.604 um, and ``flow/check_placed.py`` tests the die's third and that the hole holds the monitor's square (commit e0b6923).

The reset-gate bench sweeps the fall of ``core_rst_n`` from 2 core cycles before to 10 after the handshake of writes and reads of ``ST_ENTRY`` and ``PASID_LO``, in capture and in func. On release 3.0's RTL it failed with 12 mismatches, writes that answered SLVERR with the new entry in the table::

   mismatch: table reset: write of ST_ENTRY[0xc3] (0x70c) with core_rst_n low from handshake+1 in func answered SLVERR, reads 0xb6c3c33c, expected the old 0x5ac30f3c
   RESET_GATE FAIL: 12 mismatches, 0 other errors

On the mended RTL it passes. Writes and reads answer SLVERR with the fall from 2 cycles before to 0 after the handshake in func (to +3 in capture, where the reset pins act directly), and OKAY from +1 (+4 in capture) on. The same sweep passed with the in-flight table elaborated at every size from 24 to 48 entries, in a copy of the bench made for the purpose; ``make reset-gate-sim`` elaborates the default of 32. ``make reset-gate-sim-fails`` keeps the old flag and a copy without read capture in reset as bad inputs. The bench runs on the RTL alone.

First attempt
-------------

The first attempt (RTL and flow of commit 14d381b) placed and built the tree as release 3.0 did. After the tree, setup at SS read -3.3 ps with placement parasitics, against +2.9 ps in run 24. At global route the repair left -27.0 ps on the enables of the ingress main gate copies::

   final |  149 |  132 |    9 |    0 |    2 |  -0.1% |  -26.966 | -15447.7 | -229.0 |   31 | u_ingress.u_main_gate.u_icg/ENA

``tl_valid`` decides that enable. Its cone (an inverter, an ``OA21`` and a ``NOR2``) lay at y = 153 um, 53 um north of the pin at y = 100.3 um, because the other inputs of the ``OA21`` come from the ingress control registers there. The tree step copies the gate next to each group of its flip-flops along the whole west edge, from y = 29.7 to 198.5 um, so the enable ran 124 um back south through a chain of five buffers. The gate's clock arrives about 130 ps ahead of the port registers, from which the input delay counts, and placement with ideal clocks did not see that. The hold repair then stopped at its cap of 4% (2,609 buffers) with -8.1 ps on the ingress port registers, and ``global_route -end_incremental`` stopped on overflow (``GRT-0116``). A full global route of the same repaired placement ended with 0 overflow at 22.85% of the resources, so the overflow belonged to the incremental route.

Commit 750b5e8 made three changes, and the run was restarted from the tree:

- ``flow/cts.tcl``: after the gates are split, the cells between an input port and a split gate's enable move half way from the pin to the centre of the copies. The buffer at the pin and any cell driving more than four loads stay. The step moved 21 cells in three cones (``tl_valid`` to the ingress main and skid gates, ``qr_rsp_ready`` to the response gates, ``s_axil_wvalid`` to the write-data gate).
- ``flow/route.tcl``: the hold repair may add 5% of the cells.
- ``flow/route.tcl``: the repaired design is routed again in full after ``global_route -end_incremental -allow_congestion``.

Stages
------

.. code-block:: text

   place          after repair  setup_wns_ps +2.5 (ideal clocks, placement parasitics)
   cts            setup repair -240.7 to +11.6; summary setup +11.7, hold -4.3 at 1 endpoint;
                  port registers -36.8 to +49.0 ps of their mean after the delay buffers are taken out
   5_1_grt        before -44.2, after -12.0 (ingress skid registers); hold -19.4 ps at 34 endpoints;
                  full route 0 overflow, 22.84%
   5_route        0 markers
   5_eco_func     before setup_wns_ps -3.4 hold_wns_ps -16.4
                  setup 1: 93 to SLVT setup_wns_ps 6.6
                  port registers -43.4 to +65.8 ps, then -35.6 to +39.0 ps after 14 clock cells to SLVT
                  hold 1: 60 to RVT, hold_wns_ps -8.8; setup_wns_ps 3.1
   5_eco_repair   20 slew violators; hold -11.8 ps at 4 endpoints, +2.0 after hold buffers;
                  223 nets routed again, 0 markers, 0 slew violators
   5_fix_window   port registers at ss -35.6 to +39.0 ps, aim 40.5 ps, 0 swaps
   5_fix_func     setup_wns_ps 4.9 hold_wns_ps 2.1, 10 cells one threshold slower
   5_fix_route    0 cells added, 0 markers, 0 slew violators

The global route ended 12.0 ps short in setup and 19.4 ps in hold, on the ingress port registers, and detailed routing was started from there. The post-route stages closed both: the threshold swaps and the clock swaps that pull the late port registers in (the hold shortfall came from registers 41 ps behind the mean at FF), then the repair's hold buffers.

Sign-off
--------

The whole run, with the views of commit 08f7e96 committed before it started::

   PASS  slack        54 of 54 items passed, 228 s
   PASS  clocks       30 of 30 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  gatesim      22 of 22 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1061 s
   SIGNOFF PASS tph: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 3.0 (run 24) and release 3.1 (run 26), sign-off
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - Setup at SS, func and capture
     - +8.4 ps
     - +8.6 ps
   * - Setup at SS, shift
     - +104.8 ps
     - +99.6 ps
   * - Hold at FF, func and capture
     - +1.7 ps
     - +3.9 ps
   * - Hold at FF, shift
     - +4.0 ps
     - +5.1 ps
   * - Port registers from their mean at SS (limit 45.45 ps)
     - 40.9 ps
     - 38.0 ps
   * - ``cell_power_mw`` at TT (limit 45.6 mW)
     - 42.27 mW
     - 41.37 mW
   * - Power in all
     - 82.28 mW
     - 81.35 mW
   * - IR drop, VDD and VSS (limit 2.4%)
     - 1.89%, 1.71%
     - 1.92%, 1.72%
   * - Clock pin slew at TT (limit 60 ps)
     - 51.2 ps
     - 50.7 ps
   * - Data slew at SS (limit 0.32 ns)
     - 0.288 ns
     - 0.286 ns
   * - Standard cells, wire length
     - 63,495, 691,772 um
     - 63,213, 684,767 um

``mutants`` caught 29 of 30, and 19 of 20 in control logic, with mutants 8 and 92 surviving as before. ``coverage`` reached 100% of lines and branches, ``equiv`` 6 of 6, ``rebuilt`` 10 of 10, ``record`` wrote the figures to runs/signoff.csv. The standard-cell power by unit and class is runs/26_power_breakdown.tsv.

Own checks
----------

Every own check of ``make signoff`` passed, and every bad input failed, except ``make ir-maps``:

* ``make check-final``: SLVT 0.78% (495 of 63,213 cells), hold buffers 5.61% of cell area (5,228 cells), groups of 3,178, 3,177, 3,177 and 3,177, chains of 794 and 795, 42 whole free spare clusters.
* ``make spare-reach``: every unit's control registers within 31.3 um of a whole free cluster (``u_split`` and ``u_egress``), against 40 um.
* ``make ir-peak`` 2.66% on VDD and 2.46% on VSS at 1.25 times the peak at 1.1 GHz (150.0 mW), ``make ir-shift`` 1.03% and 0.98% (20.9 mW), against 3%. The worst cell pins lie at (61.99, 99.63) um, just below the keep-out's south edge.
* ``make views-check``: the block and all six SDC readings passed; ``make views-check-fails``: the four bad views failed.
* ``make shift-sim``, ``make xcheck-sim``, ``make bench-window``, ``make sampling-sim``, ``make reset-gate-sim``, the three proofs, ``make power-breakdown``, ``make drc-windows`` and ``make path-groups`` passed, and so did their bad inputs.

``make ir-maps`` failed::

   ir_maps: ERROR build/tph/reports/ir_shift_VDD.csv gives a worst drop of 7.245 mV, build/tph/reports/ir_shift.txt 7.24 mV

The report rounds the worst drop to three figures, and the node file rounds each voltage to 1 uV, so a file's worst may lie half a unit of either above the report's. The script allowed only the report's rounding. It now allows both, drew the four maps in runs/ir, and still fails when the report reads 7.23 mV against the same file. ``make signoff`` therefore ended with an error in this run, with every other step passed.

The release run, ``signoff run signoff/tph.toml --release -j 12`` at commit 0adda10 on this build, ended ``SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` 21 of 21 against the figures that the whole run wrote (runs/release_3.1_signoff.txt).

After the release run, ``make drc-draws-until DRC_FIRST_SEED=101 DRC_DRAW_PARALLEL=3 DRC_DRAW_JOBS=3 DRC_UNTIL_MINUTES=30`` drew sign-off's DRC with seeds 101 to 106 on the release GDS, 16 to 19 minutes each. Every draw passed ``drc`` with 0 violations, and the loop stopped at its budget with exit 1::

   seed 104: SIGNOFF PARTIAL tph (not signed off): 1 passed in 17 min; 18 new windows, 220 of 437 so far; 0 in a row without one
   seed 105: SIGNOFF PARTIAL tph (not signed off): 1 passed in 17 min; 16 new windows, 236 of 437 so far; 0 in a row without one
   seed 106: SIGNOFF PARTIAL tph (not signed off): 1 passed in 16 min; 8 new windows, 244 of 437 so far; 0 in a row without one

Design review L4 stays open: five draws in a row without a new window are far off.

A local run of ``.ci/run`` on a clean clone of 9342fff, with an empty HOME under ``env -i``, passed 22 of 22 steps.

Not done in this run: a fresh clone's ``make signoff`` rebuild, a whole ``make signoff`` after the ``ir_maps`` mend, and a gate-level run of the reset-gate bench.
