Top clock tree and routing
==========================

The top's runs after placement, with the lanes' views written from the
routed lane (lane-route-1).

top-cts-1: tree against the lanes' clock-tree views
---------------------------------------------------

The first tree put the 64 clock gates on a tree of their own and delayed the
ungated registers by nine buffers to match. Registers were clocked 545 to
726 ps after the port at SS. The clock port's driver reached the tree over
190 um with a 197 ps slew, and the lanes' feeds ran at 136 ps slew at the
lane pins. Setup missed by 142 ps from lane ``result_valid`` through the
result collector's round-robin search.

Fixes, in commits ca7d63e and 19f9c75: the collector's search reads the
lanes' valids a cycle late; a BUFx24 stands at the clock port; the lanes'
trunk is repeated and each lane's last repeater, a BUFx24, stands at its pin;
SRAMs hang on the leaf nearest the registers' mean arrival.

==============================  ===================  ===================
Figure at SS                    top-cts-1            top-route-2
==============================  ===================  ===================
top registers                   545 to 726 ps        461 to 657 ps
SRAM clock pins                 411 to 722 ps        422 to 622 ps
lane clock pins                 455 to 518 ps        386 to 451 ps
setup WNS after repair          -142 ps              -54.8 ps
==============================  ===================  ===================

top-route-1: global routing over abutting SRAM tiers
-----------------------------------------------------

With the tiers abutting and 8 um leaf bands, global routing overflowed by
144,049, almost all on the horizontal layers M2, M4 and M6 over the SRAM
region (x 120 to 360 um, y 120 to 280 um). The SRAMs block M1 to M4, so
over them only M6 runs east to west::

    Layer   Usage     Max H / Max V / Total Overflow
    M2      26.62%    9 /  2 / 49002
    M4      29.43%    9 /  1 / 66873
    M6      42.96%    9 /  1 / 18285
    Total   22.95%   32 / 30 / 144049

The global router also dropped the tree's non-default rules one clock net at
a time, restarting its extra iterations for each. The tree is now built
with ``-apply_ndr none``.

top-route-2: channels around the tiers
--------------------------------------

The tiers now stand 20 um apart, the leaf bands are 16 um and the pair
channels 20 um (commit 825013d). The die grows from 388.8 to
426.9 um tall. One congestion iteration left 2,950 of overflow, in the leaf
bands over the middle of the tiers; the full global route ended with none::

    Layer   Usage     Total Overflow
    M2      22.46%    0
    M4      22.33%    0
    M6      27.09%    0
    Total   16.75%    0

Hold repair on the global routes found 1,174 endpoints (worst -126 ps, on
scan inputs between registers of the top's tree) and made no pass in 25
minutes. The top now repairs hold on its extracted wires after detailed
routing, in the scripted repair stage.

Detailed routing of top-route-2 stopped at pin access::

    [ERROR DRT-0073] No access point for lane\[2\].u_lane/can_join (attn_lane).

on six lanes, all but lanes 0 and 4. Lanes 0 and 4 stood at x = 2.16 um, a
multiple of the M5 pitch of 0.048 um; the others stood at multiples of the
site width that are not, so their M5 pins fell between the top's tracks.

top-route-3: lanes on the track grid
------------------------------------

The lanes now stand on multiples of 0.432 um, the smallest step common to the
sites and the M3 and M5 tracks (commit af97d58), which makes the lane channels
4.59 and 9.77 um and the die 476.7 x 426.9 um. Global routing again ended
without overflow. Pin access then found every pin.

==============================  ===================
Figure at SS, global route      top-route-3
==============================  ===================
top registers                   469 to 670 ps
SRAM clock pins                 453 to 612 ps
lane clock pins                 387 to 452 ps
setup WNS / TNS                 -182.8 / -859.5 ps
hold WNS                        -64.9 ps
cells                           46,832
==============================  ===================

The worst setup path runs from lane 4's ``scan_out[4]`` at the west end to
the top's ``scan_out[32]`` port at the east end in mode ``func``, over about
450 um with slews up to 467 ps, which repair on the global routes left. The
repair stage on the routed database now repairs slew and capacitance before
setup and hold.

Detailed routing of top-route-3 stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net key_read_data\[265\] in
    worker of routeBox ( 143640 159600 ) ( 147630 163590 ).

Thirteen such workers failed, every one on pins of ``key_bank[0]`` and
``key_bank[4]``, the key macros of the westmost pair column (``rd_out`` and
``wd_in`` pins). The other 14 macros' pins routed in that iteration. The
cause is not found yet. The first thing to check is the alignment of that
column's pins with the M5 tracks and with the SRAMs' M5 macro grid, since the
lanes failed in the same way while they stood off the track grid.

top-route-4: SRAMs on the M4 tracks
-----------------------------------

Every SRAM pin had been reported off the routing grid::

    [WARNING DRT-0418] Term u_kv_buffer/key_bank\[0\].u_sram.u_macro/rd_out[0] has no pins on routing grid

The floorplan placed each SRAM on a multiple of the row height, which left its
24 nm M4 pins 14 nm off the M4 tracks. The key macros of the westmost column
also have the top's M7 straps right over their pins, which may be why only
they failed. A trial on the routed database of top-route-3 with the SRAMs
moved by ``place_macro`` finished the first routing iteration with no
DRT-0255 and no DRT-0418. The floorplan now places every SRAM with
``place_macro`` (commit 7e1664a).

Detailed routing then ended with 0 violations after 1,175 s on 12 threads
(16,161 violations after the first iteration). The repair stage on the routed
database first routed only the changed nets and stopped ten minutes in::

    [ERROR DRT-1231] Pin u_kv_fill/macro_port\[1\].u_key_buffer.held_data\[6\]$_DFF_P_/SE does not have access point

on a flop that the repair had not touched. The stage now removes every
signal wire after the repair and routes on the updated guides (commit
04bedcc), which ended with 0 violations in 1,723 s on 8 threads.

==============================  ===================  ===================
Figure at SS                    global route         final, extracted
==============================  ===================  ===================
top registers                   467 to 636 ps        n/a
setup WNS / TNS                 -104.9 / -251.7 ps   -109.5 / -228.1 ps
hold WNS (FF)                   -22.4 ps             -5.1 ps
slew repairs                    n/a                  90 buffers
hold buffers                    n/a                  993
==============================  ===================  ===================

Every setup miss at the end was a lane scan output in mode ``func``, with
``scan_out[30]`` worst. All 64 scan outputs stood on the east edge, and a
western lane's scan output launches from the end of the lane's tree, about
150 ps after the top's mean register arrival. Routing everything again after
the repair moved these long nets, and the slack that the repair left at
-30.7 ps on the routed estimate came out at -109.5 ps.

top-route-5: scan ports on the nearer edge
------------------------------------------

Each lane's scan ports now stand on the west edge for the two western lane
columns and on the east edge for the two eastern ones (commit bdb5b5e).

==============================  ===================  ===================
Figure at SS                    top-route-4          top-route-5
==============================  ===================  ===================
top registers after the tree    467 to 636 ps        445 to 601 ps
setup WNS at global route       -104.9 ps            -59.4 ps
setup TNS at global route       -251.7 ps            -79.7 ps
hold WNS at global route (SS)   -17.1 ps             -67.3 ps
global route overflow           0                    0
detailed route (threads)        0, 1,175 s (12)      0, 1,954 s (6)
==============================  ===================  ===================

The worst path at global route is now inside the top, from the key feeder's
``select_slice`` to its root data, with a 425 ps slew on an AO21x1 that
drives a long wire; the repair on the routed database fixes slew first.

What is next
------------

* Find and fix the pin access at the westmost key macros, then route the top,
  run the repair stage on the routed database and ``signoff run`` on the top.
* Measure flat timing, insertion and skew with the routed top. The top's
  registers (469 to 670 ps) and the lanes' registers (about 640 to 730 ps at
  SS) are expected to miss the 595 ps and 100 ps targets.
