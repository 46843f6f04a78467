Top placement runs
==================

The top is placed with the eight lanes as hardened blocks (LEF and Liberty
written from the placed lane, one corner a session), sixteen fakeram_256x64
and two fakeram7_128x64. Lanes stand in a north and a south row, their pin
edges facing the spine, with the key and value pairs in two tiers in the
middle of the spine and the staging macros at its west end.

top-place-1
-----------

The worst paths ran from the ``res_ready`` input into the 32-bit RESULTS
counter::

   slack_ps  cells  gates  startpoint  endpoint
   -192.5    13     4      res_ready   u_cfg_regs/results_sent[28]/D
   -143.0    7      0      scan_en     u_key_feeder/u_tree.root_data[47]/SE

The counter incremented in the same cycle as the port handshake, so a 555 ps
input budget met a 32-bit increment. The counter now takes a registered pulse
one cycle after the last beat. The ``scan_en`` paths are held by case analysis
in the functional mode.

top-place-2
-----------

=====================  ==============
Figure                 top-place-2
=====================  ==============
own cells              24,418
own cell area          3,681 um2
core                   473.3 x 384.5 um (aspect 1.23)
utilization (tool)     79.1% (cells, taps, macros and lanes over the core)
WNS / TNS              +0.3 / 0.0 ps
hold WNS (SS)          +15.7 ps
=====================  ==============

::

   slack_ps  cells  gates  startpoint  endpoint
   0.3       10     7      req_ready   u_kv_fill/owed_one/D
   11.2      6      1      rst_n       res_valid
   14.0      24     13     u_result_collect/grant[1]  u_result_collect/lane_result_ready[5]/D

Lane-internal paths are in the lane's Liberty view only, so flat timing
across the levels has not been run.

top-place-3
-----------

With ``req_ready`` registered ahead of the fill counters and 64 scan chains,
the top places at +5.7 ps WNS. The floorplan check passes every rule but
utilization: the top's own cells and SRAMs take 28.5% of the core less the
lanes, against the specification's 53%. The die (477.6 x 388.8 um, aspect
1.23) follows lanes 113 um wide where the plan assumed 75 um, and the spine is
already at the height of two macro tiers, so the miss comes from the lane's
size::

   slack_ps  cells  gates  startpoint                 endpoint
   5.7       6      1      rst_n                      req_valid
   15.5      22     13     u_result_collect/grant[1]  u_result_collect/lane_result_ready[5]/D
