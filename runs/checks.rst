Bench, scan shift and report checks
===================================

bench-1
-------

``tests/run_bench.sh`` at W = 4, 8 and 16 on commit f5a049a: 9 of 9 runs pass
at each width. Sign-off's bench, coverage and mutant checks on the same
commit: top lines 99.5% and branches 99.2%, top mutants 27 of 30 and 17 of 20
in control, lane mutants 26 of 30 and 18 of 20 (signoff-lane-2). The new run
``corner`` killed four lane mutants; the survivors are in ``tb/README.rst``.

scan-shift-1
------------

``tests/scan_shift.sh`` on the placed databases of both levels (commit
74065ce sources, lane-place-3 and the placed top of that time):

==========  =======================  ==============
Level       Chains                   Flops
==========  =======================  ==============
attn_lane   0, 1, 2, 4, 5            1,385
attn_lane   3, 6                     1,386
attn_top    56, 58, 60, 62           803
attn_top    57, 59, 61               802
attn_top    63 (``cfg_clk``)         78
==========  =======================  ==============

Every chain shifts without inversion; no lockup latch is needed. With
``--fault scan-enable`` the check fails, as it should. ``tests/reset_x.sh``
passes on the RTL and on the placed gate netlists, and fails with
``--fault skip-reset``.

checks-placed-1
---------------

``checks/run_all.sh`` on the placed databases (placement estimates, ideal
clocks for timing):

==================  =============================================  ========
Check               Figure                                         Verdict
==================  =============================================  ========
utilization         lane 57.8%, top 29.0% (target 53%)             FAIL
channels            lanes 4.97 and 9.99 um apart                   PASS
slvt_share          0% at both levels                              PASS
register_fanout     ``u_value_feeder/read_block[0]`` 1,198 loads,  FAIL
                    lane ``control/next_loaded`` 555
score_path          worst stage 99.1%                              PASS
clock_tree          no tree yet                                    FAIL
flat_timing         func SS -467.8 ps on lane ``result_valid``     FAIL
==================  =============================================  ========

The flat timing miss led to the result collector change of commit ca7d63e.
On the routed lane the score-path table reads 57.0% to 99.9%
(lane-route-1). Each check fails with ``checks/run_all.sh --must-fail``.

scan-shift-2 and reset-x-2
--------------------------

``tests/scan_shift.sh --top`` on the final top netlist of top-route-6 with
the final lane netlist (commit 11b4fe9): 7 of 7 lane chains and 64 of 64 top
chains shift, in 331 s. ``tests/reset_x.sh --level gate`` on the same
netlists passes in 189 s.

checks-final-1
--------------

``checks/run_all.sh`` on the sign-off netlists and SPEF of signoff-top-2
(top-route-6) and signoff-lane-2:

==================  =============================================  ========
Check               Figure                                         Verdict
==================  =============================================  ========
utilization         lane 61.6%, top 24.0% (target 53%)             FAIL
channels            lane channels within 10 um                     PASS
slvt_share          0% at both levels                              PASS
register_fanout     1,536 registers over 24 loads                  FAIL
score_path          worst stage 99.9%, qk_reduce 57.0% (a note)    PASS
clock_tree          clk 368.6 to 671.4 ps at SS, 302.9 ps skew     FAIL
flat_timing         func SS setup -144.2 ps, FF hold -19.9 ps      FAIL
==================  =============================================  ========

``score_path`` reports a stage under the 60% floor only as a note and
passes. That is a weakness of the script: the table misses the floor.


checks-9
--------

``checks/run_all.sh flat_timing clock_tree`` with ``TIMING_MODES=func`` on
the final netlist of top-route-9 (commit 9d13ee6) and the lane's sign-off
files. The top's parasitics are the flow's own extraction
(``build/attn_top/final.spef``, one set of RC rules, read for every corner),
since the sign-off run of that layout had not written its own yet. The
shift mode was not run.

=============  ========================================  ========
Check          Figure                                    Verdict
=============  ========================================  ========
flat_timing    func SS setup -78.3 ps (TNS -510.1 ps),   FAIL
               hold +5.4 ps
flat_timing    func TT setup +77.4 ps, hold +0.4 ps      pass
flat_timing    func FF setup +157.3 ps, hold -13.3 ps    FAIL
clock_tree     clk 334.1 to 686.8 ps at SS, 352.6 ps     FAIL
               skew; 231.0 to 471.9 ps at FF, 240.9 ps
=============  ========================================  ========

The lane input miss of checks-final-1 is gone. A run of the same reading
with full path reports (flat-debug-2) lists the SS misses: input port paths
into clock gate enables and the KV fill counters (to -78.3 ps), whose
budgets count from a mean clock arrival that includes the lanes' later
registers; the lane output path into the result collector that the flow
also reports (-48.4 ps); and two lane scan-in pins (-11.7 and -1.2 ps). The
FF hold miss is the ``req_data`` output port, for the same reason as the
input paths. The earliest clock pin is an SRAM's, the latest a register in
lane 7.

checks-10
---------

``checks/run_all.sh`` (every check, both modes of flat timing) on the final
databases and the sign-off files of top-route-10 (signoff-top-5, commit
413b8f7) and lane-route-1 (signoff-lane-3), with the top's netlist and
SPEF copied out of the sign-off folder before the run. The top's SPEF is
sign-off's own extraction, one file for each corner.

=================  ========================================  ========
Check              Figure                                    Verdict
=================  ========================================  ========
utilization        lane 61.6% (target 58%), top 24.2%        FAIL
                   (target 53%), within 3 points
channels           lane channels 4.59 to 9.77 um, lane to    pass
                   macro 16.23 um
slvt_share         0.0% at both levels                       pass
register_fanout    1,536 registers over 24 loads, worst      FAIL
                   1,198 (value feeder read_block[0])
score_path         57.0% to 99.9%, qk_reduce under 60% as    pass
                   a note
clock_tree         clk 354.0 to 686.6 ps at SS, 332.6 ps     FAIL
                   skew; 237.4 to 471.8 ps at FF, 234.4 ps
flat_timing        func SS setup -59.5 ps (TNS -349.8 ps),   FAIL
                   hold +9.0 ps
flat_timing        func TT setup +84.2 ps, hold -1.6 ps      FAIL
flat_timing        func FF setup +167.6 ps, hold -13.8 ps    FAIL
flat_timing        shift SS, TT, FF: setup over 3.3 ns,      pass
                   hold +16.7, +10.9 and +3.5 ps
=================  ========================================  ========

The lane output path into the result collector that missed setup in
checks-9 now passes in flat timing too. The worst func paths are port
paths as before: ``req_ready`` into the scheduler's clock gate enable at
SS, and the ``req_data`` output at TT and FF. Their budgets count from a
mean clock arrival that includes the lanes' later registers.

checks-11
---------

The same run as checks-10 on the final database and sign-off files of
top-route-11 (signoff-top-6, commit 8bb4b52), at 3 threads.

=================  ========================================  ========
Check              Figure                                    Verdict
=================  ========================================  ========
utilization        lane 61.6% (target 58%), top 24.2%        FAIL
                   (target 53%), within 3 points
channels           lane channels 4.59 to 9.77 um, lane to    pass
                   macro 16.23 um
slvt_share         0.0% at both levels                       pass
register_fanout    1,536 registers over 24 loads             FAIL
score_path         57.0% to 99.9%, qk_reduce under 60% as    pass
                   a note
clock_tree         clk 354.0 to 686.6 ps at SS, 332.6 ps     FAIL
                   skew; 237.4 to 471.8 ps at FF, 234.4 ps
flat_timing        func SS setup -59.5 ps (TNS -349.9 ps),   FAIL
                   hold +9.0 ps
flat_timing        func TT setup +84.2 ps, hold -1.6 ps      FAIL
flat_timing        func FF setup +167.6 ps, hold -13.8 ps    FAIL
flat_timing        shift SS, TT, FF: setup over 3.3 ns,      pass
                   hold +16.7, +10.9 and +3.5 ps
=================  ========================================  ========

The second round of mending changed no flat figure by more than 0.1 ps.

``tests/scan_shift.sh`` on the final lane netlist and the final top netlist
of top-route-11: 7 of 7 lane chains and 64 of 64 top chains shift, in
212 s, with the hold buffers that the mending stages put ahead of scan-in
pins. ``tests/reset_x.sh --level both`` on the same netlists passes on the
RTL and the gate netlists in 170 s.

bench-2
-------

``tests/run_bench.sh`` at W = 4, 8 and 16 with the new case r5c in run r5
(a ``CTX_CHUNKS`` write by the second ``STATUS`` read after the last
result's handover, and a refused write while the last beat is held). On the
RTL of commit 593064c, with the busy timer, r5 failed at every width on
"STATUS.busy set in 2 reads ending 92.6 ns after the last result left an
idle block" (W = 8), and the other eight runs passed. With the per-lane
owed-result flags (commit 392ffda) all nine runs pass at each width, and
busy falls two edges after the last result's handover at W = 8, where the
timer took 178.

rtl-probe-1
-----------

``signoff run --only rtl`` with a configuration of its own that named a
placed lane (``make place-lane`` of the RTL before commit 593064c) as the
layout, to try synthesis settings without routing. On the unchanged
synthesis it gave the same result as lane-rtl-1 (one cycle-0 difference at
``accumulator.update[0].rescale.one_sign``, 12 undecided of 29,415 points).
The cause is registers that Yosys replaced by constants, since their next
value is constant and their start value undefined, which the kept unit
hierarchy could not pass on. With ``opt_dff -keepdc`` after each ``opt``
(commit f815323) the check passed with 0 differences in 64 random runs and
35 undecided of 29,667 points, for 9,727 flops against 9,697, 0.9% more
cell area and a placed slack of +2.3 ps against +9.8 ps. Keeping don't-care
logic everywhere (``-keepdc`` on every optimization) passed too, at 3.1%
more area and -2.2 ps. Each rtl run took about 3 minutes.

duplicate-trial-1
-----------------

``flow/duplicate.tcl`` on copies of the globally placed databases of
top-route-11 (the lane of lane-route-1), then detailed placement, 3 threads.

==========  ===========  =========  ======  =========  ==================
Level       Over 24      Over 24    Copies  Inverters  Placed setup (ps)
            before       after
==========  ===========  =========  ======  =========  ==================
attn_lane   191          0          358     441        +9.8 to -2.3
attn_top    8            0          172     162        +10.6 to +10.6
==========  ===========  =========  ======  =========  ==================

checks/register_fanout.tcl passed on netlists written from the placed
databases (largest fanout 24) and failed with 1,536 over the limit without
the stage. ``tests/scan_shift.sh`` shifted all 7 lane chains (1,436 to 1,437
flops) and all 64 top chains. The stage stopped without writing a database
with ``DUPLICATE_LOADS=40`` (257 registers over the limit) and with its
inverters left out (3,190 polarity faults). The equivalence and rtl checks
of sign-off were not run on this trial.

fanout-12 and utilization-12
----------------------------

``checks/register_fanout.tcl`` on the sign-off netlist of lane-route-2
(signoff-lane-4) in each lane and a netlist written from top-route-12's
8_1_eco: 0 registers over 24 loads, the largest 24 in the lanes and the
feeders and 9 among the broadcast registers. PASS, against 1,536 over in
checks-11. ``checks/utilization.tcl`` on the placed databases of both runs:
lane 58.5% (pass, within 1 point of 58%), top 22.3% (FAIL against 53%);
routed, the lane is at 62.0%.

scan-shift-3 and reset-x-3
--------------------------

``tests/scan_shift.sh --level lane`` on the final lane netlist of
lane-route-2: 7 of 7 chains of 1,448 flops shift, 10,134 scan flops with
the register copies, 0 unscanned, in 54 s. ``tests/reset_x.sh --level
gate`` on that lane netlist and a netlist written from top-route-12's
8_1_eco passes in 160 s: no control output is unknown after reset. The
top's own chains were not shifted on top-route-12.

checks-13, scan-shift-4 and reset-x-4
-------------------------------------

``CHECKS_OUT=build/checks13 THREADS=4 checks/run_all.sh`` at commit
ee0005c on the sign-off files of signoff-top-7 (top-route-13) and
signoff-lane-5 (lane-route-2). 4 of 8 pass::

    utilization      FAIL  attn_top placed 22.3% against 53.0%; attn_lane
                           placed 58.5% (pass), routed 62.0%
    channels         pass  lane channels 4.59 to 9.77 um
    slvt_share       pass  0.0% at both levels
    register_fanout  pass  0 registers over 24 loads, largest 24
    register_copies  pass  3,292 copies of 83,687 registers, 0 faults
    score_path       FAIL  softmax_hold at 53.4%
    clock_tree       FAIL  SS 486.4 to 602.6 ps (116.2 ps), FF 308.6 to
                           401.2 ps (92.6 ps)
    flat_timing      FAIL  see below

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  verdict
    func   SS          -53.9       -249.2       10.8          0.0  FAIL
    func   TT           88.3          0.0        5.3          0.0  pass
    func   FF          154.9          0.0       -1.9         -3.0  FAIL
    shift  SS         3489.3          0.0       26.8          0.0  pass
    shift  TT         3598.4          0.0       13.7          0.0  pass
    shift  FF         3666.4          0.0        6.1          0.0  pass

The worst flat setup path runs from the top's
``u_row_stage/lane_load_data[600]`` into lane[7]'s
``control/load_data_q[88]``; the scan_in paths of flat-clock-12 are no
longer the worst. The hold miss at FF is inside the top, on the two endpoints that the
top's own sign-off fails too. The must-fail pass was not run on these
files.

``tests/scan_shift.sh --level top`` on the final top netlist: 64 of 64
chains shift, 86,957 scan flops chained; the 4 flops left unscanned are
the two stages of the two reset synchronizers, which have an asynchronous
reset and no scan twin, in 177 s (scan-shift-4). ``tests/reset_x.sh --level gate``
on the final netlists of both levels passes in 167 s (reset-x-4).

handoff-13
----------

``make THREADS=4 handoff HANDOFF_DIR=...`` and then ``make THREADS=4
check-handoff`` on the final databases of top-route-13 and lane-route-2
with the sign-off files of signoff-top-7 and signoff-lane-5, at commit
ee0005c. ``make handoff`` wrote 28 files. The read-back check passed 19 of
20 parts and FAILED one::

    PASS attn_top LEF and GDS
      note: outline 480.114 x 429.030 um; 763 LEF pins; 809 GDS pin
      shapes, 763 labels; 240 bump sites on the M9 straps
    PASS attn_top Liberty at SS
      note: 2500 values from 763 Liberty pins ... largest difference
      0.001 ps against 2.0 ps
    FAIL attn_top mode shift SDC at SS
      note: 406 port slacks compared, largest difference 2.258 ps against
      2.0 ps
      fill_valid setup: 6427.58 ps under the block's SDC, 6425.32 ps
      standalone
    handoff_views: FAIL, 19 of 20 parts pass, 247 s

Every port of the top's standalone shift SDC at SS sits 2.26 ps off the
block's own SDC, the same amount for each, and func at SS differs by up to
1.07 ps. The cause was not found in this session: the clock port's driver
is set before the port delays in the shift SDC, so the order of reading,
which ``flow/handoff_sdc.tcl`` depends on, does not explain it. The miss
stays listed as a failing part of the hand-off check.

checks-14, scan-shift-5 and reset-x-5
-------------------------------------

``CHECKS_OUT=build/checks14 THREADS=4 checks/run_all.sh`` on the sign-off
files of signoff-top-9 (top-route-14) and signoff-lane-6, at commit
d31e15f. The script's own lines::

    run_all: utilization FAILED, exit 1 in 16 s (utilization: FAIL (1 over the limit))
    run_all: channels: PASS in 9 s
    run_all: slvt_share: PASS in 7 s
    run_all: register_fanout: PASS in 22 s
    run_all: register_copies: PASS in 16 s
    run_all: score_path FAILED, exit 1 in 81 s (score_path: FAIL (1 over the limit))
    run_all: clock_tree FAILED, exit 1 in 544 s (clock_tree: FAIL (1 over the limit))
    run_all: flat_timing FAILED, exit 1 in 1533 s (flat_timing: FAIL (2 over the limit))
    4 passed, 4 failed

==========================  ==========================================
Check                       Result
==========================  ==========================================
utilization                 top 22.3% placed, against 53% (as checks-13)
score_path                  softmax_hold at 53.4% (the same lane)
clock_tree                  SS 541.3 to 625.4 ps, 84.1 ps skew; FF 340.9
                            to 420.1 ps, 79.2 ps; skew met at both
                            corners, the 595 ps cap missed at SS
flat_timing                 func SS setup -96.4 ps (TNS -1004.5 ps),
                            u_row_stage/lane_load_data[570] into lane[7]'s
                            control/load_data_q[58]; func FF hold -4.0 ps;
                            TT and shift meet
==========================  ==========================================

The flat skew at SS fell from 116.2 ps (checks-13) to 84.1 ps with the
balancing on the routed clock. The latest sink is inside lane[6]
(``control/next_query[28]``) at 625.4 ps, since the lanes' clock pins came
later in the repair stages (see top-route-14), and the earliest is the
SRAM ``u_kv_buffer/key_bank[1]`` at 541.3 ps. Flat setup at SS is worse than in checks-13
(-53.9 ps); its worst path is the one that sign-off's slack check fails at
-46.3 ps with the lane's model.

``tests/scan_shift.sh --lane build/attn_lane/final.v --top
build/attn_top/final.v --jobs 2 --out build/scan_shift14`` (scan-shift-5)
shifted all 7 lane chains and all 64 top chains (376 s), and
``tests/reset_x.sh --level both`` (reset-x-5) passed at RTL and at gate
level (158 s), both on the final netlists of top-route-14 and the lane.

handoff-14
----------

``make handoff HANDOFF_DIR=... THREADS=6`` and ``make check-handoff`` on
the final databases of top-route-14 and the lane, after signoff-top-9, at
commit 073f886. The standalone SDCs are now written in sta from sign-off's
netlist and extraction of each corner. The check's own lines::

    PASS attn_top Liberty at SS
      note: largest difference 0.001 ps against 2.0 ps
    PASS attn_top mode func SDC at SS
      note: 1518 port slacks compared, largest difference 0.001 ps against
      2.0 ps; 4 path delays that ignore clock latency left out in both
    PASS attn_top mode shift SDC at SS
      note: 406 port slacks compared, largest difference 0.001 ps against
      2.0 ps; 2 path delays that ignore clock latency left out in both
    handoff_views: PASS, 20 of 20 parts pass, 185 s

Each of the five fault runs failed as it should (a LEF pin moved 0.5 um, a
setup arc 10 ps late, an input delay 20 ps late, an unknown cell, a missing
GDS). make handoff wrote 28 files. The shift SDC's 2.26 ps offset of
handoff-13 came from the session: in openroad the block SDC's mean clock
arrival leaves out the SRAMs and the lanes, and in sta it counts them.

release-1: own checks, scan shift, four-state reset and hand-off
----------------------------------------------------------------

``make -k -j2 signoff THREADS=8`` ran the own checks on the sign-off files
of release-1 (commit 8e9b845), after both levels' sign-off. The script's
own lines::

    run_all: utilization FAILED, exit 1 in 17 s (utilization: FAIL (1 over the limit))
    run_all: channels: PASS in 8 s
    run_all: slvt_share: PASS in 7 s
    run_all: register_fanout: PASS in 20 s
    run_all: register_copies: PASS in 15 s
    run_all: score_path FAILED, exit 1 in 74 s (score_path: FAIL (1 over the limit))
    run_all: clock_tree FAILED, exit 1 in 494 s (clock_tree: FAIL (1 over the limit))
    run_all: flat_timing FAILED, exit 1 in 1463 s (flat_timing: FAIL (1 over the limit))
    4 passed, 4 failed

==========================  ==========================================
Check                       Result
==========================  ==========================================
utilization                 lane 58.5% placed (62.0% routed), met; top
                            22.3% placed (25.4% routed) against 53%
channels                    lane channels 4.59 to 9.77 um, at most 10
score_path                  softmax_hold at 53.4% (the same lane)
clock_tree                  SS 534.4 to 634.3 ps, 99.9 ps skew; FF 337.6
                            to 428.2 ps, 90.6 ps; skew met at both
                            corners, the 595 ps cap missed at SS
flat_timing                 func SS setup -76.2 ps (TNS -1096.5 ps),
                            lane[4]'s result/result_last into
                            u_result_collect/lane_result_ready[1];
                            func FF hold +0.2 ps; TT and shift meet
==========================  ==========================================

The latest sink at SS is in lane[2] (``control/next_query[28]``) and the
earliest in the top's ``u_key_feeder``. ``doc/score_path_stages.rst`` and
``doc/register_fanout.rst`` are written from these logs by
``checks/write_tables.py``.

The must-fail pass (``checks/run_all.sh --must-fail``, each check with an
impossible limit) ended ``8 passed, 0 failed``: every check failed as it
should, flat_timing last in 1568 s.

``tests/scan_shift.sh`` stopped in ``make signoff`` on its own argument
check, since the Makefile passed ``--jobs 8`` (fixed in commit 5a93781), so
it was run again by hand on the same files with ``--jobs 4``: 7 of 7 lane
chains and 64 of 64 top chains shift (10,134 and 86,957 scan flops, 4 top
flops unscanned, the two reset synchronizers' stages), in 209 s. Its fault
run (scan enable held low) failed as it should. ``tests/reset_x.sh --level
both`` passed at RTL and at gate level (160 s), and its fault run (reset
skipped) failed as it should.

``make handoff THREADS=4`` wrote 28 files from the final databases and
sign-off files of release-1, and ``make check-handoff THREADS=4`` passed
20 of 20 parts in 239 s, with a largest difference of 0.001 ps for the
Liberty models and the standalone SDCs. Each of the five fault runs failed
as it should (a LEF pin moved, a setup arc 10 ps late, an input delay 20 ps
late, an unknown cell, a missing GDS).
