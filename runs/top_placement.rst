Top placement, first run
========================

The die is 258.46 x 206.82 um. The tiles stand in one row with 2.16 um channels, and
the SRAM columns at the south-east face a lane of 14.04 um rows. The north strip has 14
rows and the south strip 20. The pass-through stages are fenced into bands (stage 1 at
the north edge, stages 2 and 3 at the south edge), because without the fences the
placer kept the three stages of a bit together and ``rx_out`` missed by up to 186 ps.
The floorplan check passes (61.7% of the top's 5,498 um2 of rows at the floorplan
stage, farthest cell 24.9 um from a tap, 14 chains of at most 430 flops).

Placed slack is -462.4 ps (TNS -10.2 ns). The worst path runs from ``R_in`` (a scan flop
whose QN drives 36 fF) through slow buffers to ``u_tile3/x_data``:

::

   u_input_stage.sample_data[282]/QN (SDFHx1)    213.3   213.3 ^
   load_slew10711/Y (BUFx2)                       177.6   390.9 ^
   _22078_/Y (INVx2)                              264.7   782.1 v
   load_slew11318/Y (BUFx2)                       211.9   994.0 v
   u_tile3/x_data[170] (xtc_tile)                   4.8   998.8 v
   library setup time                                    -84.6
   slack (VIOLATED)                                     -462.4

The control plane also fails: SRAM read data through the register file's multiplexer
into the bridge's read hold (-105 ps), the tap bank's write data (-51 ps), the pending
set (-49 ps) and LMS products (-31 ps). The first group is a placement and buffering
fault of the long feeder nets, the second needs changes inside the RTL that keep every
port-visible cycle.

Second run
----------

The strips were overfilled. At a density of 0.70 the placer pushed 173 of the 512
``R_in`` flops into the east region and 72 into the south strip, and left about 390
cells over the tile row. Repair then ran on global positions, and legalization moved
cells by up to 312 um, which broke the buffer chains that repair had just built: slack
was -67 ps before legalization and -462 ps after it. The flow now legalizes after each
repair step, moves every cell left over the tile row to the row's north or south edge
(whichever side its nets are on, 334 cells), gives the north strip half of the strip
rows and each pass-through band its own density, and estimates long wires on M4 and M5.

In the RTL, the register file's read multiplexer, the tap bank's write data and the
pending set's enables were taken from decoded flops one cycle ahead, and the LMS
products were split in halves, with no change at the ports (all testbench runs pass).

=================================== ============ ============
group (worst slack, ps)             first        second
=================================== ============ ============
``R_in``, ``R_prev`` to ``x_data``  -462.4       +177.8
live set to ``tap_data``            -5.3         +40.8
SRAM to the bridge's read hold      -104.8       +23.1
tap bank write data                 -50.7        +27.0
pending set                         -49.0        +59.5
LMS products                        -31          +18.8
whole top                           -462.4       +18.8
=================================== ============ ============

Hold at SS is +10.3 ps with ideal clocks, and there are no slew, capacitance or fanout
violations. Not yet good: a diagnostic global route overflows on 23,483 edges, with a
peak of 305% at the tiles' north-edge pins under the north strip, and slack on the
global routes is -455 ps. Utilization after repair is 74.4% against 62%.
