# Boreray-ATTN

Boreray-ATTN is the FP8 attention block of an LLM serving accelerator, for one
KV-head group. The keys and values of a context sit in a ring of 256 keys in
SRAM, and the top streams that ring past eight lanes, one key word per cycle.
Each lane holds one row (a query with its own limit and softmax state) and
returns 64 BF16 outputs with an FP32 log-sum-exp. The block is hardened in two
levels in ASAP7 at 900 MHz: the lane partition `attn_lane`, placed eight times,
and the top `attn_top` with 16 key and value SRAMs and 2 row staging SRAMs.

![Routed top of run clean-6](runs/top_route_clean6.png)

**Release 1.0** is commit 8e9b845, built by run release-1 with `make
signoff` and `make handoff` from a clean checkout. The release notes are in
`doc/release_notes.rst`. Since then the top's result collector and skid
buffers changed (commits 46fff73 to ad04627, each with the report or review
finding that calls for it), the spine's channels were widened, and the
routed top is repaired in two rounds that route only the changed nets. The
latest full runs are clean-7 (commit d793213, whose flow the current
sources keep) with signoff-top-13, signoff-top-14 and checks-17, and the
lane of clean-5 and clean-8, byte-identical to lane-route-4, with
signoff-lane-11 and signoff-lane-12. The table below gives the latest
figure of each target with its run.

The design is **not signed off**. Both levels are routed to GDS and
`signoff run` gives **SIGNOFF OPEN** at both, with the open items listed in
`signoff/pending`:

- `attn_lane`: 25 checks pass in signoff-lane-12, setup (+7.2 ps) and hold
  (+1.3 ps) among them. `equiv` and `rtl` stay open where sign-off meets
  the register copies that the flow adds after placement. Both are listed
  as the tool's, and `checks/register_copies.tcl` stands in.
- `attn_top`: 26 checks pass (signoff-top-14), DRC, LVS, static drop,
  setup (+8.3 ps at SS), hold (+1.6 ps at FF) and data slew among them.
  Open are the clock slew at TT (22 pins over 60 ps), `levels` (the lane is
  OPEN) and the die area goal. These are unmet, not waived.
- Own checks (checks-17): register fanout, register copies, SLVT share and
  channels pass, and so do scan shift (scan-shift-7) and the four-state
  reset (reset-x-7). The flat clock misses its cap, flat timing misses in
  mode `func`, the top's own region is far under 53% utilization and one
  lane score-path stage is under 60%.

The RTL is frozen at commit ca7d63e (`doc/floorplan.rst`, RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, stated in its commit message.

## Targets and results

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput at W = 8 | at least 900 scores per kcycle | 1000 | d793213 | signoff-top-13 |
| Testbench | every result bit for bit | 13 of 13 sign-off bench runs pass; 27 of 27 runs at W = 4, 8, 16, also with the five design assertions, each of which stops its fault run | d793213, ebfe214 | signoff-top-13, bench-3 |
| Coverage | 90% lines and branches | top 99.5% lines, 99.2% branches; lane 99.5%, 99.5% | d793213, acd2a2e | signoff-top-13, signoff-lane-11 |
| Mutants, lane | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 8e9b845 | release-1 (passed again in signoff-lane-7) |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | ad04627 | function-20 (passed again in signoff-top-11) |
| Lane sign-off | SIGNOFF PASS | OPEN: 25 checks pass, `equiv` and `rtl` open only on the register copies (both listed as the tool's) | b6c4b2f | signoff-lane-12 (clean-8, a clean clone; signoff-lane-11 on clean-5 the same) |
| Lane setup and hold at SS and FF | no negative slack | +7.2 ps setup, +1.3 ps hold | ad04627 | signoff-lane-7 |
| Lane DRC and LVS | clean | clean | ad04627 | signoff-lane-7 |
| Lane power on the workload | none stated | 23.6 mW at TT | ad04627 | signoff-lane-7 |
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
| Top cells | 14,000 planned | 21,754 at synthesis | ad04627 | top-route-20 |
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
| `make final-top` | the top's clock tree, routing, two repair rounds on the routed database that route only the changed nets, fill and GDS |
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

- Top clock slew: 22 of 5,889 clock pins are over the 60 ps limit at TT
  (worst 92.2 ps at u_key_feeder/lane_key_first[0], signoff-top-13 and 14).
  Nineteen sit on four register leaves that the tree stage also hangs SRAM
  clock pins on, each of which loads 25 fF, and three row stage registers
  sit 100 um from their leaf buffer. One attempt (commit b6c4b2f) gave each
  SRAM clock pin a BUFx8 and each slow flop a local buffer in the tree
  stage. Its estimate read no flop clock pin over 40 ps at TT and its
  detailed route was clean, but the first repair round then left 138 to
  150 markers in the leaf bands and the tier channel that no retry moved,
  with or without more padding on the new cells (trial-11, clean-8,
  route-probe-1). It was reverted, and the item is listed in
  `signoff/pending`. With the SRAM clock buffers alone and no local
  buffers on slow flops, the first repair round routed clean (trial-12), so
  the eight local buffers on the key feeder's and row stage's registers
  stopped the route. That top routed clean through both rounds, and on the
  flow's extraction at TT only 3 flop clock pins stayed over 60 ps, two
  row stage registers (88.5 ps at most) and one key feeder register
  (60.2 ps). It is not signed off, and the change is not in the current
  sources yet.
- Flat insertion (checks-17): the skew meets at both corners (79.7 ps at SS,
  78.8 ps at FF, against 134.5 ps and 103.6 ps in checks-16), but the
  latest sink at SS comes at 609.7 ps against the 595 ps cap. Balancing on
  the extracted clock in the repair rounds (`ECO_BALANCE_CLOCK=1`) stays off.
- The top's repair rounds now route on a clean clone (clean-6, clean-7)
  after the spine's tier channel and leaf bands were widened, at the cost of
  a die 16 um taller. The route retries in `flow/route_retry.tcl` did not
  clear the markers of the narrower spine (clean-5, density-trial-1 to 3).
- Flat timing (checks-17): mode `func` misses setup at SS by 29.2 ps (from
  lane_reset_leaf[0] into lane[7]'s scaler); hold meets at every corner and
  TT and mode `shift` meet. Sign-off times the top with the lane's views and
  meets.
- Register copies: `flow/duplicate.tcl` takes every register of the lanes
  and feeders to at most 24 loads, but sign-off's `equiv` left one of the
  lane's 390 copies without a partner and its random `rtl` compare starts
  copies from states of their own. Both are listed as the tool's (tried
  again with signoff 1.6d in signoff-lane-6, release-1, signoff-lane-7 and
  signoff-lane-11), and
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

The top built by `make final-top` on a clean clone (clean-7, commit
d793213, whose flow the current sources keep) routes clean through both
repair rounds and meets setup by 8.3 ps at SS and hold by 1.6 ps at FF in
sign-off (signoff-top-13, and signoff-top-14 with the clock slew listed).
The own checks on it (checks-17) pass channels, SLVT share, register
fanout and register copies, and miss utilization, score path, the flat
clock cap and flat setup as listed above. The lane of clean-8 is
byte-identical to lane-route-4, and its sign-off (signoff-lane-12) is OPEN
only on the two tool rows.
