Runs
====

Each row is a run that decided something; its record is the file named in the first column. Slacks are at SS with 5% OCV and the specification's uncertainty, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - 01_first_synthesis
     - 5533782
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,721 (macros included)
   * - 02_placement
     - d32ea9b
     - placement, scan stitched
     - +6.5
     - 0
     - not run
     - not run
     - not run
     - 20,726 (cells, taps, macros)
   * - 03_shift_constraints_check
     - 5048eb9
     - placement, scan stitched (CI on a clean checkout)
     - +8.6
     - 0
     - not run
     - not run
     - not run
     - 20,729 (cells, taps, macros)
   * - 04_first_clock_tree
     - e49a730 RTL, 103e96e scripts
     - clock tree, global route, first detailed-route iteration
     - -230.5 (func), -343.4 (shift)
     - -5,659 (func)
     - -34.9 (shift, SS)
     - 0
     - 2,346 after the first iteration (not finished)
     - 22,102 (cells, taps, macros)
   * - 05_clock_tree_repair
     - 5048eb9 RTL, 7204792 scripts
     - clock tree in six variants, global route of variant E
     - +4.7 (func, placement parasitics); -23.8 on the global routes
     - 0 (func, placement parasitics); -289 on the global routes
     - +5.0 at FF, +7.2 at SS (func)
     - 0
     - not run
     - 21,732 (cells, taps, macros)
   * - 06_first_signoff
     - 5048eb9 RTL, 7204792 scripts
     - detailed route, GDS, whole sign-off
     - -42.4 (func, capture), -494.6 (shift)
     - -399 (func)
     - -7.9 (func, FF)
     - 0
     - 0 router markers, sign-off drc passes
     - 21,769 (cells, taps, macros)
   * - 07_eco_round
     - 5048eb9 RTL, 2f73746 scripts
     - ECO round on the routed database, routed again, whole sign-off; the chain rebuilt from a clean checkout up to global routing (23f9af1)
     - -47.1 (func, capture); shift met
     - -181 (func)
     - -7.3 (FF), -5.2 (TT), -2.8 (SS)
     - 0
     - 0 router markers, but 30,778 routing-rule misses and 18,678 V1 enclosures in sign-off (database written after extraction)
     - 21,831 (cells, taps, macros)
   * - 08_make_signoff
     - 5048eb9 RTL, 25c35be scripts
     - ``make signoff`` end to end on run 06's routed database: finishing, GDS, whole sign-off SIGNOFF OPEN, every own check
     - -42.4 (func, capture), -494.6 (shift)
     - -399 (func)
     - -7.9 (func, FF)
     - 0
     - 0 router markers, sign-off drc and lvs pass
     - 21,769 (cells, taps, macros)
   * - 09_closure_round
     - 5048eb9 RTL, 5a83f1e and 5e03f61 scripts
     - clock tree, global and detailed route, threshold swaps, GDS, whole sign-off; the same commit rebuilt to GDS from a clean checkout, byte for byte
     - +6.1 (func, capture), +41.1 (shift)
     - 0
     - -8.4 (FF, 4 endpoints), -6.1 (TT), -2.1 (SS)
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass
     - 21,883 (cells, taps, macros)
   * - 10_skew_and_margins
     - 5048eb9 RTL, 3c4daca and 2480000 scripts
     - clock tree, global and detailed route, threshold swaps, GDS, whole sign-off
     - +4.8 (func, capture), +29.1 (shift)
     - 0
     - +5.0 (FF), met in every mode
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass
     - 22,255 (cells, taps, macros)
   * - 11_reset_gated_srams
     - 3fb9d32
     - synthesis to GDS and whole sign-off from a fresh clone (``make signoff``)
     - -11.7 (func, capture), shift met
     - -85.7 (func)
     - -0.9 (FF, 1 endpoint)
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass
     - 22,080 (cells, taps, macros)
   * - 12_store_enable (run 13 inside)
     - dee9d5b, 7b5861e threshold swaps
     - synthesis to GDS from a fresh clone, threshold swaps again, whole sign-off
     - +11.6 (func, capture, shift)
     - 0
     - +4.1 (FF), met in every mode
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass; SIGNOFF PASS
     - 22,059 (cells, taps, macros)
   * - 14_release
     - f3ea993 built from a fresh clone; 5ba6202 views fix and release run
     - synthesis to GDS, views and whole sign-off from a fresh clone (``make signoff``), the same layout as run 12; release run
     - +11.6 (func, capture, shift)
     - 0
     - +4.1 (FF), met in every mode
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass; SIGNOFF FAIL on ``rebuilt`` (SDC line order) before the views fix, SIGNOFF PASS in the release run (30 passed) after it
     - 22,059 (cells, taps, macros)
   * - 15_spare_cells
     - bca5bdf flow, 26455fb views
     - synthesis to GDS with 672 spare cells, post-route skew swaps and slew buffers, whole sign-off, own checks, trial metal-only edit, four further DRC draws
     - +19.9 (func, capture, shift)
     - 0
     - +0.9 (FF), met in every mode
     - 0
     - 0 router markers; sign-off drc (five draws), lvs and routing pass; SIGNOFF FAIL on electrical (one net, 0.432 ns against 0.32 ns)
     - 22,036 (cells, taps, macros)
   * - 16_slew_split
     - 2886034 flow, 327f81a views
     - run 15's swapped routed database, slew split after routing, finishing, GDS, views, whole sign-off and own checks (``make signoff``)
     - +22.5 (func, capture, shift)
     - 0
     - +4.2 (FF), met in every mode
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass; SIGNOFF PASS (29 passed)
     - 22,037 (cells, taps, macros)
   * - 17_release_1_1
     - 327f81a built from a fresh clone; 3cf97a8 release run
     - synthesis to GDS, views, whole sign-off and own checks from a fresh clone (``make signoff``), the same layout as run 16; release run; four further DRC draws
     - +22.5 (func, capture, shift)
     - 0
     - +4.2 (FF), met in every mode
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass; SIGNOFF PASS (29 passed) in the clone, SIGNOFF PASS in the release run (30 passed)
     - 22,037 (cells, taps, macros)
   * - 18_release_1_2
     - e813fa3
     - metal-only change of release 1.2 on release 1.1's final database (``make release``), finishing, GDS, views, whole sign-off and own checks (``make signoff``)
     - +22.6 (func, capture, shift)
     - 0
     - +4.2 (FF), met in every mode
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass; frozen: 0 cells added, removed, resized or moved; SIGNOFF PASS (30 passed)
     - 22,037 (cells, taps, macros)
   * - 19_release_1_2
     - e813fa3 built from a fresh clone; d940685 release run
     - release 1.1's layout from its sources, the metal change, views, whole sign-off and own checks from a fresh clone (``make signoff``), the same layout as run 18; release run
     - +22.6 (func, capture, shift)
     - 0
     - +4.2 (FF), met in every mode
     - 0
     - 0 router markers, sign-off drc, lvs and routing pass; SIGNOFF PASS (30 passed) in the clone, SIGNOFF PASS in the release run (31 passed)
     - 22,037 (cells, taps, macros)
   * - 20_power_baseline
     - 0e2edd3
     - release 1.2 rebuilt, sign-off's power check alone, breakdown by unit and cell class
     - 
     - 
     - 
     - 
     - 
     - standard cells 44.78 mW of 81.14 mW
   * - 21_release_2_0
     - 55f8100
     - release 2.0 candidate to GDS, power check, own checks; whole sign-off run (see the record)
     - +0.5 (post-route reading)
     - 0
     - +3.0 (post-route reading)
     - 0
     - 0 router markers after the clean-up route
     - standard cells 37.66 mW of 74.04 mW
   * - 22_release_2_0_rebuild
     - 3c2e35b
     - release 2.0 rebuilt to GDS with the AXI control gated by the hold flag and the last-fix stage; whole sign-off run SIGNOFF PASS
     - +13.0 (sign-off)
     - 0
     - +4.2 at FF (sign-off)
     - 0
     - 0 router markers, sign-off DRC passed
     - standard cells 38.38 mW of 74.79 mW
   * - 23_release_2_0_clone
     - 828fcb2
     - fresh clone, empty build folder and HOME, ``make signoff SIGNOFF_JOBS=12``: SIGNOFF PASS, the same layout as run 22
     - +13.0 (sign-off)
     - 0
     - +4.2 at FF (sign-off)
     - 0
     - 0 violations
     - standard cells 38.38 mW of 74.79 mW
   * - 24_release_3_0
     - d4daee9
     - release 3.0 at 0.909 ns to GDS, whole sign-off run (failed only ``rebuilt``, views renewed during the run; ``--only rebuilt`` then passed); release 2.0 read at 0.909 ns: setup -78.0 ps
     - +8.4 (sign-off)
     - 0
     - +1.7 at FF (sign-off)
     - 0
     - 0 router markers, sign-off DRC passed
     - standard cells 42.27 mW of 82.28 mW
   * - 25_release_3_0_clone
     - 72cf8e6
     - fresh clone, empty build folder and HOME, ``make signoff SIGNOFF_JOBS=12``: SIGNOFF PASS and exit 0, the same layout as run 24; 13 further DRC draws on run 24's GDS judged 292 of 437 windows with 0 violations (L4 open)
     - +8.4 (sign-off)
     - 0
     - +1.7 at FF (sign-off)
     - 0
     - 0 violations
     - standard cells 42.27 mW of 82.28 mW
   * - 26_release_3_1
     - 750b5e8
     - release 3.1 from the RTL: the table error flag mended, the keep-out on the die's third; first attempt stopped at global route (27 ps short at the ingress enables, incremental route overflow), second attempt with the enable cones moved at the tree and a full reroute; whole sign-off run SIGNOFF PASS
     - +8.6 (sign-off)
     - 0
     - +3.9 at FF (sign-off)
     - 0
     - 0 violations
     - standard cells 41.37 mW of 81.35 mW
   * - 27_release_3_1_clone
     - 55b9309
     - fresh clone, empty build folder and HOME, ``make signoff SIGNOFF_JOBS=12``: SIGNOFF PASS and exit 0 in 2 h 6 min, the same layout as run 26; the counter mutant proof, the reset-gate response check on RTL and layout and the handshake bench passed on it at 1e12a12; DRC seeds 107 to 119 each with 0 violations, 307 of 437 windows judged with seed 116 left out (L4 open)
     - +8.6 (sign-off)
     - 0
     - +3.9 at FF (sign-off)
     - 0
     - 0 violations
     - standard cells 41.37 mW of 81.35 mW
