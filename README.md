# Sumbawa-TPH

Sumbawa-TPH is the inbound TLP processing-hint and steering translator of a 400G server NIC. It takes host memory writes from the PCIe Gen5 x16 transaction layer at one 512-bit beat per core cycle (1.1 GHz from release 3.0, 1.0 GHz before), steers each write by its steering tag, processing hint and PASID to one of seven cache slices on the egress port or to 32 KB of local queue memory, cuts it into 64-byte lines, keeps writes to one line in order and merges partial local lines by byte-enable read-modify-write. The block is hardened flat in ASAP7 as the level `tph`, with about 63,000 standard cells and ten SRAM macros in its routed layout, and has full scan in four groups shifted by staggered 250 MHz clocks.

<img src="runs/final.png" width="360" alt="routed tph: queue memory banks east, tables north-west, keep-out at one third of the width">

**Release 3.1** is release 3.0's 1.1 GHz grade with two faults mended, in a new layout from the RTL (run 26, runs/26_release_3_1.rst). A register-port table access that reaches the table before a core reset now answers OKAY instead of SLVERR, so every table access answers OKAY having taken effect or SLVERR with the table unchanged (Interface, Resets). The monitor keep-out is centred a third of the way in from the die's west edge, at x = 62.604 um, where release 3.0 had it 1.82 um further east on the core's third (Specification, Floorplan). The keep-out moves the five control pins below it 1.82 um west, so the LEF changes there; function, register map and `ID` (0x5450_0101) are as in release 3.0. The layout is built by the flow of commit 750b5e8 and later, which moves the cells of clock-gate enables decided by an input port towards the gate copies at the tree and routes the repaired design again in full (Specification, Clock tree). The whole sign-off run of run 26 ended `SIGNOFF PASS tph: 29 passed` with setup +8.6 ps at SS and hold +3.9 ps at FF. The release run at commit 0adda10, which names release 3.1, ended `SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release_3.1_signoff.txt). A fresh clone of 55b9309 rebuilt it with `make signoff SIGNOFF_JOBS=12` in 2 h 6 min, with the same netlists, DEF and SPEF and a GDS that differs only in time stamps, and ended `SIGNOFF PASS tph: 30 passed` with exit 0 (run 27, runs/27_release_3_1_clone.rst). Still open for release 3.1: DRC draws until five in a row add no window (design review L4; nineteen draws with no violation, 307 of 437 windows judged). The chip tells the releases apart by its die revision (Interface).

**Release 3.0** is a 1.1 GHz speed grade of release 2.0, built by commit 5ff8d96 (run 24, runs/24_release_3_0.rst, and run 25, runs/25_release_3_0_clone.rst, a fresh clone's rebuild). Its release run at commit 81bc5bc ended `SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release_3.0_signoff.txt). It answers SLVERR to a table write that a core reset meets 1 to 3 core cycles after the handshake although the table was written, and its keep-out is centred at x = 64.422 um, on the core's third; both are mended in release 3.1.

**Release 2.0** is a base-layer revision of release 1.2 with the same function, register map, `ID` (0x5450_0101), pins, outline and LEF, built by commit f3240ed (run 22, runs/22_release_2_0_rebuild.rst). Its standard cells draw 38.38 mW at TT on the workload's peak window (`cell_power_mw`, goal at most 41.5 mW), 14.3% below release 1.2's 44.78 mW (run 20, runs/20_power_baseline.rst), through gated clock nets without buffers below the gates, the queue-read data path inside the block held at zero outside a response and clock-gated counters (Specification, Power plan of release 2.0). `CTRL.ST_INVALID_LOCAL` is an ordinary scanned register, the spares reach every unit's control registers within 30.8 um, and the core takes the AXI domain's control through the hold flag, which mends a counter clear left from scan shift that run 21's gate-level `test=shift` run found (Specification, Resets). The whole sign-off run of run 22 ended `SIGNOFF PASS tph: 29 passed`, and the release run at commit 2146212 ended `SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release_2.0_signoff.txt). A fresh clone of commit 828fcb2 with an empty build folder and an empty HOME rebuilt the same layout byte for byte with `make signoff SIGNOFF_JOBS=12` and ended `SIGNOFF PASS tph: 30 passed` in 2 h 6 min (run 23, runs/23_release_2_0_clone.rst); of the own checks only `make views-check` failed, as listed below. The chip tells release 2.0 from release 1.2 by its die revision (Interface).

**Release 1.2** is built from commit e813fa3 (runs 18 and 19, runs/18_release_1_2.rst and runs/19_release_1_2.rst): release 1.1's layout changed in metal alone, `CTRL.ST_INVALID_LOCAL` on a spare flip-flop and `ID` 0x5450_0101. Its release run at commit d940685 ended `SIGNOFF PASS tph: 31 passed; not applicable: antenna, levels, faults` (runs/release_1.2_signoff.txt).

**Release 1.1** (run 16, runs/16_slew_split.rst, and run 17, runs/17_release_1_1.rst) is release 1.0 with 672 spare cells in the base layers, a scripted metal-only ECO stage, a one-corner reading of the hand-off constraints, proofs of the AXI multicycle paths and of a surviving mutant, and a post-route step that splits nets near the slew limit by place. Its release run at commit 3cf97a8 ended `SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release_1.1_signoff.txt), and it is built from commit 628cd9c.

**Release 1.0** (run 12, runs/12_store_enable.rst, and run 14, runs/14_release.rst) has no spare cells. Its release run at commit 5ba6202 ended `SIGNOFF PASS tph: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release_1.0_signoff.txt), and it is built from commit 41e4a54 (a rebuild gave the same netlist, `tph.v` SHA-256 88e1566c..., and the same seven small views).

**Building a release.** Check out the commit that builds it (5ff8d96 for release 3.0, f3240ed for 2.0, e813fa3 for 1.2, 628cd9c for 1.1, 41e4a54 for 1.0) into a new folder with an empty `build/` and run `make signoff SIGNOFF_JOBS=12`. Builds of different releases must not share a `build/` folder. On this commit the same command builds release 3.1 into `build/tph`.

## Targets and results

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, func and capture, `core_clk` at 0.909 ns | slack >= 0 | met, +8.6 ps (sign-off); release 2.0 read -78.0 ps at this period | 750b5e8, runs/26_release_3_1.rst |
| Setup in shift (four 250 MHz clocks, 1 ns stagger) | slack >= 0 | met, +99.6 ps at SS and +353.5 ps at TT (sign-off) | 750b5e8, runs/26_release_3_1.rst |
| Hold at SS, TT and FF, 8 ps uncertainty, every mode | slack >= 0 | met, +3.9 ps at FF, +12.4 ps at TT, +9.3 ps at SS in func and capture; +5.1, +12.4 and +22.2 ps in shift (sign-off) | 750b5e8, runs/26_release_3_1.rst |
| Port budgets from the mean clock arrival | as specified per interface, in ns | written with `at_mean_arrival`; port registers within 38.0 ps of the mean at SS against 5% of the period, 45.45 ps (0 of 2,486 over) | 750b5e8, runs/26_release_3_1.rst |
| Standard-cell power, TT, peak window of the workload at 0.909 ns (`cell_power_mw`) | at most 45.6 mW (release 2.0's 41.5 mW as energy per cycle) | 41.37 mW (81.35 mW in all, 39.97 mW in the SRAMs at their estimates); release 3.0 42.27 mW, release 2.0 38.38 mW at 1.0 GHz | 750b5e8, runs/26_release_3_1.rst |
| Full lines per cycle | >= 1.0 | 1.0 (workload run, sign-off `goals`) | 750b5e8, runs/26_release_3_1.rst |
| Partial lines per cycle, alternating banks | >= 1.0 | 1.0 (workload run, sign-off `goals`) | 750b5e8, runs/26_release_3_1.rst |
| Planned size | about 48,000 instances | 47,834 cells without buffers and ties at synthesis of the frozen RTL; 63,213 standard cells in the final layout of release 3.1, 672 spare cells among them, all free | 5533782, runs/01_first_synthesis.rst; 750b5e8, runs/26_release_3_1.rst |
| SLVT share | <= 35% of instances | 0.78% (495 cells, final layout, `make check-final`) | 750b5e8, runs/26_release_3_1.rst |
| Outline and utilization | 1.2 tall by 1 wide, 54% | die 187.812 x 225.450 um (42,342 um2), unchanged since release 1.0; the scan-inserted netlist of the frozen RTL filled 54.18% of the core, the final layout of release 3.1 57.25% | 5048eb9 RTL, specification (Floorplan); 750b5e8, runs/26_release_3_1.rst |
| Keep-out | 25 x 25 um centred a third of the way in from the west edge (x = 62.604 um), at half height, no cells, no M1 to M7 | hole x 50.058 to 75.114 um, y 100.17 to 125.28 um, centred at x = 62.586 um, around the monitor's x 50.104 to 75.104 um; held by `make check-placed`, whose bad input on the core's third fails | e0b6923, runs/26_release_3_1.rst |
| Routing layers | signals on M1 to M7, M8 and M9 supply only | routed on M2 to M7, 0 router markers; sign-off routing, DRC and LVS pass | 750b5e8, runs/26_release_3_1.rst |
| Scan balance | groups and chains within 2% | groups of 3,178, 3,177, 3,177 and 3,177 flops, chains of 794 and 795, `ST_INVALID_LOCAL` among them | 750b5e8, runs/26_release_3_1.rst |
| Static IR drop | 2.4% at peak power (3% at 1.25 times), 3% in shift | sign-off at the workload window (81.35 mW): VDD 1.92%, VSS 1.72%; own script in shift 1.03% and 0.98%, at 1.25 times an assumed peak at 1.1 GHz 2.66% and 2.46% (maps in runs/ir); SRAM power is an estimate | 750b5e8, runs/26_release_3_1.rst |
| Hold buffers | under 8% of standard-cell area | 5.61% (5,228 cells, final layout, `make check-final`) | 750b5e8, runs/26_release_3_1.rst |
| Shift simulation | all sixteen chains on the final netlist | passes, each group on its own phase (`make shift-sim`); both bad inputs fail on the routed layout | 750b5e8, runs/26_release_3_1.rst |
| Four-state simulation | no control output unknown after reset | passes on the RTL, the synthesized and the final netlist (`make xcheck-sim`) | 750b5e8, runs/26_release_3_1.rst |
| Coverage of the testbench | 90% of lines and branches | 100% and 100% | 750b5e8, runs/26_release_3_1.rst |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 in control logic (one set aside); the control survivor, mutant 92, is proved unobservable with `scan_en` low at the split stage (`make formal-mutant`); the other survivor, mutant 8, holds counter 2's clock gate open and is proved to leave `tph_counters`' only output unchanged in every cycle (`make formal-counters`) | 750b5e8, runs/26_release_3_1.rst; runs/09_closure_round.rst, runs/15_spare_cells.rst and runs/27_release_3_1_clone.rst for the proofs |
| Electrical limits | Liberty's slew and capacitance | slew and capacitance met; clock pins at most 50.7 ps at TT against 60 ps; data pins at most 0.286 ns against 0.32 ns at SS | 750b5e8, runs/26_release_3_1.rst |
| Gate-level simulation | every run on both netlists from three random starts and all ones | 22 of 22 runs pass, `test=shift` on the final netlist among them | 750b5e8, runs/26_release_3_1.rst |
| Spare cells | spares for metal-only changes, at least release 1.1's count and mix | 42 clusters of 16, 672 cells, fixed and tied, all free (`make check-final`); every unit's control registers within 31.3 um of a whole free cluster (`make spare-reach`) | 750b5e8, runs/26_release_3_1.rst |

## Closed and open

Closed in run 27: a fresh clone's rebuild of release 3.1 to SIGNOFF PASS with `make signoff` exiting 0; a proof that mutant 8 cannot be observed (`make formal-counters`); the response that Interface, Resets requires at every point of the reset-gate bench's table sweep, on the RTL and on the final layout's netlist, each failing on its faulty copies; a directed bench of `tl_valid` and `qr_req_valid` withdrawn while ready is low and of `core_clk` stopped while idle in func (`make handshake-sim`). Closed for release 3.1 (run 26): every target in the table above at 0.909 ns with nothing in `signoff/pending`; table accesses through a core reset, each answered OKAY with the access done or SLVERR with the table unchanged, in the reset-gate bench's sweep of the reset from 2 core cycles before to 10 after the handshake, which fails on release 3.0's error flag and on a copy without read capture in reset; the keep-out on the die's third, which `make check-placed` holds and whose old place it refuses. Closed for release 3.0 (runs 24 and 25): every target at 0.909 ns, with nothing in `signoff/pending`; the reading of release 2.0 at 0.909 ns and the timing plan (Specification, Timing plan of release 3.0); SDC views per mode and corner, read back within 2 ps (Design review L1; on release 2.0's layout all six readings equal to sign-off's); the new sampling and reset-gate cases, each failing on its faulty copy (L2); sign-off's extraction in every post-route stage (L3); a fresh clone's `make signoff` to SIGNOFF PASS with exit 0 (run 25). The whole sign-off run of run 24 ended `SIGNOFF FAIL tph: 28 passed; failed: rebuilt`, because the views were renewed after it started; `signoff run --only rebuilt` then passed 10 of 10 against the committed views. Closed for release 2.0 (run 22) and earlier: the power plan and its breakdown, `CTRL.ST_INVALID_LOCAL` in the base layers, the spares within 40 um of every unit's control registers (J2), the sampling bench (J1), the hold margin per mode and corner (J3), the AXI control gated by the hold flag (K1), the slew split and the last-fix stage (K2), the first functional metal-only change (H1 to H3), the spare cells and the metal-only ECO stage (G1), the one-corner SDC views (G2), the AXI multicycle proof (G3) and further DRC and mutant draws (G4). The large views of release 1.2 are in runs/18_release_1_2.rst, those of release 1.1 in runs/17_release_1_1.rst and those of release 1.0 in runs/14_release.rst.

Open, and written down where they stand:
- DRC windows across draws (L4): on release 3.1, seeds 101 to 119 each passed `drc` with 0 violations (runs 26 and 27). With the whole run, seeds 101 to 115 judged 297 of 437 windows, and the loop's count then failed on a file of seed 116 that lies equally far from two windows, as on release 3.0. Counted by hand without seed 116, seeds 117 to 119 added 4, 4 and 2 windows, for 307 of 437 (runs/27_drc_draws.txt), so five draws in a row without a new window are far off. On release 3.0, seeds 101 to 115 with the whole run judged 300 of 437 windows with 0 violations in each draw, and the last five added 4, 6, 4, 5 and 3 windows, so five draws in a row without a new window were not reached (runs/25_release_3_0_clone.rst, map in runs/25_drc_draws.txt). Seeds 116 and 117 also passed with 0 violations but are not counted: the count cannot place one of seed 116's files, which by its extent lies 9.84 um from two windows, and fails there.
- The hold margin at FF is +3.9 ps in func and capture in release 3.1, below release 2.0's +4.2 ps. The last-fix stage aims at 4 ps with SS and FF in one session (L3).
- `make views-check-fails`' 3 ps case fails only while the worst FF setup path of `func` runs through a port (L1). In run 26, `make views-check` passed all six readings and `make views-check-fails` caught the bad views within `make signoff`.
- The retimed RTL of the C5 compare, the C5 take and the credit return (Specification, Timing plan of release 3.0) was judged at placement and is not in release 3.0 or 3.1. Its mutant draw left four control survivors, two in the slice credit count, which the locked testbench does not drain.
- The reset-gate bench's table sweep does not test a reset in the core cycle before the table cycle on its own, nor the early response that such a reset brings (Interface, Resets). Its other cases run on the RTL only, since they probe or force the AXI registers.
- The handshake bench's clock-stop case has no faulty copy of its own, because a zero-delay RTL simulation changes nothing while the clock is stopped; its checks were seen to fail only on a changed copy of the bench that is not kept (Specification, Verification).
- The held `STEER_EN` and stale table request cases of the reset-gate bench are forced, because no reset sequence at the ports leaves those values in the RTL (L2).
- The SRAMs are the platform's placeholder macros: typical timing only, no layout in the GDS, and an assumed power (at 1.1 GHz 4.4 mW per 256x128 bank and 1.65 mW per table at one access per cycle, 0.2 mW each in shift), so power, IR drop and arcs through the SRAMs are estimates.
- Sign-off's LVS traces metal and vias to the cells' pins and extracts no device, since the kit has no LVS deck.
- The mutant that survives the default draw in control logic is proved unobservable only in `tph_split`, and mutant 21 of the `--seed 2` draw only in `tph_inflight` (`make formal-mutant`, `make formal-inflight-east`); the rest of the block is argued from the RTL (specification, Verification).
- The simulation assertion `hold_on_axi_edge` fails in the first cycle whenever the hold flag powers up high; the property itself is proved from the second core edge (`make formal-axi-hold`).
- The metal-only ECO stage (`flow/eco_metal.tcl`) has not been run on the release 2.0, 3.0 or 3.1 layout, and the sign-off configuration that freezes the base layers for a change is not on this commit (it is on e813fa3).
- Registers outside the units' control sets lie up to 108.9 um from a whole free spare cluster in run 26 (`make spare-reach`), so a datapath change there needs long wires (integration notes, Spare reach).

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this design and is not part of the repository. The project's own scripts cover only what it does not measure: the shift and four-state simulations, the SLVT share, the hold-buffer area and scan balance (`make check-final`), IR drop in shift and at 1.25 times the peak (`make ir-shift`, `make ir-peak`) and its maps, the macro activity in the power window (`make bench-window`), the proofs of the surviving mutants and of the AXI hold flag (`make formal-mutant`, `make formal-inflight-east`, `make formal-counters`, `make formal-axi-hold`), the directed benches of interface rules that the top-level testbench does not reach (`make sampling-sim`, `make reset-gate-sim`, `make reset-gate-sim-layout`, `make handshake-sim`), the spare-cell check in `make check-final` and the read-back of the hand-off views (`make views-check`). Besides it the project needs OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, `jq`, SymbiYosys with Yices for the mutant proof, and `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): sign-off on the sources (lock, design, bench, mutants, coverage), the window and proof checks, the sampling bench on the RTL and its late-sampling fault, the reset-gate bench and its faults, the handshake bench and its faults, synthesis, the constraints of every mode, placement, the placed-design checks, `signoff --early` and the spares |
| `make bench`, `make mutants`, `make coverage` | The testbench, its mutants and its coverage through `signoff` |
| `make model`, `make model-negative` | The two protocol models, and their broken variants that must fail |
| `make synth`, `make floorplan`, `make place` | The flow stages of the layout, into `build/tph/` |
| `make check-placed`, `make check-placed-fails` | Floorplan and scan targets on the placed design, and the bad inputs that the check must reject |
| `make early` | `signoff --early` on the placed database |
| `make cts`, `make route`, `make finish`, `make gds` | The back end to GDS, into `build/tph/` |
| `make spare-reach`, `make spare-reach-fails` | Distance from each unit's registers, and its control registers, to the nearest whole free spare cluster and free spare flip-flop on the release layout, and the bad inputs that the script must reject |
| `make signoff` | Every stage to the release GDS, then the whole sign-off run and every check of the project's own, each run even when an earlier one fails, the own checks two at a time beside the whole run (`SIGNOFF_JOBS` sets the whole run's cores, `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`) |
| `make check-final`, `make check-final-fails` | SLVT share, hold-buffer area, scan balance and utilization of the final layout, and the bad inputs that the check must reject |
| `make ir-shift`, `make ir-peak`, `make ir-fails` | Static IR drop in shift and at 1.25 times the functional peak, and a grid fed at one point that must fail |
| `make check-power-sources`, `make power-sources` | Compare and renew the committed bump feed points that sign-off reads |
| `make eco` | Threshold swaps on the routed database with its own extraction, keeping every wire (setup to SLVT at SS, hold to RVT at FF, clock buffers above late port registers to SLVT), then buffers that split by place the nets over the slew limit or within 30 ps of it and hold buffers at FF, routed again, and a clean-up route |
| `make eco-fix` | The last fixes on the repaired layout: faster thresholds above clock pins near the clock slew limit, slower ones above the earliest port registers at SS, slower ones and hold buffers on hold paths at FF, and repeaters half way to the far loads of nets near the data slew limit, routed again; finishing reads its result |
| `make views`, `make views-check`, `make views-check-fails`, `make views-update` | The hand-off views of the final layout (LEF, Liberty at SS and FF, SDC of each mode at SS and FF, scan chains, netlist, SPEF, GDS), read back in OpenROAD and OpenSTA, the bad views that the read-back must reject, and the copy of the small views into `views/` |
| `make ir-maps` | Pictures of the static IR drop of both rails in both modes, from the reports of `make ir-shift` and `make ir-peak` |
| `make bench-window`, `make bench-idle-fails` | Every bank and table accesses its macros in every cycle of the power window, and a run with one bank idled that must fail |
| `make formal-mutant`, `make formal-mutant-fails` | The k-induction proof that mutant 92 is not observable with `scan_en` low, and two observable changes that must give counterexamples |
| `make formal-axi-hold`, `make formal-axi-hold-fails` | The k-induction proof that the AXI hold flag changes only where `axi_clk` rises or would have risen, and a changed flag that must give a counterexample |
| `make formal-inflight-east`, `make formal-inflight-east-fails` | The k-induction proof that mutant 21 of the `--seed 2` draw is not observable, and a changed design that must give a counterexample |
| `make formal-counters`, `make formal-counters-fails` | The k-induction proof that mutant 8 (counter 2's clock gate held open) is not observable, and a gate enable without its event term that must give a counterexample |
| `make spares` | The spare-cell clusters, placed and fixed after placement, with their picture |
| `make power-breakdown`, `make power-breakdown-fails` | Standard-cell power by unit and cell class from the whole sign-off run's power table (`POWER_RUN` names another run), and the broken tables that the script must reject |
| `make sampling-sim`, `make sampling-sim-rtl`, `make sampling-sim-fails` | The directed bench of when `CTRL` is sampled, on the RTL and the final netlist, and the late-sampling RTL that must fail |
| `make reset-gate-sim`, `make reset-gate-sim-fails` | The directed bench of the AXI control after a joint reset in test mode and of table accesses through a core reset, on the RTL, and the copies without the hold-flag gating, with a table error flag set by every core reset, with no read capture in reset and with an access finished through a reset in its table cycle, each of which must fail |
| `make reset-gate-sim-layout`, `make reset-gate-sim-layout-fails` | The reset-gate bench's table sweep at the ports of the final layout's netlist, and the same netlist with the table error flag tied clear, which must fail |
| `make handshake-sim`, `make handshake-sim-fails` | The directed bench of the ingress and queue read handshakes with `tl_valid` and `qr_req_valid` changed and withdrawn while ready is low, and of `core_clk` stopped while the block is idle in func, on the RTL, and five faulty copies that must fail |
| `make drc-draws`, `make drc-windows`, `make drc-windows-fails` | Further draws of sign-off's DRC (`DRC_SEEDS`), each in its own folder, the count of the windows that the draws judged together, and the bad inputs of the count |
| `make drc-draws-until` | Draws of sign-off's DRC from `DRC_FIRST_SEED` on, `DRC_DRAW_PARALLEL` at once with `DRC_DRAW_JOBS` cores each, counted in seed order until `DRC_QUIET` draws in a row add no window (five by default; at most `DRC_MAX_DRAWS`, and none started after `DRC_UNTIL_MINUTES`). It writes a map of the windows never judged and what they hold. A passed draw of the same GDS is used again, so a stopped loop goes on where it ended |
| `make path-groups`, `make path-groups-fails` | Setup paths at SS grouped by start and end unit, with logic depth, cell and wire delay and the clock's share (`PATH_STAGE`, `PATH_MODE`; `PATH_SPEF` for a routed stage), and the bad reports that the grouping must reject |
| `make shift-sim`, `make xcheck-sim` and their `-negative` targets | Shift simulation through all sixteen chains, the four-state simulation, and the bad inputs that each must reject |

`build/` is a work folder and is never committed. The documents are in `doc/`: the specification, the interface (ports and registers), the integration notes, the design review table and the protocol models.
