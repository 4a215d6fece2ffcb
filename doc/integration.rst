Integration notes
=================

These notes are for the team that places two instances of ``xtc_top`` on the chip, one
for each polarization. What the ports do is in the interface specification. Here we
cover what the block needs from its surroundings.

Instances and views
-------------------

The block is hardened as one macro, ``xtc_top``, which contains eight instances of the
hardened tile ``xtc_tile`` and nine SRAM macros. The hand-off holds the block's GDS, LEF,
Liberty at SS and FF, the netlist, the SPEF of each corner and the SDC of each mode. The
views are written from the routed database by the flow (``make``), and the README says
which are built at the commit it describes.

Both instances are identical. Nothing in the block is programmed per polarization
except through the register port.

Pins
----

============== =================================== =======================================
interface      edge                                 notes
============== =================================== =======================================
in_*           west, north part                     from the DAC gearbox
out_*          east, north part                     to the DAC
fb_*           south, east end                      from the monitor receiver
rx_in          north, spread over the tile row      from the ADC, bit ``i`` above ``rx_out[i]``
rx_out         south, spread over the tile row      to the receive DSP
reg_*, cfg_clk north, east end                      from the configuration bus
clk            north, centre
scan_*         north, west end                      62 chains
============== =================================== =======================================

Signal pins are on M4 to M7 (M4 and M6 on the east and west edges, M5 and M7 on the
north and south edges). The supply pins are the M9 straps. Signals route inside
the block on M1 to M7, so the chip may route over it on M8 and M9 only between the
block's straps.

Clocks and timing
-----------------

``clk`` is 640 ps in functional mode and must come from the same source as the DAC
gearbox's and the monitor receiver's clocks, because their interfaces are timed as
synchronous. ``cfg_clk`` (4 ns) is asynchronous to ``clk``. In scan shift both run at
5 ns.

The external delays that the block is built for are, against the mean clock arrival
at the block's port registers:

============== ============= ==============
interface      input delay   output delay
============== ============= ==============
in_*           256 ps
out_*                        288 ps
fb_*           352 ps
rx_in, rx_out  320 ps        320 ps
reg_*          2 ns          2 ns
============== ============= ==============

The chip's clock tree should reach the block's ``clk`` pin so that these hold with the
block's own insertion delay, which the Liberty view carries.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized inside the
block. The minimum lengths are 4 ``clk`` cycles and 3 ``cfg_clk`` cycles, with both
clocks running. After power-up both must be asserted. A configuration reset during a
register transfer may cancel it, as the interface specification says, so software
should read back after such a reset.

Power
-----

The block has one supply. Its static IR drop is budgeted at 1.5% inside the block, and
the chip's grid to the M9 straps takes the other 1.5% of the 3% per rail. The SRAMs are
counted at 3 mW each for the capture macros and 1 mW for the tap bank in that analysis.

Test
----

Full scan with 62 chains of at most 500 flops (48 in the tiles, 13 on ``clk`` and one on
``cfg_clk`` at the top). ``scan_en`` shifts every chain and opens every clock gate.
``test_mode`` disables the SRAMs, which are not scanned. In functional mode both are
held at 0.
