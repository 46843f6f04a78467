Design review
=============

The plan was reviewed before design work against the requirements and the
plan alone, by working concrete cases through it. This table keeps each
finding, its fix and the test or run that covers it. Findings R1 to R14 come
from that review of the plan. Findings C1 to C4 come from a second reading of
the plan against the requirements, and A1 to A4 from implementation runs.
Findings D1 to D8 come from the review of a four-wide exponential unit,
which was set aside (run lane-widths-2).
Findings B1 to B14 come from a reading of the floorplan budget against the
requirements. Findings E1 and E2 come from the review of the result
collector and skid buffer change after release 1.0, read against the
requirements, the specification and the change alone. That review also ran
the bench at W = 4, 8 and 16 (27 of 27 runs pass), a lockstep bench of the
new collector against release 1.0's over 800,000 cycles and a skid buffer
bench against a reference queue over 300,000 cycles, with 0 mismatches. Its
formal equivalence attempt of the collector did not finish, so there is no
formal result. It suggested five assertions on the invariants that the
change relies on (the readies one-hot and matching the grant, result_end
equal to the granted lane's last flag on a taken beat, ready and the skid
bank never full together, the output held while stalled). The bench now
checks all five at every rising edge of ``clk`` after reset, on the collector
and on each of the three skid buffers, from assertions bound into it beside
the black-box checks (see "Design assertions" in "Top-level testbench").
With them the bench passes 9 of 9 runs at each of W = 4, 8 and 16, and the
stall run alone at W = 4 and 16. A fault run forces one design signal for
one cycle against each assertion in turn, and each of the five stops its
run at W = 8 and at W = 16, while the same build without a fault passes.
Where a test has not been run yet, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A row's last block gives its final o[d] about 21 + d cycles after its
       last key word. A row joining the same lane at that boundary writes
       o[0] about 85 cycles later, so finishing the whole read-out first
       leaves one cycle for 64 values.
     - serious
     - The hazard is per dimension. o[] is a ring and the read-out takes each
       o[d] one pass after its last update, exactly when the joining row's
       first update loads t_d. 1/l is ready before that pass.
     - bench run ``test=r1r2``, at W = 4, 8 and 16
   * - R2
     - Eight decode rows retire together and eight queries must load from
       single-port staging in 8 cycles. The stream stalls about 32 cycles,
       and one-chunk rows fall to 889 scores per kcycle.
     - serious
     - Each lane has a next-query register, loaded during the chunk before
       the join over a load path of its own.
     - bench run ``test=r1r2`` (eight lanes, C = 1) and the workload figure
   * - R3
     - A masked tail key with a NaN value gives 0 x NaN. The next row's first
       update with factor 0 keeps the NaN, and limit 0 returns the previous
       row's o[].
     - serious
     - m and l are set at admission, the first unmasked block loads o[d] and
       l by selection, masked products are forced to +0, and limit 0 returns
       +0 outputs with a minus-infinity log-sum-exp and the ``empty`` flag.
     - bench run ``test=r3r4``, model tests
   * - R4
     - With C = 8 and limit 257 chunk 8 never streams, the row never retires
       and eight such rows hang the block.
     - serious
     - The limit is clamped to 32 x C at admission and the header carries
       the ``clamped`` flag.
     - bench run ``test=r3r4`` (limits 0, 1, 31, 32, 33, 32C, 32C + 1 and
       65535)
   * - R5
     - Raising C mid-stream maps a chunk to a slot that is never released,
       and a scale change mid-row gives a result that the model cannot
       reproduce.
     - serious
     - ``CTX_CHUNKS`` and ``SCALE`` take writes only while idle, a busy write
       is refused and flagged, and each row latches the scale at admission.
     - bench run ``test=r5``
   * - R6
     - With synchronous-reset handshake outputs a beat is accepted at the
       first edge in reset, and partners that keep running misframe rows,
       fills and results after release.
     - serious
     - The raw reset gates each handshake output after its register. The
       partners share ``rst_n`` and drop transfers in flight. Each reset's
       minimum length is 4 ``cfg_clk`` cycles.
     - bench run ``test=r6``, crossing check at sign-off (not run yet)
   * - R7
     - At W = 16 the value tree would sum dimensions d and d + 1 into one
       o[d], and at W = 4 the factor would be applied twice.
     - serious
     - The value tree always spans one dimension of the block's eight keys.
       W = 16 uses two trees, and W = 4 holds four products unaligned for a
       cycle, so the result does not depend on W.
     - bench built at W = 4, 8 and 16 against the model
   * - R8
     - The stock fakeram_256x64 model ORs a write into the old word, so a
       refilled slot reads old OR new, and fakeram7_128x64 has no model.
     - serious
     - Overwriting models of both macros, used in RTL and netlist simulation
       and named as macro models in the sign-off configurations.
     - bench run ``test=r8``
   * - R9
     - Sixteen macros in one row make a spine of about 400 um against lane
       rows of 330 um, an aspect ratio of 1.55.
     - serious
     - Two tiers of four key and value pairs, about 175 by 85 um.
     - placement run of the top, floorplan check in CI
   * - R10
     - Counting only the top's cells over the core less lanes and SRAMs gives
       about 17%, so the 53% target cannot be met.
     - serious
     - Top utilization is the top's cells and SRAMs over the core less the
       lane partitions. Sign-off's own figure is recorded beside it.
     - floorplan check on the placed top
   * - R11
     - At W = 4 peak throughput is 500 scores per kcycle, below the goal of
       900.
     - serious
     - The goal holds for W = 8. Another W would restate it.
     - workload figure at the chosen W
   * - R12
     - The spine carries about 60 mW in a small area, and with bumps 50 um
       apart a 2.5% share reads 2.7 to 5.5%.
     - minor
     - The split is 0.5% in a lane and 2.5% at the top, with bumps over the
       spine at 40 um or closer.
     - IR runs at both levels (not run yet)
   * - R13
     - Release waits for the value pass and a fill takes 128 beats, so about
       six chunks of DMA latency are hidden at W = 8, not seven.
     - minor
     - The plan states six chunks, and the workload's DMA latency stays
       below that.
     - bench run ``test=workload``, DMA latency stated in its guide
   * - R14
     - The cell ceilings of the limits are twice the estimates.
     - minor
     - Not changed. They are ceilings for the size check, and the planned
       sizes remain 30,000 and 14,000.
     - cell counts at first synthesis
   * - C1
     - With C = 4 every chunk stays resident, so after the host appends key
       100 and sends a row with limit 101, the row uses stale tail bytes.
       A new context of the same length fails the same way, and with C
       above 8 owed fills of the old context are taken as new.
     - serious
     - A write to ``CTX_CHUNKS`` starts a context, even with the same value,
       and only while idle. It discards owed fills, empties every slot and
       requests the chunks again.
     - bench run ``test=r5`` (context restarted after a tail change)
   * - C2
     - With the result port stalled, a row that joined on the boundary where
       the old row ended runs its read-out a fixed time behind its updates
       and overwrites the old result in the lane's buffer.
     - serious
     - The read-out waits while the output buffer is full, keeping o[], m
       and l, and a new row joins that lane only when the buffer is empty at
       the boundary or once the read-out has started.
     - bench run ``test=stall``
   * - C3
     - The top's drop analysis sees only SRAM power, while the lanes draw
       about 137 mW through the top's M7 to M9 grid.
     - serious
     - The top's analysis loads each lane's M6 supply pins with that lane's
       power from the workload run, and the straps and bump sites are sized
       for the total.
     - signoff-top-7: the power check counts each lane with its own run's
       23.55 mW, and the drop is 2.15% on VDD and 1.68% on VSS. The tool's
       notes do not say where in a lane its power is loaded.
   * - C4
     - Scaling by 1/sqrt(64) and applying exp2 gives a base-2 softmax. A model
       written from the same steps agrees with it, so every bit-exact test
       passes on a wrong softmax, and the log-sum-exp is in base 2.
     - serious
     - The scale register holds log2(e)/sqrt(64) (its reset value) and the
       log-sum-exp is ln 2 x (m + log2 l).
     - ``model/check_softmax.py`` against a float64 softmax
   * - A1
     - Rows sent before the first context start were loaded into a lane and
       made the block busy, so the ``CTX_CHUNKS`` write that they waited for
       was refused and only a reset recovered.
     - serious
     - Rows load into lanes only while C is at least 1, and staged rows do
       not count as busy, since they take the context at their join.
     - bench run ``test=r5`` (rows sent before the first start)
   * - A2
     - A lane of about 9,700 flops on four chains gives chains of 2,424
       flops, beyond the limit of about 1,500.
     - minor
     - Seven chains a lane, 64 scan ports at the top.
     - floorplan check on both placed levels
   * - A3
     - ``res_ready`` and ``req_ready`` reached 32-bit and 12-bit counters in
       the cycle of the handshake, missing their input budgets by up to
       192 ps in placement.
     - minor
     - Both counters take a registered pulse one cycle later.
     - placement runs top-place-2 and top-place-3
   * - A4
     - ``STATUS.busy`` stayed set up to 2P + 48 cycles after a lane went
       quiet, held by a timer over the gap between a row's retire and its
       result. A ``CTX_CHUNKS`` write right after the last result was then
       refused, although the block was idle by the specification.
     - minor
     - A flag per lane is set when its row retires and cleared when its
       result becomes valid, and busy falls two edges after the last
       result's handover.
     - bench run ``test=r5``, case r5c, at W = 4, 8 and 16
   * - B1
     - The best row of the floorplan budget took a lane shaped 75 x 140.5 um,
       of aspect 1.87, in a top of aspect 1.33, both over the limit of 1.3. The
       38.4% row kept the same lane.
     - serious
     - Shaped lanes are listed as levers not taken, and every row gives its
       aspect. The best figure is restated within the limits, row 10 at 38.3%.
     - the budget's lever rows 1 to 12 and its table of levers not taken
   * - B2
     - The budget measured utilization on routed cells, while the specification
       measures the placed design. Every own figure read about 8% high (24.2%
       against 22.3% placed), and a row that grew the lane to 58% on routed
       area would have grown the die.
     - serious
     - Every row is recomputed from placed areas with the formula stated once.
       The 58%-lane row is removed, since the built lane runs at 57.8% placed.
     - the budget's own-region table and rows 1 to 12, from the placed top of
       top-route-11 and lane-place-3
   * - B3
     - The 40,000-cell lane was a what-if with no source. A four-wide
       exponential keeps about five of nine evaluations of ``softmax_exp`` and
       gives a lane of about 51,900 cells.
     - serious
     - Rows 6 to 10 use the 51,900-cell lane, scaled by cell count from lane-
       widths-1 and marked as an estimate. The budget states the lane depth of
       18 and the changes to ``VALUE_OFFSET``, ``LANE_DEPTH`` and ``CONFIG``.
     - rows 6 to 10; synthesis of the four-wide lane not run yet
   * - B4
     - The budget left out the insertion delay of 595 ps and the skew of 100
       ps, and the built lanes' registers already arrive at 622.5 ps on
       placement wires.
     - serious
     - Each row gives the trunk to the farthest lane pin, the lane's tree and
       the latest lane register, scaled from top-clock-trial-1. Rows 1 to 3 are
       over 595 ps and rejected.
     - the budget's clock table; clock tree run of the chosen row not run yet
   * - B5
     - The shared row-load bus contradicts the fix of R2, which loads each lane
       over a load path of its own.
     - minor
     - R2 is not changed while the lever is not taken. The budget states that
       taking it amends R2, and 8 lanes x 5 words take 40 cycles against a
       chunk of at least 128 cycles at W = 16.
     - bench run ``test=r1r2`` at W = 16 with the shared bus (not run yet)
   * - B6
     - The budget took the muxed result bus as free, but a mux chain across
       about 240 um does not close in one cycle at 900 MHz.
     - note
     - The bus has a register stage at each lane column (four stages), each
       held to the lane port budget of 444 ps, and the result collector keeps a
       skid buffer of 8 beats. The rows do not count the 1,700 flops.
     - placement timing of the lever (not run yet)
   * - B7
     - The key and value pair channel of 20 um was not a lever. At 10 um one
       tier is 361.5 um, about 380 um with the staging macros.
     - minor
     - Rows 8 to 10 take a 10 um pair channel, which lets one tier fit the
       51,900-cell lane. The width is not yet derived from the write buffers'
       placed area.
     - not run yet
   * - B8
     - W = 4 was not listed. It halves the broadcast key and value data at
       channel 2.
     - note
     - Listed as not taken. It saves only 2.5% of the lane's cells and halves
       peak throughput to 500 scores per kcycle, below the goal of 900.
     - the budget's table of levers not taken, lane-widths-1
   * - B9
     - The empty lane channels were not a lever, though they add 7.5% to the
       own region.
     - note
     - Rows 5, 10 and 12 take the empty channels to 2 um, the two lanes' 1 um
       halos, and keep the channel that holds the port rows.
     - rows 5, 10 and 12; channel check of the chosen floorplan not run yet
   * - B10
     - The budget had no row at the plan's 30,000-cell lane.
     - minor
     - Rows 11 and 12 reach at best 37.1% with two tiers, since one tier does
       not fit, so 53% is out of reach even at the planned size.
     - rows 11 and 12
   * - B11
     - "Measured sizes" still gave 3,776 um2, 22.0% and a top outline of 476.6
       x 338.3 um, whose spine is below the 88 um that two tiers stand.
     - minor
     - The section gives the top-route-11 figures (4,030.2 um2 placed, 22.3%,
       an own region of 30,167 um2) and marks the outline as area only.
     - "Measured sizes" of "Floorplan, clocking and power"
   * - B12
     - The budget said the top routes M2 to M7, and "Power and routing" said M1
       to M7.
     - note
     - Both say M2 to M7, the top flow's routing layers.
     - the two sections' wording
   * - B13
     - The specification's tolerance of 3 points on utilization is not in the
       requirements, which state 58% and 53% and relax no target.
     - minor
     - The budget aims at 53% with no tolerance. The specification and the
       own utilization check now allow 1 point on the placed design, for the
       rounding of the core to whole rows and sites and the buffers of
       placement repair. The floorplan check, a sanity check of the core's
       sizing on the netlist before repair, keeps 3 points.
     - ``checks/utilization.tcl``
   * - B14
     - The spine's drop of 1.7 to 3.5% at a 40 um bump pitch is already over
       the top's 2.5% share at its upper end, and the levers put the same power
       into a smaller spine.
     - minor
     - Each row gives the bump pitch that keeps the upper end within 2.5% (33.8
       um at the built spine, 25.7 um at row 10), set before a lever is taken.
     - signoff-top-7: the power check counts each lane with its own run's
       23.55 mW, and the drop is 2.15% on VDD and 1.68% on VSS. The tool's
       notes do not say where in a lane its power is loaded.
   * - D1
     - With four units, keys 0 to 3 wait one cycle in a holding register and
       key 7 one cycle in ``held``, on the path from the last key word to the
       probabilities: 164 to 170 ps of logic, 15% of the period, at W = 16.
       ``softmax_hold`` falls from 51 to 56% to 42 to 43%.
     - serious
     - The four-wide unit is not taken. Eight key units with the rescale
       factor on unit 0 one cycle after key 0 keep a lane depth of 17 and
       leave no holding stage.
     - run lane-widths-2 (STA at synthesis), not taken
   * - D2
     - ``VALUE_OFFSET`` can be overridden, but the trial's softmax had its
       delays fixed, so an override built a lane that never returned a
       result.
     - minor
     - A later change of the depth checks ``VALUE_OFFSET`` against the
       softmax's delays at elaboration.
     - not run yet
   * - D3
     - The bench takes the expected ``CONFIG`` value from the RTL's own
       macro, so it cannot see a wrong ``VALUE_OFFSET`` field.
     - minor
     - Compare ``CONFIG[23:16]`` with the interface guide's value.
     - not run yet (bench run ``test=r5``)
   * - D4
     - ``subtract_align`` and ``exp_value`` rose to 90% of the period at
       synthesis, with no cycle of lane depth left to rebalance them.
     - minor
     - Goes with D1.
     - run lane-widths-2
   * - D5
     - The rescale factor reached the output accumulator, and the running
       sum its read, in the very cycle they were needed.
     - note
     - Correct as built. A later stage on the softmax outputs must move
       both delays with it.
     - bench runs ``test=r1r2`` and ``test=corner`` at W = 16 on the trial
   * - D6
     - The trial used all 18 cycles of lane depth that the requirements
       allow.
     - note
     - Goes with D1.
     - run lane-widths-2
   * - D7
     - The layout records and the scan chain table would describe the old
       lane until the lane is built again.
     - note
     - Goes with D1.
     - not taken
   * - D8
     - At W = 4 a four-wide unit fits a depth of 17, since keys 4 to 7 are
       read one beat later, but one ``VALUE_OFFSET`` serves every W.
     - note
     - None needed.
     - review only
   * - E1
     - The skid buffers' clock gates now open on every cycle that ready is
       high, idle cycles too. In a mixed run the collector's output bank was
       clocked on 100% of cycles against 42% in release 1.0, and its skid
       bank on 43% against 16%. Idle data now follows the inputs.
     - minor
     - Accepted for timing. It costs power only, and no data is used
       without its valid.
     - signoff-top-11: 307.5 mW at TT against release-1's 308.1 mW. The
       clock activity of the banks alone was not compared.
   * - E2
     - The port buffer's last bit still came from ``lane_result_last``
       selected by ``grant``, a select on a lane pin that the change had
       removed from the collector's other late paths.
     - minor
     - The last bit is ``result_end``, which equals the granted lane's flag
       whenever a beat is taken and is read only then.
     - bench at W = 4, 8 and 16 (bench-2), and signoff-top-11, which
       meets setup (+8.5 ps at SS) on every path of the top. The bench's
       assertion ``collect_end_last`` checks the flag on every taken beat.
