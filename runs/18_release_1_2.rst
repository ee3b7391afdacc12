Metal revision 1: the layout of release 1.2
===========================================

Run 18 applied the first functional metal-only change to release 1.1's final database: ``CTRL.ST_INVALID_LOCAL`` and the ``ID`` metal revision (Specification, Metal revision 1). The base was release 1.1's layout as the make flow rebuilds it from ``release/1.1`` (the same ``1_synth.v`` byte for byte, checked before the change). ``make release`` applied ``eco/st_invalid_local.tcl`` at commit e813fa3, and ``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` then ended ``SIGNOFF PASS tph: 30 passed; not applicable: antenna, levels, faults, record``, with ``signoff/pending`` empty, every own check passing and every bad input failing.

The change
----------

The change uses 19 spare cells of clusters 00, 07 and 17 and moves one input pin of each of 11 base cells (three gates and six flip-flops on the steered destination, two gates of the read data) to a new net. Excerpt of ``build/tph_1_2/reports/eco_summary.txt``:

.. code-block:: text

   start build/tph/6_final.odb
   change eco/st_invalid_local.tcl
   cells_touched 30 _59123_ _59129_ _59133_ _75763_ _75801_ spare_00_and2 spare_00_aoi21 ...
   nets_touched 38 _19226_ _19269_ _19301_ _19357_ _19400_ _20192_ _20377_ _20415_ _38557_ ...
   detailed_route_seconds 542
   router_markers 0

The nets that feed the change were found in the release 1.1 netlist by evaluating candidate nets over their register inputs: ``_20192_`` is exactly the ``CTRL`` read decode, ``_19400_`` the ``ID`` and counter decodes, ``_38581_`` the ``CTRL`` write with ``wstrb[0]`` and ``_38557_`` the inverted AXI reset (both shared with ``STEER_EN``). No net held the ``ST_INVALID`` event without the core reset, so the change ANDs its four other factors again.

Two earlier versions of the change were routed and rejected:

- The first ORed the ``ID`` read decode into read data bit 0. That bit is stored through an AOI21, so the net was the inverted bit and ``ID`` still read 0x5450_0100. Sign-off's ``equiv`` found it (``1 of 12722 registers' next states differ from the synthesised netlist: s_axil_rdata[0]``), with ten SRAM clock inputs also reported as differing. The corrected change (NAND2 and AND2 of cluster 07) passed ``equiv`` and ``rtl`` 6 of 6 on an unrouted copy, the SRAM clocks among them.
- The second took its constant 1 from cluster 00's tie-high cell. Sign-off passed, 30 checks, but ``frozen`` recorded ``cells_added`` 1: a cell without a connected pin is not a cell of the start's netlist, so the tie-high counted as added once connected. The final change takes the constant from the cluster's mux select net, which is high while the select stays tied low, and ``frozen`` records 0.

Timing of the touched paths
---------------------------

``make release-timing`` timed every net that the change touched, and every register on the ``axi_clk`` leaf net that the spare flip-flop joined, in functional mode on both layouts (``build/tph_1_2/reports/eco_paths_ss.txt`` and ``eco_paths_ff.txt``), after the final routing.

.. list-table:: Touched paths, release 1.1 against release 1.2 (ps)
   :header-rows: 1

   * - Item
     - Setup at SS, before and after
     - Hold at FF, before and after
   * - Design worst
     - +22.5, +22.6
     - +4.2, +4.2 (not a touched path)
   * - Destination bits (``_74646_``, ``_74657_``, ``_59121_``)
     - +295.4 to +304.4, +242.6 to +248.5
     - +18.1 to +31.8, +34.4 to +48.2
   * - Held write data bit 1 (``_72836_``)
     - +512.1, +490.9
     - +76.5, +54.1 (it now also feeds the new flip-flop)
   * - Read data bits 0 and 1 (``_75799_``, ``_75760_``)
     - +469.5 and +574.3, +415.2 and +515.8
     - +58.1 and +57.4, +80.5 and +73.0
   * - New flip-flop ``spare_17_flop``, data pin
     - none, +620.6
     - none, +54.1
   * - The 12 other registers on the ``axi_clk`` leaf net
     - +449.3 to +701.9, +445.4 to +702.4
     - +6.1 to +78.4, +5.6 to +77.3

The new flip-flop's clock arrives at 310.9 ps at FF and 535.6 ps at SS, as its 12 neighbours on the leaf net do (309.3 to 311.5 ps at FF). The extra load moved their arrivals by at most 1.2 ps, and took at most 1.2 ps of hold from any of them. The smallest touched hold at FF is +5.6 ps at ``cnt_index[3]`` (+6.1 ps in release 1.1). The worst hold of the block, +4.2 ps at FF in ``u_split``, is not on a touched path.

Sign-off and own checks
-----------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` at commit e813fa3 took 34 minutes, beside a fresh clone's build (run 19). ``frozen`` kept the base layers, pins and outline of ``build/tph/6_final.odb`` with 0 cells added, removed, resized and moved and 38 nets rerouted. ``equiv`` compared the layout with the netlist of the changed RTL (``build/tph_1_2/1_synth.v``) and ``rtl`` with the changed RTL, both 6 of 6. ``gatesim`` passed 22 of 22 runs of the changed testbench on the synthesized and the patched netlists, from three random starts and from all ones.

.. list-table:: Margins (sign-off unless marked own)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16)
     - Release 1.2 (run 18)
   * - Setup, SS, every mode
     - +22.5 ps
     - +22.6 ps (``c4_line_b[34]`` to ``u_inflight.match_b[25]``)
   * - Setup in shift, TT
     - +281.2 ps
     - +281.2 ps
   * - Hold, FF
     - +4.2 ps
     - +4.2 ps (``u_split.gen_coarse[0].choice[51]`` to ``u_split.c4_data[19]``); shift +4.3 ps
   * - Hold, TT and SS
     - +10.9 and +11.6 ps
     - +10.9 and +11.6 ps
   * - Worst data slew, SS
     - 0.288 ns
     - 0.288 ns (``output8560/A``)
   * - Clock slew, TT
     - 46.8 ps
     - 46.8 ps against 60 ps
   * - Port registers from the mean, SS
     - 42.3 ps
     - 42.3 ps ``core_clk``, 4.0 ps ``axi_clk`` (0 of 2,486 and 0 of 96 over)
   * - Power at TT, workload window
     - 81.13 mW
     - 81.14 mW
   * - Sign-off IR, VDD and VSS
     - 1.72% and 1.64%
     - 1.72% and 1.64%
   * - IR at 1.25 times the peak (own)
     - 2.40% and 2.51%
     - 2.40% and 2.51% against 3%
   * - IR in shift (own)
     - 0.78% and 0.91%
     - 0.78% and 0.91% against 3%
   * - Hold buffers, SLVT share (own)
     - 6.20%, 1.18%
     - 6.20%, 1.18%

Own checks on the release layout:

- ``make check-final``: 42 whole clusters, 653 spare cells free and 19 in use, each listed spare rewired and every other one tied; four groups of 3,177 flip-flops and chains of 794 and 795, as in release 1.1. ``make check-final-fails`` adds a change summary that names a free spare (``spare_01_xor2``) in place of a used one, which fails twice.
- ``make shift-sim`` passed through all 16 chains of the patched netlist in 581 s, and ``make xcheck-sim`` on the RTL, the changed RTL's netlist and the patched layout. Both bad inputs of each failed.
- ``make views-check``: every worst setup and hold of the SDC views, read one corner a session, within 1.12 ps of sign-off's. ``rebuilt`` passed 7 of 7 on the renewed views: the LEF and the scan chains equal release 1.1's byte for byte, the Liberty models differ by a few femtoseconds, and the SDC views refer the AXI port delays to ``cnt_clear[9]``.
- ``make spare-reach`` wrote the table of the integration notes (Spare reach).
- The formal proofs, the bench-window and its bad input passed as in release 1.1.

Sign-off's drc judged its own draw of 88 windows with no marker.

Before the change, ``make base-sources-check`` was seen to fail on a copy of ``release/1.1`` holding the changed ``tph_axil.sv`` (``base-sources-check: the base's sources differ from release 1.1's``).

Large views
-----------

``build/tph_1_2/views/SHA256SUMS`` of run 18 (GDS and SPEF carry the time of their writing):

.. code-block:: text

   c9817a72c6278883bfd54c8eabbdda212e8fe40e5437ce6bb177195259fb1d02  tph.lef
   051ff4d1e19b2a844cad3fb7533eeb6daeb15fe1c416c1050d4e1aeefcf2ba2a  tph_ss.lib
   fb714c78af01e9e4c78e89f5200faae81d541ef5cb23eea67debe14da001a020  tph_ff.lib
   c59c73f1947c426e2033b289b7857903268f4d2f44d36c48dd59fa1c7bbf5307  tph_func.sdc
   03c5acd45cb5982c735f944866de0a6f2fb3ef173207642c95fdd1af671b33f8  tph_capture.sdc
   e17b9be243d7c8d2924302c51449f207746b61f3015718ea31dd1466cbb04e46  tph_shift.sdc
   9d707a3d4256b78de0df6254d0612f9b48378a804f7d864fadf68afac9e9c274  tph_scan_chains.txt
   037e2e9c49a8a7ae3bc400bc48f55e8677467544f1370e9039604c53a1902437  tph.gds
   a1eec3e2fdfbdc6d0352f44102e1d5b032f02dd169ebcb8c64ea81ab1cdb85a0  tph.v
   bfc98f6374ff5778e6da3177d512de01352609fcab9d9825f5ec5cb168fff798  tph.spef

Layout picture: ``runs/final.png``. IR maps: ``runs/ir``.
