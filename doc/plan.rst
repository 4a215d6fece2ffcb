Charoite-XTC plan
=================

Charoite-XTC cancels the crosstalk between the four digital subcarriers of one
polarization before they reach the DAC. The transmitter sends four subcarriers at
12 GS/s each, spaced 12 GHz. Because the spacing equals the sample rate of a subcarrier,
the leak from one subcarrier into its neighbour is a time-invariant filter on baseband
samples, and a 2x2 MIMO FIR between each adjacent pair undoes it. The chip has two
instances of the block, one for each polarization.

Every 640 ps (1.5625 GHz, the 50 GS/s DAC rate divided by 32) the block takes one vector
of 8 phases of the 4 subcarriers, 8-bit I and Q each, and puts out a vector of the same
format six cycles later. A learning loop captures one pair's output together with the
monitor receiver's feedback, fits new taps by LMS, and swaps them into the live set on a
vector boundary. The block also carries the receive path's 512-bit ADC bus from its
north edge to its south edge through three register stages.

What the ports and registers do, cycle by cycle, is in the interface specification. This
document explains how the block is built and derives its sizes and margins.

Levels
------

=========== ========== ================================ ==============================
level       module     instances                        hardened
=========== ========== ================================ ==============================
top         xtc_top    one                              the block itself
tile        xtc_tile   u_tile0 to u_tile7               once, placed eight times
=========== ========== ================================ ==============================

Tile ``u_tileP`` computes output phase ``P`` for all four subcarriers. The number of taps
of each path is the package constant ``TAPS``, 3 in this build (the architecture allows
1 to 3). No instance overrides it.

Datapath
--------

A tile forms, for each subcarrier, the direct complex FIR and the cross FIRs from both
neighbours, 10 paths of ``TAPS`` complex taps for the four outputs. At T = 2 the worst
output part sums 12 real 8x8 products. The sum is kept at full precision (20 bits covers
every T), then rounded at the taps' 6 fractional bits, ties to even, and saturated to
8 bits.

Pipeline (cycle ``n`` is the cycle in which a vector is presented):

======== ======== ====== ===========================================================
register level    cycle  what it holds
======== ======== ====== ===========================================================
R_in     top      n+1    ``in_data`` and the registered valid, with one valid copy
                         for each tile's ``x_en``
R_prev   top      n+1    the last T-1 phases of the last valid vector
D        tile     n+2    the tile's T phases, loaded only when ``x_en`` is high
M1       tile     n+3    the products in partial form
M2       tile     n+4    the sums reduced to two rows
M3       tile     n+5    the carry-propagate sum, rounded and saturated (``y_data``)
R_out    top      n+6    ``out_data``, loaded only for valid vectors, and ``out_valid``
======== ======== ====== ===========================================================

The latency is 6 cycles against the limit of 10, so four stages are spare. ``D`` holds
through invalid cycles, and ``R_prev`` loads under the same registered valid, so phase 0
of a vector always sees the tail of the previous valid vector. Were a stage added
between ``R_in`` and ``D``, ``R_prev`` would have to load from that stage under its own
valid, and ``tap_load`` would be delayed by one cycle, to keep both rules of the
interface specification.

The taps reach the products through one register in each tile (``tap_q``), gated by
``tap_load``. The live set is one 480-bit register at the top (at T = 3) that drives all eight
tiles. A swap acting in cycle ``s`` loads the live set at the end of ``s`` and raises
``tap_load`` in ``s + 1``, so every ``tap_q`` changes at the end of ``s + 1``. The first
vector to use the new taps is then the one presented in cycle ``s``, in every tile and
subcarrier at once. Tap, valid and swap nets therefore need no timing exception: each is
a plain one-cycle path.

Learning loop
-------------

The loop fits the post-inverse of the channel from the block's output to the monitor
receiver for one adjacent pair (indirect learning). The capture stores 256 valid output
vectors of the pair (2,048 samples of each subcarrier) in four 256x64 SRAMs, and the
matching 256 feedback vectors in four more. Capture SRAM ``j`` of each set holds phases
``2j`` and ``2j + 1`` of both subcarriers, so one vector is one word in each of the four.

The feedback lags the output by the loop delay from the DAC through the monitor
receiver. The feedback set therefore skips FB_DELAY feedback vectors after arming. The
capture arms at the first output vector after a gap, because the number of valid
vectors in the loop delay before the arming point then depends only on the valid
pattern and not on when the command came. With the steady pattern of 24 valid cycles
in 25, a loop delay of ``L`` cycles needs ``FB_DELAY = L - 1 - floor((L - 1)/25)``.

The fit is ordinary per-sample LMS. Block LMS, with the taps frozen for a pass, was
rejected because it multiplies each pass's correction by about 2,048, so no scaling of a
20-bit accumulator serves both k = 4 and k = 15. The 4T complex accumulators of the pair
(20 bits a part) live in the 128x64 tap bank, and the taps in use are mirrored in flops
as their rounded upper bits. For each sample the engine issues the 4T accumulator reads,
computes the error from the mirror while they run, then issues the 4T writes, updating
the mirror with each write. A sample thus costs 8T cycles, one read and one write of
each accumulator in the single-port bank, and a pass is ``2048 x 8T + 8`` cycles. Per tap
and path that is ``4096 + 2/T`` cycles (4,096.7 at T = 3), within the limit of 4,200.

The step 2^-k is applied to the product of the error and the feedback sample in 8-bit
units, so the accumulator's 18 fractional bits hold the update exactly down to
k = 4, and k = 15 drops 11 more bits by rounding. At k = 4 one sample removes about 1/32
of the error at an RMS of 32, which is stable for every signal that fits 8 bits.

The loop cycles through the pairs (0,1), (1,2) and (2,3). The feedback carries only the
pair that the monitor receiver is tuned to, and only software can retune it. After each
fit the loop therefore shows the next pair in STATUS and waits until software writes
that pair to MONITOR before it arms the next capture.

Register port and resets
------------------------

The register port is a four-phase request and acknowledge on the 250 MHz ``cfg_clk``,
asynchronous to ``clk``. The bridge captures the request, address and data in
``cfg_clk`` flops and passes only the request level through a two-flop synchronizer.
The register file acts once on a rising edge of ``clk`` and raises an acknowledge level,
which returns through another synchronizer. Address and data stay stable from capture
until the handshake has closed, so the ``clk`` side never samples a changing bus.

Three reset rules keep the port in step. The ``clk`` side of the handshake is never
cleared by ``rst_n``, because a cleared acknowledge while the level is still crossing
would put the port a transfer out of step. ``rst_n`` stops every action instead: a
request that the ``clk`` side sees while the compute domain is in reset is refused, with
the acknowledge level raised and zero read data. The bridge's request level and held
request have no reset of their own, so a level that powers up high looks exactly like a
request raised during the compute reset, and refusing both is what keeps a power-up
state from writing a register in either order of the two resets. A configuration reset
cancels a request that has not acted yet, but holds the request level until the ``clk``
side has seen it and drops it only then, so that it knows the ``clk`` side has let it
go. After the reset a request is taken only if ``reg_req`` was low in the last cycle in
reset or later, so a request raised in the first cycle outside the reset is served. The minimum reset lengths are 4 ``clk`` cycles and 3 ``cfg_clk`` cycles,
enough for the two-flop synchronizers and one cycle in reset. The bridge finishes a
cancellation on its own after the reset ends and takes no request until it has.

Every register has a synchronous reset, because ASAP7 has no scan flop with an
asynchronous one. The tiles have no reset. Their registers are flushed by data, and
their ``tap_q`` loads the identity live set from the ``tap_load`` that follows a reset.

Clocks and modes
----------------

========= ============= ============== =============================================
clock     func          shift          source
========= ============= ============== =============================================
clk       640 ps        5 ns           port at the north edge centre
cfg_clk   4 ns          5 ns           port at the north edge, east end
========= ============= ============== =============================================

======= ========== ============ =================================================
mode    scan_en    test_mode    use
======= ========== ============ =================================================
func    0          0            normal operation
shift   1          1            scan shift at 200 MHz
======= ========== ============ =================================================

Clock gates are the kit's ICG cells behind ``xtc_clock_gate``, with the test enable
tied to ``scan_en``. They gate the tiles' ``D`` (by ``x_en``) and ``tap_q`` (by
``tap_load``) and the top's ``R_out``. The SRAMs are not scanned and are disabled while
``test_mode`` is high.

Memories
--------

================= ====== ================== ===============
use               count  macro              size
================= ====== ================== ===============
output capture    4      fakeram_256x64     16.72 x 42.0 um
feedback capture  4      fakeram_256x64     16.72 x 42.0 um
tap bank          1      fakeram7_128x64    16.72 x 21.6 um
================= ====== ================== ===============

The macros have one port, a typical Liberty view only, and all pins on the left edge on
M4. The tap bank holds the 4T accumulators and the saved set, one tap pair a word in
the low half. A word-wide write with no mask would otherwise need a read-modify-write
for a 32-bit register access. ``fakeram7_128x64`` ships no simulation model, so the
project has its own for both macros. Timing on them carries an extra 10% derate,
because they have only a typical view.

Floorplan
---------

The eight tiles stand in one row across the middle of the die, ``u_tile0`` at the west.
Input phase ``p`` reaches tiles ``p`` to ``p + 2`` (at T = 3), which are neighbours.
The top's cells go in a north strip and a south strip across the full width and in an
east region, which holds the SRAMs in two columns: the four output capture SRAMs in the
west one, the four feedback capture SRAMs with the tap bank on top in the east one. The
west column is flipped (MY) so that both columns face the lane between them. The west
column starts a halo above the tile row's south edge, so that the south strip and the
south channel run on under it into the lane. The live and pending sets sit at the lane's
south end, and the tap bus leaves them westwards under the column, on the horizontal
layers that it uses along the channel. With the column down to the core's edge, the bus
could leave the lane only over the SRAM, on the M6 tracks that the grid leaves there;
its nets went round (one of them 80 um north and back over ``u_tile7``), and the tap
pins of tiles 0 and 1 missed setup by up to 140.4 ps in the sign-off of the layout of
commits f527e1d and 31271aa (run record South passage under the west SRAM column). The column has the
room to move, since it is the shorter one once the tap bank stands on the east column. The SRAMs'
signal pins are 24 nm squares on M4 at the macro's edge, 0.144 um apart, and their
abstract obstructs M4 right up to them. The top reads copies of the abstracts in which
the obstruction is cut back by one pitch beside each pin and by four pitches into the
macro, because a wire that ends on a pin needs its end-of-line keep-out (48 nm ahead
and to each side) clear of metal. With one pitch into the macro, about 1,400 of the
route's markers stood at these pins. The platform ships no layout of these SRAMs, and
the GDS holds them as empty cells, so the holes are an assumption about the macros
that a real SRAM in their place must meet. No design rule check or LVS of the top can
see metal under them. There is no
narrow column of cells anywhere, because rows shorter than 14 um beside a macro get no
well taps from the stock command.

The sample inputs (``in_*``) stand on the north quarter of the west edge and the
results (``out_*``) on the north quarter of the east edge, next to the north strip and
the rows above the east column. That is 513 pins an edge, three tracks apart on M4 and
M6, which take about 42 um of the 55 um. The east column runs from the core's south
edge to 192.1 um and the west column from 17.9 to 187.3 um, which leaves 29 and 34 um of
rows above them. The result pins below 192.1 um (about 25 um of their stretch) therefore
face the tap bank, flush with the core's edge, and reach the rows over it on M5 and M6.
The feedback inputs (``fb_*``) stand on the south edge's east end (its last 15%), under
the lane and both columns, and the pass-through outputs along the rest of the south
edge. The lowest input pin is still some 50 um below
the north strip, since the west edge beside the tile row has no rows. Each tile output
drives a BUFx8 that is kept at its pin, so that a tile's own small port buffer never
drives a net across the strip.

A routing channel without rows runs along each pin edge of the tile row, between the
tiles and the strips. A tile has 481 tap pins on its south edge, more than the 464
tracks of M7 over the tile, so the top can reach them only from below. The pins stand
on M3 and M5 with a free track beside each, because drops on neighbouring tracks broke
the end-of-line rules where every M5 track held a pin. The south channel (10.8 um)
carries the tap bus as 480 horizontal trunks on M2, M4 and M6, about 62 tracks a
micron (M2 has seven tracks in each 0.27 um row), with a drop on M3 or M5 to every pin. The north channel (4.32 um) takes the
drops to the sample and result pins.

The sample and result buses cross the north strip and the tiles, the live set runs along
the south strip, and the pass-through crosses the tile row on M7. Tiles route on M1 to
M5 with their supply straps on M5, so M6 and M7 over them belong to the top. The top's
grid is M8 and M9 straps dropped onto the tiles' M5 straps and onto M5 straps over the
top's own rows, and its supply pins are the M9 straps.

The grid is sized from the power density of the top's rows. The north strip draws
17 W/mm2 (35 in its lowest rows), four to six times the tiles' 3.2 W/mm2, and there
the 0.018 um M1 rails (70 ohm/um) carried 64 of the 75 mV of drop while the M5 straps
stood 10.8 um apart. The drop along a rail grows with the square of the strap pitch,
so the straps over the top's rows stand 1.944 um apart (36 sites), which leaves
about 5 mV in the rails. A strap pair then holds 8 of the 40 M5 tracks in each pitch,
and over each tile's width 495 of 619 M5 tracks stay free for the drops to its 256
north pins. Each strip gets a 1.6 um M8 pair over its rows, the tile row M8 pairs
every 10.8 um with 2 um straps along the tiles' edges, M9 straps every 10.8 um, and
the SRAMs M5 pairs every 5.4 um. The M8 straps run across the whole die, over the
east region too, and the M5 straps are 0.12 um wide. With this grid on the routed layout of commit
38bd300, the sign-off's drop analysis read 1.28% on VDD and 1.22% on VSS against the
top's share of 1.5% (the tile's own drop, 1.26%, is its half of the 3%). The run
record Top supply grid and its static drop gives the split of the drop by layer and
the pitches tried.

The vias from M5 to M8 are stacks through M6 and M7, whose pads the deck limits to
640 nm in height. A stack that fills a 1.6 or 2 um crossing breaks that limit, and its
pads also close M6 under the M8 straps, which in the strips is where the horizontal
nets run. Each stack therefore has at most eight rows of cuts at a 78 nm pitch (pads
of 600 nm). This cost the drop where a macro draws its current through few
crossings: on the layout of commit b461ec6 it read 2.55% on VDD and 2.35% on VSS at
the tiles and 1.66% at the tap bank. Most of it lay in the tile's own 120 nm M5 strap,
over the 1.2 um from the tile's middle to the array in the middle of the 2 um M8
strap. Per-cut pads (``-split_cuts``) brought the drop to 1.53% but broke the
router's minimum cut rule under the wide M8 straps (run record Top grid stacks, and
trials at the tap sets and the result buffers). The grid script therefore adds a copy
of each such stack, with its own pads, at the strap's edge nearer the tile's middle or
end, and at both edges over the tap bank, wherever 100 nm stay between the copy's pads
and the middle ones (so 2 um straps only). Over the capture SRAMs the copies took the
M6 tracks under the mesh (the tile row's M8 pairs every 10.8 um, which cross the east
region too), and those SRAMs drop 1.12% with single arrays, so they get none. Sign-off
reads 1.45% on VDD and 1.42% on VSS on the layout of commits f527e1d and 31271aa,
which with the tile's 1.26% is 2.71% a rail against 3% (run record Edge arrays in the
top grid, and the tiles' result chains).

With the rows under the west column, pdngen builds the grid a second time, and then
stops the strips' M5 straps short of the rails that lie on the tiles' halo edges (the
south strip's top rail, the north strip's lowest one and the passage's top one). The
north strip's lowest VSS rail was then fed from its east end alone, and sign-off read a
drop of 4,547% on VSS. The grid script therefore carries every strap that ends within
0.6 um of a rail of its own net on to that rail, with the rail's via stack from M1 to
M5, as pdngen's first build had it.

Utilization at the top is the top's standard-cell area over its placeable area, which
is the core less the tiles, the SRAMs, their halos and the channels. At the tile it is
the tile's standard-cell area over its core. Both are measured by the project's own
floorplan check. The targets are 62% at the top and 68% in the tiles, with channels of
at most 12 um between tiles.

Track budget
~~~~~~~~~~~~

The budget sets the routing tracks of each region against the nets that cross it. The
regions follow from the layout itself: the tile row spans the tiles' height, the strips
take the rows north and south of it, the channels lie between strips and tiles, and the
east region starts at the SRAMs' west edge and runs the die's full height. A cut line
runs through the middle of each region across the layer's preferred direction, so a
horizontal layer is cut at the region's mid-width and a vertical one at its mid-height.
On that line we count the layer's tracks, take off those that a macro's pins or
obstructions or a supply shape cover (with the layer's spacing to the shape, 72 nm
beside a 0.12 um M5 strap), and count the nets with a routed wire on the layer, in its
direction, whose ends lie on either side of the cut. A net counts once per cut, while
the wires column counts every crossing wire, since each takes a track. The tables of
this subsection were generated by ``make track-budget``, and the pin orders below by
``make pin-order``, from the routed layout of commit de0be0f.

=============  =====  ===  ========  ======  ======  ======  ====  ====  =====  =====
region         layer  dir  cut (um)  tracks  macros  supply  left  nets  wires  ratio
=============  =====  ===  ========  ======  ======  ======  ====  ====  =====  =====
north strip    M2     H    128.304   147                     147   82    86     0.56
north strip    M3     V    219.375   7128                    7128  1785  2437   0.25
north strip    M4     H    128.304   118                     118   90    90     0.76
north strip    M5     V    219.375   5346            1580    3766  548   1000   0.15
north strip    M6     H    128.304   88                      88    51    51     0.58
north strip    M7     V    219.375   4010            262     3748  499   869    0.13
north channel  M2     H    128.304   112                     112   83    83     0.74
north channel  M3     V    214.380   7128            4       7124  1636  2205   0.23
north channel  M4     H    128.304   90                      90    74    74     0.82
north channel  M5     V    214.380   5346            8       5338  1433  1865   0.27
north channel  M6     H    128.304   68                      68    51    51     0.75
north channel  M7     V    214.380   4010                    4010  1471  1881   0.37
tile row       M2     H    128.304   5068                    5068  4     4      0.00
tile row       M3     V    114.480   7128    6608            520   3     3      0.01
tile row       M4     H    128.304   4072                    4072  85    93     0.02
tile row       M5     V    114.480   5346    4976            370   20    20     0.05
tile row       M6     H    128.304   3054                    3054  415   420    0.14
tile row       M7     V    114.480   4010                    4010  477   477    0.12
south channel  M2     H    128.304   280                     280   13    13     0.05
south channel  M3     V    11.340    7128                    7128  1357  1826   0.19
south channel  M4     H    128.304   225                     225   177   178    0.79
south channel  M5     V    11.340    5346                    5346  1306  2361   0.24
south channel  M6     H    128.304   169                     169   152   152    0.90
south channel  M7     V    11.340    4010                    4010  834   841    0.21
south strip    M2     H    128.304   153                     153   39    40     0.25
south strip    M3     V    2.970     7128            524     6604  1896  2205   0.29
south strip    M4     H    128.304   124                     124   79    79     0.64
south strip    M5     V    2.970     5346            1572    3774  584   1220   0.15
south strip    M6     H    128.304   93                      93    43    43     0.46
south strip    M7     V    2.970     4010                    4010  179   307    0.04
east region    M2     H    281.725   5760                    5760  945   1251   0.16
east region    M3     V    111.105   1395    931             464   261   273    0.56
east region    M4     H    281.725   4629                    4629  1260  1506   0.27
east region    M5     V    111.105   1047            150     897   328   328    0.37
east region    M6     H    281.725   3472                    3472  617   964    0.18
east region    M7     V    111.105   784                     784   352   353    0.45
=============  =====  ===  ========  ======  ======  ======  ====  ====  =====  =====

Only the horizontal layers come close to their tracks. The tightest is M6 in the south
channel, where 152 nets of the tap bus cross on 169 tracks (0.90), followed by M4 in the
north channel (74 of 90, 0.82), M4 in the south channel (0.79) and M4 in the north strip
(0.76). M2 in the south channel carries only 13 nets on 280 tracks, so the trunks
planned on M2, M4 and M6 went to M4 and M6, and the channel holds 342 nets on its 674
horizontal tracks. On its tightest layer the south channel keeps 10% of its tracks free,
the north channel 18% and the strips 24% or more. No vertical layer passes 0.56, which
is M3 in the east region, where the SRAMs obstruct M1 to M4 and only the lane is left.

With the west column raised, the budget has a region more, the south passage under that
column (0 to 17.9 um), which the tap bus and the strip's nets cross from the lane. On
the routed layout of commit 282efc5 (run record South passage under the west SRAM column)
its cut holds 516 nets on 1,112 horizontal tracks: M2 120 of 462 (0.26), M4 215 of 371
(0.58) and M6 181 of 279 (0.65). The router left no marker in it. The south channel's
M6 there reads 151 of 169 (0.89).

The tile row's cut falls in the 2.16 um channel between ``u_tile3`` and ``u_tile4``, the
cut of item R7 of the design review. M2 and M4 there end at the tiles on both sides, so
only M6 carries nets across the row, 415 on 3,054 tracks. Summed over M2, M4 and M6, 208
nets cross the north channel at this cut on its 270 horizontal tracks (0.77), and 223
cross the north strip on 353. The router thus took about half of the sample and result
trunks over the tiles, as R7 proposed. Channels may grow to 12 um. The south channel's
remaining 1.2 um would add 18 M6 and 25 M4 tracks (M6 at 152 of 187, 0.81), and the
north channel's 7.68 um about 120 M6 and 160 M4 tracks. In the strips the supply takes
1,580 M5 tracks, the top's strap pairs every 1.944 um. The north strip's cut lies on its
M8 pair, whose stacked vias take 262 M7 tracks, and the south strip's cut lies on a
rail, whose vias to the straps take 524 M3 tracks.

Each tile edge has ample tracks for its pins. The north edge has 271 signal pins and the
south edge 481, against 825 M3 tracks and at least 552 free M5 tracks over the tile's
width. The tile's eleven M5 straps take six tracks each.

=========  =====  ====  =======  ======  =======  =====  ===============================
tile edge  layer  pins  tracks   supply  free     ratio  pins on a track, by tile
=========  =====  ====  =======  ======  =======  =====  ===============================
north      M3     172   825      0       825      0.21   172 172 172 172 172 172 172 172
north      M5     99    618-619  66      552-553  0.18   99 0 0 0 99 0 0 0
south      M3     279   825      0       825      0.34   279 279 279 279 279 279 279 279
south      M5     202   618-619  66      552-553  0.37   202 0 0 0 202 0 0 0
=========  =====  ====  =======  ======  =======  =====  ===============================

The route stage's marker report holds 3,269 markers, the count that the detailed router
gave after its last round. The 4,076 of the route log were counted after a later
finishing pass, which this report does not cover. By region and layer:

=============  ==  ====  ====  ===  ===  ==  ==  ==  ====
region         M2  M4    M5    M6   M7   V4  V5  V6  all
=============  ==  ====  ====  ===  ===  ==  ==  ==  ====
north strip    4   6                                 10
north channel            19    5    19           3   46
tile row       4         1238  129  89       44  39  1543
south channel      14    126   49   37   5   6   5   242
south strip    3                                     3
east region        1406        15                4   1425
all            11  1426  1383  198  145  5   50  51  3269
=============  ==  ====  ====  ===  ===  ==  ==  ==  ====

Two known groups make up 2,931 of them (90%). 1,525 lie within 1 um of the tiles' south
edges, mostly on M5, and 1,406, all on M4, within 1 um of the SRAMs' signal pins in the
lane. By tile:

=======  ==========  ==========================  ==========  =========================================
tile     north edge  by layer                    south edge  by layer
=======  ==========  ==========================  ==========  =========================================
u_tile0  0                                       0
u_tile1  7           M5 7                        119         M4 3 M5 95 M6 12 V4 2 V5 7
u_tile2  74          M5 63 M7 8 V5 3             267         M5 247 M6 12 V5 6 V6 2
u_tile3  10          M5 1 M6 1 M7 7 V6 1         145         M5 140 M6 4 V5 1
u_tile4  3           M7 3                        0
u_tile5  86          M5 37 M6 8 M7 30 V5 3 V6 8  221         M5 171 M6 40 V5 9 V6 1
u_tile6  5           M5 5                        363         M5 321 M6 30 M7 2 V5 7 V6 3
u_tile7  7           M5 7                        410         M4 11 M5 277 M6 53 M7 43 V4 2 V5 12 V6 12
all      192                                     1525
=======  ==========  ==========================  ==========  =========================================

On that layout the tiles stood 31.86 um apart (the tile's 29.70 um and two halos of 1.08 um), which is
663.75 M5 pitches of 48 nm. Each step east thus moved a tile by 36 nm against the top's
M5 tracks, whose first one is at x = 12 nm. The tile's M5 pins met the top's tracks in
``u_tile0`` and ``u_tile4``, and stood 36 nm east of a track in ``u_tile1`` and
``u_tile5``, 24 nm in ``u_tile2`` and ``u_tile6`` and 12 nm in ``u_tile3`` and
``u_tile7``. The M3 pitch of 36 nm divides 31.86 um, so every M3 pin was on a track. The
markers agreed: the south edges of ``u_tile0`` and ``u_tile4`` had none, against 119 to
410 at the other six, most of them on M5. The north edges had 10 or fewer except
``u_tile2`` (74) and ``u_tile5`` (86), which the offsets do not explain. The floorplan
took the tile pitch as the larger of two values, the tile with its halos and a seventh
of the room left for the pitches rounded down to the 0.432 um macro grid. There the first
won, and it is off that grid. The floorplan now rounds the minimum up as well, so the tiles stand 31.968 um
apart (74 grid steps) and every tile's pins meet the top's tracks. This holds because
``u_tile0`` stands on the grid (at 1.728 um) and no tile is flipped. On the
route of commit 1cb319c the tiles' south edges hold 311 markers, 56 of them on M5
(run record Tile pitch, split live-set gate and the bridge's power-up states).

The pins are not in bit order. ``make pin-order`` counts the pairs of bits that stand
out of bit order along an edge (0% for ascending order, 100% for descending). Along the
tile's north edge 53% of the ``x_data`` pairs and 44% of the ``y_data`` pairs are out of
order, along the west edge 57% of ``in_data`` and along the east edge 40% of
``out_data``. Values near half mark an order unrelated to the bits, because the pin
placer sets each group on its stretch of edge in an order of its own. Taken as L-shaped
routes (from a west pin east and down to the tile, from the tile up and east to an east
pin), 53% of the pairs of sample routes cross (54% to 83% within one tile) and 68% of
the result routes (47% to 54% within one tile). Plain bit order would not clear them
either. ``in_data`` interleaves the phases (subcarrier ``s`` of phase ``p`` is word
``8s + p``) while each tile takes whole phases, so the west pins want phase-major order
with the phases rising to the north, and the tile's north pins want the slice of the
oldest phase at the west. The east pins want the same order with phase 0 to the north.
With these orders the result routes and the sample routes into ``u_tile2`` to
``u_tile7`` do not cross at all. The drops into ``u_tile0`` and ``u_tile1`` still cross
where they take phases 6 and 7 of the previous vector, and 26% of all sample pairs still
cross between tiles, because each phase feeds three tiles. The pins have not been
reordered yet.

Sizes
~~~~~

The sizes follow from the first synthesis at T = 3 (the record of that run is in
runs/). A tile synthesizes to about 20,700 cells and 3,190 um2 with 2,728 flops. Scan
flops, port buffers, the scan enable's tree and timing repair add about 16.5% at
placement, so a core of 3,190 x 1.165 / 0.68 = 5,470 um2 holds the placed tile at 68%.
The tile keeps 724 rows (195.48 um), and the width follows from the area: 29.70 um,
5,806 um2. Placed it reads 68.9%, and with the clock tree, hold buffers and the ECO
71.4%.

At the top, the tile row takes 8 x 29.70 um plus seven channels of 2.268 um, 253.5 um.
The tiles stand 31.968 um apart, a multiple of 0.432 um, which is the least common
multiple of the site (54 nm) and of the M3 (36 nm) and M5 (48 nm) pitches. Every tile
then meets the top's M3 and M5 tracks as the first one does. At the narrowest pitch of
31.86 um, which the floorplan used before, tiles 1 to 3 and 5 to 7 stood 12, 24 or 36
nm off the top's M5 tracks, and the router's drops to their M5 tap pins left about
1,400 markers along the south channel, against some 30 at each of tiles 0 and 4.
The SRAM columns with their lane and halos add about 42 um to the east. The top's own
cells synthesize to about 3,620 um2, and placement adds 30% (port buffers, the test
enables' trees and the buffering of the long buses), so at 62% they need about 7,600
um2 of rows, which the north and south strips (22 rows each) and the east region give.
The top's floorplan came to 306.84 x 210.33 um, 1.46:1 against the planned 1.25:1,
before the routing channels along the tiles' pin edges were added. With them, with the
tile pitch on the grid and with the strips sized for the placed design, it is 307.71 x
223.56 um (1.376:1, 68,791 um2).

A taller and narrower tile of the same area brings the die back, because the top's
floorplan takes its width from the tile row and its height from the tile and the
strips. Run with tiles of other heights (each at the tile's own width rule), and
before the routing channels along the pin edges were added, it gave:

====== ================== ================== ======
rows   tile (um)          die (um)           aspect
====== ================== ================== ======
724    29.700 x 195.48    306.84 x 210.33    1.46
780    27.594 x 210.60    289.99 x 223.29    1.30
790    27.216 x 213.30    286.97 x 225.72    1.27
798    26.946 x 215.46    284.81 x 227.61    1.25
806    26.676 x 217.62    283.51 x 229.50    1.24
====== ================== ================== ======

So 798 rows would give 1.25:1. The tile's inputs and results enter at its north and
south edges and spread over its whole height, however (``x_data`` and ``x_en`` into
the lanes and the clock gate copies, ``tap_data`` into ``tap_q``, the lanes out to
``y_data``). At 798 rows these paths grew by about a tenth, the wire by 12 to 18%,
and the routed tile missed setup at SS by 14 to 42 ps in five layouts, where it meets
at 724 rows. The tile keeps 724 rows until these paths are given more of the cycle at
the boundary, or the flow repairs them on the global routes as well (which took the
miss at 798 rows from 42 to 14 ps).

The south edge holds the 481 pins of ``tap_load`` and ``tap_data``. With one pin on
every M5 track the top's drops to them broke the end-of-line rules, so the pins stand
on M3 and M5 with a free track beside each. At 724 rows the edge has 825 M3 tracks and
619 M5 tracks, less six for each of the eleven M5 straps (a 0.12 um strap needs 0.072
um of space), so about 690 places for the 481 pins.

The tile's supply is the M1 rails under M5 straps of 0.12 um, 5.4 um apart for each
net. The rails are 0.018 um wide, about 70 ohm/um, and carry most of the drop. It
grows with the square of the strap pitch, so the straps stand at 5.4 um, where the
tile drops 1.26% in its sign-off against its share of 1.5% (an earlier layout of the
tile read 1.52% on VDD and 1.01% on VSS, and 4.69% and 2.35% at 10.8 um). The interleaved straps leave VDD 4.05 um from both edges, fed
from one side, and the worst VDD cells sit there.

Each rail meets each strap through a V1 via of two cuts at a 36 nm pitch. Its M2 runs
9 nm past the outer cuts, so that a router cut on the first M2 track beside it needs 27
nm corner to corner instead of 30 nm. Such cuts stand 27 nm from the rail, and on pins
off the site grid (the SN pin of FAx1) only 9 nm to the side of an outer cut. The end
caps are set on the routed design, after the ECO stage, because set in the grid they
changed the placement.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 19 ps of uncertainty, hold at
FF and SS with 8 ps. The external delays of the ports count from the mean clock arrival
at the port registers.

================================== ============= =========================================
path                               length        budget
================================== ============= =========================================
``in_data`` to ``R_in``            under 60 um   384 ps less uncertainty, setup and OCV
``R_in``, ``R_prev`` to ``D``      up to 280 um  one cycle, buffered in the north strip
registered valid to ``x_en`` gates up to 280 um  one cycle less the gate's enable setup
live set to ``tap_q``              up to 270 um  one cycle, from the lane's south end
                                   plus the tile along the south channel
``M3`` to ``R_out``                up to 280 um  one cycle, buffered in the north strip
``R_out`` to ``out_data``          under 60 um   352 ps less margins
``fb_data`` to its port register   up to 160 um  288 ps less uncertainty, setup and OCV
pass-through stage 1 to 2          about 210 um  one cycle on M7, no buffer over the tiles
================================== ============= =========================================

Inside the block the cycle is split at the tile boundary. The tile's inputs from the
feeders and its results get 384 ps outside the tile, except ``tap_load`` (280 ps),
``tap_data`` (350 ps) and ``y_data`` (300 ps), because the tile spreads these nets over
its whole height. The live set at the lane's south end is up to 270 um from the tap
pins of ``u_tile0``, and ``R_out`` up to 250 um from the result pins of ``u_tile0``,
both along channels that hold no cells but their buffers. Every
tile input comes straight from a flop of the top, so none arrives earlier than a flop's
clock-to-output at FF (25 ps).

Skew is at most 120 ps between any two registers of the top and the tiles, so the
top's tree must reach the tiles' clock pins early by the tiles' own insertion delay.
Registers on port paths must sit within 5% of the period (32 ps) of their mean arrival
at every corner, so each port group gets its own branch, budgeted at 25 ps. LVT is the
main flavour. SLVT is used only on failing paths and must stay under 28% of cells.

Test
----

Full scan uses the kit's SDFH flops, swapped in after the floorplan, with chains
stitched by location after global placement. Chains hold at most 500 flops, never mix
clocks and never end on a synchronizer's first stage. A tile has six chains and the top
fourteen (thirteen on ``clk`` and one on ``cfg_clk``), and each has its own scan port.
