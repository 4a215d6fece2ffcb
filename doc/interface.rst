Charoite-XTC interface
======================

This is what ``xtc_top`` shows at its ports and registers. It is written so that a
testbench can be built from it alone. Every figure here is exact unless it says
otherwise. ``T`` is the number of taps of each path (the package constant ``TAPS``, 3 in
this build).

Cycles
------

Both clocks are free-running and asynchronous to each other. We number the cycles of a
clock by their rising edges: cycle ``c`` of ``clk`` starts at edge ``c``. A register's
value "in cycle ``c``" is what it sampled at edge ``c``. An input "presented in cycle
``c``" is the value that is stable around edge ``c + 1`` and is sampled there. Outputs
change only just after a rising edge of their clock.

Ports
-----

============== ===== ========= ============================================================
port           dir   clock     meaning
============== ===== ========= ============================================================
clk            in              compute clock, 640 ps
rst_n          in    (async)   compute reset, active low
cfg_clk        in              configuration clock, 4 ns
cfg_rst_n      in    (async)   configuration reset, active low
in_valid       in    clk       ``in_data`` holds a vector
in_data[511:0] in    clk       input vector
out_valid      out   clk       ``out_data`` holds a new vector
out_data       out   clk       output vector, 512 bits
fb_valid       in    clk       ``fb_data`` holds a feedback vector
fb_data[255:0] in    clk       monitor receiver's feedback for the current pair
rx_in[511:0]   in    clk       receive-path ADC bus
rx_out[511:0]  out   clk       ``rx_in`` three cycles later
reg_req        in    cfg_clk   register request
reg_we         in    cfg_clk   write when high, read when low
reg_addr[9:0]  in    cfg_clk   word address
reg_wdata      in    cfg_clk   write data, 32 bits
reg_ack        out   cfg_clk   register acknowledge
reg_rdata      out   cfg_clk   read data, 32 bits
scan_en        in              scan shift enable, 0 in functional mode
test_mode      in              test mode, 0 in functional mode
scan_in[61:0]  in              scan chain inputs
scan_out[61:0] out             scan chain outputs
============== ===== ========= ============================================================

The scan chains are 48 tile chains (``scan_in[6P + i]`` is chain ``i`` of tile ``P``)
and 14 chains of the top (one on ``cfg_clk``, then 13 on ``clk``). They are stitched after placement, so in the RTL
``scan_out`` is zero and ``scan_in`` is unread.

Vector format
-------------

A sample is 16 bits: I in bits 7:0 and Q in bits 15:8, both two's complement integers.
A vector holds 8 phases of 4 subcarriers. Word ``w = 8s + p`` (subcarrier ``s`` 0 to
3, phase ``p`` 0 to 7, phase 0 earliest in time) is ``in_data[16w+15:16w]``. The
sample stream of subcarrier ``s`` is therefore phase 0 to 7 of the first vector, then
phase 0 to 7 of the next one, and so on.

``fb_data`` holds two subcarriers in the same way: word ``8u + p`` with ``u`` 0 for
the lower and 1 for the upper subcarrier of the pair that the monitor receiver sends.

Datapath
--------

Taps are 16 bits in the same I/Q layout, with 6 fractional bits (64 is 1.0). There are
10 paths of ``T`` taps each:

==== ============= ==========================================
path filter        contribution
==== ============= ==========================================
0-3  ``d0``-``d3`` subcarrier ``s`` into output ``s``
4    ``c(0,1)``    subcarrier 0 into output 1
5    ``c(1,0)``    subcarrier 1 into output 0
6    ``c(1,2)``    subcarrier 1 into output 2
7    ``c(2,1)``    subcarrier 2 into output 1
8    ``c(2,3)``    subcarrier 2 into output 3
9    ``c(3,2)``    subcarrier 3 into output 2
==== ============= ==========================================

A tap set is the 10T taps in path order, tap ``t`` of path ``j`` being entry
``f = T j + t``. Let ``x_s[n]`` be sample ``n`` of subcarrier ``s`` over all valid
input vectors since reset, with ``x_s[n] = 0`` for ``n < 0``. Output sample ``n`` of
subcarrier ``s`` is

``y_s[n] = sum over t of d_s[t] x_s[n-t] + c(s-1,s)[t] x_(s-1)[n-t] + c(s+1,s)[t] x_(s+1)[n-t]``

with the terms of subcarriers outside 0 to 3 absent, and complex products
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``. The sum is exact. Each of its I and Q
parts is then rounded at 6 fractional bits to the nearest integer, ties to even, and
saturated to -128 to 127. For example, a sum of 96 (1.5) gives 2, and 160 (2.5) gives 2.

Only valid vectors count. The history that phase 0 of a vector uses is the last ``T-1``
phases of the previous valid vector, however many invalid cycles lie between them.
After a reset of the compute domain the history is zero.

Timing of the stream
--------------------

A vector presented with ``in_valid`` high in cycle ``c``, outside reset, gives its output
vector on ``out_data`` with ``out_valid`` high in cycle ``c + 6``. ``out_valid`` is high
exactly once for each accepted vector. While ``out_valid`` is low, ``out_data`` holds the
last output vector. It also holds through a reset. After power-up it is unknown until
the first output vector.

``rx_out`` in cycle ``c + 3`` equals ``rx_in`` presented in cycle ``c``, always,
including during a reset. It is unknown for the first three cycles after power-up.

Tap sets and swap
-----------------

The block holds three tap sets: the live set, used by the datapath, the pending set, and
the saved set, kept in the tap bank SRAM. After a compute reset the live and pending
sets are the identity (entry ``f = T j`` is 64 for paths 0 to 3, every other entry 0).
The saved set is not reset.

A swap copies the pending set into the live set. A swap acting in cycle ``s`` makes the
first valid vector presented in cycle ``s`` or later the first to use the new taps, in
every phase and every subcarrier. Vectors presented before cycle ``s`` use the old taps.
The swap latency is therefore 0 cycles, against a limit of 4. A swap acts either from a
register command or from the learning loop. The datapath stages behind the swap are
``R_in``, then the tiles' ``D`` and ``tap_q``. Were a stage added ahead of ``D``, the
swap would be delayed by the same count, and the rule above would still hold.

Registers
---------

The register port reaches 32-bit registers at word addresses. Every access acts once,
in one ``clk`` cycle (its action cycle) chosen as the section on the register port says.
A read returns the register's value in the action cycle. A write changes it at the end
of the action cycle.

======= =========== ==== =========== ==================================================
address name        kind reset       contents
======= =========== ==== =========== ==================================================
0x000   ID          RO   0x58544303  bits 3:0 hold T
0x001   CTRL        RW   0x00000080  control fields below
0x002   FB_DELAY    RW   0           bits 9:0: feedback vectors skipped after arming
0x003   MONITOR     RW   3           bits 1:0: the pair that the monitor receiver sends
0x004   COMMAND     WO   0           command bits below, reads 0
0x005   STATUS      RO   0x00000000  status fields below, bits 9:8 write 1 to clear
0x006   PASS_CYCLES RO   0           bits 15:0: length of the last pass in cycles
0x008   CAP_INDEX   RW   0           bits 10:0: capture word for CAP_LOW and CAP_HIGH
0x009   CAP_LOW     RO               bits 31:0 of the capture word
0x00A   CAP_HIGH    RO               bits 63:32 of the capture word
0x040+i PENDING     RW   identity    entries 2i (bits 15:0) and 2i+1 (bits 31:16)
0x060+i LIVE        RO   identity    the live set, same layout
0x080+i SAVED       RW   not reset   the saved set, same layout, in the tap bank
======= =========== ==== =========== ==================================================

The windows hold ``i`` from 0 to ``5T - 1``. Any other address reads 0 and ignores writes.
Unused bits read 0.

CTRL:

===== ========= ======================================================================
bits  field     meaning
===== ========= ======================================================================
0     loop      the learning loop runs
1     auto      a swap follows every fit
3:2   pair      pair ``p`` is subcarriers ``p`` and ``p + 1``; a write of 3 stores 0
7:4   k         the step is 2^-k; a write below 4 stores 4
11:8  passes    the fit makes ``passes + 1`` passes over the capture
===== ========= ======================================================================

COMMAND (each bit acts when written 1):

==== =========== =========================================================================
bit  command     action
==== =========== =========================================================================
0    capture     start a capture of pair CTRL.pair
1    fit         fit the taps of the held capture
2    swap        swap the pending set into the live set, in the action cycle
3    load_saved  copy the saved set into the pending set
==== =========== =========================================================================

STATUS:

====== ============== ==================================================================
bits   field          meaning
====== ============== ==================================================================
0      capture_busy   a capture is waiting for the monitor, armed or storing
1      fit_busy       a fit is running (seed, passes, gaps, result)
2      load_busy      a load of the saved set is running
3      wait_monitor   the capture waits until MONITOR equals its pair
5:4    capture_pair   the pair of the current or last capture
6      capture_valid  a complete capture is held
8      refused        a command was refused (sticky)
9      fit_done       a fit has written its result (sticky)
23:16  swaps          swaps since reset, modulo 256; a swap command in the cycle of the
                      automatic swap counts with it as one
====== ============== ==================================================================

A write of 1 to STATUS bit 8 or 9 clears that flag. If a flag is set and cleared in the
same cycle, it is set.

CAP_INDEX selects one word of the capture SRAMs for software to read back: bit 10 is
the set (0 output, 1 feedback), bits 9:8 the SRAM ``j`` and bits 7:0 the vector ``k``.
Word ``k`` of SRAM ``j`` holds phases ``2j`` and ``2j + 1`` of vector ``k`` of the pair,
as four samples: subcarrier ``a`` phase ``2j`` in bits 15:0, ``b`` phase ``2j`` in bits
31:16, ``a`` phase ``2j + 1`` in bits 47:32 and ``b`` phase ``2j + 1`` in bits 63:48. A
read of CAP_LOW or CAP_HIGH is an SRAM read that completes in the cycle after its action
cycle. While a capture or a fit is busy the SRAMs belong to the loop, and such a read
returns 0 at once. A word that no capture has written since power-up is unknown.

Commands
--------

A command is refused, and STATUS.refused set, when:

- capture: a capture or a fit is busy, or CTRL.loop is 1;
- fit: no capture is held, a capture, fit or load is busy, or CTRL.loop is 1;
- load_saved: a fit or a load is busy, or CTRL.loop is 1;
- capture, fit and load_saved: more than one of them is set in the same write (all three
  are then refused; a swap in that write still acts).

A swap is never refused. Conditions are taken from the state in the action cycle. A
refused command changes nothing else.

Learning loop
-------------

The loop fits the 2x2 filter of one adjacent pair (subcarriers ``a = p`` and
``b = p + 1``) as a post-inverse of the channel from the block's output to the monitor
receiver, by LMS, and the fitted taps then replace the pair's taps. The four paths of the
pair are, in this order, ``m`` = 0 direct ``a`` (path ``p``), 1 direct ``b`` (path
``p + 1``), 2 cross ``a`` into ``b`` (path ``4 + 2p``), 3 cross ``b`` into ``a`` (path
``5 + 2p``). Their ``4T`` taps are numbered ``i = T m + t``.

Capture
~~~~~~~

A capture starting in cycle ``a`` (a capture command acting in ``a``, or the loop)
clears STATUS.capture_valid and sets capture_pair to CTRL.pair at the end of ``a``. It
then goes through three states, one cycle at least in each:

1. Waiting for the monitor, from cycle ``a + 1``. In each cycle in which MONITOR equals
   capture_pair, the capture is armed from the next cycle. This is how software confirms
   that the monitor receiver has been retuned to the pair.
2. Armed. The first cycle ``c0`` in which the capture is armed, ``out_valid`` is high and
   ``out_valid`` was low in cycle ``c0 - 1`` starts storing. Arming thus waits for the
   first output vector after a gap, so that the count of valid vectors in any fixed
   window before ``c0`` depends only on the gap pattern and not on when the command came.
   FB_DELAY is taken in cycle ``c0``.
3. Storing. The output set takes the 256 valid output vectors on ``out_data`` from cycle
   ``c0`` on. The feedback set numbers the feedback vectors presented from cycle ``c0``
   on, skips the first FB_DELAY of them and takes the next 256. Output vector ``k`` is
   then paired with feedback vector ``FB_DELAY + k``.

The capture completes in the cycle ``cc`` in which the later of the two sets takes its
last vector, where an output vector is taken in the cycle it is on ``out_data`` and a
feedback vector in the cycle after it is presented. STATUS.capture_busy is high from
``a + 1`` through ``cc``, and capture_valid from ``cc + 1``.

With a loop delay of ``L`` cycles from ``out_data`` to ``fb_data`` (``fb_valid`` in cycle
``c`` following ``out_valid`` in cycle ``c - L``), FB_DELAY must be the number of valid
output vectors in the ``L`` cycles before ``c0``. For the steady pattern of 24 valid
cycles in 25, with its gap just before ``c0``, that is ``L - 1 - floor((L - 1) / 25)``,
38 for ``L = 40``. FB_DELAY must not change during a capture.

Fit
~~~

A fit starting in cycle ``f0`` (a fit command acting in ``f0 - 1``, or the loop in the
cycle after ``cc``) takes k and passes from CTRL in ``f0`` and runs these steps on the
tap bank, back to back:

- seed, ``4T + 1`` cycles: the pair's taps are taken from the live set in ``f0`` into
  the taps in use (the mirror) and into the accumulators;
- passes, each exactly ``16384 T + 8`` cycles (32776 at T = 2), and PASS_CYCLES is set
  to that length at the end of each pass;
- result, one cycle ``R``: at its end the pending set is written with the live set of
  cycle ``R``, except the pair's ``4T`` taps, which take the mirror.

STATUS.fit_busy is high from ``f0`` through ``R`` and fit_done is set at the end of
``R``. A saved-set register access that is waiting in the last cycle of the seed or of a
pass gets the next cycle (a gap), and the following step starts one cycle later.

In cycle ``R + 1``, a swap acts if CTRL.auto is 1. If CTRL.loop is 1 in ``R + 1``,
CTRL.pair advances (0 to 1, 1 to 2, 2 to 0) and MONITOR is set to 3 at the end of
``R + 1``, and a new capture starts in ``R + 2`` if CTRL.loop is still 1 then. In every
cycle in which CTRL.loop is 1, no capture, fit or load is busy and the cycle is not an
``R + 1``, a capture starts.
Setting CTRL.loop thus starts the loop in the cycle after the write. When a capture completes with CTRL.loop at 1 in ``cc``, the fit starts in
``cc + 1``. Clearing CTRL.loop lets a running capture or fit finish, with its swap, and
the loop then stops.

Arithmetic of a pass
~~~~~~~~~~~~~~~~~~~~

Sample ``n`` (0 to 2047) of a capture is phase ``n mod 8`` of vector ``floor(n / 8)``.
``x_a[n]`` and ``x_b[n]`` are the captured outputs of subcarriers ``a`` and ``b``,
``y_a[n]`` and ``y_b[n]`` the captured feedback, and ``y[n] = 0`` for ``n < 0`` in every
pass. ``W_i`` are the taps in use (8-bit complex, 6 fractional bits) and ``A_i`` the
accumulators (20-bit complex, 18 fractional bits, so ``A = 4096 W`` after the seed).
Each pass runs ``n`` from 0 to 2047, and each sample uses the taps left by the one before:

1. ``z_a = sum over t of W_(0,t) y_a[n-t] + W_(3,t) y_b[n-t]`` and
   ``z_b = sum over t of W_(1,t) y_b[n-t] + W_(2,t) y_a[n-t]``, exact.
2. Each part of ``z`` is rounded at 6 fractional bits, ties to even, giving ``zr``.
   The error ``e_u = x_u[n] - zr_u`` is saturated to -2048 to 2047 in each part.
3. For each tap ``i = (m, t)``, with ``e`` the error of the path's output subcarrier and
   ``g`` its input sample ``y[n-t]``: ``P = e conj(g)``, that is
   ``P_I = e_I g_I + e_Q g_Q`` and ``P_Q = e_Q g_I - e_I g_Q``.
4. The update is ``D = P`` for k = 4 and ``D = (P + 2^(k-5)) >> (k-4)`` (arithmetic
   shift) above it, in each part. The accumulator becomes ``A + D`` saturated to
   -2^19 to 2^19 - 1 in each part.
5. The tap in use becomes ``(A + 2048) >> 12`` saturated to -128 to 127 in each part.

The step 2^-k is thus taken against samples scaled to 128 as full scale. At k = 4 and an
RMS of 32 per part, one sample moves the loop by about 1/32 of the error, and k = 15
moves it about 2,000 times more slowly.

Conflicts
~~~~~~~~~

- A register write to PENDING in the cycle in which a fit's result or a load writes the
  pending set wins for its two entries. The other entries take the loop's values.
- A swap in the cycle of such a write copies the pending set as it was before that cycle.
- A register write to CTRL or MONITOR in cycle ``R + 1`` wins over the loop's update.
- A swap during a capture or a fit is allowed. The capture then holds outputs of both
  tap sets, which is what the channel saw, and the result copies the live set of ``R``.
- While a fit runs, the tap bank belongs to it. A SAVED access waits for the next gap,
  which comes at the end of the seed or of the current pass, so at most
  ``16384 T + 4T + 10`` cycles (32786 at T = 2, 21 us). During a load it waits for the
  end of the load.

Load of the saved set
~~~~~~~~~~~~~~~~~~~~~

A load acting in cycle ``a`` reads saved word ``i`` (entries ``2i`` and ``2i + 1``) in
cycle ``a + 1 + i``, for ``i`` from 0 to ``5T - 1``, and writes the two pending entries at
the end of cycle ``a + 2 + i``. STATUS.load_busy is high from ``a + 1`` through
``a + 5T + 1``.

Tap bank layout
~~~~~~~~~~~~~~~

Word ``i`` (0 to ``4T - 1``) holds accumulator ``i``, with I in bits 19:0 and Q in bits
39:20. Word ``64 + i`` (0 to ``5T - 1``) holds saved entries ``2i`` and ``2i + 1`` in bits
31:0. Other bits are written as zero.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack``, with
``reg_rdata`` valid for a read. The master then drops ``reg_req`` and may change the other
inputs, and the block drops ``reg_ack``. A new request may be raised once ``reg_ack`` is
low. ``reg_rdata`` is zero whenever ``reg_ack`` is low, and also during the acknowledge
of a write.

The bridge between the clocks works as follows. Each level crossing passes through a
two-stage synchronizer.

``cfg_clk`` side, in each cycle outside its reset:

- idle: if ``reg_req`` is high and was low in an earlier cycle, counting from the last
  cycle in reset, it captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises the
  request level;
- waiting: when the synchronized acknowledge level is high, it raises ``reg_ack`` and
  loads ``reg_rdata`` from the ``clk`` side's read data;
- acknowledged: when ``reg_req`` is low, it drops the request level;
- closing: when the synchronized acknowledge and seen levels are both low, it drops
  ``reg_ack`` and returns to idle.

``clk`` side, in each cycle:

- the seen level follows the synchronized request level one cycle later;
- the register file acts when the synchronized request is high, the acknowledge level is
  low, no access is in progress, the compute domain is outside reset, and, for SAVED, the
  tap bank is free;
- a request whose synchronized level is high, with the acknowledge level low and no
  access in progress, in a cycle in which the compute domain is in reset is refused,
  whatever the tap bank is doing: the acknowledge level rises at the end of that cycle
  with zero read data, and nothing acts;
- a write completes in its action cycle and a read in the next cycle. A read returns
  the value in its action cycle, or for SAVED, and for CAP_LOW or CAP_HIGH outside a
  capture or fit, the SRAM word addressed then. The acknowledge level rises after
  completion, and falls in the cycle after the synchronized request is seen low.

A request therefore takes two ``clk`` edges to reach the register file and two
``cfg_clk`` edges to come back. With the two clocks free-running a plain access takes
about three ``cfg_clk`` cycles from ``reg_req`` to ``reg_ack``.

Resets
------

Both resets are active low and asynchronous at the port. Each passes through a
two-stage synchronizer, so a domain is in reset in cycle ``c`` when its reset input was
presented low in cycle ``c - 2``. Every register of the domain then takes its reset value
at the end of each cycle in reset.

Compute reset (``rst_n``), minimum 4 ``clk`` cycles:

- the valid pipeline is cleared, so vectors in flight are lost and ``in_valid`` is
  ignored; the history of phase 0 is cleared;
- the registers, the tap sets, the capture, the fit and the load return to their reset
  values, and a running capture, fit or load stops;
- the tiles load the identity live set in the first cycle after the reset;
- ``rx_out`` and ``out_data`` are not affected;
- the register port keeps answering but acts on nothing. A request that reaches the
  register file during the reset is refused, as the section on the register port says,
  so the master gets ``reg_ack`` (with ``reg_rdata`` zero) and the access has no
  effect. A request whose synchronized level first rises in the cycle after the reset
  acts as usual. ``reg_ack`` is never cleared by this reset.

The ``clk`` side cannot tell a request raised during the compute reset from a request
level that powered up high before the configuration reset has acted, so neither acts.

Configuration reset (``cfg_rst_n``), minimum 3 ``cfg_clk`` cycles:

- ``reg_ack`` and ``reg_rdata`` go low at the end of the first ``cfg_clk`` cycle in
  reset, like every register of the domain, and stay low until a later request is
  acknowledged;
- a request already passed to the ``clk`` side is cancelled if it has not acted yet. The
  bridge holds the request level until the ``clk`` side has seen it, drops it, and waits
  until the ``clk`` side shows both levels low. Only then does it return to idle, which
  can be after the reset ends. A request that acted before it was cancelled is complete
  but not acknowledged. Its address and data stay stable throughout, so a cancelled
  request never acts on changed inputs;
- after the reset ends, a request is taken only if ``reg_req`` was low in the last cycle
  in reset or in a later cycle, so a master that keeps ``reg_req`` high through the
  reset is not served until it drops it. ``reg_req`` is raised no earlier than the first
  cycle outside the reset, two ``cfg_clk`` cycles after ``cfg_rst_n`` is first
  presented high; a request raised earlier counts as kept through the reset;
- the compute domain is not affected.

A cancelled or unacknowledged write leaves the master unsure whether it acted. A refused
write has not acted, but its acknowledge looks like that of one that did. A master can
read the register back (or STATUS.swaps for a swap) to find out, and after a compute
reset it writes again what it needs, SAVED included. Resets of both domains together
act as each alone. ``rst_n`` never clears the levels of the bridge's ``clk`` side or its
read data, and the configuration reset reaches it only through the handshake.

After power-up both resets are applied at their minimum lengths or longer, together or
one after the other in either order, with ``reg_req`` low until the first cycle outside
the first configuration reset. Once both have ended, every register holds its reset
value, SAVED and the capture SRAMs hold unknown words until they are written, and
``reg_ack`` is low. From the first cycle in which the compute domain is in reset,
nothing acts without a request on the port.

Test
----

While ``test_mode`` is high the SRAMs are not enabled. ``scan_en`` enables shifting in
every chain and opens every clock gate. In functional mode both are 0.
