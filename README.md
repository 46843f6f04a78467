# Boreray-ATTN

Boreray-ATTN is the FP8 attention block of an LLM serving accelerator, for one
KV-head group. The keys and values of a context sit in a ring of 256 keys in
SRAM, and the top streams that ring past eight lanes, one key word per cycle.
Each lane holds one row (a query with its own limit and softmax state) and
returns 64 BF16 outputs with an FP32 log-sum-exp. The block is hardened in two
levels in ASAP7 at 900 MHz: the lane partition `attn_lane`, placed eight times,
and the top `attn_top` with 16 key and value SRAMs and 2 row staging SRAMs.

![Routed lane, run lane-route-2](runs/lane_route.png)

The design is **not signed off**. Both levels are routed to GDS. The lane's
latest full `signoff run` (signoff-lane-6, the lane built again from the
current flow) is OPEN: 25 checks pass, setup (+7.2 ps) and hold (+1.3 ps)
among them, and only `equiv` and `rtl` stay open where sign-off meets the
register copies that the flow adds after placement. Both are listed as the
tool's in `signoff/pending`, with `checks/register_copies.tcl` standing in.
The top's latest full `signoff run` (signoff-top-9, on top-route-14) FAILS
on one check, `clocks`, and only because `signoff/pending` still held a row
for it: every clock item passed (the clock slew misses of signoff-top-7 are
gone), and the row is now removed. `slack` (-46.3 ps setup, -4.0 ps hold)
and `electrical` (58 data pins over the slew limit) are OPEN on their rows
in `signoff/pending`, with the die area goal and `levels`; they are unmet,
not waived. The flat clock now meets its 100 ps skew at both corners but
not the 595 ps cap at SS, and flat timing still misses (see "What is
open").

The RTL is frozen at commit ca7d63e (`doc/floorplan.rst`, RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, stated in its commit message.

## Targets and results

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput at W = 8 | at least 900 scores per kcycle | 1000 | f5a049a | signoff-lane-2 |
| Testbench | every result bit for bit | 9 of 9 runs pass at W = 4, 8, 16 | f5a049a | bench-1 |
| Coverage | 90% lines and branches | passed (top 99.5% lines, 99.2% branches) | f5a049a | signoff-lane-2, bench-1 |
| Mutants, lane | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | f5a049a | signoff-lane-2 |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | f5a049a | bench-1 |
| Lane sign-off | SIGNOFF PASS | OPEN: 25 checks pass, `equiv` and `rtl` open only on the register copies (both listed as the tool's) | 868c4bc | signoff-lane-6 |
| Lane setup and hold at SS and FF | no negative slack | +7.2 ps setup, +1.3 ps hold | 868c4bc | signoff-lane-6 |
| Lane DRC and LVS | clean | clean | 868c4bc | signoff-lane-6 |
| Lane power on the workload | none stated | 23.6 mW at TT | 868c4bc | signoff-lane-6 |
| Lane score path stages | 60 to 100% of the period | 53.4% to 99.4%: softmax_hold at 53.4% (missed) | 868c4bc | checks-14 |
| Lane insertion delay | at most 595 ps | 219.0 to 260.0 ps at SS, 41.0 ps skew (lane alone) | b2f61ad | lane-route-2 |
| Top sign-off | SIGNOFF PASS | FAIL: 24 checks pass; `clocks` fails only on its stale pending row (16 of 16 items pass, signoff-clocks-14); `slack`, `electrical`, `levels` and the die area goal open | d31e15f | signoff-top-9 |
| Top setup and hold at SS and FF | no negative slack | -46.3 ps setup at SS (9 endpoints), -4.0 ps hold at FF (1 endpoint) (missed) | d31e15f | signoff-top-9 |
| Top slew | 320 ps data, 60 ps clock at TT | clock: worst 27.7 ps at TT (met); data: 58 pins over at SS, worst 691 ps (missed) | d31e15f | signoff-top-9 |
| Top DRC and LVS | clean | clean (216,656 markers in rules that stock blocks break) | d31e15f | signoff-top-9 |
| Top static drop | at most 2.5% | 2.15% on VDD, 1.68% on VSS, each lane at its own run's 23.55 mW | 387c5a8 | signoff-top-7 |
| Top power on the workload | none stated | 305.9 mW at TT | 387c5a8 | signoff-top-7 |
| Top global routing | no overflow | 0 | 4b9048e | top-route-14 |
| Flat insertion and skew | at most 595 ps, 100 ps | 541.3 to 625.4 ps at SS (84.1 ps skew), 340.9 to 420.1 ps at FF (79.2 ps); skew met, the cap missed at SS | d31e15f | checks-14 |
| Flat timing | no negative slack | func: -96.4 ps setup at SS, -4.0 ps hold at FF; shift meets at every corner (missed) | d31e15f | checks-14 |
| Lane cells | 30,000 planned | 66,542 at synthesis, W = 8 | b2f61ad | lane-route-2 |
| Top cells | 14,000 planned | 21,533 at synthesis | 387c5a8 | signoff-top-7 |
| Lane die area | at most 17,000 um2 (goal of the freeze) | 16,251 um2 | b2f61ad | signoff-lane-5 |
| Top die area | at most 161,300 um2 (goal of the freeze) | 205,980 um2 (missed) | 387c5a8 | signoff-top-7 |
| Lane utilization | 58% on the placed lane | 58.5% placed, 62.0% routed | b2f61ad | checks-13 |
| Top utilization (own region) | 53% on the placed top | 22.3% (missed) | 868c4bc | checks-14 |
| Scan chains | at most about 1,500 flops | lane: 7 chains of 1,448; top: 64 chains, all shift | d31e15f | scan-shift-3, scan-shift-5 |
| Reset | no unknown control output after reset | passes at gate level | d31e15f | reset-x-5 |
| Top aspect ratio | at most 1.3 | 1.12 (476.7 x 426.9 um die) | af97d58 | top-route-3 |
| SLVT share | at most 28% | 0% at both levels | d31e15f | checks-14 |
| Register fanout | at most 24 loads | 0 registers over 24 (copies after global placement) | d31e15f | checks-14 |
| Hand-off views | read back within 2 ps of the block's timing | 20 of 20 parts pass, largest difference 0.001 ps | 073f886 | handoff-14 |

Each figure names the commit whose sources made it and its run in
`runs/runs.rst`.

## Using the repository

The project needs the installed tools: `signoff` (the project's sign-off
command), Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3
with NumPy, with ASAP7 from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants of both levels through `signoff`, the lane flow through global placement, the floorplan check and `signoff run --early` on both levels |
| `tests/run_bench.sh W` | the top-level bench at lane width W (4, 8 or 16) |
| `make place-lane` | lane synthesis, scan, floorplan, grid and placement |
| `make place-top` | the same for the top, after the lane's views |
| `make final-lane views-lane` | lane clock tree, routing, fill, GDS and its timing views, one corner a session |
| `make final-top` | the top's clock tree, routing, two timing repair stages on the routed database, fill and GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own checks below (`make -k signoff` runs past a failure) |
| `checks/run_all.sh` | own report checks: utilization, channels, SLVT share, register fanout, flat clock tree, flat timing, score-path stages |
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
- `tb/README.rst`: the testbench runs

## What is open

- Routed closure of the top: the two repair stages (`flow/eco.tcl`) route
  every data net again, keeping the clock wires, and the last routing
  moves setup by tens of picoseconds and leaves nets that the tool's
  repair does not see (it estimates each net from placement). signoff-top-9
  (top-route-14) misses setup by 46.3 ps at SS and hold by 4.0 ps at FF,
  with 58 data pins over the slew limit. A last stage that drives the slow
  nets from BUFx12f and routes only the changed nets (`flow/eco_fix.tcl`,
  `TOP_ROUTED=8_3_fix`) reached -3.6 ps and 14 slew pins in the flow's
  extraction, but sign-off found 10 of its new nets open (signoff-top-8),
  so it is not in the default flow.
- Flat insertion: the skew now meets (84.1 ps at SS, 79.2 ps at FF) with
  the top balanced again on the routed clock, but the lanes' registers
  reach 625.4 ps at SS against 595 ps. The lanes' clock pins come later
  after each repair stage routes data beside the feed's kept wires.
- Flat timing in func mode: -96.4 ps setup at SS (a top register into a
  lane) and -4.0 ps hold at FF; shift mode meets.
- Register copies: `flow/duplicate.tcl` takes every register of the lanes
  and feeders to at most 24 loads, but sign-off's `equiv` left one of the
  lane's 390 copies without a partner and its random `rtl` compare starts
  copies from states of their own. Both are listed as the tool's (tried
  again with signoff 1.6d in signoff-lane-6), and
  `checks/register_copies.tcl` stands in. The top's `levels` waits on the
  lane, and in signoff-top-9 it also found the lane's GDS newer than the
  lane's run: the GDS was streamed again from the same database and carries
  the date of its writing. That run's power (119.6 mW) and drop (2.07%)
  therefore leave the lanes out, and signoff-top-7's figures stand.
- The lane's score-path table fails on softmax_hold at 53.4% of the period.
- The top's own region is at 22.3% utilization on the placed top against
  53%, and its die at 205,980 um2 against the 161,300 um2 goal. The
  floorplan budget in `doc/floorplan.rst` shows that no lever within the
  outline limits reaches 53% (best 38.3%).
- The lane's exponentials are still nine side by side. A four-wide trial
  (lane-widths-2, 54,708 cells at W = 8) was set aside by its review, whose
  alternative (eight key units sharing the rescale) is not built.
- The GDS carries the date of its writing, so streaming a level again from
  the same database makes the top's `levels` check ask for a new lane run.
- `make signoff` has not run from a clean checkout on the latest sources,
  and release 1.0 is not made.
- The SRAM macros have only a typical timing view, so every figure that
  involves them is an estimate with the 10% derate.
- The remaining items are listed in `signoff/pending`.
