Boreray-ATTN integration guide
==============================

This guide is for you if you place ``attn_top`` in a chip. It gives the
block's pins, clock, power and resets as the layout has them, the views that
``make handoff`` writes for you, and what is not signed off yet. The
"Boreray-ATTN interface guide" gives the protocols in full, and
"Floorplan, clocking and power" the reasons behind the layout. Each
measured figure names the run that made it in ``runs/``.

The block
---------

``attn_top`` is the FP8 attention block for one KV-head group, hardened in
ASAP7 at 900 MHz. It holds eight copies of the lane partition ``attn_lane``,
16 key and value SRAMs and 2 row staging SRAMs. You integrate ``attn_top``
only. The lane's views are in the hand-off so that you can time the top's
netlist with its lanes as models, and you place no lane on its own.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Die
     - Supply pins
   * - ``attn_top``
     - 480.114 x 444.960 um
     - VDD and VSS on M9 straps with the M8 mesh below, 132 bump sites for VDD and 120 for VSS
   * - ``attn_lane``
     - 114.210 x 142.290 um
     - VDD and VSS on M6 straps

The top's die is from clean-6 and the lane's from lane-route-4. The top
routes signals up to M7 and leaves M8 and M9 to its supply mesh. Its LEF
blocks every layer over the whole outline, so you route nothing over the
block.

Pins
----

Every signal pin is on M4 or M5, at the die edge. The west and east pins sit
within the spine (the band between the two lane rows), and the south pins in
the channel between the second and third south lanes. Every port is
registered at the boundary.

The budget is the time that the constraints of mode ``func`` leave outside
the block, counted from the mean clock arrival at the top's registers. An
input budget is how long after that clock edge your logic may take to bring
the input. An output budget is how long before the next edge your logic
needs the output, and the block has its outputs valid by then.

.. list-table::
   :header-rows: 1
   :widths: 40 12 8 15 25

   * - Interface and pins
     - Side
     - Layer
     - Clock
     - Budget
   * - KV fill, ``fill_valid``, ``fill_data[255:0]``, ``fill_ready``
     - west
     - M4
     - ``clk``
     - 500 ps in, 500 ps out
   * - row input, ``row_valid``, ``row_data[127:0]``, ``row_ready``
     - west
     - M4
     - ``clk``
     - 445 ps in, 445 ps out
   * - chunk request, ``req_valid``, ``req_data[31:0]``, ``req_ready``
     - west
     - M4
     - ``clk``
     - 555 ps out, 555 ps in
   * - result, ``res_valid``, ``res_data[127:0]``, ``res_ready``
     - east
     - M4
     - ``clk``
     - 555 ps out, 555 ps in
   * - register port, ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - south
     - M5
     - ``cfg_clk``
     - 1.6 ns each way
   * - clocks ``clk`` and ``cfg_clk``
     - south
     - M5
     - n/a
     - n/a
   * - resets ``rst_n`` and ``cfg_rst_n``
     - south
     - M5
     - its own
     - one period of its clock
   * - test controls ``scan_en`` and ``test_mode``
     - south
     - M5
     - n/a
     - held low in ``func``
   * - scan chains 0 to 13 and 28 to 41 (lanes 0, 1, 4 and 5), in and out
     - west
     - M4
     - ``clk``
     - 444 ps in ``func``, 3 ns in ``shift``
   * - scan chains 14 to 27 and 42 to 55 (lanes 2, 3, 6 and 7), in and out
     - east
     - M4
     - ``clk``
     - as above
   * - scan chains 56 to 63, the top's own
     - in west, out east
     - M4
     - ``clk``, chain 63 ``cfg_clk``
     - as above

The constraints assume a BUFx4_ASAP7_75t_R driving each input and 4 fF on
each output, with 33 ps of setup and 8 ps of hold uncertainty and 5% derates.
The crossings between ``clk`` and ``cfg_clk`` are bounded to one compute
period and have no hold check, because the register port holds its request,
address and data until ``cfg_ack`` returns through synchronizers.

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high, and every port has 3 ns each way.

Clock
-----

``clk`` (1.111 ns) and ``cfg_clk`` (4.0 ns) enter on the south edge. A
BUFx24 stands right at the ``clk`` port. The lanes are fed by a tree of their
own that gives every lane pin the same wire and loads, and each lane has its
own tree from its pin. The top's flops and SRAMs are then balanced to the
lanes' registers, so that every register of the block, the port registers
too, is clocked close to the lanes' registers ("Floorplan, clocking and
power", Clocks and resets).

The table gives the insertion delay of the final databases of release 1.0
(run release-1), whose top is balanced to the lanes' late register window.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion delay from the ``clk`` pin
     - SS
     - FF
     - Run
   * - mean of the top's registers, where the port budgets count from
     - 519.9 ps
     - 335.6 ps
     - release-1
   * - every flop and SRAM clock pin of both levels
     - 534.4 to 634.3 ps
     - 337.6 to 428.2 ps
     - release-1
   * - lane alone, from its own clock pin, late with derates
     - 210.3 to 254.3 ps
     - n/a
     - release-1

The port registers sit within 20.5 ps of their mean at SS, and the mean
``cfg_clk`` arrival is 109.4 ps at SS and 67.4 ps at FF (release-1).
At SS the lanes' registers reach 634.3 ps, 39 ps past the specification's
595 ps, so a neighbouring engine that assumes the cap sees this block's
latest flops up to 39 ps later.

Drive ``clk`` as one sink of your tree, from a buffer at least as strong as
the BUFx4_ASAP7_75t_R that the constraints assume, with a transition within
the specification's 60 ps for clock pins. The top's Liberty models state the
insertion delay to its registers as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs at ``clk``, so a tree builder that reads them
reaches the pin that much earlier than your other sinks. The block's port
registers then switch with your registers, as the port budgets assume.

The specification caps the insertion delay at 595 ps from the clock pin to
every flop and SRAM clock pin of the block, with 100 ps of skew, both
measured across the two levels. For a neighbouring engine this is how much
earlier than its own registers your tree may have to reach the block's
``clk`` pin, since the block's port registers switch up to that long after
the pin. Plan with the release's figure rather than the cap: the block
reaches 634.3 ps at SS (release-1), 39.3 ps over it.

Power
-----

The top is fed from bumps over the whole die. Each rail has an area array of
bumps at a pitch of 40 um, and the VSS array is offset from the VDD array by
half a pitch in both directions. Each bump's 16 um pad lands on the M9 strap
of its rail and feeds it at three points 6 um apart. The straps are 1.6 um
wide at a pitch of 20 um on M9 (vertical) and M8 (horizontal).

The LEF gives each bump site as a port of class ``BUMP`` on its M9 strap, 120
for VDD and 120 for VSS, and the sign-off analysis used the same sites as its
sources.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Run
   * - power on the workload at TT
     - 308.1 mW, each lane 23.55 mW
     - release-1
   * - current per rail at 0.7 V
     - about 440 mA, 3.7 mA per bump
     - derived from release-1
   * - static drop on VDD
     - 2.17% (15.2 mV), limit 2.5%
     - release-1
   * - static drop on VSS
     - 1.71% (12.0 mV), limit 2.5%
     - release-1
   * - static drop inside a lane
     - 0.40% on VDD, 0.41% on VSS, limit 0.5%
     - release-1

These figures come from the layout of release 1.0, with each lane at the
power of its own run.

The specification allows 3% of static drop per rail, shared as 2.5% at the
top and 0.5% inside a lane, so your grid up to the bumps has no share of it
left. The SRAMs have no power view of their own, and the analysis takes
3 mW for each 256x64 macro and 2 mW for each 128x64 macro, so the drop is an
estimate.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 4 ``cfg_clk`` cycles (16 ns, 15 ``clk`` cycles)
     - a streaming port's ready or valid can first rise at the third rising ``clk`` edge after release, so its first transfer moves on the fourth edge
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (16 ns)
     - ``cfg_req`` is first sampled at the third rising ``cfg_clk`` edge after release

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. While ``rst_n`` is low,
``fill_ready``, ``row_ready``, ``res_valid`` and ``req_valid`` are low,
falling with the reset and not at a clock edge. Share ``rst_n`` with the DMA,
the row source and the result sink, which drop their transfers on it. The
host is reset by ``cfg_rst_n`` too and lowers ``cfg_req`` while it is low. In
``test_mode`` the raw resets reach the registers, so the tester times them
like any other input.

Register port and chunk requests
--------------------------------

The register port is a four-phase handshake on ``cfg_clk``. You set
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, raise ``cfg_req`` and hold
them until ``cfg_ack`` rises. You then lower ``cfg_req``, and start the next
access once ``cfg_ack`` is low. A write of ``CTX_CHUNKS`` starts a context,
and ``STATUS`` shows whether the block is busy or refused a write.

The block asks your DMA for the keys and values of a context one chunk at a
time. Each ``req_valid`` beat carries a chunk number on ``req_data``, in
stream order, and your DMA returns each requested chunk as 128 ``fill`` beats,
chunks in request order. Results leave in an order that depends on timing,
so you match them by the tag of the row. The "Boreray-ATTN interface guide"
gives the beat formats (Streaming ports) and the register map (Register
port).

Views
-----

``make handoff`` writes the views from the final databases of the flow and
of ``make signoff``, and ``make check-handoff`` reads them back. Both take
the output folder in ``HANDOFF_DIR`` (by default ``build/handoff``) and the
build folder in ``BUILD``, and neither runs a flow stage. Each step runs one
OpenROAD or sta session of ``THREADS`` threads, so run several with ``-j``::

    make signoff
    make -j3 handoff THREADS=1
    make check-handoff THREADS=3

In the file names below, LEVEL is ``attn_top`` or ``attn_lane``, MODE is
``func`` or ``shift`` and CORNER is ``ss``, ``tt`` or ``ff``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``attn_top.gds``
     - layout of the top with the lanes' layout merged, and the SRAMs as empty cells
   * - ``attn_lane.gds``
     - layout of the lane
   * - ``attn_top.lef``
     - abstract with the signal pins, the M9 supply pins with the M8 mesh and the bump sites, and every layer blocked over the outline
   * - ``attn_lane.lef``
     - abstract with the M6 supply pins, mirrorable in X and Y
   * - ``LEVEL_func_ss.lib``, ``LEVEL_func_ff.lib``
     - timing model of the level at SS and FF in mode ``func``
   * - ``attn_top.v``, ``attn_lane.v``
     - final netlists of sign-off, without fill and taps
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of sign-off's extraction
   * - ``LEVEL_MODE_CORNER.sdc``
     - standalone constraints of modes ``func`` and ``shift`` at SS, TT and FF
   * - ``MANIFEST``
     - the input files with their dates, and a checksum of each view
   * - ``logs/``
     - the log of each step

To place the block, read ``attn_top.lef`` and ``attn_top.gds`` and time it
with ``attn_top_func_ss.lib`` and ``attn_top_func_ff.lib`` alone. Each model
was written with one corner loaded, the extraction read and no input driver,
so its setup, hold and clock-to-output values count from the ``clk`` pin
with an ideal edge. Every pin carries a ``default_max_transition`` of
160 ps, because the setup and hold values are taken at a sharp edge.

To time the block in detail, read the cell libraries of the corner, the SRAM
libraries and ``attn_lane_func_CORNER.lib``, then ``attn_top.v``,
``attn_top_CORNER.spef`` and ``attn_top_func_CORNER.sdc``. The lanes stay
models in that run, and ``attn_lane.v`` with ``attn_lane_CORNER.spef`` gives
their inside. The platform's extraction rules have one RC corner, so the
three SPEF files of a level hold the same parasitics.

The standalone SDC names only ports, clocks and library cells. The block's
own SDC counts each port delay from a register near the mean clock arrival.
The standalone SDC is written in sta from sign-off's netlist and extraction
of its corner, as sign-off times the block. Written in openroad, the mean
arrival would leave out the SRAMs and the lanes and pick another register,
which put every port of the top's shift SDC at SS 2.26 ps off (handoff-13).
The standalone one counts it from the clock edge at the clock port, so an
input delay there is the budget plus that register's arrival at the corner
of the file, and an output delay is the budget less that arrival. A path
under ``set_max_delay -ignore_clock_latency`` (a reset into a handshake
output, a clock crossing) takes no clock latency. The block's SDC drops the
register's arrival there, while the standalone one keeps it in the port
delay, so such a path between two ports has up to that arrival more room in
the standalone SDC than in the block's sign-off.

``make check-handoff`` checks that the LEF and GDS agree on the outline and
on each pin's name, layer and place within 5 nm, and that the pins are on
the edges and layers of the pin table. It checks that each model's setup,
hold and clock-to-output values are within 2 ps of sta on the final netlist
with the SPEF of the hand-off, and that each standalone SDC gives every port
within 2 ps of the slack that the block's own SDC gives it, with the path
delays that ignore clock latency left out of both. Both netlists,
the top model and every SDC must read into sta with no unresolved cell and
no warning. It then shows each part failing once on a bad copy (a pin moved
by 0.5 um, a setup arc 10 ps late, an input delay 20 ps late, an unknown
cell, a missing GDS). On the views of release 1.0 (release-1) all 20
parts pass, with a largest difference of 0.001 ps for the models and for
the standalone SDCs of both modes, and each of the five bad copies fails.

What is not signed off
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - lane sign-off
     - OPEN on ``equiv`` and ``rtl``, both on the register copies and listed as the tool's (release-1)
   * - top sign-off
     - OPEN on ``slack``, ``electrical``, ``levels`` and the die area goal (release-1)
   * - top setup at SS
     - -69.4 ps on 13 endpoints, worst from lane[4]'s ``result_last`` into ``u_result_collect``; hold meets (release-1)
   * - top data slew
     - 46 pins over the 320 ps limit at SS, worst 596 ps inside ``u_kv_fill`` (release-1)
   * - flat timing across both levels
     - mode ``func`` misses setup by 76.2 ps at SS on a lane-to-top port path and meets hold (+0.2 ps at FF); ``shift`` passes (release-1)
   * - flat insertion delay and skew
     - 534.4 to 634.3 ps at SS with 99.9 ps of skew, against 595 ps and 100 ps (release-1)
   * - utilization
     - 22.3% in the top's own region on the placed top, against 53%; the lane meets its 58% (release-1)
   * - die area
     - 205,980 um2 against the 161,300 um2 goal (release-1)
   * - lane stage table
     - ``softmax_hold`` at 53.4% of the period, under the 60% floor (release-1)
   * - SRAM views
     - typical only, so every figure with an SRAM is an estimate with a 10% derate

The other items of the sign-off pending list (cell counts over the plan)
do not change the views. Register fanout, scan shift and the four-state
reset pass on the release's netlists. The timing models cover mode ``func`` only, and
``shift`` is given by its SDC. The combinational arcs from ``rst_n`` to the
handshake outputs are in the top model, but the read-back check does not
compare them.
