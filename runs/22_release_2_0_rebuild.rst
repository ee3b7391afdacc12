Run 22: release 2.0 rebuilt with the AXI control gated by the hold flag
=======================================================================

Run 21 missed sign-off on four items. Their causes were found on its layout, and the fixes went into the RTL and the flow before the block was rebuilt from synthesis at commit 3c2e35b. Every stage ran by ``make``, and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` ended ``SIGNOFF PASS tph: 29 passed``.

Causes found on run 21
----------------------

* **Gate-level miss in ``test=shift``.** A probe bound into the final netlist showed the counter clear of ``BEATS_ACCEPTED`` (``u_counters.clear_pending[0]``) set in the first two cycles after the capture-mode reset, in the cycle that counted the held beat. The clear came from the AXI clear register, which kept the value that scan shift had left in it: a joint reset stops ``axi_clk``, and in ``test_mode`` the core leaves reset with the pins while the hold flag still holds the AXI domain. The register (``cnt_clear[0]``) stands at position 680 of chain 10 (794 flip-flops), and the 400 shift cycles give each group 100 shift edges, so its value after the shift is the one it started with (``seed3`` happened to start it at 0). The RTL has no chains and kept a functional 0 there. The core now takes ``steer_en``, ``default_dest``, ``st_invalid_local``, the counter clears and the table request through the hold flag (Specification, Resets). ``make reset-gate-sim`` shows the RTL case with a clear pending at the reset, and ``make reset-gate-sim-fails`` the ungated copy losing one count.
* **Data slew at three scan-enable pins.** The post-route slew split had handed ``insert_buffer`` its load pins as one Tcl list of escaped names, which ``get_pins`` took as one pattern. Every net whose loads have brackets in their names stayed unsplit with only a warning (``RSZ-3015``), four of the six nets meant for the split in run 21. The far loads of that net are slow through the wire itself (0.33 ns at SS, TT and FF alike), so a buffer beside them would not have helped either. The split now looks up each pin alone and stops on one it cannot find, and the new last-fix stage puts a repeater half way to the far loads.
* **Hold at FF and the clock pin slew.** Both followed the full reroute from the guides after ``DRT-1231``, which the repair took because the router's log cannot be read inside the session. The router's messages are now captured with ``utl::teeStringBegin``, so only the named pin's net loses its wires. On run 21's database the last-fix stage (``flow/eco_fix.tcl``) was tried first: the gate copy above the slow clock pins went from LVT to SLVT (61.5 to 58.0 ps at TT in its extraction), 37 hold buffers took hold at FF from -1.9 to +4.0 ps, and four repeaters left no slew violation, with 0 router markers.

Rebuild
-------

The gating changed synthesis slightly, and placement and the tree followed: the tree came out 60 ps later at SS than in run 21 (mean arrival 487.7 against 426.1 ps), with 2,967 hold buffers after the tree against 2,455. The repair stages read:

.. code-block:: text

   5_eco_func    before   setup_wns_ps -67.4 hold_wns_ps -1.2
                 setup 1: 123 to SLVT setup_wns_ps 8.9
   5_eco_repair  hold before buffers: wns 4.1 ps, 0 endpoints; router_markers 0 (no DRT-1231)
   5_fix_clock   drivers above clock pins over the aim: 0
   5_fix_route   hold before buffers: wns 4.0 ps, 1 endpoints under 4.0 ps; cells added 1; router_markers 0

Whole sign-off run
------------------

.. code-block:: text

   SIGNOFF PASS tph: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Slack by mode and corner, sign-off, run 22 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +13.0
     - +139.6
     - +191.5
     - +13.1
     - +10.8
     - +4.2
   * - capture
     - +13.0
     - +139.6
     - +191.5
     - +13.1
     - +10.8
     - +4.2
   * - shift
     - +19.4
     - +287.9
     - +433.1
     - +13.1
     - +10.8
     - +4.2

.. list-table:: Release 2.0 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 18, 20)
     - Run 21
     - Run 22
   * - ``cell_power_mw`` (goal at most 41.5)
     - 44.78
     - 37.66
     - 38.38
   * - Clock tree and gates, mW
     - 11.19
     - 7.37
     - 7.90
   * - Flip-flops, mW
     - 14.96
     - 13.70
     - 13.79
   * - Payload datapath, mW
     - 10.24
     - 8.50
     - 8.57
   * - Control, mW
     - 7.66
     - 7.34
     - 7.33
   * - Hold buffers, mW (cells)
     - 0.72 (6,013)
     - 0.74 (5,340)
     - 0.80 (5,856)
   * - Clock cells
     - 3,196
     - 1,465
     - 1,620
   * - Worst clock pin slew at TT, ps
     - 46.8
     - 61.5
     - 53.7
   * - Worst data slew at SS, ns
     - 0.288
     - 0.330
     - 0.288
   * - Port registers from the mean at SS, ps
     - 42.3
     - 47.1
     - 45.1
   * - Sign-off IR drop (VDD), %
     - 1.72
     - 1.60
     - 1.75

The standard cells draw 38.384 mW, 14.3% below release 1.2, and the ``goals`` check passed it against 41.5 mW. The tree's later arrival cost 0.5 mW of clock power against run 21. The table by unit and class is ``runs/22_power_breakdown.tsv``, written by ``make power-breakdown`` from the whole run's power table; the layout picture is ``runs/final.png``. ``gatesim`` passed all 22 runs from all four starts, ``test=shift`` on the final netlist among them. ``equiv`` proved 1,204 outputs and 12,725 registers equal to the synthesized netlist, ``mutants`` caught 29 of 30 and 19 of 20 in control logic, and coverage reached 100% of lines and branches. ``rebuilt`` found the LEF equal to the committed one.

Own checks
----------

* ``make check-final``: 16 of 16. SLVT 0.40% (251 of 63,516 standard cells), hold buffers 6.25% of cell area (5,856 cells), groups of 3,178, 3,177, 3,177 and 3,177, chains of 794 and 795, 12,709 scan flip-flops, 42 whole free spare clusters, utilization 57.41%.
* ``make spare-reach``: every unit's control registers lie within 30.8 um of a whole free cluster (``tph_qread``), against 40 um.
* ``make ir-peak`` 2.49% on VDD and 2.37% on VSS at 1.25 times the assumed peak, ``make ir-shift`` 1.16% and 1.05%, against 3% (maps in runs/ir).
* ``make shift-sim`` 16 of 16 chains, ``make xcheck-sim`` on the RTL, the synthesized and the final netlist, ``make sampling-sim`` (448 writes, RTL and final netlist), ``make reset-gate-sim``, ``make bench-window`` and the three proofs passed, and so did the bad input of each.
* ``make power-breakdown`` gave the table above, and ``make drc-windows`` placed all 88 window files of the draw (window85 by its extent, 0.60 um against 8.90 um for the next window).

Three own checks failed in this run:

* ``make spare-reach-fails`` and ``make sampling-sim-fails``: their bad inputs were written against the old RTL. The stray-register fault renamed ``steer_en``, which is no longer a register name, and the late-sampling patch no longer applied to ``tph_axil``. Both were rewritten at commit 90ecc22, and both targets then passed on this layout.
* ``make views-check``: the SDC views read worst setup 4.06 ps below sign-off at SS (8.92 against 12.98 ps) and 2.34 ps above it at FF in func and capture, against 2 ps. Hold and shift agree to 0.01 ps. The difference is in the reference register of the core port budgets: the one SDC serves both corners, and the register that sign-off's helper chooses lies 4.1 ps above the SS mean. The finishing stage was found to extract without via resistance, and the SDC views read the SPEF for the slow corner only. Both were corrected at commit 828fcb2, after which the final SPEF equals sign-off's extraction line for line, but the check still reads the same 4.06 ps. In a session with both corners and that SPEF, the best ``core_clk`` register pin lies 2.5 ps after the mean at SS and 2.6 ps before it at FF, so one SDC view for both corners cannot meet the check's 2 ps. It stays open.

DRC draws
---------

``make drc-draws DRC_SEEDS="11 12 13 14" DRC_DRAW_JOBS=3`` and then seeds 15 to 18 ran eight further draws of sign-off's DRC on this layout, each passing with 0 violations. ``flow/drc_windows.py`` on the whole run's draw and these eight:

.. code-block:: text

   draw build/signoff/whole: 88 windows, 88 not judged before, 88 of 437 so far
   draw build/signoff/drc_seed11: 88 windows, 61 not judged before, 149 of 437 so far
   draw build/signoff/drc_seed12: 88 windows, 38 not judged before, 187 of 437 so far
   draw build/signoff/drc_seed13: 88 windows, 20 not judged before, 207 of 437 so far
   draw build/signoff/drc_seed14: 88 windows, 21 not judged before, 228 of 437 so far
   draw build/signoff/drc_seed15: 88 windows, 18 not judged before, 246 of 437 so far
   draw build/signoff/drc_seed16: 88 windows, 8 not judged before, 254 of 437 so far
   draw build/signoff/drc_seed17: 88 windows, 12 not judged before, 266 of 437 so far
   draw build/signoff/drc_seed18: 88 windows, 9 not judged before, 275 of 437 so far

Six window files were placed by their extent, each at least 4 um nearer its shapes than the next window. The later draws added few new windows, so the draws are not spread evenly over the die, and 162 windows were never judged.

Views
-----

``make views-update`` after the final SPEF was renewed (commit 828fcb2) gave these checksums (``build/tph/views/SHA256SUMS``). The seven small views are committed under ``views/``; the GDS and the SPEF carry the time of their writing.

.. code-block:: text

   c9817a72c6278883bfd54c8eabbdda212e8fe40e5437ce6bb177195259fb1d02  tph.lef
   f71528f6aa84efa9c272288cf13f8183c72fd90bd95f5ebe53585eed47db8790  tph_ss.lib
   f643c16bcb160193e6c67be96fbaf210146defe8003c8cac65b4e8d54d22aefd  tph_ff.lib
   a0f1a3252acd614f21889fdad5f624afb3a9abbf5a4e1eb434565f43252479bb  tph_func.sdc
   ca72b747ca2027bb9a589f843444d15a62b9a92cd41df8d4b24a7cc3239a42f3  tph_capture.sdc
   16ec83399279f6de40c96c79fa0d48b2f43a9c12e411edc9e77c3d097a5c1257  tph_shift.sdc
   aac2d7c5837a6e354cb96fe637b64415e975b5814887dc971ca32570e2ab0a6b  tph_scan_chains.txt
   ab2a592795b1b7f92a3897f4293a91c7a3f9c730c76274fa0a155d235938315c  tph.gds
   d27bf1e7780f13d7a71b6eb76f49444cef8bf35185746cf0456501cc70c60ea5  tph.v
   d022175540cf5098321f53ab143d8f54c1b72f97b09ebddb3b4df4134a711292  tph.spef

Release run
-----------

``signoff run signoff/tph.toml --release -j 6`` at commit 2146212, which names release 2.0 in the README, on this build (the final SPEF renewed with via resistances at commit 828fcb2, the layout unchanged) ended::

   SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults

Its console output is ``runs/release_2.0_signoff.txt``.
