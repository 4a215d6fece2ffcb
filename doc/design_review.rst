Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it. Each fault below was shown with a failing case, and the plan
carries its fix. A second reading of the plan added R1 to R3, and the first layouts
of the top added R4 and R5. R6 to R10 came from the top's denser supply grid and the move
of the sample and result pins to the west and east edges. R11 to
R15 came from the tile pitch of 31.968 um and the deeper holes around the SRAMs' pins,
R16 to R21 from the second via arrays in the top's grid, R22 to R27 from the south
passage under the raised west SRAM column, and R28 to R33 from the register bridge's
reset rules, after a request raised in the first cycle outside the configuration reset
was served and the compute reset came to refuse requests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Both capture sets armed on one edge with a loop delay of 100 cycles pair output
       vector ``k`` with the image of vector ``k - 96``, so LMS fits uncorrelated data.
     - high
     - FB_DELAY feedback vectors are skipped after arming.
     - runs learn_k4 (delay 40) and learn_k15 (delay 100), bit exact against the model
   * - DR2
     - Block LMS multiplies each pass's correction by about 2,048 and rails the taps at
       k = 4, while a scale that is stable there loses every update at k = 15.
     - high
     - Per-sample LMS with the taps mirrored in flops, 4T reads, the error from the
       mirror, then 4T writes.
     - runs learn_k4 and learn_k15; the model's convergence test;
       ``FIGURE lms_cycles_per_tap``
   * - DR3
     - A feeder stage between ``R_in`` and ``D`` with ``R_prev`` still loading under
       ``R_in``'s valid gives every phase-0 output the wrong history.
     - medium
     - ``R_prev`` loads from the last stage before ``D`` under that stage's valid, and
       ``tap_load`` moves with any stage added ahead of the products. No such stage is
       built now.
     - runs gaps (phase 0 across gaps) and swap, on every build
   * - DR4
     - A configuration reset stops the acknowledge but not a write that the compute side
       already took, so the master retries and a swap runs twice.
     - high
     - Request, address and data are captured in ``cfg_clk`` flops; the reset cancels
       what has not acted, and a new request is taken only if ``reg_req`` was low in the
       last cycle in reset or later.
     - run reset_config, in each ``cfg_clk`` cycle of a write and a read
   * - DR5
     - A compute reset clears the acknowledge level while it is still crossing, which
       puts the port one transfer out of step.
     - high
     - The ``clk`` side of the handshake is never cleared by ``rst_n``. A request seen
       during the compute reset is refused (acknowledged with zero data, nothing acts).
     - runs reset_compute and reset_both
   * - DR6
     - A capture during a pass overwrites the data being fitted, and a saved-set access
       during a fit either steals bank cycles or waits 16 passes.
     - medium
     - Capture and load commands are refused during a fit; a saved-set access waits for
       the gap at the end of the current pass.
     - run fit_conflicts
   * - DR7
     - A 300 x 240 um die leaves the top's cells at 19% utilization, and the sign-off
       figure, which counts tiles and macros, gives 82%.
     - high
     - Top utilization is the top's cell area over its placeable area, measured by the
       project's floorplan check; the die is sized from the first synthesis.
     - floorplan check in CI at both levels
   * - DR8
     - The first multiply stage with six carry-save levels needs 659 ps at LVT before any
       wire.
     - high
     - ``M1`` holds the products in partial form, ``M2`` reduces to two rows, ``M3``
       adds, rounds and saturates.
     - placed timing at SS and the SLVT share, in runs/
   * - DR9
     - Port registers near and far from the clock root are 50 ps from their mean
       arrival, against the 32 ps that sign-off allows.
     - medium
     - Each port group gets its own balanced clock branch, budgeted at 25 ps.
     - sign-off clocks check and the project's skew script (after clock tree synthesis)
   * - DR10
     - A narrow column of cells beside the SRAMs gets no well taps from the stock command.
     - medium
     - No narrow column; the SRAM lane is at least 14 um and taps are placed in every row
       segment by query.
     - tap rule of the early sign-off run in CI, and the floorplan check
   * - R1
     - With a loop delay of 40 cycles the number of valid outputs in the delay before
       arming is 38 or 39 depending on the arming phase, so a fixed FB_DELAY pairs
       vector ``k`` with ``k - 1`` in 40% of captures.
     - high
     - Arming waits for the first output vector after a gap, and FB_DELAY is defined for
       that position.
     - run arm_phases, one capture from each of the 25 phases, read back bit exact
   * - R2
     - The loop moves to the next pair while the monitor receiver still sends the old
       one, so LMS fits the wrong feedback.
     - high
     - STATUS shows the pair of the next capture, the loop clears MONITOR when it moves
       on, and the capture arms only once software writes that pair to MONITOR.
     - run learn_k4 (the loop waits for the monitor on pair 1)
   * - R3
     - A request waiting on the compute reset or on a fit cannot be kept exactly-once by
       any finite configuration reset length.
     - high
     - A configuration reset cancels a request that has not acted, and holds the request
       level until the ``clk`` side has seen it; address and data never change before the
       handshake closes.
     - run reset_config (a request waiting on ``rst_n`` and on a fit, then cancelled)
   * - R4
     - The first detailed route of the top ended with 53,642 violations, most within a
       micron of the tiles' pin edges. A tile has 481 tap pins on 618 M5 tracks of its
       south edge, while M7 over it has 464 tracks, so the pins cannot all be reached
       from above, and the strips' rows left no room below them.
     - high
     - A row-free routing channel along each pin edge (10.8 um south for the tap bus,
       4.32 um north), the nets into the tap pins kept to M4 to M6, and hold repair
       with the kit's delay cells in place of four or five buffers an input.
     - the top's routing runs (runs/ top routing record)
   * - R5
     - The register file's read multiplexer gathers the tap sets from the south strip
       into the bridge's hold register in the east region, 154 ps short of the cycle at
       placement; the pending writes and the swap took the same 200 um in their action
       cycle.
     - medium
     - Every read completes in the cycle after its action from a registered value, and
       the tap control registers its write data, read selects and the swap decode
       while no request is seen.
     - run registers and the other bench runs; the top's placed and routed timing
   * - R6
     - The tile drops 1.52% of 0.7 V on VDD with its straps at 5.4 um, above its share of
       1.5%. The 1.26% that the floorplan section gives as the tile's own drop is the mean
       of its VDD and VSS figures (1.52% and 1.01%), not the worst net. With the top's
       1.28% the worst VDD path still sums to 2.80%, inside the 3%.
     - medium
     - None: the case does not hold on the layout. The sign-off's own drop analysis of
       the tile reads 1.26% on VDD and 0.95% on VSS, and 1.12% and 0.81% for the top.
       The BUFx8 drivers stand in the top, not in the tile.
     - sign-off ``ir`` of the tile (run record Tile V1 corner spacing) and of the top
       (layout of commit de0be0f)
   * - R7
     - With ``in_*`` on the west edge and ``out_*`` on the east edge, every cut between
       two tiles is crossed by about 580 sample and result nets at T = 2 (640 at T = 3).
       Between ``u_tile3`` and ``u_tile4`` these are phases 3 to 7 for tiles 4 to 7 (320),
       ``y_data`` of tiles 0 to 3 (256) and four valid copies. The 4.32 um north channel
       holds 277 tracks on M2, M4 and M6 and was sized for the drops alone. The other 303
       would need 8.3 um of the north strip's M4 and M6 at full use, among the strip's
       own buffers.
     - high
     - Run the trunks on M6 over the tile row (195 um, about 3,000 tracks less the vias of
       the M8 pairs) and rise on M7 at each tile (about 320 of 464 tracks at T = 3 with
       the pass-through). ``R_in`` to ``D`` then runs about 270 um without buffers and
       gets its own timing check, like the pass-through. The alternative is a north
       channel of about 13 um (14.5 um at T = 3) at the south channel's fill of 69%. The
       plan must also record where the pins now stand. The router took about half of
       these trunks over the tile row on M6 (415 nets on 3,054 tracks at this cut), and
       the track budget in the plan counts 208 nets on the north channel's 270
       horizontal tracks there (0.77), so the channel stays at 4.32 um and the trunks
       stay with the router.
     - track budget (``make track-budget``, layout of commit de0be0f) and route check
       (37 markers at the tiles' north edges and 178 in the north strip and channel on
       the layout of commit 1cb319c)
   * - R8
     - A strap pair takes 8 of the 40.5 M5 tracks in a 1.944 um pitch only for straps
       narrower than the tiles' 0.12 um. A pair of 0.12 um straps takes 12 tracks by the
       plan's own rule of six a strap, which leaves 436 of 619 M5 tracks free over a
       tile's width, not 495.
     - low
     - The plan now states the 0.12 um width. Even then the 436 free tracks exceed the
       256 north drops (768 at T = 3 with the results), so the pitch stands.
     - route check
   * - R9
     - The grid names no horizontal layer between M5 and M9 over the east region. Both run
       north to south, so the SRAMs' M5 pairs and the M5 straps over the lane's rows meet
       the grid only where the strips' M8 pairs cross them, at the ends of columns about
       190 um tall. By the plan's square law that is about 310 times the drop of a 10.8 um
       feed at the same load.
     - medium
     - None needed: the M8 straps already run across the whole die, the east region
       too, which the plan now says. The lane and the SRAMs read 4.3 mV and 6.5 mV.
     - sign-off ``ir`` of the top (layout of commit de0be0f)
   * - R10
     - The interface specification gives T as 3 in this build, the plan as 2. A testbench
       built from the specification alone expects ID to read 0x58544303, while the plan's
       build returns 0x58544302. The north drop count (256 a tile) and the crossing counts
       of R7 also differ between the two values.
     - medium
     - Give one value in both documents. The build is T = 3 (``TAPS`` in the package),
       so the plan's line was corrected, and its examples now name T = 3.
     - run registers (ID read against the model)
   * - R11
     - The SRAMs' M4 supply pins are stripes 0.096 um tall, one every 0.384 um, that start
       48 nm from the pin edge. A wire that ends on a signal pin on a stripe's track or
       the next one has the stripe's end 24 nm ahead, inside its keep-out and closer than
       the 72 nm that the kit asks of a wide shape. That is 69 of the 139 signal pins of
       ``fakeram_256x64`` and 70 of the 138 of ``fakeram7_128x64``, and a stripe is a pin,
       which no hole takes out. The pins of ``fakeram_256x64`` also stand 0.288 um apart,
       not 0.144 um, so the obstruction left between two holes is 0.168 um tall. The kit
       measures obstructions at their drawn width (``USEMINSPACING OBS OFF``), and a wire
       on such a pin needs 72 nm beside it, where the hole leaves 48 nm.
     - medium
     - Cut the holes two pitches beside the pins of ``fakeram_256x64``. The tap bank's
       pins are too close for that, but the 24 nm left between its holes is a narrow
       shape and 48 nm is enough there. The plan must give both pin spacings and say
       that the pins beside a supply stripe keep their markers, because the stripe is the
       macro's own metal. A trial route with holes two pitches across took the 971
       markers against the obstruction to none, but those against the supply stripes
       rose from 385 to 1,331, so it did not land. The stripes beside the pins are a
       fault of the macros' abstracts, listed with the top's router markers.
     - route stage of the layout of commit 1cb319c and of the trial (run record Tile
       pitch, split live-set gate and the bridge's power-up states)
   * - R12
     - The holes now say that each pin's M4 track is free of the macro's metal for
       0.216 um in from the edge. The router can put the pin's own net there (a line end,
       a patch for the minimum area, or a via down from M5, which the abstract leaves open
       over the macros). The platform ships no layout of these SRAMs, so the merged GDS
       holds them as empty cells, and neither the design rule check nor LVS of the top
       can see a clash with the macro's real metal. The Views section of the Integration
       notes says that the SRAMs' layouts are merged.
     - medium
     - The plan must state that the SRAMs have no layout and that the holes are an
       assumption about the macro, which an SRAM that replaces them must meet. The route
       check should count the top's M4 shapes more than 24 nm inside an SRAM's outline.
       With none, the deeper hole only relaxes the keep-out and never places metal. The
       plan and the integration notes now say it; the count is not written yet.
     - none yet (the route check has no such count)
   * - R13
     - The tile row grows by 7 x 0.108 = 0.756 um, but the west SRAM column snaps to the
       0.432 um grid too and moves from 256.608 to 257.472 um. The die therefore grows by
       0.864 um to 307.71 um, and a gap of 0.108 um without rows opens east of the halo of
       ``u_tile7``. The plan still gives the die as 306.84 x 210.33 um, a figure from
       before the routing channels (the floorplan log reads 306.84 x 222.21 um).
     - low
     - None needed for the limits. The channels are 2.268 um against at most 12 um, the
       die is 307.71 x 222.21 um (68,375 um2 against the goal of 71,000), the aspect goes
       from 1.381 to 1.385, and the strips gain about 9 um2 of rows, which their sizing
       for 62% takes up. The plan gives the die's size.
     - floorplan check (channels and utilization) and the die area goal of the sign-off
   * - R14
     - Every tile meets the top's tracks as the first one does only if ``u_tile0`` does.
       Both levels take the kit's track offsets from their own die origin (9 nm on M3,
       12 nm on M5), so each tile's x must be a multiple of 0.144 um. A tile flipped about
       its y axis would put its M5 pins 12 nm off, because 29.70 um is 618.75 M5 pitches.
       The pitch is also 499.5 M7 pitches, so the tiles alternate against the M7 tracks,
       and the tile's y need not fall on the M4 or M6 grid.
     - low
     - None needed. ``u_tile0`` stands at 1.728 um, on the grid, and every tile is placed
       unflipped. The tile has no pin or shape on M6 or M7, and its pins stand on M3 and
       M5 only and are 0.8 um long, so each spans several M4 and M6 tracks wherever the
       tile stands. The plan now states the first two conditions.
     - route check (markers at the tiles' south pins, about 30 a tile as at tiles 0 and 4
       before the change)
   * - R15
     - The plan gives the south channel about 64 tracks a micron on M2, M4 and M6,
       counting M2 at its 36 nm pitch. The kit's M2 has seven tracks in each 0.27 um row,
       25.9 a micron, so the three layers give 62.4 and the 480 trunks fill 7.7 um of the
       10.8 um (71%, not 69%). The wider channels change no other figure. They add two M5
       and three M3 tracks between neighbouring tiles, and the 619 M5 tracks over a tile's
       width stay as they were.
     - low
     - Count M2 by the kit's tracks in the channel's figures, as the plan now does. The
       channel still has room for the trunks.
     - global route of the top (overflow along the south channel)
   * - R16
     - The top's drop of 1.45% on VDD leaves 0.05% of its 1.5% share, and the plan
       quotes the tile's drop as 1.52% on VDD in one place and 1.26% in another, so the
       sum against the 3% a rail cannot be read from it. No margin is kept for later
       ECO cells.
     - high
     - The plan now gives the tile's drop from its sign-off (1.26%, the released tile,
       unchanged since) beside the top's (1.45% and 1.42%), 2.71% on VDD against 3%.
       The 1.52% was an earlier tile layout. The top's margin is thin, and any later
       change of the top's cells or grid must rerun the drop.
     - sign-off ``ir`` of both levels in the whole run at commit f99ca85
   * - R17
     - The top's analysis draws a tile's current at points of the tile's own M5 straps,
       and the copies shorten a stretch of that strap, so the boundary between the two
       shares is not stated, nor the crossings and the current a crossing.
     - medium
     - The boundary is the sign-off's model: the tile's analysis ends at its M5 pins
       fed over their whole length, the top's draws the tile's 18.5 mW (26.5 mA) at the
       middle and the ends of those pins. The run record of the edge arrays gives the
       currents and the split of the drop at ``u_tile0``.
     - run record Edge arrays in the top grid, and the tiles' result chains
   * - R18
     - The capture SRAMs keep single arrays with no drop given for them, the plan does
       not say what power the analysis gives the SRAMs, and "mesh straps" is not
       defined.
     - medium
     - The plan now names the tile row's M8 pairs every 10.8 um as the mesh and gives
       the capture SRAMs' drop (1.12% on VDD, 1.05% on VSS). The analysis counted
       7.3 mW for each capture SRAM and 5.5 mW for the tap bank, above the
       specification's 3 and 1 mW, as the integration notes say. The copies over the
       capture SRAMs cost a clock net a 355 um route (run record).
     - sign-off ``ir`` in the whole run at commit f99ca85; run record Edge arrays in
       the top grid, and the tiles' result chains
   * - R19
     - The copies at the tiles' ends may take M6 tracks at the pin edges or in the
       south channel, and the track budget was not taken again.
     - medium
     - The end copies stand inside the tile's outline, between its edge and 0.6 um in.
       The track budget on the new layout counts no supply shape in either channel, the
       south channel's M6 at 148 of 169 tracks (0.88) and 92 markers within 1 um of the
       tiles' south edges; the route stage left 137 along them (about 255 before).
     - ``make track-budget`` on the layout of commits f527e1d and 31271aa
   * - R20
     - A copy flush with the strap's edge leaves a 100 nm slot beside the middle pad,
       and three pads over the tap bank need 1.8 um, which a 1.6 um strap cannot hold.
     - medium
     - Copies are placed only where the slot to the middle pad is at least 100 nm, so a
       1.6 um strap gets none; the straps over the tap bank are 2 um mesh straps. The
       drc check on the new layout finds no grid shape among its 47 markers (all the
       router's), and the router's report none at the copies. The plan keeps the
       per-cut trial as a result.
     - sign-off ``drc`` and ``routing`` in the whole run at commit f99ca85
   * - R21
     - The plan does not state the source model of the drop at the M9 pins, the
       current a rail, or that the block's figures use its 1.5% share.
     - low
     - The integration notes now give the source model (every M9 strap an ideal
       source, which the chip's grid must provide), 256.1 mW at TT and the split of the
       3% between the tile and the top's grid. They said before that the chip's grid
       took half of it, which the limits of both levels leave no room for.
     - integration notes, Power
   * - R22
     - Every tap net now leaves the lane under the west column, and the south channel's
       M4 and M6 hold only 394 tracks for the 480 trunks. The passage is no region of
       the track budget, and the turn of the bus lies beside the lowest SRAM pins.
     - high
     - The passage (0 to 17.9 um) is as tall as the strip and the channel together, and
       the track budget now counts it as a region of its own. Its cut holds 516 nets on
       1,112 horizontal tracks (M2 0.26, M4 0.58, M6 0.65), and the router left no
       marker in it. The lowest SRAM of the west column starts 1.1 um above it.
     - ``make track-budget`` and the route stage on the layout of commit 282efc5 (run
       record South passage under the west SRAM column)
   * - R23
     - The live set moved to the lane's south end, about 270 um from the tap pins of
       ``u_tile0``, while the split of the cycle at the tile boundary still rests on the
       live set sitting close to the tile row. The tap sets get no clock branch target.
     - high
     - The split stays (350 ps for ``tap_data``, 280 ps for ``tap_load``) and the plan
       gives the lengths and the reason anew. On the routed layout the tap paths miss by
       34.1 ps at most (76 ends), against 147.3 ps over 492 ends before, from the same
       timer, and they are no longer among sign-off's worst paths. A live set in the
       middle of the south strip was tried before and failed on the strip's full rows
       (run record Top grid stacks, and trials at the tap sets and the result buffers).
       The tap sets' clock branch stays with the tree.
     - route stage of the layout of commit 282efc5; sign-off ``slack`` on it
   * - R24
     - The east column is now 191.5 um of macros, so part of the result pins face the
       tap bank instead of rows. Putting the tap bank at the column's south end is
       suggested.
     - medium
     - The plan now gives both columns' extents and the rows above them (29 and 34 um),
       and says that the result pins below 192.1 um face the tap bank. The column is as
       tall with the tap bank at its south end, so that order would not free the edge.
       The route stage left no marker along the east edge, and no path from ``R_out``
       to the ``out_data`` ports misses.
     - route stage of the layout of commit 282efc5; sign-off ``slack``, ``routing``
   * - R25
     - The register file and the bridge stay at the lane's north end, about 170 um from
       the tap sets, and the swap and pending writes have to cross that in one cycle.
     - medium
     - Measured, not fixed. The request level into the pending words misses by 29.0 ps
       at the route stage (39 ends, against 104.3 ps over 86 before). A register stage
       for the swap and the pending writes would change the pipeline and the
       interface's swap latency, so it is left open with the top's slack.
     - route stage of the layout of commit 282efc5; pending row of the top's slack
   * - R26
     - Several statements describe the old floorplan: the regions, the tables from
       earlier layouts, the live set of 320 bits, the utilization of the new rows.
     - medium
     - The plan now gives the live set as 480 bits at T = 3, the regions with the
       passage, the columns' extents and the budget's new region. The tables keep the
       commit of the layout they come from. The project's floorplan check reads 64.0%
       placed on the new floorplan (64.5% before). The drop was taken again: the first
       layout of the passage lost the vias of the strips' edge rails (4,547% on VSS),
       and with them restored sign-off reads 1.36% on VDD and 1.42% on VSS.
     - ``make check-floorplan-top``; sign-off ``ir`` on the layouts of commits b190d09
       and 282efc5
   * - R27
     - The feedback port group has no pin stretch, register place or budget row in the
       plan, and its registers now share the south end with the tap sets.
     - medium
     - The plan gives the feedback pins (the south edge's last 15%), the pass-through
       outputs along the rest of it and a budget row (up to 160 um, 288 ps). The
       feedback registers stand along the lane, since they feed the four feedback
       SRAMs. Their paths miss setup by 57.6 ps at the route stage (24 ends, against
       69.1 ps over 88 before), and hold at FF by 8.9 ps at sign-off (45 ends). The
       group now stands within 18.1 ps of its mean at SS (32 allowed; 36.6 ps before).
     - route stage and sign-off ``slack`` and ``clocks`` on the layout of commit
       282efc5; own skew check
   * - R28
     - A master that is not reset with the bridge keeps ``reg_req`` high after a
       configuration reset has cancelled its request, or raises a new one in the reset
       once ``reg_ack`` has fallen. Either counts as kept through the reset and is
       never served, so a four-phase master hangs.
     - medium
     - No change to the bridge, because serving such a request could act twice on a
       write that acted before the cancel. The specification states the master's rule:
       ``reg_req`` is raised no earlier than the first cycle outside the reset, and one
       raised earlier counts as kept through it.
     - runs reset_config (a read raised in the reset's last cycle is held back, a write
       raised in the first cycle outside it is served) and reset_first_read
   * - R29
     - With ``reg_req`` high from power-up and the configuration reset's synchronizer
       powering up out of reset, the bridge takes the request before the reset acts,
       and the write lands after the compute reset has ended.
     - medium
     - The specification and the integration notes require ``reg_req`` low until the
       first cycle outside the first configuration reset.
     - the reference model stops on a request raised earlier (model test); runs
       reset_start and reset_start_late from random starts with ``reg_req`` low
   * - R30
     - If ``rst_n`` cleared the ``clk`` side's read data like every other register, a
       read that completed before the reset would return zero.
     - medium
     - The specification states that ``rst_n`` clears neither the ``clk`` side's levels
       nor its read data, as the bridge is built.
     - run reset_compute (``rst_n`` in each ``clk`` cycle of a write, a SAVED read and
       capture reads)
   * - R31
     - A configuration reset at minimum length can leave the bridge returning to idle
       several ``cfg_clk`` cycles after the reset ends, and the specification gives
       no bound.
     - medium
     - No change. The specification says that the return to idle can come after the
       reset, and the reference model follows the bridge cycle by cycle, so a
       cancellation that never ends fails the run.
     - run reset_config, in each ``cfg_clk`` cycle of a write and a read
   * - R32
     - A SAVED write waiting for the tap bank during a fit is refused by a compute reset
       but acknowledged like a write that acted, and SAVED, which no reset clears, keeps
       its old word.
     - low
     - The specification says that a refused write is acknowledged like one that acted,
       and that software writes again what it needs after a compute reset, SAVED
       included.
     - run reset_compute (refused SAVED reads return zero); no run holds a SAVED write
       waiting on a fit through a compute reset
   * - R33
     - In the first two ``clk`` cycles after power-up, before the compute reset's
       synchronizer has settled, the register file can act on the bridge's power-up
       request, and only SAVED and the capture SRAMs keep the effect.
     - low
     - The power-up statement names what holds once both resets have ended (registers
       at their reset values, SAVED and capture words unknown) and claims that nothing
       acts without a request only from the first cycle in reset.
     - runs reset_start and reset_start_late, which read every register and the PENDING
       and LIVE windows after both resets from random starts
