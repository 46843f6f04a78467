# Boreray-ATTN

Boreray-ATTN is the FP8 attention block of an LLM serving accelerator, for one
KV-head group. The keys and values of a context sit in a ring of 256 keys in
SRAM, and the top streams that ring past eight lanes, one key word per cycle.
Each lane holds one row (a query with its own limit and softmax state) and
returns 64 BF16 outputs with an FP32 log-sum-exp. The block is hardened in two
levels in ASAP7 at 900 MHz: the lane partition `attn_lane`, placed eight times,
and the top `attn_top` with 16 key and value SRAMs and 2 row staging SRAMs.

![Placed top, run top-place-3](runs/top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing, GDS and the full sign-off run are still open
(see "What is open").

## Targets and results

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Lane cells at first synthesis | 30,000 planned | 65,193 at W = 8 | be919cb | lane-widths-1 |
| Top cells at first synthesis | 14,000 planned | 24,407 at W = 8 | be919cb | top-place-2 |
| Lane cells at W = 4, 8, 16 | come nearest 30,000 | 63,571, 65,193, 77,176 | be919cb | lane-widths-1 |
| Throughput at W = 8 | at least 900 scores per kcycle | 1000 | 7af1998 | bench workload |
| Lane placed WNS at SS | no worse than -55 ps | +9.8 ps | 3e52a8a | lane-place-3 |
| Top placed WNS at SS | no worse than -55 ps | +5.7 ps | 3e52a8a | top-place-3 |
| Top utilization (own region) | 53% | 28.5% (missed) | 3e52a8a | top-place-3 |
| Lane scan chains | at most about 1,500 flops | 7 chains of 1,385 | 3e52a8a | lane-place-3 |
| Lane utilization | 58% | 57.8% | 3e52a8a | lane-place-3 |
| Top aspect ratio | at most 1.3 | 1.23 (478 x 389 um die) | 3e52a8a | top-place-3 |
| SLVT share | at most 28% | 0% at both levels | 3e52a8a | lane-place-3, top-place-3 |
| Testbench | every result bit for bit | 8 of 8 runs pass at W = 4, 8, 16 | 7af1998 | bench |
| Coverage | 90% lines and branches | passed | 7af1998 | CI |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 7af1998 | CI |
| Mutants, lane | 85% of 30, 70% of 20 in control | 23 of 30 (missed) | 7af1998 | CI |

Each figure names the commit whose sources made it and its run in
`runs/runs.rst`; "bench" and "CI" are the runs of `make ci` on a clean clone of
that commit (about 26 minutes on 4 threads).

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
| `make synth-widths` | lane cell counts at W = 4, 8 and 16 |

Build output goes to `build/`, which you can make a link to a cache folder.

## Documents

- `doc/specification.rst`: formats, alignment widths, rounding, scheduling and lane timing
- `doc/interface.rst`: ports, beat formats, registers and resets
- `doc/floorplan.rst`: floorplan, clocking, power and the derived sizes
- `doc/design_review.rst`: review findings with their fixes and tests
- `tb/README.rst`: the testbench runs

## What is open

- Clock tree synthesis, routing, GDS, the lane's final views and the full
  `signoff run` at both levels have not been run. The items stand in
  `signoff/pending`.
- The lane is about twice its planned size at every W, because the softmax
  stage evaluates eight exponentials side by side to meet the lane depth. W = 8
  is kept; see `runs/lane-widths-1.rst`.
- Mutants of the lane's own draw: 23 of 30 caught, against 26 (see `signoff/pending`).
- The top's own region is at 28.5% utilization against 53%, because the lanes are larger than planned.
- STATUS.busy is held up to 2P + 48 cycles after a lane goes quiet, so a context start right after the last result can be refused.
- The SRAM macros have only a typical timing view, so every figure that
  involves them is an estimate with the 10% derate.
