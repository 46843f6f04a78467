lane-widths-1: lane width from cell counts
==========================================

The lane was synthesized at each lane width with ``make synth-widths``
(Yosys with the ASAP7 SS libraries, LVT and RVT cells, hierarchy kept per
unit). The counts are mapped cells before scan insertion.

=====  ============  ===================  ======================
W      Lane cells    Planned (30,000)     Peak scores per kcycle
=====  ============  ===================  ======================
4      63,571        2.1 x                500
8      65,193        2.2 x                1000
16     77,176        2.6 x                2000
=====  ============  ===================  ======================

The top at W = 8 has 24,407 own cells against 14,000 planned.

Nearly all of the lane does not depend on W. ``softmax_exp`` evaluates the
block's eight exponentials side by side (nine FP32 subtractions and nine
table evaluations, about 30,000 cells), because the lane depth of 17 cycles
leaves no room for a four-wide unit, which would need one cycle more. The
64-entry FP32 ring, the output buffer and the query registers add about 9,700
flops. W therefore moves the count by only 13,600 cells across its range.

W = 4 comes nearest the planned size, but by only 1,600 cells (2.5%), and it
halves the peak throughput to 500 scores per kcycle, below the specification's
goal of 900. W = 8 is kept. Reaching the planned size needs an architecture
change in the softmax stage (a four-wide exponential with a lane depth of 18),
which is listed as open.
