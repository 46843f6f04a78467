Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold are
at the SS corner (hold at SS too, before clock trees) with scan flops, clock
gates, 5% derates and the specification's uncertainties. Placement runs use
ideal clocks; later runs use the built trees, and the rows marked SPEF read
the extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - lane-widths-1
     - attn_lane
     - synthesis at W = 4, 8, 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,571 / 65,193 / 77,176 cells
   * - lane-widths-2
     - attn_lane
     - synthesis at W = 4, 8, 16, four-wide exponential trial (not taken)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53,243 / 54,708 / 66,410 cells
   * - lane-place-1
     - attn_lane
     - detailed placement
     - -565
     - n/a
     - n/a
     - not run
     - not run
     - first score path
   * - lane-place-2
     - attn_lane
     - detailed placement
     - -7.1
     - -7.1
     - +11.8
     - not run
     - not run
     - 8,921 um2 cells, 111 x 139 um core, 57.7%
   * - top-place-1
     - attn_top
     - detailed placement
     - -192.5
     - -58,077
     - +17.0
     - not run
     - not run
     - 3,676 um2 own cells, 473 x 384 um core
   * - top-place-2
     - attn_top
     - detailed placement
     - +0.3
     - 0.0
     - +15.7
     - not run
     - not run
     - 3,681 um2 own cells, 473 x 384 um core
   * - lane-place-3
     - attn_lane
     - detailed placement
     - +9.8
     - 0.0
     - +8.0
     - not run
     - not run
     - 8,930 um2 cells, 111 x 139 um core, 57.8%, 7 chains
   * - top-place-3
     - attn_top
     - detailed placement
     - +5.7
     - 0.0
     - +15.3
     - not run
     - not run
     - 3,693 um2 own cells, 478 x 389 um die, own region 28.5%

   * - lane-route-1
     - attn_lane
     - GDS (SPEF)
     - +0.9
     - 0.0
     - +0.7 (FF)
     - 0
     - 0
     - 72,222 cells, 9,523 um2, 27 ps skew
   * - lane-route-2
     - attn_lane
     - GDS (SPEF)
     - +7.2
     - 0.0
     - +1.3 (FF)
     - 0
     - 0
     - 66,542 cells synthesized, 9,735.7 um2, 41.0 ps skew
   * - signoff-lane-4
     - attn_lane
     - full sign-off of lane-route-2
     - +7.2
     - n/a
     - +1.3 (FF)
     - n/a
     - 0
     - FAIL on equiv, OPEN on rtl (register copies)
   * - rtl-probe-2
     - attn_lane
     - ``--only rtl`` on lane-route-2's sources placed without copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, 0 differences in 64 runs
   * - top-route-12
     - attn_top
     - detailed route and 8_1_eco (SPEF); 8_2_eco routing
     - -3.5 (8_1_eco)
     - n/a
     - -31.6 (FF, 8_1_eco)
     - 0
     - 0 (8_1_eco)
     - 28,385 placed cells, 667 leaf delay buffers
   * - flat-clock-12
     - both
     - ``checks/clock_tree.tcl`` on top-route-12's 8_1_eco with lane-route-2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SS 478.3 to 611.3 ps (133.0 skew), FF 311.3 to 409.4 ps (98.0)
   * - fanout-12
     - both
     - ``register_fanout`` and ``utilization`` on lane-route-2 and top-route-12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 registers over 24; lane 58.5%, top 22.3% placed
   * - top-route-13
     - attn_top
     - final (SPEF, flow's extraction)
     - -55.1
     - -59.7
     - -4.7 (FF)
     - 0
     - 0
     - 1,711 leaf delay buffers; 8_1_eco and 8_2_eco with kept clock wires
   * - top-clock-trial-2
     - attn_top
     - detailed route in a scratch worktree (not taken)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - flat SS 498.6 to 614.4 ps (115.8 skew) at detailed route
   * - flat-clock-13
     - both
     - ``checks/clock_tree.tcl`` on top-route-13's detailed route with lane-route-2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SS 481.6 to 607.3 ps (125.7 skew), FF 305.9 to 404.8 ps (98.9)
   * - signoff-lane-5
     - attn_lane
     - full sign-off of lane-route-2 again
     - +7.2
     - 0
     - +1.3
     - n/a
     - clean
     - OPEN, 26 pass; equiv and rtl open (tool items)
   * - signoff-lane-6
     - attn_lane
     - full sign-off of the lane built again at 868c4bc (same layout)
     - +7.2
     - 0
     - +1.3
     - n/a
     - clean
     - OPEN, 25 pass; equiv and rtl open (tool items)
   * - signoff-top-7
     - attn_top
     - full sign-off of top-route-13
     - -40.8
     - n/a
     - -1.9 (FF)
     - n/a
     - clean
     - FAIL, 24 pass; slack, clocks, electrical, goals fail
   * - eco-trial-1
     - attn_top
     - top-route-13's detailed route repaired again with wider margins, then 8_3_fix with the tool's repair only
     - +11.2 (flow)
     - 0 (flow)
     - +4.2 (flow, FF)
     - n/a
     - clean
     - 31 slew pins after 8_2_eco, 16 after 8_3_fix (flow)
   * - eco-trial-2
     - attn_top
     - 8_3_fix on eco-trial-1's second stage with a buffer halfway on each slow net
     - +12.8 (flow)
     - 0 (flow)
     - +5.6 (flow, FF)
     - n/a
     - clean
     - 2 slew pins (flow), one at 586 ps
   * - top-route-14
     - attn_top
     - chains restitched without placement's buffers, leaf delay groups, routed balancing, final from 8_2_eco
     - -46.3 (flow)
     - -146.3 (flow)
     - -4.0 (flow, FF)
     - 0
     - clean
     - 58 slew pins at SS in the flow's extraction
   * - signoff-top-8
     - attn_top
     - sign-off of the final from 8_3_fix, stopped after lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 nets open
     - stopped, lvs FAIL
   * - signoff-top-9
     - attn_top
     - full sign-off of top-route-14
     - -46.3
     - -139.3
     - -4.0
     - 0
     - clean
     - FAIL on the stale clocks row only; slack, electrical, levels, goals open
   * - signoff-clocks-14
     - attn_top
     - ``--only clocks`` on top-route-14, pending row removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clocks PASS, 16 of 16
   * - fix-trial-1
     - attn_top
     - 8_3_fix again on top-route-14's 8_2_eco, the nets left without guides made again (commit 8e9b845)
     - -3.6 (flow)
     - -4.6 (flow)
     - +5.6 (flow, FF)
     - n/a
     - clean
     - 14 slew pins (flow), 0 nets without wire
   * - signoff-fix-1
     - attn_top
     - ``--only slack,electrical,clocks,parasitics,routing,lvs`` on fix-trial-1
     - +3.4
     - 0
     - +5.6 (FF)
     - n/a
     - lvs clean, 0 opens
     - slack passes every item (fails on its stale row), clocks pass, 14 slew pins
   * - handoff-14
     - both
     - make handoff and make check-handoff on top-route-14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20 of 20 parts pass, five faults caught
   * - release-1
     - attn_lane
     - make signoff from a clean checkout, commit 8e9b845, sign-off
     - +7.2
     - 0
     - +1.3 (FF)
     - 0
     - clean
     - OPEN, 25 pass; equiv, rtl open (tool rows)
   * - release-1
     - attn_top
     - make signoff from a clean checkout, commit 8e9b845, final from 8_3_fix, sign-off
     - -69.4
     - -527.1
     - +8.3 (FF)
     - 0
     - clean
     - OPEN, 25 pass; slack, electrical, levels, goals open; 46 slew pins
   * - release-1
     - both
     - own checks, scan shift, four-state reset and hand-off of release-1
     - -76.2 (flat)
     - -1096.5
     - +0.2 (flat, FF)
     - n/a
     - n/a
     - 4 of 8 report checks pass; scan shift, reset and hand-off pass
   * - retry-tool-1
     - attn_lane
     - signoff run --only equiv,rtl on release-1's lane, signoff 1.6d
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equiv and rtl open on the same tool rows: one copy without a partner, 155 cycle-0 differences
   * - top-route-15
     - attn_top
     - result_end from the registered readies (commit 46fff73), stopped during detailed route
     - -45.2 (groute)
     - -69.8
     - -71.9 (FF, repaired after routing)
     - 0
     - n/a
     - worst setup lane[4] into the result port buffer's clock gate enable
   * - top-route-16
     - attn_top
     - early-load skid buffer (commit 62e88a4), stopped during detailed route
     - -79.6 (groute)
     - -698.5
     - -31.1 (FF, repaired after routing)
     - 0
     - n/a
     - one repair round at global route; top-to-lane port paths behind weak buffer chains
   * - lane-route-3
     - attn_lane
     - the lane synthesized again after a new top-only RTL file (commit 353c302), stopped
     - n/a
     - n/a
     - n/a
     - GRT-0232
     - n/a
     - a different netlist (452,000 lines); global routing failed after the repair round
   * - groute-trial-1
     - attn_top
     - global route with two repair rounds on top-route-16's tree, 4 threads
     - +0.6 (groute)
     - 0
     - -31.1 (FF, repaired after routing)
     - 0
     - n/a
     - second round: 81 slew misses, 24 setup endpoints
   * - top-route-18
     - attn_top
     - result chains in the top's logic (commit cc3421a), two repair rounds at global route, stopped during detailed route
     - -21.9 (groute)
     - -41.1
     - -54.4 (SS, repaired after routing)
     - 0
     - n/a
     - 3 endpoints, res_ready and req_ready into skid buffer clock gate enables
   * - fix-trial-2
     - attn_top
     - 8_3_fix with a repeater on each slow net, on release-1's 8_2_eco
     - -199.4 (flow)
     - -3285.4
     - +11.1 (flow, SS)
     - n/a
     - n/a
     - 11 slew pins (flow); a repeater on a lane result path
   * - fix-trial-3
     - attn_top
     - 8_3_fix with repeaters only where the loads have 50 ps of setup slack, on release-1's 8_2_eco
     - -67.2 (flow)
     - -509.6
     - +11.1 (flow, SS)
     - n/a
     - clean
     - 15 slew pins (flow) against 46; 46 repeaters
   * - top-route-17
     - attn_top
     - two repair rounds at global route and the new last stage, on commit 62e88a4's collector, stopped by a machine restart during 8_2_eco
     - -26.0 (droute, flow SPEF)
     - -118.0
     - n/a
     - 0
     - n/a
     - 8_1_eco took setup to -130.7 ps (flow SPEF): a row load from row_stage to lane[7] through 12 weak buffers
   * - top-route-19
     - attn_top
     - skid buffer gate enables from registers (commit 2f190bd), stopped by a machine restart during detailed route
     - +0.4 (groute)
     - 0
     - n/a
     - 0
     - n/a
     - the clock tree stage ended at -121.8 ps on hold buffers at the row inputs
   * - function-19
     - attn_top
     - signoff run --only lock,design,bench,coverage,mutants on commit 2f190bd
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all five pass
   * - bench-2
     - attn_top
     - tests/run_bench.sh at W = 4, 8 and 16 on commit ad04627 (port buffer last bit from result_end)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 27 runs pass; the lane's synthesis is byte-identical
   * - function-20
     - attn_top
     - signoff run --only lock,design,bench,coverage,mutants -j 3 on commit ad04627
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all five pass: 99.5% lines, 99.2% branches, mutants 27 of 30 and 17 of 20
   * - lane-route-4
     - attn_lane
     - make final-lane views-lane on a new machine, 8 threads, commit ad04627
     - +7.2
     - 0.0
     - +1.3 (FF)
     - 0
     - n/a
     - the same figures as release-1's lane
   * - top-route-20
     - attn_top
     - commit ad04627 on lane-route-4, 8 threads, to 8_1_eco, stopped there
     - -12.7 (groute), -34.5 (droute, flow SPEF), -30.5 (8_1_eco, flow SPEF)
     - -12.9 (groute), -836.4 (droute), -63.0 (8_1_eco)
     - -37.4 (droute, FF), -3.0 (8_1_eco)
     - 0
     - 0 (router)
     - placement +7.6 ps; clock stage -201.1 ps on hold buffers at the row inputs; 29 slew pins at droute, 56 after 8_1_eco
   * - fix-trial-4
     - attn_top
     - two rounds of eco_fix.tcl on top-route-20's detailed route, 4 threads, stopped in the second round's probe
     - -2.0 (first round, flow SPEF)
     - -2.0
     - -2.7 (flow)
     - n/a
     - 0 (router)
     - 1,672 cells added, 3,499 nets routed again, 1 slew pin (lane[5] scan_out[2], 172 ps against the lane view's 160 ps)
   * - top-route-21
     - attn_top
     - commit 2de171c: top-route-20's detailed route, 8_1_fix and 8_2_fix, final and GDS, 8 threads
     - +2.7 (final)
     - 0.0
     - +3.1 (FF)
     - 0
     - 0 (router)
     - 8_1_fix -2.0 ps and 1 slew pin (flow SPEF), as fix-trial-4; 8_2_fix added 67 cells on 165 nets
   * - ci-1
     - both
     - .ci/run on a clean clone of commit ad04627 with an empty HOME, THREADS=4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19 of 19 steps pass in 1,331 s (22.2 minutes)
   * - signoff-lane-7
     - attn_lane
     - make THREADS=4 signoff-lane-run on lane-route-4
     - +7.2
     - 0.0
     - +1.3 (FF)
     - n/a
     - clean
     - OPEN: 26 checks pass; equiv and rtl open on the same tool rows
   * - signoff-top-10
     - attn_top
     - signoff run -j 8 --record on top-route-21 and signoff-lane-7
     - +5.2
     - 0.0
     - +3.1 (FF)
     - n/a
     - clean
     - FAIL only on the stale pending row of slack, which now passes; electrical open on one pin (lane[5] scan_out[2], 172 ps against 160 ps); levels and the die goal open; 307.5 mW at TT
   * - top-route-22
     - attn_top
     - top-route-21's detailed route, 8_1_fix and 8_2_fix with each lane output over its slew limit buffered at the pin, 7 threads; its sign-off was stopped
     - +2.6 (final)
     - 0.0
     - +3.1 (FF)
     - 0
     - 0 (router)
     - 6 lane outputs buffered; the second round removed 8 buffers, and one joined net read 46 fF from a BUFx3, 3 loads at up to 474 ps (flow SPEF)
   * - checks-15
     - both
     - checks/run_all.sh on signoff-top-10 and signoff-lane-7 files (top-route-21), stopped during flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - channels, SLVT, register fanout and copies pass; utilization 22.4% placed (missed); softmax_hold 53.4% (missed); flat clock 487.1 to 621.9 ps at SS (134.8 ps skew), 313.6 to 416.9 ps at FF (103.3 ps), missed
   * - top-route-23
     - attn_top
     - commit 648682e: top-route-21's detailed route, 8_1_fix and 8_2_fix with the lane output buffers and no buffer removal in the last round, final and GDS, 8 threads
     - +2.5 (final)
     - 0.0
     - +3.2 (FF)
     - 0
     - 0 (router)
     - no slew or capacitance violator in the flow's extraction; 8_1_fix byte-identical to top-route-22's
   * - scan-shift-7
     - both
     - tests/scan_shift.sh on the final netlists of clean-5's lane and clean-7's top, and the lane's scan-enable fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 7 of 7 and top 64 of 64 chains shift in 282 s; the fault run fails as it should (6 of 7 chains)
   * - reset-x-7
     - both
     - tests/reset_x.sh at RTL and on the final netlists of clean-5's lane and clean-7's top, and the skipped-reset fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passes at RTL and gate level (no unknown control output after reset, 630 samples); the fault run fails as it should (lane 1 result_valid unknown)
   * - scan-shift-6
     - both
     - tests/scan_shift.sh on the final netlists of lane-route-4 and top-route-23, and the lane's scan-enable fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 7 of 7 and top 64 of 64 chains shift; the fault run fails as it should (6 of 7 chains)
   * - reset-x-6
     - both
     - tests/reset_x.sh at RTL and gate level on the same netlists, and the skip-reset fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passes at both; the fault run fails as it should (lane 1 result_valid unknown)
   * - signoff-top-11
     - attn_top
     - signoff run -j 8 --record on top-route-23 and signoff-lane-7, in a second checkout of commit 648682e
     - +8.5
     - 0.0
     - +3.2 (FF)
     - n/a
     - clean
     - OPEN: 26 checks pass, levels and the die goal open; slack and electrical pass; 307.5 mW at TT; 2.18% drop on VDD, 1.72% on VSS; lock N/A in that checkout (no lock beside it)
   * - checks-16
     - both
     - checks/run_all.sh on signoff-top-11 and signoff-lane-7 files (top-route-23)
     - -45.8 (flat)
     - -5,063.5
     - -5.2 (flat, FF)
     - n/a
     - n/a
     - 4 of 8 pass; flat clock 487.1 to 621.6 ps at SS (134.5 ps skew), 313.1 to 416.8 ps at FF (103.6 ps); utilization 22.4% placed; softmax_hold 53.4%
   * - ci-2
     - both
     - .ci/run on a clean clone of commit ad0766a with an empty HOME, THREADS=4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19 of 19 steps pass in 1,248 s (20.8 minutes)
   * - fix-trial-5
     - attn_top
     - top-route-23's detailed route, 8_1_fix with the clock balanced on the extracted clock (660 delay buffers), 8_2_fix without, final, 8 threads, in a scratch folder
     - +5.5 (final)
     - 0.0
     - +4.3 (FF)
     - n/a
     - 0 (router)
     - top sinks 487.1 to 581.6 ps at SS before, 523.4 to 581.4 ps after (the stage's own figures with the lanes' views); lanes' registers 553.7 to 618.1 ps; no slew violator
   * - fix-trial-6
     - attn_top
     - 8_2_fix with the clock balanced again, on fix-trial-5's first round, 8 threads; stopped at its last line because the script file was rewritten during the run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 156 delay buffers, 858 cells added; no database written
   * - fix-trial-7
     - attn_top
     - fix-trial-6 again from a frozen copy of the scripts, 4 threads, and final
     - +3.8 (final)
     - 0.0
     - -0.7 (FF)
     - n/a
     - 0 (router)
     - top sinks 533.2 to 581.4 ps at SS; hold missed on a result collector scan input behind a new delay buffer, which led to 10 ps of hold margin in the last round
   * - bench-3
     - attn_top
     - tests/run_bench.sh at W = 4, 8 and 16 with tb/design_assertions.sv, and tests/assertions_fault.sh at W = 8 and 16, on commit ebfe214
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 of 9 runs pass at each width with the assertions active; 6 of 6 fault cases pass at each of W = 8 and 16 (the clean case passes and each of the five faults stops its run); the CI steps took 2.6 minutes together
   * - clean-1
     - both
     - make -k -j2 THREADS=8 signoff on a clean clone with a fresh build folder; cloned at aad22f5 for the lane, pulled to 5226a93 before the top's synthesis and to 23cdf95 before its repair rounds, so that every stage ran once from the sources of 23cdf95; stopped by hand in 8_1_fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane stages byte-identical to lane-route-4; lane sign-off OPEN on equiv and rtl only (signoff-lane-8, 25 passed); 8_1_fix stopped at DRT-1231 in three routing rounds and left 1,797 markers in the next two; top 6_cts and 8_droute differ from top-route-23's; lanes' registers 507.0 to 603.1 ps and top sinks 478.0 to 630.1 ps at 8_droute (the stage's figures)
   * - clean-2
     - attn_top
     - make final-top on a clean clone of commit 251c279 whose build folder holds clean-1's stages up to the top's 8_droute as links, kept by content; stopped by hand in 8_1_fix
     - n/a
     - n/a
     - n/a
     - n/a
     - 633 markers
     - balanced first round (442 delay buffers, 2,075 cells added); its route stopped at DRT-1231, the whole-top reroute from the guides and two retries each left the same 633 markers (370 shorts, most on M2 and M3 in the channel between the SRAM tiers at x 240 to 300 um)
   * - clean-3
     - both
     - make -k -j2 THREADS=8 signoff in clean-2's clone, moved to commit f5cfd34 (no clock balancing in the repair rounds); stopped by hand in 8_1_fix
     - n/a
     - n/a
     - n/a
     - n/a
     - 492 markers
     - lane sign-off OPEN on equiv and rtl only (signoff-lane-9, 25 passed); 8_1_fix added 1,362 cells, its route stopped at DRT-1231 on u_value_feeder/holding[150]/SI (as in clean-1 and clean-2), and the whole-top reroute and a retry each left 492 markers (249 shorts, mostly M2 between a new net and an old one)
   * - clean-4
     - both
     - make -k -j2 THREADS=8 signoff in the same clone, moved to commit fec16a4 (new and resized cells legalized with one free site on each side); stopped by hand in 8_1_fix
     - n/a
     - n/a
     - n/a
     - n/a
     - 435 markers
     - lane sign-off OPEN on equiv and rtl only (signoff-lane-10, 25 passed); the route stopped at the same pin as clean-3's, and the whole-top reroute left 435 markers (223 of 427 read in the channel between the SRAM tiers, y 205 to 226 um, and 83 at the lanes' pin edges); the padding was reverted
   * - clock-layer-trial-1
     - attn_top
     - clean-1's tree, global and detailed route with clock nets on M5 to M7 instead of M4 to M7, 6 threads, in a scratch folder
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - lane pins 328.6 to 356.1 ps at SS (27.5 ps apart, against 296.7 to 348.8 ps on clean-1's route), top sinks 477.2 to 609.0 ps (against 478.0 to 630.1 ps); the stage's own figures with the lanes' views
   * - density-trial-1
     - attn_top
     - commit acd2a2e (clock nets from M5, placement density 0.50) from global placement to the first repair round, on lane-route-4's lane, 7 threads, in a scratch folder; stopped by hand in 8_1_fix
     - +0.1 (groute)
     - 0.0
     - -46.4 (groute, repaired after routing)
     - 0
     - 2,440 markers
     - the fullest 10 by 10 um window of the placed spine at 52.1% of cells against 64.2% on clean-1's placement, 6 windows over 50% against 13; the tree's estimate put the lane pins 333.5 to 334.7 ps and the top's sinks at 539.1 to 609.6 ps at SS; the detailed route was clean in 21 minutes; 8_1_fix stopped at DRT-1231 on u_value_feeder/lane_value_data[179]/SE (a flop 5 um below the northern lanes' pin edge), and the whole-top detailed route from the kept guides left 2,440 markers (684 M2 shorts, 430 on M4, 267 on M6, most along the channel between the SRAM tiers)
   * - density-trial-2
     - attn_top
     - commit 4c83149 (a full global route after DRT-1231) on density-trial-1's detailed route, first repair round, 7 threads, in a scratch folder; stopped by hand
     - n/a
     - n/a
     - n/a
     - 0 (the new global route)
     - 2,440 markers
     - the round stopped at the same pin as density-trial-1; the whole-top detailed route from the new guides left the same 2,440 markers on the same 1,571 nets, so the guides were not their cause; many are shorts between long repeater nets of the round along one M6 track in the band below the southern lanes' pin edge (net35451 from wire35451 at 104, 147 um to a buffer 153 um east)
   * - density-trial-3
     - attn_top
     - commit 79cfa83 (wires removed around the stopped pin) on density-trial-1's detailed route, first repair round, 7 threads, in a scratch folder; stopped by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,440 markers
     - the round stopped at the same pin, the wires of 319 nets on 161 cells around it were removed, and the incremental route then left the same 2,440 markers on the same 1,571 nets as the whole-top routes; by height, 530 lie in the band between the southern lanes and the lower SRAM tier (y 140 to 160 um), 970 in the channel between the tiers (y 200 to 225 um) and 270 in the band below the northern lanes (y 270 to 285 um), mostly shorts between long east-west nets along one track
   * - clean-5
     - both
     - make -k -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff on a clean clone of commit acd2a2e with a fresh build folder, pulled to 4c83149 and then 79cfa83 before the top's first repair round (those commits change only flow/route_retry.tcl); stopped by hand in 8_1_fix
     - +0.1 (groute)
     - 0.0
     - -48.2 (groute, repaired after routing)
     - 0
     - 1,163 markers
     - lane stages byte-identical to lane-route-4 again; lane sign-off OPEN on equiv and rtl only (signoff-lane-11, 25 passed, the same 24 and 155 registers as before); the top's detailed route was clean; 8_1_fix added 1,273 cells, its route stopped at DRT-1231 on u_kv_buffer/key_bank[5]'s wd_in[59], and after the wires around it were removed the route left 1,163 markers on 808 nets in each of two retries
   * - ci-5
     - both
     - .ci/run on a clean clone of commit dc536df with an empty HOME, THREADS=4, beside a detailed route of 8 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21 of 21 steps pass in about 23 minutes
   * - clean-6
     - attn_top
     - make THREADS=8 final-top on a clean clone of commit dc536df (tier channel 28 um, leaf bands 20 um), whose build folder took clean-5's lane by copy and kept it by content; pulled to f055036 and then e2b1909 before the repair rounds (flow/route_retry.tcl and flow/eco_fix.tcl only)
     - +6.0 (final)
     - 0.0
     - -2.9 at FF (final, value_bank[2] wd_in[63]); +5.5 at SS
     - 0
     - clean
     - spine 156.1 um, die 480.1 x 445.0 um; tree estimate 547.4 to 600.2 ps flat at SS; global route +2.1 ps setup and -24.8 ps hold before repair; detailed route clean in 19 minutes; 8_1_fix added 780 cells (89 hold buffers) and routed clean with no stop; at dc536df and f055036 the last round added 142 hold buffers at 10 ps of margin and its route left the same 97 markers (each between a new net and an old one) in every retry, with or without the cells around the markers freed; at e2b1909 (5 ps of margin, padded new cells) it added 3 hold buffers and routed clean; the final report still reads -2.9 ps hold at FF on value_bank[2]'s wd_in[63], which both rounds' repairs had taken for mended on their estimates
   * - signoff-top-12
     - attn_top
     - signoff run -j 8 --record on clean-6's final top (commit e2b1909) with signoff-lane-11's lane run; stopped by hand after its slack check
     - +6.0 (flow's final)
     - n/a
     - -2.9 at FF
     - n/a
     - n/a
     - FAIL on slack: hold in func and shift at FF missed by 2.937 ps at u_kv_buffer/value_bank[2]'s wd_in[63], from u_kv_fill/macro_port[2].u_value_buffer.held_data[63] (1 of 15,853 endpoints), as the flow's final report read; the 19 checks that ran before it passed (lock, size, structure, design, bench, gatesim, coverage, equiv, rtl, placement, mutants, lvs, grid, crossings, power, macros, parasitics, electrical, corners)
   * - clean-7
     - attn_top
     - make THREADS=8 final-top on a clean clone of commit d793213 (hold misses on the extraction delayed at their loads in the last round), whose build folder took clean-6's stages up to 8_1_fix's extraction by copy; 8_1_fix ran again and came out byte-identical
     - +6.0 (final)
     - 0.0
     - +1.6 at FF (final); +5.5 at SS
     - 0
     - clean
     - the last round delayed 1 load (value_bank[2]'s wd_in[63]), added 3 hold buffers and 8 cells in all, and routed clean with no stop or retry
   * - signoff-top-13
     - attn_top
     - signoff run -j 8 --record on clean-7's final top (commit d793213) with signoff-lane-11's lane run copied beside it (the lane byte-identical)
     - +8.3
     - 0.0
     - +1.6 at FF
     - n/a
     - clean
     - SIGNOFF FAIL: 26 checks pass; clocks fails on clock slew at TT (22 of 5,889 pins over 60 ps, worst 92.2 ps at u_key_feeder/lane_key_first[0]/CLK, whose leaf net is one BUFx16f driving six loads over 65 by 75 um, among them the clock pins of key_bank[2] and key_bank[6] in both SRAM tiers); levels and the die goal open; static drop 2.16% on VDD and 1.66% on VSS; port skew 26.8 ps; 306.8 mW at TT; die 213,632 um2
   * - checks-17
     - both
     - checks/run_all.sh and its must-fail run on signoff-top-13's and signoff-lane-11's files
     - -29.2 (flat)
     - -273.8 (flat)
     - +0.8 (flat, FF)
     - n/a
     - n/a
     - 4 of 8 pass (channels, SLVT share, register fanout, register copies), and each of the 8 fails as it should in the must-fail run; flat clock 530.0 to 609.7 ps at SS (79.7 ps skew) and 339.5 to 418.4 ps at FF (78.8 ps), the cap missed; flat setup missed in func at SS only; utilization 20.2% placed; softmax_hold at 53.4%
   * - ci-6
     - both
     - .ci/run on a clean clone of commit c549955 with an empty HOME, THREADS=4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21 of 21 steps pass in 22.9 minutes
   * - trial-11
     - attn_top
     - make THREADS=6 final-top on a clean clone of commit b6c4b2f (each SRAM clock pin buffered by a BUFx8 on the latest tree net within 40 um that is not later than the registers' mean, and a local BUFx4 at each flop clock pin over 50 ps at SS on the tree stage's estimate), whose build folder took clean-7's stages by copy; the settings change ran the top again from its floorplan; stopped by hand in 8_1_fix
     - +0.1 (groute)
     - 0.0
     - -25.3 (groute, repaired after routing)
     - 0
     - 138 markers
     - tree stage: 18 SRAM clock buffers and 8 slew buffers for 27 pins; flat estimate 547.4 to 596.0 ps at SS before the slew buffers (613.0 ps when the SRAMs took the leaf nearest the mean, 609.7 ps without buffers), latest top sink 599.8 ps after them, no flop clock pin over 40 ps at TT on the estimate (the same estimate read the 22 pins that failed in signoff-top-13 at 72 ps or more at SS); detailed route clean; 8_1_fix stopped with RSZ-3006 in repair_design on a net into a held repeater, and with the nets into held drivers held (commit 751e4e0) it added 546 cells, stopped once at DRT-1231 on u_key_feeder/lane_key_data[363]/D and left 138 markers (92 on its new nets) over three retries of up to 13,460 nets
   * - clean-8
     - both
     - make -k -j2 THREADS=8 SIGNOFF_FLAGS=--record signoff on a clean clone of commit b6c4b2f with a fresh build folder, pulled to 751e4e0 before the top's repair rounds; after the first round failed, pulled to 222472d (one free site a side for the new cells of both rounds) and the top run again with make THREADS=8 final-top; stopped by hand in 8_1_fix
     - +0.1 (groute)
     - 0.0
     - -25.3 (groute, repaired after routing)
     - 0
     - 145 markers
     - lane byte-identical to lane-route-4 again (final database, GDS, netlist and views) in 55 minutes; its sign-off (signoff-lane-12) OPEN on equiv and rtl only, 25 passed; the top came out as trial-11's at 8 threads, with the same 138 markers at 751e4e0; at 222472d the first round left 145 markers (78 shorts, 27 end-of-line keep-outs, 24 cut spacings, 14 metal spacings) over two retries of up to 9,865 nets, in the leaf bands beside the lanes' pin edges (y 145 to 151 um and 295 to 299 um) and in the tier channel; the change was reverted in commit 88b8503
   * - route-probe-1
     - attn_top
     - the first repair round of clean-8 (commit 751e4e0) written before its detailed route, its 546 new cells legalized again with one and with two free sites a side, then routed in detail, 7 threads each
     - n/a
     - n/a
     - n/a
     - n/a
     - 150 and 163 violations
     - both stopped at DRT-1231 on u_key_feeder/lane_key_data[363]/D after the first iteration, as the stage did; a new hold buffer stands in the row above that pin; the new cells at the markers are mostly hold buffers on scan inputs of the key feeder's lane registers and the fill unit's held registers, in chains of two, among packed registers and the tree stage's hold buffers, so the padding of the new cells does not reach the cause
   * - route-probe-2
     - attn_top
     - the same database as route-probe-1 with the round's 189 new hold buffers on scan inputs and their chains taken out, then routed in detail, 6 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - 129 violations
     - stopped at DRT-1231 on the same pin after the first iteration, with no new cell left beside it, so neither the hold buffers nor their placement explain the stop (trial-12 found the cause)
   * - route-probe-3
     - attn_top
     - clean-8's detailed route (8_droute.odb) routed in detail again with no change, 6 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - clean
     - no pin without access and no violation, so the stop at lane_key_data[363]/D comes with the repair round's changes, though none is beside that pin in route-probe-2
   * - route-probe-4
     - attn_top
     - the first repair round of commit 751e4e0 (the nets into held drivers held during repair_design) on clean-7's detailed route, 8 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - clean
     - 780 cells added and 1,493 nets changed (1,496 in clean-7), routed clean in three iterations with no stop or retry, so holding those nets is not what left trial-11's and clean-8's markers
   * - trial-12
     - attn_top
     - make THREADS=8 final-top in clean-8's clone (commit 222472d) with the slew repair of the tree stage turned off (clock_sink_slew 1000 in the settings, not committed), so that only the SRAM clock pins get their buffers
     - +1.6 (groute)
     - 0.0
     - -30.7 (groute, repaired after routing)
     - 0
     - clean (8_1_fix)
     - tree stage flat estimate 547.4 to 596.0 ps at SS, as trial-11; the first repair round added 831 cells and routed clean in four iterations with no stop or retry, where trial-11 and clean-8, which also had the eight local buffers on the key feeder's holding and branch registers and the row stage's root_word registers, left 138 to 150 markers; so those buffers, not the SRAM clock buffers, stopped the route; its last round then aborted in OpenSTA while delaying hold loads (fixed in commit 45f02a0), and the top was run again from 8_1_fix with that fix: both rounds routed clean with no stop or retry, the final report reads +9.8 ps setup at SS and +1.6 ps hold at FF, and on the flow's extraction at TT 3 flop clock pins stay over 60 ps (root_word[2] at 88.5 ps, root_word[0] at 66.7 ps, the key feeder's branch_data[50] at 60.2 ps) against signoff-top-13's 22; not signed off
   * - signoff-top-14
     - attn_top
     - signoff run -j 8 --record --out build/signoff-top-14 on clean-7's final top at commit d6d5516 (the flow of d793213, the clock slew at TT listed in signoff/pending), with signoff-lane-11's lane run beside it
     - +8.3
     - 0.0
     - +1.6 at FF
     - n/a
     - clean
     - SIGNOFF OPEN: 26 checks pass; open are clocks (the same 22 of 5,889 clock pins over 60 ps at TT, worst 92.2 ps), levels and the die goal; every figure as in signoff-top-13, and runs/signoff.csv came out unchanged
   * - fix-probe-1
     - attn_top
     - the last repair round (8_2_fix) of clean-7 run again with the hold loads collected before the first insertion (commit 45f02a0), 7 threads
     - n/a
     - n/a
     - n/a
     - n/a
     - clean
     - 1 hold miss delayed, 8 cells added, routed clean with no stop or retry; the database came out byte-identical to clean-7's 8_2_fix.odb
   * - handoff-15
     - both
     - make THREADS=8 handoff and make THREADS=8 check-handoff on clean-7's top and lane, with the sign-off files of signoff-top-13 and signoff-lane-11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20 of 20 parts pass (LEF and GDS of both levels, Liberty of both at SS and FF, largest difference 0.001 ps against 2.0 ps, SDCs of both modes, netlists linked with the views); top outline 480.114 x 444.960 um with 763 pins and 252 bump sites on the M9 straps; each of the five faults (a moved LEF pin, a setup arc 10 ps later, an input delay 20 ps later, an unknown cell, a missing GDS) fails the check
   * - lane-route-5
     - attn_lane
     - make THREADS=8 final-lane views-lane on a new machine in an empty build folder, at commit c2a6cb6 (the lane's sources as in lane-route-4)
     - +7.2
     - 0.0
     - +1.3 at FF
     - 0
     - clean
     - 55.7 minutes from synthesis to the views; the RTL changes of 8145310 and e33e70b left the lane's synthesized netlist as it was, so every later stage was kept
   * - signoff-lane-13
     - attn_lane
     - make THREADS=4 SIGNOFF_FLAGS=--record signoff-lane-run on lane-route-5, with the top's bench of ce93b51
     - +7.2
     - 0.0
     - +1.3 at FF
     - n/a
     - clean
     - SIGNOFF OPEN: 25 checks pass, open are equiv (the same 24 registers behind one unpartnered copy) and rtl (the same 155 registers in cycle 0), both listed as the tool's; cells, wire length and slacks as in signoff-lane-12, power 23.554 mW against 23.551 mW with the changed bench; mutants 26 of 30 and 18 of 20
   * - bench-4
     - attn_top
     - tests/run_bench.sh at W = 4, 8 and 16 with the bench of 98a01f3 on the RTL of c2a6cb6 (before the register port and fill mends)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 of 10 runs pass at each width; r6 fails (cfg_ack rising 14 times while rst_n is low, 6 SCALE writes in flight at the reset lost, 20 falls of cfg_ack while cfg_req is held, the write repeated after release, 7 ID reads completed by the stale acknowledge), owed_fills fails (0 of 32 owed chunks accepted in 12,168 cycles, fill_ready low throughout)
   * - bench-5
     - attn_top
     - tests/run_bench.sh at W = 4, 8 and 16 at commit ce93b51 (the mends of 8145310 and e33e70b, owed_fills checked against the hold at 63 outstanding chunks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 10 runs pass at each width (28.1, 19.4 and 15.6 s of runs at W = 4, 8 and 16, the three widths side by side); with the hold at 31 (8145310) owed_fills failed on the fourth of four starts, which made 7 of its 8 requests; the owed_fills request check fails with the bound set to 62 or 64 in the bench
   * - crossings-probe-1
     - attn_top
     - signoff run --only crossings,structure on top-route-24's placed database (5_2_place.odb), through a configuration in the build folder that names it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings 6 of 6 and structure 6 of 6 pass with the new compute reset synchronizer on cfg_clk and the emptied acknowledge synchronizer
   * - function-21
     - attn_top
     - signoff run -j 3 --only lock,design,bench,coverage,mutants at commit ce93b51
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 14 of 14, coverage 99.5% of lines and 99.2% of branches, mutants 27 of 30 and 17 of 20 in control
   * - ci-3
     - both
     - .ci/run on a clean clone of commit c1d73fd with an empty HOME, THREADS=4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21 of 21 steps pass in 1,316 s (21.9 minutes), but the run failed its own step count, which still expected 19; the count was corrected in the next commit
   * - ci-4
     - both
     - .ci/run on a clean clone of commit 8876556 with an empty HOME, THREADS=4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21 of 21 steps pass in 1,251 s (20.9 minutes)
   * - checks-14
     - both
     - own checks on signoff-top-9 and signoff-lane-6 files, scan-shift-5, reset-x-5
     - -96.4 (flat)
     - -1004.5
     - -4.0 (flat, FF)
     - n/a
     - n/a
     - 4 of 8 pass; flat skew met, cap missed
   * - checks-13
     - both
     - own checks on signoff-top-7 and signoff-lane-5 files
     - -53.9 (flat)
     - -249.2 (flat)
     - -1.9 (flat, FF)
     - n/a
     - n/a
     - 4 of 8 pass; flat SS 486.4 to 602.6 ps (116.2 skew)
   * - signoff-lane-2
     - attn_lane
     - full sign-off
     - +0.9
     - 0.0
     - +0.7
     - n/a
     - clean
     - OPEN on one RTL random compare
   * - top-route-1
     - attn_top
     - global route
     - n/a
     - n/a
     - n/a
     - 144,049
     - not run
     - SRAM tiers abutting, 8 um bands
   * - top-route-2
     - attn_top
     - global route
     - -48.5
     - -213.5
     - -63.1
     - 0
     - DRT-0073
     - tier channel 20 um, 16 um bands, 426.9 um die
   * - top-route-3
     - attn_top
     - detailed route, iteration 0
     - -182.8
     - -859.5
     - -64.9
     - 0
     - DRT-0255
     - lanes on a 0.432 um grid, 476.7 x 426.9 um die
   * - top-route-4
     - attn_top
     - final, SRAMs on the M4 tracks
     - -109.5
     - -228.1
     - -5.1 (FF)
     - 0
     - 0 (router)
     - scan outputs across the die
   * - top-route-5
     - attn_top
     - detailed route, scan ports on the nearer edge
     - -59.4 (groute)
     - -79.7
     - -67.3 (groute)
     - 0
     - 0 (router)
     - ECO stopped, abstract fault found
   * - signoff-top-1
     - attn_top
     - partial sign-off of top-route-4
     - -115.1
     - n/a
     - -5.1 (FF)
     - n/a
     - 13 LVS shorts
     - abstract gap at the lane edges
   * - top-route-6
     - attn_top
     - final, whole lane blocked
     - -16.6
     - -31.2
     - -19.9 (FF)
     - 0
     - 0 (router)
     - 3,050 hold buffers
   * - signoff-top-2
     - attn_top
     - full sign-off of top-route-6, SPEF
     - -11.3
     - -20.2
     - -19.9 (FF)
     - n/a
     - clean
     - 5,221 um2 cells, 297.6 mW
   * - top-route-7
     - attn_top
     - final, clock wires kept (not used)
     - -138.1
     - -3,687.8
     - -34.3 (FF)
     - 0
     - 0 (router)
     - worse, dropped
   * - top-route-6b
     - attn_top
     - final after the last repair
     - -12.6
     - -12.9
     - +3.7 (FF)
     - 0
     - 0 (router)
     - 21 slew pins left
   * - signoff-top-3
     - attn_top
     - full sign-off of top-route-6b, SPEF
     - -4.5
     - -4.8
     - -0.9 (FF)
     - n/a
     - clean
     - 5,261 um2 cells, 297.6 mW, 21 slew pins
   * - top-route-8
     - attn_top
     - global route with lane pin limits
     - -69.3
     - -118.5
     - -56.2 (FF)
     - 0
     - n/a
     - 28,137 cells placed; last repair stopped (GRT-0703)
   * - top-route-8a
     - attn_top
     - final from the first repair, clock splits
     - -107.3
     - -755.4
     - -32.5 (FF)
     - 0
     - 0 (router)
     - not used
   * - top-route-9
     - attn_top
     - final after the last repair
     - -45.7
     - -45.7
     - -3.6 (FF)
     - 0
     - 0 (router)
     - 3 slew pins left
   * - signoff-top-4
     - attn_top
     - full sign-off of top-route-9, SPEF
     - -45.7
     - -45.7
     - -1.4 (FF)
     - n/a
     - clean
     - 5,300 um2 cells, 297.5 mW, 3 slew pins, 115 clock slew pins
   * - signoff-lane-3
     - attn_lane
     - full sign-off of lane-route-1 again
     - +0.9
     - 0.0
     - +0.7
     - n/a
     - clean
     - OPEN on the same RTL random compare
   * - bench-1
     - both
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 of 9 runs at W = 4, 8, 16; top 27 of 30 and 17 of 20 mutants
   * - scan-shift-1
     - both
     - placed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7 lane chains of 1,385 to 1,386, 64 top chains shift clean
   * - checks-placed-1
     - both
     - placed netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SLVT 0%, register fanout 1,198 (missed)
   * - checks-final-1
     - both
     - own checks on the files of signoff-top-2
     - -144.2 (flat)
     - n/a
     - -19.9 (flat, FF)
     - n/a
     - n/a
     - flat clock 368.6 to 671.4 ps, 302.9 ps skew (missed)
   * - flat-debug-1
     - both
     - flat path reports, files of signoff-top-3
     - -143.0 (flat)
     - -1,376.9
     - +0.7 (flat, FF)
     - n/a
     - n/a
     - 1.4 ns edges at lane inputs found
   * - clock-split-trial-1
     - attn_top
     - trial copy of the last repair on top-route-6b
     - -11.6
     - -19.5
     - -13.0 (FF)
     - n/a
     - 0 (router)
     - 6 clock pins over 60 ps at SS; not used
   * - checks-9
     - both
     - flat timing and clock tree, top-route-9
     - -78.3 (flat)
     - -510.1
     - -13.3 (flat, FF)
     - n/a
     - n/a
     - flat clock 334.1 to 686.8 ps, 352.6 ps skew (missed)
   * - flat-debug-2
     - both
     - flat path reports, top-route-9
     - -78.3 (flat)
     - -510.2
     - n/a
     - n/a
     - n/a
     - misses on port paths and one lane output
   * - lane-rtl-1
     - attn_lane
     - ``signoff run --only rtl`` on lane-route-1 (signoff 1.6d)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same single cycle-0 random-compare difference
   * - top-route-10
     - attn_top
     - mending stages after the last repair, final and GDS
     - +5.5
     - 0.0
     - +4.0 (FF)
     - n/a
     - 0 (router)
     - 583 + 24 hold buffers, 67 split and 7 repeater buffers, 11 swaps
   * - signoff-top-5
     - attn_top
     - full sign-off of top-route-10
     - +5.5
     - 0.0
     - +4.5 (FF)
     - n/a
     - clean
     - FAIL on two stale pending rows; clocks (1 pin) and levels open
   * - checks-10
     - both
     - every own report check, top-route-10, sign-off files
     - -59.5 (flat)
     - -349.8
     - -13.8 (flat, FF)
     - n/a
     - n/a
     - 3 of 7 pass; flat clock 354.0 to 686.6 ps (missed)
   * - top-route-11
     - attn_top
     - second round of the mending stages, final and GDS
     - +5.5
     - 0.0
     - +4.4 (FF)
     - n/a
     - 0 (router)
     - 2 clock splits and 31 hold buffers more
   * - signoff-top-6
     - attn_top
     - full sign-off of top-route-11
     - +5.5
     - 0.0
     - +4.5 (FF)
     - n/a
     - clean
     - OPEN on levels only; 28 checks pass
   * - checks-11
     - both
     - every own report check, scan shift and reset, top-route-11
     - -59.5 (flat)
     - -349.9
     - -13.8 (flat, FF)
     - n/a
     - n/a
     - 3 of 7 pass, as checks-10

Records: ``lane-widths-1.rst``, ``lane-widths-2.rst``, ``lane-place.rst``, ``top-place.rst``,
``lane-route.rst`` (with signoff-lane-2 to 6), ``top-route.rst`` (with
top-route-20 to 23, fix-trial-4 and signoff-top-10 and 11, and the
top's sign-off runs, flat-debug-1, clock-split-trial-1, flat-clock-12 and
13, top-clock-trial-2, eco-trial-1 and 2, top-route-14, fix-trial-1 and
signoff-fix-1), ``checks.rst`` (bench-1, scan-shift-1 to 5,
checks-placed-1, checks-final-1, checks-9 with flat-debug-2, checks-10,
checks-11, checks-13, checks-14, reset-x-3 to 5, handoff-13 and 14, and
the own checks of release-1) and ``release-1.rst`` (the release run). The
worst paths are in ``worst-paths-lane.rst`` (release-1, whose lane
signoff-lane-7 repeats) and ``worst-paths-top.rst`` (signoff-top-11;
release-1 until the commit that records signoff-top-11), generated by
``flow/worst_paths.py`` (signoff-lane-5 and signoff-top-9 until the commit
that records release-1).
Pictures: ``top_route_trial12.png`` (trial-12, final, with wires, written by the flow's final stage),
``top_route_clean6.png`` (clean-6, final, with wires),
``top_route_clean6_cells.png`` (clean-6, final, the spine from 150 to 330 um
by 150 to 310 um without wires, so that the cells show),
``top_route23.png`` (top-route-23, final, with wires),
``top_route23_small.png`` (the same, 600 pixels wide, for the README) and
``top_route23_cells.png`` (the same spine window as below, without wires),
``lane_place.png`` (lane-place-3), ``top_place.png``
(top-place-3), ``lane_route1.png`` (lane-route-1), ``lane_route.png``
(lane-route-2, final), ``top_route12_clock.png`` (top-route-12 after
8_1_eco, clock nets only),
``top_route2_congestion.png`` (the congestion map of top-route-2 after one
congestion iteration) and ``top_route3_groute.png`` (top-route-3 after
global routing) and ``top_route10.png`` (top-route-10, final) and ``top_route.png``
(release-1, final; top-route-14 until the commit that records release-1,
top-route-13 until the commit that records signoff-top-8, top-route-11
until the commit that records checks-13), ``top_route_small.png`` (release-1,
final, 600 pixels wide, for the README) and ``top_route_release1_cells.png``
(release-1, the same spine window as below),
``eco_trial1.png`` and ``eco_trial2.png`` (the final databases of
eco-trial-1 after its first last-stage run and of eco-trial-2),
``fix_trial1.png`` (the final database of fix-trial-1, which signoff-fix-1
judged),
``top_route13_cells.png`` and ``top_route14_cells.png`` (a window of the
spine of top-route-13 and top-route-14, 100 to 220 um by 160 to 260 um,
drawn without wires so that the cells show) and
``lane_route_cells.png`` (lane-route-2, final, without wires, 800 pixels wide), both by
``flow/pictures.tcl``. signoff-lane-2 judged the layout of lane-route-1. The
placement runs before lane-place-3 and top-place-3, and top-route-1, kept no
picture: their databases were overwritten by the next run of the same stage
before pictures were committed. bench-1, scan-shift-1 and checks-placed-1
are simulations and reports with no layout of their own, as are the sign-off
runs, checks-final-1, checks-9 and the two flat-debug runs, which read the
layouts of the route runs they name. ``top_route.png`` showed top-route-6b
up to commit 6d329a1, which drew it over with top-route-9; top-route-9 up
to commit 413b8f7, and top-route-10 up to commit 8bb4b52. top-route-8,
top-route-8a and clock-split-trial-1 kept no picture: the next run of the
same stages overwrote their databases, and the trial ran in a scratch
folder that was not drawn. fix-trial-5 to 7 and clock-layer-trial-1 kept no picture either:
they ran in scratch folders that were not drawn, and clean-1 to clean-4
stopped before their final stage.
