Lane placement runs
===================

lane-place-1
------------

The first placement of the full lane, with the first version of the score
accumulator, missed the period by 565 ps. The worst paths ran from the
product tree's key-first flag through the accumulator's 52-bit add into its
top bits, about 42 cells deep::

   -565.2    42     39     score_tree/slice_key_first  accumulator_score/total[49]/D
   -561.8    42     40     score_tree/slice_key_first  accumulator_score/negative/D

The accumulator selected between a fresh slice and the running sum in the same
stage as the add. The RTL was restaged: the product tree got four stages
(products and largest exponent, alignment, carry-save reduction, final add and
placement), the accumulator a stage of its own, and normalization two.

lane-place-2
------------

After the restaging the lane placed at -7.1 ps WNS, within the target of
-55 ps::

   slack_ps  cells  gates  startpoint                            endpoint
   -18.4     17     15     accumulator/rotation_multiplier[29]   accumulator/update[0].rescale.final_tree.level_rows[29]
   -5.0      18     12     control/join_q                        score_tree/one_product[5]
   0.0       20     17     accumulator_score/score[29]           scaler/multiplier.final_tree.level_rows[31]

(The -18.4 ps path is from the run before the last one; the last reports
-7.1 ps.) The worst stages are the FP32 multipliers' partial-product trees, in
the rescale of o[d] and in the score scale, and the join flag that selects
the first product.

======================  ==============
Figure                  lane-place-2
======================  ==============
cells                   64,273
cell area               8,921 um2
core                    111.2 x 139.1 um
utilization             57.7%
SLVT                    0%
WNS / TNS               -7.1 / -7.1 ps
hold WNS (SS)           +11.8 ps
======================  ==============

lane-place-3
------------

``repair_timing`` after ``repair_design`` (the flow's default now), seven scan
chains of 1,385 flops and the renamed ``join_row`` port constrained. The lane
places at +9.8 ps WNS and passes the floorplan check (die 113.4 x 141.2 um,
aspect 1.25, utilization 57.1% by the check, every pin on the south edge, no
pin above M6, chains within one clock)::

   slack_ps  cells  gates  startpoint                  endpoint
   9.8       17     14     accumulator/ring[26]        accumulator/update[0].rescale.final_tree.level_rows[27]
   11.0      17     13     control/beat_valid          score_tree/one_product[46]

Not run: clock tree, routing, the stage table of the score path after
routing, and the fanout limit of 24 loads.
