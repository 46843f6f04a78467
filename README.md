# Boreray-ATTN

Boreray-ATTN is the FP8 attention block of an LLM serving accelerator, for one
KV-head group. The keys and values of a context sit in a ring of 256 keys in
SRAM, and the top streams that ring past eight lanes, one key word per cycle.
Each lane holds one row (a query with its own limit and softmax state) and
returns 64 BF16 outputs with an FP32 log-sum-exp. The block is hardened in two
levels in ASAP7 at 900 MHz: the lane partition `attn_lane`, placed eight times,
and the top `attn_top` with 16 key and value SRAMs and 2 row staging SRAMs.

![Routed top of run top-route-25](runs/top_route25.png)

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
latest runs are lane-route-5 with signoff-lane-14, and top-route-25 with
signoff-top-16. top-route-25 is top-route-24, the first layout of the
mended RTL, with a delay cell at ten lane inputs where flat timing read
under 5 ps of hold at FF (stage 8_3_hold). The table below gives the
latest figure of each target with its run.

The design is **not signed off**. Both levels are routed to GDS and
`signoff run` gives **SIGNOFF OPEN** at both, with the open items listed in
`signoff/pending`:

- `attn_lane`: 25 checks pass in signoff-lane-14, setup (+7.2 ps) and hold
  (+1.3 ps) among them. `equiv` and `rtl` stay open where sign-off meets
  the register copies that the flow adds after placement. Both are listed
  as the tool's, on the one item of each check that fails, and
  `checks/register_copies.tcl` stands in.
- `attn_top`: 27 checks pass in signoff-top-16 on top-route-25, DRC, LVS,
  static drop, setup (+4.4 ps at SS), hold (+0.9 ps), data slew and clock
  slew (27.6 ps at most at TT against 60 ps) among them. Open are `levels`
  (the lane is OPEN) and the die area goal. These are unmet, not waived.
- Own checks (checks-19): register fanout, register copies, SLVT share and
  channels pass, and so do scan shift (scan-shift-9) and the four-state
  reset (reset-x-9). Flat hold meets at every corner. The flat clock
  misses its cap by 0.1 ps, flat timing misses setup in mode `func` at SS,
  the top's own region is far under 53% utilization and one lane
  score-path stage is under 60%.

The RTL is frozen at commit ca7d63e (`doc/floorplan.rst`, RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, stated in its commit message.

## Targets and results

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput at W = 8 | at least 900 scores per kcycle | 1000 | ce93b51 | function-21 |
| Testbench | every result bit for bit | 14 of 14 sign-off bench items pass; 30 of 30 runs at W = 4, 8 and 16 (bench-5), each mend's test failing on the RTL before it (bench-4) | ce93b51 | function-21, bench-5 |
| Coverage | 90% lines and branches | top 99.5% lines, 99.2% branches; lane 99.5%, 99.5% | ce93b51 | function-21, signoff-lane-14 |
| Mutants, lane | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | ce93b51 | signoff-lane-14 |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | ce93b51 | function-21 |
| Lane sign-off | SIGNOFF PASS | OPEN: 25 checks pass, `equiv` and `rtl` open only on the register copies (both listed as the tool's) | c2a6cb6, run at f46692d | signoff-lane-14 (lane-route-5) |
| Lane setup and hold at SS and FF | no negative slack | +7.2 ps setup, +1.3 ps hold | c2a6cb6 | signoff-lane-14 |
| Lane DRC and LVS | clean | clean | c2a6cb6 | signoff-lane-14 |
| Lane power on the workload | none stated | 23.6 mW at TT | c2a6cb6, run at f46692d | signoff-lane-14 |
| Lane score path stages | 60 to 100% of the period | softmax_hold at 53.4% (missed), the others 61.6% to 99.4% | c2a6cb6 | checks-19 |
| Lane insertion delay | at most 595 ps | 219.0 to 260.0 ps at SS, 41.0 ps skew (lane alone) | 8e9b845 | release-1 |
| Top sign-off | SIGNOFF PASS | OPEN: 27 checks pass; `levels` and the die area goal open | cac1dd2 | signoff-top-16 (top-route-25) |
| Top setup and hold at SS and FF | no negative slack | +4.4 ps setup at SS, +0.9 ps hold (the run's figure; +5.0 ps on the worst register pair at FF) | cac1dd2 | signoff-top-16 |
| Top slew | 320 ps data, 60 ps clock at TT | data pins met (299.9 ps at most at TT); clock pins 27.6 ps at most at TT, 0 of 5,894 over | cac1dd2 | signoff-top-16 |
| Top DRC and LVS | clean | clean | cac1dd2 | signoff-top-16 |
| Top static drop | at most 2.5% | 2.04% on VDD, 1.63% on VSS, each lane at its run's power | cac1dd2 | signoff-top-16 |
| Top power on the workload | none stated | 307.1 mW at TT | cac1dd2 | signoff-top-16 |
| Top global routing | no overflow | 0 | e33e70b | top-route-24 |
| Flat insertion and skew | at most 595 ps, 100 ps | 498.8 to 595.1 ps at SS (96.3 ps skew, the cap missed by 0.1 ps), 318.4 to 403.2 ps at FF (84.8 ps) | cac1dd2 | checks-19 |
| Flat timing | no negative slack | func: -27.3 ps setup at SS (TNS -826.0 ps, scan_in[44] into lane[6]'s scan input); hold met at every corner (+1.3 ps at FF); TT and shift meet | cac1dd2 | checks-19 |
| Lane cells | 30,000 planned | 66,542 at synthesis, W = 8 | ad04627 | lane-route-4 |
| Top cells | 14,000 planned | 21,819 at synthesis | e33e70b | top-route-24 |
| Lane die area | at most 17,000 um2 (goal of the freeze) | 16,251 um2 | ad04627 | signoff-lane-7 |
| Top die area | at most 161,300 um2 (goal of the freeze) | 213,632 um2 (missed) | cac1dd2 | signoff-top-16 |
| Lane utilization | 58% on the placed lane | 58.5% placed, 62.0% routed | ad04627 | checks-16 |
| Top utilization (own region) | 53% on the placed top | 20.1% placed, 22.5% routed (missed) | cac1dd2 | checks-19 |
| Scan chains | at most about 1,500 flops | lane: 7 chains of 1,448; top: 64 chains; all shift | c2a6cb6, cac1dd2 | scan-shift-9 |
| Reset | no unknown control output after reset | passes at RTL and gate level | c2a6cb6, cac1dd2 | reset-x-9 |
| Top aspect ratio | at most 1.3 | 1.08 (480.1 x 445.0 um die) | dc536df | clean-6 |
| SLVT share | at most 28% | 0% at both levels | cac1dd2 | checks-19 |
| Register fanout | at most 24 loads | 0 registers over 24 (copies after global placement) | cac1dd2 | checks-19 |
| Hand-off views | read back within 2 ps of the block's timing | 20 of 20 parts pass, largest difference 0.001 ps; each of five faults fails the check | cac1dd2 | handoff-17 (top-route-25) |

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
| `make final-top` | the top's clock tree, routing, two repair rounds on the routed database (the first routes the whole top again, the last only its changed nets), a flat hold repair at the lanes' inputs, fill and GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks below; release-1 ran `make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record` (`-k` runs past a failure, `--record` writes `runs/signoff.csv`) |
| `checks/run_all.sh` | own report checks: utilization, channels, SLVT share, register fanout, flat clock tree, flat timing, score-path stages |
| `checks/write_tables.py` | the stage table and the register fanout report in `doc/` from the logs of `checks/run_all.sh` |
| `tests/scan_shift.sh`, `tests/reset_x.sh` | scan shift through every chain of both levels, and the four-state reset simulation |
| `make synth-widths` | lane cell counts at W = 4, 8 and 16 |
| `flow/worst_paths.py --signoff build/signoff/LEVEL --run NAME` | the worst path of each mode, corner and check of a sign-off run, as the tables in `runs/worst-paths-*.rst` |
| `LEVEL=L BUILD_DIR=D PICTURE_DIR=P openroad -exit flow/pictures.tcl` | a picture of a final level without its wires, so that the cells show (`PICTURE_AREA` for a window) |
| `make handoff`, `make check-handoff` | the integration views of both levels from the final databases, and their read-back check (`HANDOFF_DIR` sets the output folder) |

Build output goes to `build/`, which you can make a link to a cache folder.

### Repair scripts that the default flow does not run

These scripts stay in the tree for earlier layouts. No default target and no
CI step runs them, and each ran by default up to the commit named here.

| Script | What it does | Run by default up to |
|---|---|---|
| `flow/eco.tcl` | repair rounds that route every data net again (the top's 8_1_eco and 8_2_eco, and the lane's optional stages of the same names, `LANE_ROUTED=8_1_eco` or `8_2_eco`) | ad04627 |
| `flow/clock_balance.tcl` | balancing of the top's clock on the extracted wires in each repair round (`ECO_BALANCE_CLOCK=1`) | 8ae85fc |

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

- The top's clock slew at TT now meets (27.6 ps at most in signoff-top-16),
  since each SRAM clock pin has a buffer of its own. The clean-7 top that
  signoff-top-14 judged, from the RTL before the mends, had 22 flop clock
  pins over 60 ps.
- The first repair round routes the whole top again. Routed only on its
  changed nets, it left 120 markers on top-route-24 that no retry cleared,
  also with the new cells at the markers moved (fix-probe-2 and 3). The
  last round still routes only its changed nets, since a new route of the
  whole top undid its repair (-18.7 ps setup, -8.0 ps hold).
- Flat insertion (checks-19): the skew meets at both corners (96.3 ps at
  SS, 84.8 ps at FF), but the latest sink at SS comes at 595.1 ps against
  the 595 ps cap. Balancing on the extracted clock in the repair rounds
  (`ECO_BALANCE_CLOCK=1`) stays off.
- Flat timing (checks-19): mode `func` misses setup at SS by 27.3 ps
  (scan_in[44] into a lane's scan input, on the scan ports' budget). Hold
  meets at every corner, and TT and mode `shift` meet. Sign-off times the
  top with the lane's views and meets. The flat hold repair
  (`doc/floorplan.rst`, Flat hold repair) delays only paths from the top
  into a lane, so a flat hold miss inside a lane would need the lane's
  own margin.
- Register copies: `flow/duplicate.tcl` takes every register of the lanes
  and feeders to at most 24 loads, but sign-off's `equiv` left one of the
  lane's 390 copies without a partner and its random `rtl` compare starts
  copies from states of their own. Both are listed as the tool's, on the
  items `equiv:registers` and `rtl:random`, and
  `checks/register_copies.tcl` stands in. The top's `levels` waits on the
  lane.
- The lane's score-path table fails on softmax_hold at 53.4% of the period.
- The top's own region is at 20.1% utilization on the placed top against
  53% (checks-19), and its die at 213,632 um2 against the 161,300 um2 goal. The
  floorplan budget in `doc/floorplan.rst` shows that no lever within the
  outline limits reaches 53% (best 38.3%).
- The lane's exponentials are still nine side by side. A four-wide trial
  (lane-widths-2, 54,708 cells at W = 8) was set aside by its review, whose
  alternative (eight key units sharing the rescale) is not built.
- The SRAM macros have only a typical timing view, so every figure that
  involves them is an estimate with the 10% derate.
- The remaining items are listed in `signoff/pending`.
