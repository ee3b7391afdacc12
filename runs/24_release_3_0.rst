Run 24: release 3.0, the 1.1 GHz grade
======================================

Release 3.0 times ``core_clk`` at 0.909 ns in func and capture (Specification, Timing plan of release 3.0). Run 24 built it from the unchanged RTL with ``make finish gds``, and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` then ran the whole sign-off run and the own checks. The run was built in two parts. The first part ran from synthesis through the post-route repair (``5_eco.odb``) at commit b640e13, with the extraction of ``flow/extract.tcl`` (commit f7b6585) already in the working tree. It was stopped at the start of the last-fix stage, whose new port-register step (commit d4daee9) was written from the repair's reading. The second part ran from ``5_fix`` to the GDS at d4daee9. The stamp of ``5_eco`` was renewed by hand for the input list of f7b6585, since the inputs' contents were those that the stage had read. A fresh clone has not yet rebuilt this layout.

Release 2.0 at 0.909 ns
-----------------------

A sign-off timing run of its own on release 2.0's layout (rebuilt byte for byte as in run 22), with the func and capture constraints and the limits of release 3.0, ended::

   FAIL  slack        52 of 54 items passed
         fail setup/func/SS: -0.078022 ns (at least 0), tl_data[181] to u_ingress.skid_data[181]$_DFF_P_/D; 607 of 27381 endpoints miss, by 12.44 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.078022 hold_slack_ns=0.004194

The path groups of that layout and the causes drawn from them are in the specification.

Stages
------

.. code-block:: text

   place          after repair  setup_wns_ps +4.0 (ideal clocks, placement parasitics)
   cts            before -177.8, after +8.9, then +2.9 after the hold sessions; mean port-register arrival 491.0 ps
   5_1_grt        before -50.7, after -1.0; hold -3.2 ps at 12 endpoints; 0 overflow
   5_eco_func     before setup_wns_ps -26.1 hold_wns_ps -4.5
                  setup 1: 86 to SLVT setup_wns_ps 8.8
                  port registers: earliest -48.6 ps, latest +43.6 ps (after 9 clock cells to SLVT)
                  hold 1 and 2: 139 to RVT, hold_wns_ps 4.0
   5_eco_shift    hold -5.3 to +4.0 ps with 18 to RVT
   5_eco_repair   22 slew violators split; hold 4.0 ps; 0 router markers; 0 slew violators after
   5_fix_clock    port registers at tt -37.9 to +41.1 ps; no clock pin over 58 ps
   5_fix_window   port registers at ss -48.6 to +43.7 ps before, -40.2 to +42.8 ps after 3 swaps to RVT; setup 8.4 ps
   5_fix_route    routed setup_wns_ps 8.4 hold_wns_ps 4.0; 1 cell added; 0 router markers; 0 slew violators

The routed extraction read 25.1 ps below the global-route estimates. The worst groups before the threshold swaps, from ``make path-groups PATH_STAGE=5_route`` with the repair's extraction:

.. code-block:: text

   start unit    end unit       paths under   worst depth  cells  wires  clock  worst path
   top           u_inflight       136    29   -26.1    10    782     60     40  c4_line_a[54] -> u_inflight.match_a[1]
   port          u_ingress        687    11    14.5     3    265      3   -419  tl_hdr[86] -> u_ingress.skid_hdr[86]
   u_inflight    u_split          126     2    17.6    16    593    128     80  u_inflight.release_now[17] -> u_split.u_c4_gate.u_icg_part30/ENA
   u_inflight    u_inflight       767     0    20.3    12    655     34    112  u_inflight.gen_entry[20].valid -> u_inflight.gen_entry[22].u_line_gate.u_icg_part3/ENA
   port          top              686     0    25.9     3    218     11   -396  tl_data[304] -> ingress_data[304]

For a port, the clock column is the capture latency with its sign changed, since the budget counts from the mean arrival.

After the swaps and the last fixes, ``make path-groups`` on the final layout with its extraction:

.. code-block:: text

   paths read 3298, worst slack 8.4 ps, 18 under 20 ps
   start unit    end unit       paths under   worst depth  cells  wires  clock  worst path
   top           u_inflight       136     9     8.4    12    757     46     44  c4_line_a[54] -> u_inflight.match_a[12]
   u_inflight    u_split          126     3    13.8    16    592    128     83  u_inflight.release_now[17] -> u_split.u_c4_gate.u_icg_part30/ENA
   port          u_qread           76     1    16.6     8    168     32   -349  qr_rsp_ready -> u_qread.u_response_gate.u_icg_group2_part3/ENA
   port          u_ingress        687     4    17.1     3    264      3   -413  tl_hdr[86] -> u_ingress.skid_hdr[86]
   u_inflight    u_inflight       774     1    19.5    12    655     34    112  u_inflight.gen_entry[20].valid -> u_inflight.gen_entry[22].u_line_gate.u_icg_part3/ENA

The C5 compare still binds, now with 12 levels instead of 10, as the threshold swaps made it faster per level.

Whole sign-off run
------------------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rebuilt      1 of 7 items passed
   SIGNOFF FAIL tph (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the views committed for release 2.0, since the per-corner views were committed while the run was going. ``signoff run signoff/tph.toml --only rebuilt --out build/signoff/rebuilt`` then passed 10 of 10 against the views of commit e9d319e, the LEF among them unchanged.

.. list-table:: Slack by mode and corner, sign-off, run 24 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +8.4
     - +105.9
     - +148.3
     - +16.8
     - +11.4
     - +1.7
   * - capture
     - +8.4
     - +105.9
     - +148.3
     - +16.8
     - +11.4
     - +1.7
   * - shift
     - +104.8
     - +341.3
     - +470.8
     - +17.5
     - +11.4
     - +4.0

.. list-table:: Release 3.0 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 22, 1.0 GHz)
     - Run 24 (0.909 ns)
   * - ``cell_power_mw``
     - 38.38 (goal 41.5)
     - 42.27 (goal 45.6)
   * - Clock tree and gates, mW
     - 7.90
     - 8.64
   * - Flip-flops, mW
     - 13.79
     - 15.15
   * - Payload datapath, mW
     - 8.57
     - 9.65
   * - Control, mW
     - 7.33
     - 8.05
   * - Hold buffers, mW (cells)
     - 0.80 (5,856)
     - 0.78 (5,339)
   * - SLVT cells
     - 251 (0.40%)
     - 436 (0.69%)
   * - Worst clock pin slew at TT, ps
     - 53.7
     - 51.2
   * - Worst data slew at SS, ns
     - 0.288
     - 0.288
   * - Port registers from the mean at SS, ps
     - 45.1 (limit 50)
     - 40.9 (limit 45.45)
   * - Sign-off IR drop (VDD), %
     - 1.75
     - 1.89

The standard cells draw 42.27 mW at 1.1 GHz, 38.4 pJ a cycle against release 2.0's 38.38 pJ. The table by unit and class is ``runs/24_power_breakdown.tsv`` (``make power-breakdown``). ``mutants`` caught 29 of 30 and 19 of 20 in control logic, with mutant 8 (a counter's clock gate held open) and mutant 92 (proved unobservable by ``make formal-mutant``) surviving. ``equiv`` 6 of 6, ``rtl`` 6 of 6, coverage 100% of lines.

Last stage against sign-off (design review L3)
----------------------------------------------

The last-fix stage read setup +8.4 ps and hold +4.0 ps on its own extraction, with SS and FF loaded in one session. Sign-off read +8.4 ps at SS and +1.7 ps at FF, so the largest difference is 0.0 ps in setup and 2.3 ps in hold. The finishing stage's reading at FF alone (``build/tph/reports/final_timing_func_ff.txt``) gave +1.7 ps, equal to sign-off.

Own checks
----------

* ``make check-final``: SLVT 0.69% (436 of 63,495 cells), hold buffers 5.70% of cell area (5,339 cells), groups of 3,178, 3,177, 3,177 and 3,177, chains of 794 and 795, 42 whole free spare clusters, utilization 57.39%.
* ``make spare-reach``: every unit's control registers within 30.5 um of a whole free cluster (``u_qread``), against 40 um.
* ``make ir-peak`` 2.70% on VDD and 2.50% on VSS at 1.25 times the peak at 1.1 GHz, ``make ir-shift`` 1.19% and 1.07%, against 3%.
* ``make shift-sim``, ``make xcheck-sim``, ``make bench-window`` (784 cycles of the peak window at 0.909 ns, 10 macros), ``make sampling-sim`` (733 writes on the RTL and on the final netlist), ``make reset-gate-sim`` and the three proofs passed, and so did every bad input.
* ``make ir-maps`` failed at first: its captions still gave the 1.0 GHz SRAM figures, which the script compares with the report. The captions were changed to 4.4 and 1.65 mW, and the maps in runs/ir were drawn again.
* ``make views-check`` and ``make views-check-fails`` failed in this make, because the per-corner view rules were merged while it ran and the old rules called the new scripts. Both were run again on their own afterwards (below).

Views
-----

``make views-check views-check-fails ir-maps SIGNOFF_JOBS=4`` after the make above, with the per-corner rules of commit 25a3131, read each SDC view at its own corner against a slack run of sign-off's own:

.. code-block:: text

   views-check block: every item passed
   func ss     setup 8.41 ps, sign-off 8.41 ps     hold 16.81 ps, sign-off 16.80 ps
   func ff     setup 148.29 ps, sign-off 148.30 ps hold 1.73 ps, sign-off 1.73 ps
   capture ss  setup 8.41 ps, sign-off 8.41 ps     hold 16.81 ps, sign-off 16.80 ps
   capture ff  setup 148.29 ps, sign-off 148.30 ps hold 1.73 ps, sign-off 1.73 ps
   shift ss    setup 104.80 ps, sign-off 104.80 ps hold 17.49 ps, sign-off 17.49 ps
   shift ff    setup 470.77 ps, sign-off 470.77 ps hold 4.02 ps, sign-off 4.02 ps
   FAIL  worst setup slack at ff 145.29 ps, sign-off 148.30 ps, difference -3.00 ps
   views-check-fails: the four bad views failed

The views of commit e9d319e and their checksums (``build/tph/views/SHA256SUMS``); the GDS and the SPEF carry the time of their writing:

.. code-block:: text

   c9817a72c6278883bfd54c8eabbdda212e8fe40e5437ce6bb177195259fb1d02  tph.lef
   05fb81ba50ed0e2f89e66288b22fda7fde6179d40ec82fc7bb96217a4b21d18a  tph_ss.lib
   9d8fc00edf3cdae2dd011e50e0740bb6fb021810b37f40e30c3d747d414b0b5d  tph_ff.lib
   e5a97c7017de3a55b220b17dcfd3e77be9b7fc7610adefaab8e5acb435c45018  tph_func_ss.sdc
   a6b8aec812b23e46d0eb829567485d26a8367ec593343330d909f2b7137a2e68  tph_func_ff.sdc
   e08d62d3fb1dee672a0674fece84902f77c6d45b2544f5dbe76efc9e82e9552d  tph_capture_ss.sdc
   9673cbfa854da204c70c3c6a084da920b857a78262c26a22837bffef03948873  tph_capture_ff.sdc
   2467601785332b712e8665eef5969ddd804bb746e8b9241cc13eb61bcdf71299  tph_shift_ss.sdc
   8db145fe55f8137dc25832abd9997e49496218c7db93cf801c1cf0024fce00cc  tph_shift_ff.sdc
   caca7a0d9c45ce96c77f44fdac6698e9b194399473b655c62892c8940232273b  tph_scan_chains.txt
   fa2fb21586509d541d84456941f9160930f7c6260fd2fa816402fa3a31f763d6  tph.gds
   358fbc82bbe24d6ecf447d02a84b5983db6de3a61bc611b419c15cd26c6db194  tph.v
   bc4a0d7d5610e80d0993e24f6c9acb03717d0894125036df34f68c7ce5cd4228  tph.spef

``make signoff`` has not yet run from start to end with these rules, so its exit status on release 3.0 is not measured.

DRC draws
---------

The whole run's draw judged 88 windows with 0 violations (window85 placed by its extent, 0.60 um against 9.14 um for the next). ``make drc-draws-until DRC_FIRST_SEED=101 DRC_DRAW_JOBS=3`` was started beside the other checks. Its first draw (seed 101) had not ended after about 30 minutes of a loaded machine and was stopped to make room for the release run and CI, so no further window was judged on release 3.0 and design review L4 stays open.

Release run
-----------

``signoff run signoff/tph.toml --release -j 8`` at commit 81bc5bc, which names release 3.0 in the README, on this build ended::

   SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults

Its console output is ``runs/release_3.0_signoff.txt``. CI (``.ci/run`` in a fresh clone of 8e9b9ab with ``env -i`` and an empty HOME) ended ``ci: 22 passed, 0 failed`` in 38 min on the loaded machine.
