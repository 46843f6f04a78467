# Boreray-ATTN

Boreray-ATTN is the FP8 attention block of an LLM serving accelerator, for one
KV-head group. The keys and values of a context sit in a ring of 256 keys in
SRAM, and the top streams that ring past eight lanes, one key word per cycle.
Each lane holds one row (a query with its own limit and softmax state) and
returns 64 BF16 outputs with an FP32 log-sum-exp. The block is hardened in two
levels in ASAP7 at 900 MHz: the lane partition `attn_lane`, placed eight times,
and the top `attn_top` with 16 key and value SRAMs and 2 row staging SRAMs.

![Routed top of run top-route-24](runs/top_route24.png)

**Release 1.0** is commit 8e9b845, built by run release-1 with `make
signoff` and `make handoff` from a clean checkout. The release notes are in
`doc/release_notes.rst`. Since then the top's result collector and skid
buffers changed (commits 46fff73 to ad04627), the spine's channels were
widened, and the register port and the fill port were mended (commits
8145310 and e33e70b). A register access in flight at `rst_n` is now
performed after release and only then acknowledged, `rst_n` after
`cfg_ack` neither repeats the access nor drops `cfg_ack`, and the fill
counts hold for any number of quick context starts. Each mend has a bench
test that failed before it (bench-4) and passes after it (bench-5). The
latest runs are lane-route-5 with signoff-lane-13 and top-route-24, the
first layout of the mended RTL, with signoff-top-15. The table below gives
the latest figure of each target with its run.

The design is **not signed off**. `signoff run` gives **SIGNOFF OPEN** on
the lane, with the open items listed in `signoff/pending`:

- `attn_lane`: 25 checks pass in signoff-lane-13, setup (+7.2 ps) and hold
  (+1.3 ps) among them. `equiv` and `rtl` stay open where sign-off meets
  the register copies that the flow adds after placement. Both are listed
  as the tool's, on the one item of each check that fails, and
  `checks/register_copies.tcl` stands in.
- `attn_top`: top-route-24, the first layout of the mended RTL, is routed
  to GDS and clean in detail through both repair rounds, with +4.8 ps of
  setup at SS and +4.8 ps of hold at FF in the flow's final report. On
  the flow's extraction at TT its flop clock pins reach 27.6 ps at most,
  against the limit of 60 ps. Its sign-off run is signoff-top-15. Where the table below
  names clean-7's runs (signoff-top-13 and 14, checks-17, handoff-15),
  the figure belongs to the top of the RTL before the mends.

The RTL is frozen at commit ca7d63e (`doc/floorplan.rst`, RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, stated in its commit message.

## Targets and results

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput at W = 8 | at least 900 scores per kcycle | 1000 | ce93b51 | function-21 |
| Testbench | every result bit for bit | 14 of 14 sign-off bench items pass; 30 of 30 runs at W = 4, 8 and 16 (bench-5), each mend's test failing on the RTL before it (bench-4) | ce93b51 | function-21, bench-5 |
| Coverage | 90% lines and branches | top 99.5% lines, 99.2% branches; lane 99.5%, 99.5% | ce93b51 | function-21, signoff-lane-13 |
| Mutants, lane | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | ce93b51 | signoff-lane-13 |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | ce93b51 | function-21 |
| Lane sign-off | SIGNOFF PASS | OPEN: 25 checks pass, `equiv` and `rtl` open only on the register copies (both listed as the tool's) | c2a6cb6, run at ce93b51 | signoff-lane-13 (lane-route-5, a new machine) |
| Lane setup and hold at SS and FF | no negative slack | +7.2 ps setup, +1.3 ps hold | c2a6cb6 | signoff-lane-13 |
| Lane DRC and LVS | clean | clean | c2a6cb6 | signoff-lane-13 |
| Lane power on the workload | none stated | 23.6 mW at TT | c2a6cb6, run at ce93b51 | signoff-lane-13 |
| Lane score path stages | 60 to 100% of the period | softmax_hold at 53.4% (missed), the others 61.6% to 99.4% | d793213 | checks-17 |
| Lane insertion delay | at most 595 ps | 219.0 to 260.0 ps at SS, 41.0 ps skew (lane alone) | 8e9b845 | release-1 |
| Top sign-off | SIGNOFF PASS | OPEN: 26 checks pass; the clock slew at TT (22 pins), `levels` and the die area goal open | d793213, run at d6d5516 | signoff-top-14 (clean-7's top; signoff-top-13 FAIL before the clock slew was listed) |
| Top setup and hold at SS and FF | no negative slack | +8.3 ps setup at SS, +1.6 ps hold at FF (met) | d793213 | signoff-top-13 |
| Top slew | 320 ps data, 60 ps clock at TT | data pins met; 22 of 5,889 clock pins over 60 ps at TT, worst 92.2 ps (missed; one attempt reverted, trial-11 and clean-8) | d793213 | signoff-top-14 |
| Top DRC and LVS | clean | clean (211,000 markers in rules that stock blocks break) | d793213 | signoff-top-13 |
| Top static drop | at most 2.5% | 2.16% on VDD, 1.66% on VSS, each lane at its run's power | d793213 | signoff-top-13 |
| Top power on the workload | none stated | 306.8 mW at TT | d793213 | signoff-top-13 |
| Top global routing | no overflow | 0 | dc536df | clean-6 |
| Flat insertion and skew | at most 595 ps, 100 ps | 530.0 to 609.7 ps at SS (79.7 ps skew, the cap missed by 14.7 ps), 339.5 to 418.4 ps at FF (78.8 ps) | d793213 | checks-17 |
| Flat timing | no negative slack | func: -29.2 ps setup at SS (TNS -273.8 ps, lane_reset_leaf[0] into lane[7]'s scaler), hold met at every corner (+0.8 ps at FF); TT and shift meet | d793213 | checks-17 |
| Lane cells | 30,000 planned | 66,542 at synthesis, W = 8 | ad04627 | lane-route-4 |
| Top cells | 14,000 planned | 21,819 at synthesis | e33e70b | top-route-24 |
| Lane die area | at most 17,000 um2 (goal of the freeze) | 16,251 um2 | ad04627 | signoff-lane-7 |
| Top die area | at most 161,300 um2 (goal of the freeze) | 213,632 um2 (missed) | d793213 | signoff-top-13 |
| Lane utilization | 58% on the placed lane | 58.5% placed, 62.0% routed | ad04627 | checks-16 |
| Top utilization (own region) | 53% on the placed top | 20.2% placed, 22.1% routed (missed) | d793213 | checks-17 |
| Scan chains | at most about 1,500 flops | lane: 7 chains of 1,448; top: 64 chains; all shift | d793213 | scan-shift-7 |
| Reset | no unknown control output after reset | passes at RTL and gate level | d793213 | reset-x-7 |
| Top aspect ratio | at most 1.3 | 1.08 (480.1 x 445.0 um die) | dc536df | clean-6 |
| SLVT share | at most 28% | 0% at both levels | d793213 | checks-17 |
| Register fanout | at most 24 loads | 0 registers over 24 (copies after global placement) | d793213 | checks-17 |
| Hand-off views | read back within 2 ps of the block's timing | 20 of 20 parts pass, largest difference 0.001 ps; each of five faults fails the check | d793213 | handoff-15 (clean-7) |

Each figure names the commit whose sources made it and its run in
`runs/runs.rst`.

## Using the repository

The project needs the installed tools: `signoff` (the project's sign-off
command), Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3
with NumPy, with ASAP7 from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants of both levels through `signoff`, the lane flow through global placement, the floorplan check and `signoff run --early` on both levels |
| `tests/run_bench.sh W` | the top-level bench at lane width W (4, 8 or 16), with the design assertions |
| `tests/assertions_fault.sh` | one fault run per design assertion, each of which must stop the bench |
| `make place-lane` | lane synthesis, scan, floorplan, grid and placement |
| `make place-top` | the same for the top, after the lane's views |
| `make final-lane views-lane` | lane clock tree, routing, fill, GDS and its timing views, one corner a session |
| `make final-top` | the top's clock tree, routing, two repair rounds on the routed database (the first routes the whole top again, the last only its changed nets), fill and GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks below; release-1 ran `make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record` (`-k` runs past a failure, `--record` writes `runs/signoff.csv`) |
| `checks/run_all.sh` | own report checks: utilization, channels, SLVT share, register fanout, flat clock tree, flat timing, score-path stages |
| `checks/write_tables.py` | the stage table and the register fanout report in `doc/` from the logs of `checks/run_all.sh` |
| `tests/scan_shift.sh`, `tests/reset_x.sh` | scan shift through every chain of both levels, and the four-state reset simulation |
| `make synth-widths` | lane cell counts at W = 4, 8 and 16 |
| `flow/worst_paths.py --signoff build/signoff/LEVEL --run NAME` | the worst path of each mode, corner and check of a sign-off run, as the tables in `runs/worst-paths-*.rst` |
| `LEVEL=L BUILD_DIR=D PICTURE_DIR=P openroad -exit flow/pictures.tcl` | a picture of a final level without its wires, so that the cells show (`PICTURE_AREA` for a window) |
| `make handoff`, `make check-handoff` | the integration views of both levels from the final databases, and their read-back check (`HANDOFF_DIR` sets the output folder) |

Build output goes to `build/`, which you can make a link to a cache folder.

## Documents

- `doc/specification.rst`: formats, alignment widths, rounding, scheduling and lane timing
- `doc/interface.rst`: ports, beat formats, registers and resets
- `doc/floorplan.rst`: floorplan, clocking, power and the derived sizes
- `doc/integration.rst`: pins, clock, power, resets and the hand-off views for the chip integrator
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/score_path_stages.rst`: the lane's score-path stages after routing (generated by `checks/write_tables.py`)
- `doc/register_fanout.rst`: register fanout of the final netlists and the copies made after placement (generated by `checks/write_tables.py`)
- `doc/release_notes.rst`: release 1.0, its contents, result and open items
- `tb/README.rst`: the testbench runs

## What is open

- Top sign-off of the mended RTL: signoff-top-15 on top-route-24. The clock
  slew row of `signoff/pending` is taken out, since each SRAM clock pin now
  has a buffer of its own and top-route-24's flop clock pins reach 27.6 ps
  at TT on the flow's extraction. The clean-7 top that signoff-top-14
  judged (22 flop clock pins over 60 ps) was built from the RTL before the
  mends.
- The first repair round routes the whole top again. Routed only on its
  changed nets, it left 120 markers on top-route-24 that no retry cleared,
  also with the new cells at the markers moved (fix-probe-2 and 3). The
  last round still routes only its changed nets, since a new route of the
  whole top undid its repair (-18.7 ps setup, -8.0 ps hold).
- Flat insertion (checks-17, clean-7): the skew meets at both corners
  (79.7 ps at SS, 78.8 ps at FF), but the latest sink at SS comes at
  609.7 ps against the 595 ps cap. Balancing on the extracted clock in the
  repair rounds (`ECO_BALANCE_CLOCK=1`) stays off.
- Flat timing (checks-17, clean-7): mode `func` misses setup at SS by
  29.2 ps (from lane_reset_leaf[0] into lane[7]'s scaler); hold meets at
  every corner and TT and mode `shift` meet. Sign-off times the top with
  the lane's views and meets.
- Register copies: `flow/duplicate.tcl` takes every register of the lanes
  and feeders to at most 24 loads, but sign-off's `equiv` left one of the
  lane's 390 copies without a partner and its random `rtl` compare starts
  copies from states of their own. Both are listed as the tool's, on the
  items `equiv:registers` and `rtl:random`, and
  `checks/register_copies.tcl` stands in. The top's `levels` waits on the
  lane.
- The lane's score-path table fails on softmax_hold at 53.4% of the period.
- The top's own region is at 20.2% utilization on the placed top against
  53% (checks-17), and its die at 213,632 um2 against the 161,300 um2 goal. The
  floorplan budget in `doc/floorplan.rst` shows that no lever within the
  outline limits reaches 53% (best 38.3%).
- The lane's exponentials are still nine side by side. A four-wide trial
  (lane-widths-2, 54,708 cells at W = 8) was set aside by its review, whose
  alternative (eight key units sharing the rescale) is not built.
- The SRAM macros have only a typical timing view, so every figure that
  involves them is an estimate with the 10% derate.
- The remaining items are listed in `signoff/pending`.
