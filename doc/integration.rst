Integration notes
=================

These notes are for the team that places two instances of ``xtc_top`` on the chip, one
for each polarization. What the ports do is in the interface specification. Here we
cover what the block needs from its surroundings and what its views hold.

The block is hardened as one macro, ``xtc_top``, which contains eight instances of the
hardened tile ``xtc_tile`` in a row and nine SRAM macros. Both instances on the chip are
identical. Nothing in the block is programmed per polarization except through the
register port.

Every figure below is read from the layouts, the views or the constraints. Top figures
come from the layout of commit ``38bd300``, tile figures from the layout of commit
``abf077b``, unless a paragraph names the layout of commit ``de0be0f``, that of
commit ``1cb319c``, that of commit ``b461ec6``, that of commit ``282efc5``, that of
commit ``abc8a39``, that of commit ``fbdeece`` or that of commit ``1a06d6e``, the top's
present layout of record, which is that of ``fbdeece`` with its ECO routed again with
the tap nets free of their layer range. The outline, the pins and the supply pins are
those of both, whose strips are 1.35 um taller than before. No layout of the top is signed off (timing, routing
and drc are open, as the README lists), so its figures describe the block as it
stands, not as it will be handed off.

Outline and pins
----------------

The block is 307.706 um wide and 223.560 um high (68,791 um2), with its origin at the
lower left corner and every shape of its GDS inside that outline. Signal pins stand on
M4 and M6 on the east and west edges and on M5 and M7 on the north and south edges.
Signals route inside the block on M1 to M7, so the chip may route over it on M8 and M9
only, between the block's straps. Positions below run from the west end of a horizontal
edge and from the south end of a vertical edge.

============================= ===== ======================== =================== ====================
pins                          edge  position (um)            layers              to or from
============================= ===== ======================== =================== ====================
``in_data``, ``in_valid``     west  180.59 to 222.78         M4 (294), M6 (219)  DAC gearbox
``out_data``                  east  180.69 to 222.78         M4 (293), M6 (219)  DAC
``out_valid``                 east  167.77                   M4                  DAC
``fb_data``, ``fb_valid``     south 277.64 to 298.67         M5 (147), M7 (110)  monitor receiver
``rx_in``                     north 46.24 to 255.04          M5 (449), M7 (63)   ADC
``rx_out``                    south 46.24 to 255.04          M5 (449), M7 (63)   receive DSP
``reg_*``, ``cfg_clk``,       north 265.55 to 282.40         M5 (46), M7 (33)    configuration bus
``cfg_rst_n``
``clk``                       north 153.66                   M5
``rst_n``                     north 163.02                   M7
``scan_*``, ``test_mode``     north 0.73 to 46.10            M5 (73), M7 (53)    tester
============================= ===== ======================== =================== ====================

Bit ``i`` of ``rx_in`` stands directly above bit ``i`` of ``rx_out``, so the receive
path crosses the block straight from north to south. Every signal pin has a label of its
own name on one of its shapes in the GDS.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the M9 straps of its grid, 28
for VDD and 29 for VSS, 1.6 um wide and running from y = 0.531 um to y = 223.029 um.
Each rail repeats every 10.8 um, the first VSS strap from x = 2.44 um and the first VDD
strap from x = 7.84 um, so the two rails alternate every 5.4 um. The chip's grid must
connect to every strap of both rails.

The specification allows 3% static drop on each rail, shared between the levels: the
tile takes 1.5% inside its own pins and the top's grid, from the M9 straps to the
tiles' pins, the other 1.5%. Both analyses take every M9 strap as an ideal source, so
the chip's grid must feed each strap with bumps or pads over it and leave no drop of
its own along them. On the layout of record (commit ``1da4b16``) the top's grid drops
1.36% on VDD and 1.42% on VSS at TT with 259.1 mW, and the tile drops 1.26% in its own
sign-off, so a rail drops at most 2.68% in all. The analysis counted 7.3 mW for each
capture SRAM and 5.5 mW for the tap bank, above the specification's 3 mW and 1 mW.

Clocks and timing
-----------------

``clk`` is 640 ps in functional mode and must come from the same source as the DAC
gearbox's and the monitor receiver's clocks, because their interfaces are timed as
synchronous. ``cfg_clk`` (4 ns) is asynchronous to ``clk``. In scan shift both run at
5 ns.

The block's own clock tree gives these insertion delays from an edge at the clock pin,
on the layout of commit ``1da4b16``. The range is the earliest and latest register as
the Liberty view gives them (a rising edge with no slew). The mean is that of the port
register groups, which the port budgets count from, as the skew check measures them on
the final layout (late arrivals, derated).

======== ====== ================ =============
clock    corner range (ps)       mean (ps)
======== ====== ================ =============
clk      SS     398 to 481       467 to 477
clk      TT     303 to 357       353 to 367
clk      FF     249 to 293       288 to 304
cfg_clk  SS     115 to 124       141
cfg_clk  TT     89 to 95         108
cfg_clk  FF     74 to 79         89
======== ====== ================ =============

The chip's tree must therefore reach the ``clk`` pin earlier than the flops of the DAC
gearbox, the DAC, the monitor receiver and the receive DSP by the block's mean insertion
delay, at every corner. Note that this delay moves by about 170 ps from SS to FF, so a
chip tree balanced at one corner only will not hold the others. The budgets below carry
19 ps of setup and 8 ps of hold uncertainty for the clock at both ends. Any skew the
chip leaves between its flops and the block's mean beyond that comes straight off the
slack of the interface. Inside the block, the port registers should sit within 32 ps of
their mean, and on the layout of record every group does (the feedback group 19.4 ps
off at SS in the skew check, 19.6 ps in the sign-off's clocks check).

The external delays that the block is built for, against the mean arrival at its port
registers, are these in functional mode. Minimum delays are 0 unless the table says
otherwise.

============================================ ======== ======= =======
ports                                        clock    input   output
============================================ ======== ======= =======
``in_valid``, ``in_data``                    clk      256 ps
``out_valid``, ``out_data``                  clk              288 ps
``fb_valid``, ``fb_data``                    clk      352 ps
``rx_in``, ``rx_out``                        clk      320 ps  320 ps
``reg_req``, ``reg_we``, ``reg_addr``,       cfg_clk  2 ns    2 ns
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``scan_en``, ``test_mode``                   clk      100 ps
``scan_in``, ``scan_out`` (not 48)           clk      100 ps  100 ps
``scan_in[48]``, ``scan_out[48]``            cfg_clk  100 ps  100 ps
============================================ ======== ======= =======

In scan shift both clocks run at 5 ns, and every port is budgeted at 2 ns of the cycle
(``reg_*``, ``cfg_rst_n``, ``scan_in[48]`` and ``scan_out[48]`` against ``cfg_clk``, all
others against ``clk``). ``scan_en`` and ``test_mode`` are held at 0 in functional mode
and at 1 in shift, and the constraints time each mode under that case analysis.

The resets and the crossings between the two clocks carry the only timing exceptions.
``rst_n`` and ``cfg_rst_n`` are bounded at one cycle (640 ps, or 5 ns in shift) with no
hold check, because each enters through a two-flop synchronizer. Every path between
``clk`` and ``cfg_clk`` keeps the same bound without a hold check. No exception touches
the live tap bus into the tiles, ``tap_load``, the valid (``in_valid``, its registered
copies and each tile's ``x_en``) or the swap logic, in either mode. Each of these is a
plain one-cycle path, and ``make check-exceptions`` proves it on the final netlists.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized inside the
block. The minimum lengths are 4 ``clk`` cycles and 3 ``cfg_clk`` cycles, with both
clocks running. After power-up both must be asserted, in either order, and the master
keeps ``reg_req`` low until the first cycle outside the first configuration reset. A
configuration reset during a register transfer may cancel it, and a request that
reaches the compute domain during a compute reset is refused (acknowledged with zero
data, without acting), as the interface specification says. Software should therefore
read back after a configuration reset, and program the block again after a compute
reset.

Test
----

Full scan has 62 chains, each with its own ``scan_in`` and ``scan_out`` bit. Chains
0 to 47 are the tiles' (chain ``i`` of tile ``P`` is bit ``6P + i``, tile 0 at the
west), and chains 48 to 61 are the top's own. ``scan_en`` shifts every chain and opens
every clock gate. ``test_mode`` disables the SRAMs, which are not scanned. In functional
mode both are held at 0.

========== ========= ============ =================
chains     clock     flops each   ports
========== ========= ============ =================
0 to 47    clk       454 or 455   ``scan_*[47:0]``
48         cfg_clk   87           ``scan_*[48]``
49 to 61   clk       471 or 472   ``scan_*[61:49]``
========== ========= ============ =================

Views
-----

``make handoff`` gathers these views of both ``xtc_top`` and ``xtc_tile`` in
``build/handoff/``. Each is written from the final layout of its level.

============================ ============================================================
view                         what it holds
============================ ============================================================
``LEVEL.gds``                the layout, with the cells' and tiles' layouts merged; the
                             SRAMs are empty cells, since the platform has no layout of them
``LEVEL.lef``                the abstract: outline, pins, supply pins on the top supply
                             layer (M9 at the top, M5 at the tile) and obstructions
``LEVEL_ss.lib``             timing at SS, 0.63 V and 100 C
``LEVEL_tt.lib``             timing at TT, 0.70 V and 25 C
``LEVEL_ff.lib``             timing at FF, 0.77 V and 0 C
``LEVEL.v``                  the final netlist, without taps and fill
``LEVEL_ss.spef``,           parasitics of the final layout
``LEVEL_tt.spef``,
``LEVEL_ff.spef``
``LEVEL.func.sdc``,          the constraints of functional mode and of scan shift
``LEVEL.shift.sdc``
============================ ============================================================

The abstract covers each routing layer of its level with one obstruction, opened one
pitch round each pin so that a router above can reach the pin. Inside those openings
the level's own metal that does not touch a pin stays obstructed, as drawn in its GDS,
so that the router above keeps its spacing to it. The top's flow reads the tile's
abstract with the openings clear up to its route stage, and its ECO, which routes
every net again, blocks the tile's metal in the openings from a list of it
(``xtc_tile_pin_metal.txt``, beside the tile's LEF in ``build/``).

Each Liberty file is written in a timing session of its corner alone, from the
functional constraints without their driving cells. The platform has one set of
extraction rules for every corner, so the three SPEF files are the same extraction under
each corner's name. No corner has RC of its own.

The SRAMs have a typical view only. The flow uses it at every corner with a 10% derate
either way, so every figure at SS and FF that depends on an SRAM's timing (paths into and
out of the capture macros and the tap bank) is an estimate, and so are the SRAMs' power
and their share of the drop.

Checks of the views
-------------------

``make check-views`` compares the views with the final layouts. The abstract and the GDS
must load together in the layout tool and agree on the outline, on every pin's name,
layer and shapes, and on the supply straps. Each Liberty file is read by the timer, and
the slack at every port with a zero delay on its clock must agree within 10 ps with the
final layout of the same corner, timed with its SPEF in a session of that corner alone.
Each corner is compared with ideal inputs, as the views are written, and with the
``BUFx2`` driver that the constraints assume. On the layout of record (the top's of
commit ``1da4b16``, the tile's of commit ``7db6870``) the results are these.

================================== ====================== ==================================
comparison                         top                    tile
================================== ====================== ==================================
LEF against GDS                    pass                   fails on the extent (below)
Liberty, ideal inputs              pass, within 0.9 ps    pass, within 3.0 ps
Liberty with a ``BUFx2`` driver,   fails, up to 31.5 ps   fails, up to 13.9 ps setup and
inputs at SS                       setup and 29.3 ps hold 12.3 ps hold (``tap_data[240]``)
                                   (``scan_in[30]``; 144
                                   and 190 inputs beyond
                                   10 ps)
Liberty with a ``BUFx2`` driver,   fails, up to 26.4 and  fails at TT on setup (11.7 ps),
inputs at TT and FF                24.3 ps at TT, 21.3    passes at FF
                                   and 17.4 ps at FF
                                   (``in_data[199]``)
clock to output, every case        within 0.9 ps          within 0.8 ps
================================== ====================== ==================================

With ideal inputs the views match the layouts to about a picosecond. A driver is where
they part. The view lumps the net from each input pin to its port buffer into the pin
capacitance, where the layout drives it as a resistive wire, so a driver looks slower
through the view than it is. The sample and scan inputs' buffers stand beside the
registers they feed, up to 145 um from their pins, and the flow holds those nets near
their span on M4 to M7. The inputs with the longest nets (``in_data``, ``fb_data``,
``scan_in`` and some register inputs) read up to 31.5 ps too little setup slack at SS
and up to 29.3 ps too much hold slack. The setup error is pessimistic and safe. The
hold error is not, so the chip must time hold at these inputs flat, from the netlist and
the SPEF, or keep a margin of 30 ps over the view at them.

The tile's GDS reaches 23 nm beyond its outline at the north and south edges (the M1
rails, the edge rows' fill and the VSS straps on M5), and its abstract has the same
straps. The top keeps the tiles' neighbours further away than that, but a tile placed
elsewhere must keep 23 nm clear of its north and south edges.

The tile
--------

The tile's views are in the hand-off because the top is built from them. The tile is
29.700 um wide and 195.480 um high. Its pins are on M3 and M5: ``clk``, ``scan_en``,
``scan_in``, ``scan_out``, ``x_en``, ``x_data`` and ``y_data`` on the north edge and
``tap_data`` and ``tap_load`` on the south edge. Its supply pins are M5 straps 0.12 um
wide over the whole height, 5 for VDD and 6 for VSS, 5.4 um apart for each rail, with the
M1 rails' ends at the east and west edges. Its clock insertion delay at the ``clk`` pin
is 235 to 256 ps at SS, 174 to 193 ps at TT and 139 to 157 ps at FF, with means of
257, 191 and 152 ps at the port registers.
