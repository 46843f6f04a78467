Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold are
at the SS corner (hold at SS too, before clock trees) with ideal clocks, scan
flops, clock gates, 5% derates and the specification's uncertainties, as the
placement stage reports them. Overflow and DRC need global and detailed
routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - lane-widths-1
     - attn_lane
     - synthesis at W = 4, 8, 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,571 / 65,193 / 77,176 cells
   * - lane-place-1
     - attn_lane
     - detailed placement
     - -565
     - n/a
     - n/a
     - not run
     - not run
     - first score path
   * - lane-place-2
     - attn_lane
     - detailed placement
     - -7.1
     - -7.1
     - +11.8
     - not run
     - not run
     - 8,921 um2 cells, 111 x 139 um core, 57.7%
   * - top-place-1
     - attn_top
     - detailed placement
     - -192.5
     - -58,077
     - +17.0
     - not run
     - not run
     - 3,676 um2 own cells, 473 x 384 um core
   * - top-place-2
     - attn_top
     - detailed placement
     - +0.3
     - 0.0
     - +15.7
     - not run
     - not run
     - 3,681 um2 own cells, 473 x 384 um core
   * - lane-place-3
     - attn_lane
     - detailed placement
     - +9.8
     - 0.0
     - +8.0
     - not run
     - not run
     - 8,930 um2 cells, 111 x 139 um core, 57.8%, 7 chains
   * - top-place-3
     - attn_top
     - detailed placement
     - +5.7
     - 0.0
     - +15.3
     - not run
     - not run
     - 3,693 um2 own cells, 478 x 389 um die, own region 28.5%

Records: ``lane-widths-1.rst``, ``lane-place.rst``, ``top-place.rst``.
Pictures: ``lane_place.png`` (lane-place-3) and ``top_place.png``
(top-place-3).
