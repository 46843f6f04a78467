Run release-1: make signoff and make handoff from a clean checkout
==================================================================

Release-1 built both levels from a clean checkout into an empty build
folder, ran ``signoff run`` on each, the own checks and the hand-off. It is
the run of release 1.0.

How it ran
----------

The checkout was a fresh clone with ``build/`` a link to an empty folder.
The commands were::

    make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=4
    make check-handoff THREADS=4

The run started at commit 01ff8af at 21:42 UTC. At 22:50 UTC, while the
top was in detailed routing, it was stopped, the clone was moved to commit
8e9b845 and the same make command was started again in the same folder.
Commit 8e9b845 changes only ``flow/eco_fix.tcl`` (the nets that the
incremental router leaves without guides are made again) and the default
of ``TOP_ROUTED`` (8_3_fix), besides a document and the own table script,
so every stage whose inputs were already built kept its output: make found
them up to date, and their content is what a run of 8e9b845 gives. The
lane's sign-off ran again after the restart. The top's detailed routing
started again from global routing. Every figure below is from 8e9b845.

``make -k`` went on past the own checks that fail, and the make ended with
exit 2 at 03:53 UTC, from the own report checks that fail and the scan
shift target's argument stop; both levels' sign-off exited 0 (OPEN). The hand-off ran in a
make of its own once the top's sign-off had ended, beside the own checks.
The normal scan shift run of ``make signoff`` stopped on its argument check
(jobs must be 1 to 4, and the Makefile passed 8; fixed in commit 5a93781),
so ``tests/scan_shift.sh`` was run again by hand with ``--jobs 4`` on the
same files.

Stage times, in seconds on 8 threads:

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Level       synth  place  cts    groute droute 8_1    8_2    8_3    final  gds
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
attn_lane   77     542    102    121    1796   n/a    n/a    n/a    84     9
attn_top    14     195    191    582    1372   2347   4507   923    153    29
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Place is global placement, the register copies and detailed placement.
The lane's layout is the one of signoff-lane-6, built again with the same
result (its sign-off figures equal the recorded ones).

The top's flow
--------------

=====================  ==========================================================
Stage                  Flow figures (SS setup, FF hold, in ps)
=====================  ==========================================================
clock tree             -25.3 setup, +1.2 hold
global route           -60.8 setup (TNS -581.0), -22.8 hold
8_1_eco                411 clock delay buffers added or removed, every data net routed again
8_2_eco                811 slew violations, 704 buffers, 32 hold buffers; detailed route from 21,396 violations to 0
8_3_fix                90 slow data nets: 57 drivers swapped for BUFx12f, 24 buffers; 255 nets routed, 10 made again without guides
final                  -69.4 setup (TNS -527.1), +11.1 SS hold, +7.6 FF hold
=====================  ==========================================================

The placement differs from top-route-14, since the scan chains are now
stitched again without placement's buffers (commit 868c4bc), and this
placement came out worse: -60.8 ps at global route against -29.6 ps on
top-route-14.

Sign-off of the lane
--------------------

The tool's own lines for the checks that did not pass, and its verdict::

    signoff 1.6d: attn_lane (block, asap7)
    OPEN  rtl          5 of 6 items passed, 431 s
            fail random: 155 differences from the RTL in 64 random runs of
            20000 cycles: accumulator.update[0].rescale.final_tree.level_rows[126]
            in cycle 0, ... and 150 more
    OPEN  equiv        4 of 5 items passed, 770 s
            fail registers: 24 of 10148 registers' next states differ from
            the synthesised netlist: softmax.accumulate.carry, ... and 19 more
    figures: bench_scores_per_kcycle=1000 bench_cycles=24576
    synth_cells=66542 die_area_um2=16251 core_area_um2=15702
    cell_area_um2=9735.7 wire_length_um=2.8526e+05 power_mw=23.551
    period_ns=1.111 setup_slack_ns=0.007219 hold_slack_ns=0.001343
    timed_endpoints=40818 exceptions=4 excepted_endpoints=0
    SIGNOFF OPEN attn_lane (not signed off): 25 passed; open: equiv, rtl;
    not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Both open items are the tool rows of ``signoff/pending``, with the same
result as in signoff-lane-6: the same copy
(``softmax.accumulate.one_subtract$_DFF_P__dup1``) without a partner in
``equiv``, and 155 registers differing in cycle 0 only in ``rtl``.

Sign-off of the top
-------------------

The tool's own lines::

    signoff 1.6d: attn_top (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  bench        13 of 13 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  gatesim      18 of 18 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  rtl          7 of 7 items passed, 289 s
    PASS  placement    4 of 4 items passed, 356 s
    PASS  crossings    6 of 6 items passed, 378 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  parasitics   3 of 3 items passed, 1403 s
    OPEN  electrical   7 of 13 items passed, 1403 s
            fail slew/func/SS: 46 pins over; worst u_kv_fill/_7042_/A2
            0.5962 ns (at most 0.32)
    OPEN  slack        44 of 45 items passed, 1405 s
            fail setup/func/SS: -0.069405 ns (at least 0),
            lane[4].u_lane/result_last to
            u_result_collect/lane_result_ready[1]$_SDFF_PN0_/D; 13 of 15855
            endpoints miss, by 0.5271 ns in all
    PASS  corners      11 of 11 items passed, 1406 s
    PASS  lvs          7 of 7 items passed, 2050 s
    PASS  grid         7 of 7 items passed, 2153 s
    PASS  constrained  19 of 19 items passed, 2545 s
    PASS  clocks       16 of 16 items passed, 2545 s
    PASS  exceptions   3 of 3 items passed, 2545 s
    PASS  sdc          21 of 21 items passed, 2546 s
    PASS  ir           2 of 2 items passed, 2708 s
    PASS  macros       15 of 15 items passed, 2960 s
    PASS  routing      6 of 6 items passed, 3174 s
    PASS  drc          3 of 3 items passed, 4355 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail attn_lane: build/signoff/attn_lane/report.json says OPEN
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 2.0598e+05 (at most 1.613e+05)
    figures: bench_scores_per_kcycle=1000 bench_cycles=24576
    synth_cells=21533 die_area_um2=2.0598e+05 core_area_um2=2.0207e+05
    cell_area_um2=6353.5 wire_length_um=1.055e+06 power_mw=308.1
    period_ns=1.111 setup_slack_ns=-0.069405 hold_slack_ns=0.008262
    timed_endpoints=32238 exceptions=16 excepted_endpoints=322
    max_delays_ns=15.111
    SIGNOFF OPEN attn_top (not signed off): 25 passed; open: slack,
    electrical, levels, goals; not applicable: frozen, antenna, rebuilt,
    faults, record

The slew misses at TT and FF and in mode ``shift`` (40 to 46 pins, the
same nets) are left out above. Other figures of the run's report:

=================================  ========================================
Figure                             Value
=================================  ========================================
setup slack, func, SS / TT         -69.4 ps / +126.3 ps
hold slack, func, SS / FF          +11.1 ps / +8.3 ps
clock arrival ``clk``, SS / FF     519.9 ps / 335.6 ps (mean at the ports' registers)
clock arrival ``cfg_clk``, SS/FF   109.4 ps / 67.4 ps
port skew, SS                      20.5 ps
clock slew, worst, TT              27.7 ps
power on the workload, TT          308.1 mW, of which SRAMs and lanes 286.7 mW
static drop                        2.17% on VDD, 1.71% on VSS
DRC                                0 violations, 220,038 markers in the rules that stock blocks break
=================================  ========================================

The lane's GDS was written once, so ``levels`` found the lane's run for it
and the power and drop count each lane at its run's 23.55 mW.

Against top-route-14 the last stage now routes every changed net, and
``lvs`` passes. Setup is worse (-69.4 ps against -46.3 ps), since the new
placement started 31 ps worse at global route, and hold now meets at every
corner. The worst setup path runs from lane[4]'s ``result_last`` output
into the top's ``u_result_collect``, a lane-to-top port path. 46 pins
break the slew limit at SS against 58, the worst at 596 ps on a net of
``u_kv_fill`` that drives two SRAM ports' hold registers, as on top-route-14.

The worst paths of each mode, corner and check are in
``worst-paths-top.rst`` and ``worst-paths-lane.rst``. ``top_route.png``
shows the final top and ``top_route_release1_cells.png`` a window of its
spine (100 to 220 um by 160 to 260 um) without wires, by
``flow/pictures.tcl``.
