lane-widths-2: four-wide exponential at a lane depth of 18
==========================================================

A trial of a four-wide exponential unit, synthesized and simulated but not
taken into the RTL. Its design review (findings D1 to D8 in the design
review) found that the 18th cycle went to stages that only hold values, so
the change was set aside. The figures below describe the trial.

The trial issued keys 0 to 3 with the block's last score, keys 4 to 7 one
cycle later and the rescale factor last. The probabilities of keys 0 to 3
waited one cycle in a 32-bit register, so that all eight reached the value
tree together. A row's results reached the output stage one cycle later,
and ``VALUE_OFFSET`` went from 16 to 17 at every W.

The lane was synthesized at each lane width with ``make synth-widths``
(Yosys with the ASAP7 SS libraries, LVT and RVT cells, hierarchy kept per
unit), once from the tree before the change (lane depth 17, nine
exponentials side by side) and once with the four-wide exponential (lane
depth 18, ``VALUE_OFFSET`` 17). The counts are mapped cells before scan
insertion. The tree before the change gives more cells than lane-widths-1,
which was synthesized from an earlier tree.

=====  ==============  ===============  ===============  =========
W      lane-widths-1   Before, depth    After, depth     Saved
                       17               18
=====  ==============  ===============  ===============  =========
4      63,571          64,571           53,243           11,328
8      65,193          66,542           54,708           11,834
16     77,176          78,586           66,410           12,176
=====  ==============  ===============  ===============  =========

Cells per unit, before and after:

================  ===============  ===============  ===============
Unit              W = 4            W = 8            W = 16
================  ===============  ===============  ===============
``softmax_exp``   29,826 / 18,390  30,094 / 18,316  30,049 / 18,072
``out_acc``       10,103 / 10,207  10,154 / 10,115  15,998 / 15,943
``lane_out``      10,018 / 10,022  9,984 / 9,998    10,000 / 9,938
``score_scale``   4,256 / 4,256    4,256 / 4,256    4,209 / 4,127
``lane_ctrl``     3,621 / 3,621    3,781 / 3,781    4,106 / 4,106
``pv_tree``       3,002 / 3,002    3,158 / 3,162    6,373 / 6,373
``qk_tree``       1,993 / 1,993    3,363 / 3,328    6,101 / 6,101
``score_acc``     1,743 / 1,743    1,743 / 1,743    1,741 / 1,741
flops             9,527 / 8,611    9,744 / 8,791    10,777 / 9,828
================  ===============  ===============  ===============

``softmax_exp`` keeps four of its nine subtractions and table evaluations
and four of its eight probability roundings. It adds the operand selection
of the three issues, 29 flops that hold the probabilities of keys 0 to 3 for
one cycle and one more stage in the running sum. The other units move by
ABC's mapping only. W = 4 now comes to 1.8 times the planned 30,000 cells.

Stage table
-----------

``checks/score_path.tcl`` was run on each synthesized lane with
``PARASITICS=none`` and ``CLOCKS=ideal``, so the figures have no wires and
no clock tree and the high-fanout nets have no buffers. They compare the
two trees and do not stand in for the routed table. Share of the 1,111 ps
period at SS, before and after:

==================  =============  =============  =============
Stage               W = 4          W = 8          W = 16
==================  =============  =============  =============
``softmax_hold``    54.6 / 42.5%   55.7 / 43.0%   50.6 / 41.9%
``subtract_align``  90.2 / 88.9%   87.8 / 89.8%   86.1 / 89.5%
``subtract_sum``    86.1 / 86.6%   82.1 / 88.3%   82.7 / 87.9%
``subtract_round``  88.7 / 87.4%   84.4 / 89.8%   84.1 / 90.4%
``exp_segment``     74.2 / 69.9%   68.7 / 72.4%   67.7 / 67.6%
``exp_value``       89.6 / 89.3%   85.0 / 90.0%   83.1 / 90.5%
``probability``     74.5 / 75.6%   74.6 / 75.4%   71.2 / 75.7%
==================  =============  =============  =============

The six stages of the exponential unit use 67.6% to 90.5% of the period at
every W. ``softmax_hold`` holds the block's first seven scores and the
running maximum until the last score arrives, and its only logic is the
maximum selection. It was under 60% before the change as well. The stages
outside the softmax unit are unchanged by it. In both trees ``qk_product``
is over 100% (112% to 124%, from the unbuffered fanout of
``control/beat_valid``) and ``qk_align``, ``qk_reduce`` (W = 4),
``value_convert`` and ``out_ring`` are under 60%.

Function
--------

``tests/run_bench.sh`` 4, 8 and 16 pass every run (9 of 9 at each W). The
bench built at W = 8 with ``ATTN_VALUE_OFFSET`` 16 on the new lane fails
``+test=workload`` (no result leaves before the watchdog), so a value offset
that does not match the lane depth is seen.

Review
------

An independent reading of the trial against the requirements and the
specification worked the cycle plan at W = 16 through the shortest block
period, a row joining as another retires, back-to-back blocks, masked and
NaN keys and the read-out, and found no functional fault. It found that key
7 waits one cycle in ``held`` and keys 0 to 3 wait one cycle in the new
register, on the path from the last key word to the probabilities, with
164 to 170 ps of logic (15% of the period, STA at SS with ideal clocks on
the W = 16 netlist). That breaks the requirement that the logic be spread
evenly over the lane's stages and not pipelined away. Any four-wide unit
has that wait, since eight probabilities take two issue cycles. The
review's proposal is eight key units with the rescale factor on unit 0 one
cycle after key 0, at a lane depth of 17, which saves one evaluation of
nine.
