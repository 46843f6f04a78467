Floorplan, clocking and power
=============================

Boreray-ATTN is hardened in two levels. The lane partition ``attn_lane`` is
placed and routed once and placed eight times in the top ``attn_top``. This
guide gives the floorplan, the clock and reset structure, the power grid and
the sizes and margins behind them. Figures measured on a run name that run in
``runs/``.

Levels
------

=============  =======================================  ====================
Level          Contents                                 Planned size
=============  =======================================  ====================
``attn_lane``  one row's score path, value path,        30,000 cells
               output buffer and next-query register
``attn_top``   fill, staging, scheduler, feeders,       14,000 cells,
               result collection, registers             16 + 2 SRAMs
=============  =======================================  ====================

Lane floorplan
--------------

The lane is a near-square block whose signal pins all sit on its south edge,
the pin edge, which faces the spine in the top. The broadcast inputs, the
next-query load bus and the result outputs take most of the pins (about 350
inputs and 135 outputs at W = 8), spread over M4 and M5 along that edge.

Utilization is the lane's standard-cell area over its core, with a target of
58%, measured on the placed lane before the clock tree. The die follows from the synthesized cell area:
``core_area = cell_area / 0.58``, with a core of aspect ratio near 1. Scan
flops and clock gates are in from the first placement, so the utilization
target already covers them.

Top floorplan
-------------

Four lanes sit in a north row and four in a south row, with a horizontal spine
between them. The lane's pin edge is its south edge. North lanes are placed
N, so that edge faces the spine below them, and south lanes FS, which turns
it to face the spine above them. Channels between neighbouring lanes are at
most 10 um wide.

The spine runs from the west edge to the east edge and holds, from west to
east:

* the fill, row input and chunk request ports with their registers,
  ``kv_fill``, ``row_stage`` with the two staging macros, and the scheduler;
* the key and value SRAMs in two tiers of four pairs. In each pair the key
  macro is placed FN and the value macro N, so their pins face each other
  across a 20 um channel that holds their write buffers, holding register
  bits and hold buffers. The tiers stand 28 um apart, with 20 um leaf bands
  above and below them;
* the broadcast root at the middle of the spine, and each lane's leaf
  registers in front of that lane's pins;
* ``result_collect`` and the result ports at the east end.

The register port, the resets and both clocks enter on the south edge through
the channel between the second and third south lanes.

The scan ports of the lanes in the two western columns sit on the west edge
and those of the two eastern columns on the east edge, inputs and outputs
alike. A lane's scan output launches from the end of the lane's own tree,
about 150 ps after the top's mean register arrival, and with every output on
the east edge the path from a western lane crossed the die and missed its
mode ``func`` budget by 105 ps at global route (run top-route-4). The top's
own chains enter on the west edge and leave on the east edge.

The chains are stitched again by location after global placement and
after register duplication. Each chain's output driver then moves to its new
last flop, and the buffers that placement had put on the output net for the
earlier last flop are removed, so that the repair after placement buffers
the new net. Left in, they sent ``scan_out[60]`` 160 um west and back and
missed its budget by 40.8 ps at SS (signoff-top-7).

The SRAMs block M1 to M4, so over the macros only M6 runs east to west. The
channel between the tiers and the leaf bands carry the spine's horizontal buses
on M2 and M4: the result buses of the western lanes, the row loads of the
eastern lanes and the broadcast branches. With 8 um bands and the tiers
abutting, global routing overflowed by 144,049 in the SRAM region, almost all
of it on the horizontal layers (run top-route-1). With a 20 um channel and
16 um bands, global and detailed routing were clean, but the first repair
round's route left 2,440 markers however it was routed again, 970 of them
in the channel and 800 in the bands, mostly shorts between long east-west
nets along one track (density-trial-1 to 3). The channel and bands were
widened to 28 um and 20 um, which makes the spine 156.1 um tall and the die
480.1 x 445.1 um.

Top utilization is defined over the top's own region: the top's standard
cells and SRAMs over the core less the eight lane partitions, with a target of
53%. The lanes and the SRAMs fix most of the area, so edge margins, channels
and the spine's logic regions are kept no larger than their wires, repeaters
and pins need. Sign-off's own figure (cells, taps and macros over the whole
core) is recorded beside it.

Floorplan budget
----------------

This budget sets the sizes that the next top floorplan and RTL change
follow. It starts from the top of run top-route-11, with a die of 476.7 x
426.9 um and a spine 140.1 um tall. The specification measures utilization
on the placed design, before the clock tree and its hold buffers, so every
figure here uses placed areas. The placed top of top-route-11 reads 22.3%
own utilization, 24.2% routed (run checks-11). The budget aims at 53% itself
and reads no tolerance into it.

The own region
~~~~~~~~~~~~~~

You read the areas with ``checks/utilization.tcl``, with ``TOP_ODB`` and
``LANE_ODB`` set to the databases named below.

===========================  ==============  ====================================
Figure                       Value           Source
===========================  ==============  ====================================
top cells, placed            4,030.2 um2     top-route-11 placed, 28,137 cells
SRAMs                        11,958.1 um2    16 of 16.72 x 42.0 um, 2 of
                                             16.72 x 21.6 um
own region at 53%            30,167 um2      placed cells and SRAMs over 0.53
own region built             71,541.7 um2    core less the 8 lanes
lane cells, placed           8,930 um2       lane-place-3, 57.8% of its core
===========================  ==============  ====================================

Every row below computes the own utilization as

``own = (top cells + SRAMs) / (core width x core height - 8 x lane width x lane height)``

with a core width of four lane widths plus the lane channels (18.95 um in a
row as built) and a core height of two lane heights plus the spine. The die
adds 2.16 um margins.

The built lane runs at 57.8% on the placed design, 0.2 points under 58%, so
its outline stays. The smaller lanes are estimates from cell counts, not
synthesized lanes. They scale the placed lane area by the cell counts of run
lane-widths-1 (65,193 cells at W = 8) and take a core at 58%, aspect 1.25
and 1.08 um margins.

A four-wide exponential keeps about five of the nine evaluations of
``softmax_exp`` (about 30,000 cells), which saves about 13,300 cells and gives
a lane of about 51,900 cells. It needs a lane depth of 18 cycles, the most
the requirements allow, and changes ``VALUE_OFFSET``, ``LANE_DEPTH`` and the
``CONFIG`` register. The planned lane of 30,000 cells is kept as a reference.

===========================  ===========  ==============  ===========  ===========
Lane                         Placed       Lane outline    Top width    Spine at 53%
                             cells                        (die)
===========================  ===========  ==============  ===========  ===========
built, 65,193 cells          8,930 um2    113.3 x 141.2   476.7 um     52.5 um
four-wide exp., 51,900       7,104 um2    101.1 x 125.9   427.9 um     60.0 um
planned, 30,000 cells        4,109 um2    77.4 x 96.3     333.1 um     80.7 um
===========================  ===========  ==============  ===========  ===========

The two SRAM tiers stand 88 um with their halos, more than any of these
spines, so the area alone already rules out two tiers at 53%, even at the
planned lane size.

Wires across the spine
~~~~~~~~~~~~~~~~~~~~~~

``flow/spine_cuts.tcl`` counts, at each lane channel and through the first
and last SRAM column, the nets with pins on both sides of the cut, sorted by
the name of the net or of the register or port behind its buffers. It also
counts the free horizontal tracks across the spine at the cut. A track is
free where no supply strap comes within a spacing of it, and over the SRAMs
and their 1 um halos only on layers that the SRAM LEF leaves open. The top
routes signals on M2 to M7, so M2, M4 and M6 carry the spine's horizontal
wires, and the SRAMs obstruct M1 to M4. The middle of the die lies in
channel 2. Run spine-cuts-1 read a copy of the final database of
top-route-11::

    INPUT=build/attn_top/final.odb openroad -exit -no_init -no_splash \
      -threads 2 flow/spine_cuts.tcl

    spine: 143.370 to 283.500 um, 140.130 um tall, die 476.658 um wide, middle x 238.329 um in a lane channel
    cut channel_2 x 238.329 um: nets all 2156, results 533, loads 270, broadcast 562, fill 341, reads 228, clock 31, other 191
    cut channel_2: routed segments M2 584, M4 667, M6 692
    cut channel_2: free tracks (logic+SRAM) M2 1158+0, M4 1086+0, M6 703+1179, total 2947 over 52.1 um logic and 1179 over 88.0 um SRAM, use 52.3%
    cut channel_2: 56.5 tracks per um over logic, 13.4 over SRAM, spine height for 2156 nets at 50% use 143.4 um

===========  ========  =====  =======  =====  =========  ====  =====  =====  =====
Cut          x (um)    Nets   Results  Row    Broadcast  Fill  SRAM   Clock  Other
                                       loads                   reads
===========  ========  =====  =======  =====  =========  ====  =====  =====  =====
channel 1    117.8     1,371  260      367    399        266   0      16     63
tiers west   136.8     1,340  262      314    410        278   0      14     62
channel 2    238.3     2,156  533      270    562        341   228    31     191
tiers east   339.9     1,095  393      266    392        2     0      2      40
channel 3    358.9     1,097  393      265    393        2     0      2      42
===========  ========  =====  =======  =====  =========  ====  =====  =====  =====

Most of the other nets at channel 2 belong to the register port. The tracks
below are those that run spine-cuts-1 found free at channel 2.

=======  =========  =================  ================
Layer    Pitch      Over logic         Over the SRAMs
=======  =========  =================  ================
M2       7 a row    22.2 per um        blocked
M4       0.048 um   20.8 per um        blocked
M6       0.064 um   13.5 per um        13.4 per um
all                 56.5 per um        13.4 per um
=======  =========  =================  ================

M2 loses one track of seven in each row to the rail, and M6 about one in seven
to the straps. A cut through S um of SRAM therefore needs a spine of
S + (N / 0.5 - 13.4 S) / 56.5 um for N nets at 50% track use. At channel 2
that is 143.4 um for two tiers (S = 88 um), which the built spine of
140.1 um just gives, and 109.9 um for one tier (S = 44 um). At 70% use the
two figures fall to 121.6 and 88.1 um.

Levers
~~~~~~

Each row changes the built top by the levers named, with the built channels
and margins unless it says otherwise. The spine is the height that the nets
at channel 2 need at 50% use. Rows 8 to 10 put one tier in a core about
420 um wide, which needs the narrower pair channel below.

====  ====================================  =======  ======  =====  ===============  =====  ======
Row   Levers                                Lane     Nets    Spine  Die              Own    Aspect
====  ====================================  =======  ======  =====  ===============  =====  ======
1     built (top-route-11)                  built    2,156   140.1  476.7 x 426.9    22.3%  1.12
2     one tier                              built    2,156   109.9  476.7 x 396.6    27.9%  1.20
3     fewer wires                           built    1,633   124.9  476.7 x 411.7    24.8%  1.16
4     one tier, fewer wires                 built    1,633   91.4   476.7 x 378.1    33.0%  1.26
5     row 4, narrow channels                built    1,633   91.4   471.5 x 378.1    34.3%  1.25
6     two tiers                             51,900   2,156   143.4  427.9 x 399.6    24.4%  1.07
7     two tiers, fewer wires                51,900   1,633   124.9  427.9 x 381.0    27.7%  1.12
8     one tier                              51,900   2,156   109.9  427.9 x 366.0    31.2%  1.17
9     one tier, fewer wires                 51,900   1,633   91.4   427.9 x 347.5    36.8%  1.23
10    row 9, narrow channels                51,900   1,633   91.4   422.7 x 347.5    38.3%  1.22
11    two tiers, fewer wires                30,000   1,633   124.9  333.1 x 321.8    35.8%  1.04
12    row 11, narrow channels               30,000   1,633   124.9  327.9 x 321.8    37.1%  1.02
====  ====================================  =======  ======  =====  ===============  =====  ======

One tier puts the eight pairs in a row 441.5 um long, which with the staging
macros needs a core about 460 um wide. It fits at the built lane's width.
With a pair channel of 10 um instead of 20 um the row is 361.5 um, about
380 um with the staging macros, which fits the 51,900-cell lane but not the
planned one. The pair channel holds the write buffers, holding register bits
and hold buffers, and its width has not been checked against their placed
area.

Narrow channels keep the channel between the second and third south lanes,
which holds the port rows, and take the empty ones to 2 um, the two lanes'
1 um keep-out halos. That gives 13.8 um of channels in a row instead of
18.95 um.

Fewer spine wires take two buses off channel 2.

* The row-load branches become one 128-bit bus with a strobe for each lane,
  about 140 wires instead of 270. Loading eight lanes takes 8 x 5 words (a
  descriptor and four query beats), 40 cycles, against a chunk of at least
  128 cycles at W = 16, so a lane's next query still loads during the chunk
  before its join. The bus is shared, so taking this lever amends the fix of
  finding R2 of the design review, which names a load path of its own. Bench
  run ``test=r1r2`` at W = 16 covers it.
* The per-lane result buses become one bus muxed along the spine, about 140
  wires instead of 533. The worst case is 72 beats in a one-chunk row period
  of at least 128 cycles. A mux chain across about 240 um does not close in
  one cycle at 900 MHz, so the bus has a register stage at each lane column,
  four stages of about 118 um, each held to the lane port budget of 444 ps.
  ``res_ready`` then stops the lanes four cycles late and the grant takes
  four more, so the result collector keeps a skid buffer of 8 beats. The
  stages and the skid buffer add about 1,700 flops, which the rows do not
  count.

The top now takes a smaller step of the second lever, without registers.
Each lane's result word is ANDed with its registered ready and ORed with
its neighbour's on the lane side of the spine, in four chains (lanes 0 to
1, 3 to 2, 4 to 5 and 7 to 6), so four 128-bit buses reach the collector
in place of eight. Each chain is one AO22 a bit in the top's own logic.
The merge sits in the lanes' generate block rather than in a module of its
own, because a new RTL file shifts Yosys's automatic names in every level
and so changed the lane's netlist, which then failed global routing
with GRT-0232 (lane-route-3).

The following levers are not taken.

=================================  ==========================================
Lever                              Reason
=================================  ==========================================
lane shaped 75 x 140.5 um          lane aspect 1.87 and top aspect 1.33, over
                                   the specification's 1.3
lane of 65,000 cells at 58%        the built lane already runs at 57.8%
                                   placed, and a larger lane grows the die
W = 4                              halves the broadcast key and value data
                                   (562 nets at channel 2) and saves 2.5% of
                                   the lane's cells, but halves peak
                                   throughput to 500 scores per kcycle,
                                   below the goal of 900
=================================  ==========================================

Clock and supply per row
~~~~~~~~~~~~~~~~~~~~~~~~

The lanes' clock trunk runs from the south-edge port to the farthest lane
pin, on a north lane of an outer column. Its length is half the die width
less the margin and half a lane, plus the margin, a lane height and the
spine. The latest lane register is the lane pins' arrival scaled by the trunk
length, plus the lane's tree scaled by its half-perimeter. Run
top-clock-trial-1 gives the built figures on placement wires at SS, with lane
pins at 368.6 ps and lane registers at 622.5 ps (a tree of 253.9 ps). The
scaling takes fixed buffer delays as shrinking with the wire, so the estimate
is optimistic, and routing adds more. Rows over the specification's 595 ps
insertion delay are rejected. Skew is not estimated per row. The same run
reached 80.4 ps of flat skew against the 100 ps limit by balancing the top's
registers to the lanes, which a shorter trunk does not change.

"Power and routing" puts the spine's drop at 1.7 to 3.5% with bumps 40 um
apart, so the upper end is already over the top's 2.5% share. The drop grows
with the square of the bump pitch and with the spine's power density, and
the levers squeeze the same power into a smaller spine. The pitch that keeps
the upper end within 2.5% is therefore 33.8 um x sqrt(spine area / built
spine area). You set that pitch before taking a lever.

====  ===========  ==========  ==========  ==============  ===========  ========
Row   Trunk (um)   Lane pins   Lane tree   Latest lane     Bump pitch   Clock
                   (ps)        (ps)        register (ps)   (um)
====  ===========  ==========  ==========  ==============  ===========  ========
1     463.0        368.6       253.9       622.5           33.8         over
2     432.8        344.5       253.9       598.4           29.9         over
3     447.8        356.5       253.9       610.4           31.9         over
4     414.2        329.8       253.9       583.7           27.3         within
5     411.7        327.7       253.9       581.6           27.1         within
6     432.7        344.5       226.5       570.9           32.4         within
7     414.2        329.7       226.5       556.2           30.2         within
8     399.1        317.8       226.5       544.2           28.3         within
9     380.6        303.0       226.5       529.5           25.8         within
10    378.0        301.0       226.5       527.4           25.7         within
11    349.0        277.8       173.3       451.1           26.6         within
12    346.4        275.8       173.3       449.1           26.4         within
====  ===========  ==========  ==========  ==============  ===========  ========

Best figure
~~~~~~~~~~~

No row reaches the specification's 53%. The best row within the outline,
clock and channel limits is row 10 at 38.3%. It takes the four-wide
exponential, one tier with a 10 um pair channel, both shared buses and
narrow channels, and needs a bump pitch of about 26 um over the spine. With
the built lane and no RTL change the best is row 5 at 34.3%. The planned
30,000-cell lane reaches 37.1% (row 12), so 53% is out of reach with these
levers even at the planned size. At 53% the spine would be 52.5 um at the
built lane, 60.0 um at 51,900 cells and 80.7 um at 30,000 cells, each below
the 91.4 um that one tier and both shared buses need.

Measured sizes
--------------

The plan's first sizes assumed a lane of 30,000 cells, about 75 by 95 um. The
lane synthesized to 65,193 cells at W = 8, so every size below follows from
that count (runs lane-place-3 and top-route-11).

=========================  ===================  ==========================
Figure                     Plan                 Measured
=========================  ===================  ==========================
lane die                   75 x 95 um           113.4 x 141.2 um
lane utilization           58%                  57.8% placed, 61.6% routed
lane scan chains           about 1,500 flops    7 chains of 1,385 to 1,386
top die                    335 x 290 um         476.7 x 426.9 um
top aspect ratio           at most 1.3          1.12
lane channels              at most 10 um        4.59 and 9.77 um
top utilization (own)      53%                  22.3% placed, 24.2% routed
=========================  ===================  ==========================

The top's own region holds only 4,030 um2 of cells and 18 SRAMs, while the
larger lanes set the die, so its utilization falls well short of the target.
Closing that gap needs a smaller lane. The spine was made taller than its
macros need, because the channels around the SRAM tiers carry its horizontal
buses (run top-route-2).

The outlines that the specification's utilization yields from the measured
areas are these. The lane's placed cell area of 8,930 um2 at 58% gives a core
of 15,397 um2, 111.0 x 138.7 um at the lane's aspect ratio, against the
built lane's 111.2 x 139.1 um core, which runs at 57.8% placed and 61.6%
after the tree and hold buffers. The top's 4,030.2 um2 of placed cells and
11,958.1 um2 of SRAMs at 53% give an own region of 30,167 um2 (top-route-11).
With the eight lanes of 16,006 um2 each that is a core of 158,215 um2, for
example 472.3 x 335.0 um at the measured width, against the 472.3 x 422.6 um
core that the tier channels need. That outline counts area only. Its spine
of 52.6 um is below the 88 um that the two tiers stand, so it cannot be
built.

With the core margins of each level (1.08 um in the lane and 2.16 um at the
top) these cores give the following die outlines.

=========  ==============================  ==================  ==============
Level      Area at the target              Die outline         Built die
=========  ==============================  ==================  ==============
attn_lane  8,930 um2 cells at 58%          113.1 x 140.9 um    113.4 x 141.2
                                                               um
attn_top   4,030 um2 cells and 11,958 um2  476.6 x 339.3 um,   476.7 x 426.9
           SRAMs at 53%, with 8 lanes      area only           um
=========  ==============================  ==================  ==============

RTL freeze
----------

The RTL is frozen at commit ca7d63e. Both levels are routed to GDS from it,
``signoff run`` has run in full on both, and line and branch coverage pass in
``make ci``. A later RTL change needs a reason from a report, a review
finding or a failing test, stated in its commit message.

The register fanout limit of the specification (24 loads) is open. The
specification takes duplicate registers from placed timing, so they belong to
the flow after placement and not to the frozen RTL.

Clocks and resets
-----------------

=============  ===========  ==================================================
Clock          Period       Notes
=============  ===========  ==================================================
``clk``        1.111 ns     compute clock, every lane, SRAM and top datapath
``cfg_clk``    4.0 ns       register port, asynchronous to ``clk``
=============  ===========  ==================================================

In mode ``func`` both clocks run at their periods with ``scan_en`` and
``test_mode`` low. In mode ``shift`` both run at 10 ns with both high. The
uncertainty is 33 ps for setup and 8 ps for hold in both modes.

The clock enters at the south edge, rises to the middle of the spine and
branches along it to the lanes, the SRAMs and the top's registers. Each lane
has its own tree, and the top's tree is balanced against the lane's insertion
delay from its timing view. Insertion delay is at most 595 ps to every flop
and SRAM clock pin, with skew within 100 ps, both measured flat across the two
levels. Clock gates sit only at the leaves, one for each register bank of 32
flops or more.

The flow builds the trees as follows.

* The lane's tree is built by the tree builder from the lane's clock pin with
  BUFx12f buffers and a BUFx16f root, estimated on M5, whose resistance is
  about a third of the platform's default clock wire. The clock pin is fixed
  in the middle of the lane's south edge, so that the tree starts from the
  middle of the lane and the top reaches every lane over the same length.
* At the top, a BUFx24 stands right at the clock port. The tree builder makes
  the register tree with the SRAMs' and lanes' clock pins taken off it, since
  it would otherwise put them on a macro tree of their own.
* Each SRAM clock pin then gets a BUFx8 of its own at the pin, hung on a net
  of the register tree that passes within 40 um of the pin. Of those nets
  the flow takes the latest whose arrival, with the buffer's 10 ps, is not
  after the registers' mean, since the balancing below can delay an early
  SRAM but not bring a late one forward. An SRAM clock pin loads 25 fF, as
  much as 50 flops. Hung on the leaves without a buffer, the SRAMs took 19
  flop clock pins on their leaves over the specification's 60 ps slew at TT
  (signoff-top-13).
* The lanes are fed by a tree of their own from the port's buffer. A repeated
  trunk runs to the middle of the lanes' pins. From there the tree splits the
  pins in halves across their wider spread, west from east, then north row
  from south row, then the two lanes of a column, with a BUFx16f at each
  split and a BUFx24 at each lane's pin. Every lane sees the same length of
  wire and the same loads.
* The top's flops and SRAMs are then balanced to the lanes' registers. The
  lane's views stage writes the late clock arrival of its first and last
  register behind its pin, with the derates (210.3 to 254.3 ps at SS in
  lane-route-2). The view's own clock tree paths (183.5 to 242.2 ps) leave
  the derates out. The target is the lanes' latest register less 50 ps,
  which leaves half of the 100 ps skew for the routed wires: in
  top-route-12 a goal of 80 ps routed to 133 ps flat. A chain of BUFx4
  ahead of the register tree delays it as a whole while its tenth
  percentile is before the target and its latest sink stays within the
  lanes' window. Then each leaf net's sinks that are still before the
  target get one BUFx4 a round, for at most six rounds, with the arrivals
  measured again after each round. Early flops within 8 um of each other
  share a buffer, and each SRAM gets a buffer at its own pin.
  The stage prints the arrivals before and after as lines that begin with
  ``clock:``.
* Last, each flop clock pin whose estimated slew at SS is over 65 ps gets a
  BUFx4 of its own, shared by the slow pins of its net within 8 um. The
  tree builder left three row stage registers 100 um from their leaf
  buffer, at 72 ps routed at TT. The estimate at SS read every pin over
  60 ps at TT after routing at 72 ps or more.
* The clock stage's placement estimate put the routed sinks up to 41 ps
  early and 27 ps late (top-route-14 at detailed route). The repair stages
  after routing keep the tree as it is.

Flat clock budget
~~~~~~~~~~~~~~~~~

The specification's 595 ps and 100 ps count from the clock port to every
flop and SRAM clock pin of both levels, at SS with the late arrival. The
budget splits them between the levels as follows.

==============================  ============  =================================
Part                            Budget (SS)   Measured
==============================  ============  =================================
port to each lane's clock pin   330 ps        333.2 to 334.4 ps (top-route-13,
                                              clock stage estimate); 340.1
                                              to 356.6 ps routed, 359.0 to
                                              370.2 ps after the first
                                              repair stage (top-route-14)
lane tree, pin to register      at most 265   210.3 to 254.3 ps, late with
                                ps, window    derates (lane view stage of
                                at most 60    lane-route-2)
top flops and SRAMs             within the    538.8 to 582.4 ps against lane
                                lanes'        registers at 543.5 to 588.7 ps
                                window less   (top-route-13, clock stage
                                50 ps         estimate)
==============================  ============  =================================

The lane tree's window, 44 ps late in lane-route-2, is the largest share of
the skew. The routed figures of both levels together are in ``runs/`` under
the checks of each run. On the sign-off files of clean-7, with the top's
clock nets on M5 and up, every sink came at 530.0 to 609.7 ps at SS, which
meets the skew (79.7 ps) and misses the cap by 14.7 ps (checks-17).

No clock net is split or buffered by hand after the clock tree stage. Figures
measured on each run are in ``runs/``.

Each reset is released through a two-stage synchronizer in its own domain.
The synchronized compute reset reaches the lanes through a register, so that
it stays synchronous across the partition boundary.

Port budgets
------------

========================  ============  ==============================
Interface                 Clock         Budget (func)
========================  ============  ==============================
KV fill                   ``clk``       500 ps in, 500 ps out
row input                 ``clk``       445 ps in, 445 ps out
result                    ``clk``       555 ps in, 555 ps out
chunk request             ``clk``       555 ps in, 555 ps out
register port             ``cfg_clk``   1.6 ns each way
scan and test ports       both          3.0 ns in ``shift``
========================  ============  ==============================

Every port is registered at the boundary, so no port path crosses the die.
Port delays count from the mean clock arrival at the port registers.

The lane's inputs are driven by leaf registers of the top's broadcast tree,
placed in the spine in front of the lane's pins, and its outputs are read by
the top's registers in the same place. The lane's own input and output
registers sit next to its pins. Each lane port therefore gets 40% of the
period outside the lane (444 ps), which covers the leaf register's
clock-to-output, the wire across the channel and the lane's pin buffer, and
leaves the rest of the period inside.

Power and routing
-----------------

Lanes route signals on M1 to M6 and carry their grid up to M6, with supply
pins on M6 straps. The top routes signals on M2 to M7. M7 also carries straps
that join the lanes and the spine grid to a mesh on M8 and M9 fed from bump
sites. Over the lanes the top routes only on M7.

Bumps stand over the whole die in an area array with a pitch of 40 um for
each rail, the VSS array offset from the VDD array by half a pitch in both
directions. Over the spine that gives a bump of each rail at least every 40 um,
the limit of the plan. Review R12 estimated 2.7 to 5.5% of drop at the
spine's current density with bumps 50 um apart. A drop fed at points grows
about with the square of their spacing, so 40 um takes that to 1.7 to 3.5%
before the M8 and M9 mesh spreads it. Each bump's 16 um pad lands on the M9
strap of its rail and feeds it at three points 6 um apart. The sites are
generated from the top's grid by ``flow/bumps.tcl`` into
``signoff/attn_top.bumps.toml``, which sign-off reads as its power sources.

The static drop limit of 3% per rail is shared as 0.5% inside a lane and 2.5%
at the top, because a lane fed over its M6 straps drops little while the top's
grid carries the current of every lane as well as the spine's. The top's drop
analysis loads each lane's M6 supply pins with that lane's power from the
workload run, and SRAM power is taken as 3 mW per 256x64 macro and 2 mW per
128x64 macro.

At most 28% of the cells at each level are SLVT.

Repair at global route
----------------------

Both levels repair slew, capacitance and setup on the global routes, then
legalize the new buffers and route their nets again in the global router's
incremental mode. At the top that last step moves enough: the round of
top-route-16 met setup on its own estimate (+0.4 ps at SS) and its 411
buffers, once legalized and routed, left -79.6 ps on top-to-lane port
paths, where weak buffer chains followed edges of up to 584 ps. The top
therefore runs the round twice (``groute_repair_rounds`` in
``flow/attn_top.settings.tcl``). On the same tree the second round found 81
slew misses and 24 setup endpoints and ended at +0.6 ps setup with no
negative slack (groute-trial-1). The lane runs one round.

Closing the routed top
----------------------

The top is repaired on its extracted wires after detailed routing, since
each routing takes a few nets the long way round. Two rounds of the same
stage run, each from the database and extraction of the one before. A
flat hold repair follows on the second round's database, and the final
stage takes its result.

============  =====================  ==========================================
Stage         Script                 What it does
============  =====================  ==========================================
8_1_fix       ``eco_fix.tcl``        on the detailed route: with
                                     ``ECO_BALANCE_CLOCK=1`` the top's clock
                                     balanced to the lanes' registers, a
                                     BUFx12f driving each net that the
                                     extraction leaves over the slew limit
                                     and a BUFx12f repeater halfway to its
                                     slow loads, slew, setup and hold repair
                                     by the tool, then the whole top routed
                                     again
8_2_fix       ``eco_fix.tcl``        the same on the first round's database
                                     and extraction, for what remains,
                                     keeping every buffer, then only the
                                     changed nets routed
8_3_flat      ``flat_hold.sh``       the second round's netlist and
                                     extraction linked flat with the final
                                     lane at FF, in modes func and shift,
                                     listing each hold path from the top
                                     into a lane under 5 ps
8_3_hold      ``hold_fix.tcl``       a BUFx2 delay cell at the lane pin of
                                     each listed path, then only the changed
                                     nets routed
============  =====================  ==========================================

``TOP_ROUTED=8_2_fix`` or ``8_1_fix`` makes the final stage take an
earlier round instead.
The first round removes every wire and guide and routes the whole top
again, globally and in detail. Routed only on its changed nets, in the
global router's incremental mode, the first round of top-route-24 left 120
shorts in the band above the lanes and in the tier channel, each between a
new net and an old one, which no retry cleared, also with the new cells at
the markers moved and the marker nets given new guides (fix-probe-2 and
3). The same database routed from scratch came out clean (route-probe-5).
A new route moves the other nets' wires away from what the extraction
measured, so the last round routes only its changed nets, in incremental
mode, and the other nets keep the wires that its extraction measured.
Routed from scratch, the last round of top-route-24 turned +2.2 ps of
setup and +0.4 ps of hold into -18.7 ps and -8.0 ps. Earlier runs repaired
in stages that routed every data net again (``flow/eco.tcl``, kept for the
lane), with the same effect (fix-trial-4).

The incremental router passes over some nets that the repair made before
its round (10 of 133 on top-route-14, 32 of 214 in the last round of
top-route-24), and the detailed router then leaves them with no wire and
reports no violation. The last round therefore moves the pins of each net
without guides to a net made in a second incremental round. The stage
stops if any net is without guides after the global route, or without a
wire after the detailed route.

The tool's slew repair estimates each net that it visits from placement,
so it does not see a net whose route came out long. The stage finds
those from the extraction and drives each from a BUFx12f, swapped in for a
buffer driver or placed at the output of any other driver. It also cuts
the wire with a BUFx12f repeater on the line from the driver to the slow
loads, at the middle or as near it as the macros leave free, since a
repeater that fell on an SRAM was legalized away (eco-trial-2). A net
whose loads have under 50 ps of setup slack gets no repeater: where both
halves of the route detour, the repeater adds its delay and saves little
of the wire's, and one took a lane result path from -69.4 ps to -199.4 ps
(fix-trial-2). It repairs with margins of 10% for slew and 5 ps for setup
and hold, and legalizes only the new and resized cells, each with a free
site on either side. Without that site the first round of trial-11 left
138 markers, 92 of them on its new nets, which three retries over up to
13,460 nets did not move. While the tool's slew repair runs, the stage
holds the strong drivers and the nets into them, since the tool stops
with RSZ-3006 where it would buffer a net ahead of a held load
(trial-11).

A lane output has the slew limit of the lane's view, 160 ps, at its pin.
The stage puts a BUFx12f at each lane output that its net leaves over
that limit, at the pin, and the legalizer moves it into the channel. On
top-route-21, which lacked this, lane[5]'s scan_out[2] drove 82 um of the
top's wire to a buffer that placement had put far away, and reached 172 ps
in sign-off's ``electrical`` check (signoff-top-10).

The last round removes no buffer. A removed buffer joins two routed nets
into one that the repair sees only by its placement estimate, and no later
extraction checks the last round's routes. In top-route-22 the second
round removed 8 buffers, and one joined net came out at 46 fF from a BUFx3
with its loads at up to 474 ps, against 17 fF and one load before. The
first round may remove buffers, since the second round repairs on its
extraction.

With ``ECO_BALANCE_CLOCK=1`` on make's command line, each round first
balances the top's clock on the extracted wires
(``flow/clock_balance.tcl``). It is off by default, for the reasons
below. The tree stage balances the top's flops and
SRAMs to the lanes' registers on placement estimates, and the routed clock
differs from them sink by sink. On top-route-23 the top's sinks came at
487.1 to 581.6 ps at SS after detailed routing, against 521.4 to 565.4 ps
estimated after the tree, while the lanes' registers came at 550.5 to
614.8 ps. A group of sinks that arrives more than 80 ps before the lanes'
last register gets a BUFx4 delay buffer, up to three buffers a group, and
the changed clock nets are routed with the changed data nets.

===============  ======================  ======================  ===============
Round            Top sinks before, ps    Top sinks after, ps     Delay buffers
===============  ======================  ======================  ===============
8_1_fix          487.1 to 581.6          534.8 to 592.4          660
8_2_fix          523.4 to 581.4          538.1 to 615.6          156
===============  ======================  ======================  ===============

The figures are the stage's own, from the top's extraction with the lanes'
views, on top-route-23's detailed route (fix-trial-5 and fix-trial-6). The
first round's after figure is an estimate before its routing, and routed,
its sinks came at 523.4 to 581.4 ps, which is why the second round
balances too. ``checks/clock_tree.tcl`` measures the flat clock at
sign-off.

On clean-1's detailed route the balancing could not have met the flat
skew. The lanes' clock pins came 52.1 ps apart (296.7 to 348.8 ps at SS),
since the west half of the lanes' root net ran 31.5 um on M2 in the
channel between the SRAM tiers and took 107 ps against the east half's
65 ps, and ten of the top's sinks came at 630.1 ps, after every lane
register. Delay buffers mend only early sinks. With clock nets on M5 and
above, the lane pins came 27.5 ps apart, but the top's sinks spread from
477.2 to 609.0 ps (clock-layer-trial-1).

A strong driver does not mend a net whose wire itself is slow. On
fix-trial-1 the worst of the 14 pins left sits on a net that a BUFx12f
already drove: its wire reads 67.6 fF from the driver at (248, 205) um to
four loads 25 to 75 um east of it, and the far loads see 690 ps where the
driver's own output edge is 26 ps. Such nets are routed at about twice
their bounding box: on release-1's final top, net14983 spans 105 um and
reads 8.9 kohm and 60.7 fF. Six of the 15 pins left on fix-trial-3 are
repeaters' inputs, whose half of the route still detours.

Both rounds route through ``flow/route_retry.tcl``. Where the router
finds a pin without an access point (DRT-1231), the script removes the
wires of every net on the cells within 3 um of that pin's cell and routes
again, with a wider window if it stops at the same pin again. Where
violations remain after the last iteration, it removes the wires of the
nets at the markers and of every net on the cells within 1 um of a
marker, a wider window on each retry, and routes again.

Earlier versions of the script failed on the routes of clean clones. On
clean-1, removing only the wires on the stopped pin's cell stopped at a
new pin in each of three rounds. Removing every wire and routing the whole
top from its guides left 633, 492 and 435 markers (clean-2 to clean-4), and
the same 2,440 markers from the kept guides, from a new global route and
after removing the wires around the pin (density-trial-1 to 3). Removing
only the marker nets' wires left the same markers in every retry (clean-5,
clean-6). The markers sat in the three east-west channels of the spine,
the tier channel and the two leaf bands, as shorts between long nets along
one track. That congestion is the floorplan's, and the tier channel and
bands were widened (Top floorplan above).

Two more changes to the top go with the wider channels. Clock nets route on
M5 to M7 (``clock_min_layer``), since from M4 the west half of the lanes'
root net took M2 through the tier channel on clean-1 and came 42 ps later
than the east half. The placement density is 0.50 instead of 0.62, since
the value feeder's registers gathered at the mouths of the pair channels
at the placer's target. On density-trial-1's placement the fullest 10 um
square of the spine held 52.1% cells against 64.2% on clean-1's.

Flat hold repair
----------------

The top times each lane through its Liberty view, which gives each lane
input one hold check against one clock latency. Linked flat, each lane
register has its own place in the lane's tree, and a path from an early
top register into a late lane register can miss hold at FF where the view
meets it. ``checks/flat_timing.tcl`` measures such paths at sign-off.

Stage 8_3_flat writes the second round's netlist and times it flat with
the final lane's netlist, both with their extraction, at FF in each mode,
with the sign-off SDCs. It lists each hold path under 5 ps whose first
cell in a lane follows a driver in the top. Stage 8_3_hold puts one BUFx2
(RVT, about 12 ps at FF) at the lane pin of each listed path, one more for
each further 8 ps that the path lacks, skipping any pin whose setup slack
on the lane's view at SS is under 40 ps plus three times that delay. The
new cells are legalized with a free site on either side, and only the
changed nets are routed again. ``reports/hold_fix.txt`` lists each lane
pin with its flat hold slack, its setup slack and the cells it got.

You find each stage's log in ``build/attn_top/logs/`` and its reports
in ``build/attn_top/reports/``. Earlier runs used up to twelve repair and
mending stages, with clock nets split by hand. Runs top-route-10 and
top-route-11 in ``runs/top-route.rst`` describe them.
