Boreray-ATTN release notes
==========================

Release 1.0
-----------

Release 1.0 is commit 8e9b845. You rebuild everything in it from that
commit and the installed tools with::

    make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff check-handoff THREADS=8

Run release-1 did that from a clean checkout, with ``build/`` a link to an
empty folder, on 8 threads. It started at commit 01ff8af and was moved to
8e9b845 during the top's detailed routing; the stages built before the move
have the same inputs at both commits and were kept (see the run's record in
``runs/release-1.rst``). Every figure below comes from that run.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Part
     - Where
     - Notes
   * - RTL
     - ``rtl/``, ``design.json``
     - both levels in Verilog, lane width W = 8 by default (4 and 16 build too)
   * - Model
     - ``model/``
     - the bit-exact Python model that the bench's expected results come from
   * - Testbench
     - ``tb/``, ``tests/``
     - the top-level bench with its cases, the scan shift and four-state reset benches
   * - Constraints
     - ``flow/sdc/``
     - modes ``func`` and ``shift`` of both levels
   * - Flow
     - ``Makefile``, ``flow/``
     - synthesis to GDS of both levels in Yosys, OpenROAD and KLayout, with the repair stages on the routed top
   * - Own checks
     - ``checks/``
     - utilization, channels, SLVT share, register fanout and copies, score path, flat clock and flat timing
   * - Views
     - ``build/handoff/`` after ``make handoff``
     - GDS, LEF, Liberty at SS and FF, Verilog, SPEF at SS, TT and FF, and SDC of each mode and corner, for both levels
   * - Documents
     - ``doc/``
     - specification, interface, floorplan, integration, design review, the score-path stage table and the register fanout report

Sign-off result
~~~~~~~~~~~~~~~

Release 1.0 is not signed off. ``signoff run`` (signoff 1.6d) gives:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Level
     - Verdict
     - Open items
   * - ``attn_lane``
     - SIGNOFF OPEN, 25 checks pass
     - ``equiv`` and ``rtl``, both on the register copies and listed as the tool's
   * - ``attn_top``
     - SIGNOFF OPEN, 25 checks pass
     - ``slack``, ``electrical``, ``levels`` and the die area goal

The own checks:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Figure
   * - utilization
     - fail
     - lane 58.5% placed (met), top's own region 22.3% placed against 53%
   * - channels
     - pass
     - lane channels 4.59 to 9.77 um against at most 10 um
   * - SLVT share
     - pass
     - 0% at both levels
   * - register fanout
     - pass
     - 0 registers over 24 loads
   * - register copies
     - pass
     - every copy driven as its original
   * - score path
     - fail
     - softmax_hold at 53.4% of the period
   * - flat clock
     - fail
     - 534.4 to 634.3 ps at SS (99.9 ps skew), 337.6 to 428.2 ps at FF (90.6 ps); the 595 ps cap missed at SS
   * - flat timing
     - fail
     - func -76.2 ps setup at SS (TNS -1,096.5 ps); hold +0.2 ps at FF; shift meets
   * - scan shift
     - pass
     - 7 of 7 lane chains and 64 of 64 top chains shift
   * - four-state reset
     - pass
     - no unknown control output after reset, at RTL and gate level
   * - hand-off read-back
     - pass
     - 20 of 20 parts, largest difference 0.001 ps; five planted faults each fail it

Items still open
~~~~~~~~~~~~~~~~

Each row of ``signoff/pending`` at release 1.0, in brief. The file gives
each reason in full with the attempts made.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Figure
     - Reason
   * - ``attn_lane:rtl``
     - 155 registers differ in cycle 0 only
     - tool: the random compare starts each register copy from a state of its own
   * - ``attn_lane:equiv``
     - one of 390 copies without a partner
     - tool: 24 registers that it feeds count as different
   * - ``attn_top:levels``
     - the lane run is OPEN
     - follows the two lane items
   * - ``attn_top:slack``
     - -69.4 ps setup at SS, 13 endpoints
     - the last data routing moves slack by tens of ps; met on top-route-14 (signoff-fix-1)
   * - ``attn_top:electrical``
     - 46 pins over 320 ps, worst 596 ps
     - nets whose routed wire alone is slow; no stage puts a repeater along them
   * - ``attn_top:goals``
     - die 205,980 um2 against 161,300 um2
     - the die follows eight lanes and a spine for two SRAM tiers
   * - ``top_utilization``
     - 22.3% against 53%
     - no floorplan lever within the outline limits passes 38.3%
   * - ``lane_size``
     - 66,542 cells against 30,000 planned
     - nine exponentials side by side
   * - ``top_size``
     - 21,533 cells against 14,000 planned
     - the count at synthesis, above the plan
   * - ``flat_timing``
     - func -76.2 ps setup at SS
     - lane-to-top and top-to-lane port paths
   * - ``clock_insertion_and_skew``
     - 634.3 ps at SS against 595 ps
     - the lanes' clock pins come later after each data routing
   * - ``score_path_stage_table``
     - softmax_hold at 53.4%
     - the stage holds the block's scores and only selects the maximum

Known limits
~~~~~~~~~~~~

- The SRAMs have only a typical timing view, so every figure that involves
  them is an estimate with a 10% derate.
- The timing models cover mode ``func``. Mode ``shift`` is given by its SDC.
- Commits after 8e9b845 change the flow without a new full run: the GDS is
  written without dates (e5c67ed), and ``make signoff`` gives the scan
  shift bench at most four jobs (5a93781).
