Blackfish-VPC specification
===========================

Blackfish-VPC is the viewport transform and guard-band cull stage of the
geometry engine. It takes clip-space vertices from the shader output crossbar
and triangle slot triples from the primitive distributor, transforms one vertex
a cycle into snapped screen space, keeps the results in vertex buffers,
assembles up to two primitives a cycle, culls them in two lanes, and sends the
survivors to setup in order. Primitives that cross the near plane or the guard
band go to the clipper instead. The GPU holds eight copies, one per graphics
cluster.

The block is built in ASAP7 at 888 ps (1.125 GHz) at the SS corner (0.63 V,
100 C), with hold checked at FF as well. The ports and registers are given in
the interface document (Blackfish-VPC interface); this document gives the
inside of the block, its arithmetic, floorplan and clocking.

Units
-----

==================  ======================  =============================================================
Unit                Module                  Contents
==================  ======================  =============================================================
Vertex queue        ``vpc_vtx_queue``       Two ``fakeregfile_128x64`` ({y, x} and {w, z}), slot numbers
                                            in flops, bypass when empty
Index queue         ``vpc_idx_queue``       One ``fakeregfile_32x46``, bypass when empty
Transform           ``vpc_xform``           Reciprocal of w (``vpc_recip``), five multiplies
                                            (``vpc_fp_mul``: guard band x and y, divide x, y, z),
                                            viewport multiply, snap and offset (``vpc_snap``)
Vertex buffers      ``vpc_vbuf``            6 x ``LANES`` ``fakeregfile_128x64``: for each lane three
                                            position copies ({outcode, y, x}) and three depth copies
                                            ({1/w, z/w})
Scoreboard, issue   ``vpc_assembly``        128 ready bits and 128 x 5 outcode bits in flops, tag
                                            counter, setup-credit and clip-entry reservation, in-order
                                            issue of up to ``LANES`` primitives a cycle
Cull lane           ``vpc_cull_lane``       Buffer read register, snapped area, facing and zero-area
                                            test, ``vpc_smallprim`` bounding-box test
Output              ``vpc_out_pack``        In-order packing of survivors into the two setup slots,
                                            setup credit count
Slot release        ``vpc_release``         128-bit pending-release mask drained two a cycle, number of
                                            the newest queued clip request that names each slot
Clip queue          ``vpc_clip_queue``      One ``fakeregfile_64x64`` whose words each hold the
                                            clip-bound primitives of one issue cycle, a bypass when
                                            empty, two-beat serializer
Registers           ``vpc_regs``            Configuration registers and register port in ``cfg_clk``
Crossing            ``vpc_cfg_cdc``         Core shadow copy, status copy, two four-phase handshakes,
                                            reset exchange
Wrappers            ``vpc_rf_128x64``,      The only places where SRAMs, ICG cells and synchronizers are
                    ``vpc_rf_64x64``,       instantiated
                    ``vpc_rf_32x46``,
                    ``vpc_clock_gate``,
                    ``vpc_sync``
==================  ======================  =============================================================

``LANES`` (1 to 3) sets the number of cull lanes. Each lane adds six buffer
copies and, with enough vertex reuse, one primitive a cycle.

Pipeline
--------

A vertex enters through the port register and the vertex queue, which is
bypassed while it is empty. The transform computes its outcodes in clip space
and, in parallel, the reciprocal of w. It then divides x, y and z by w,
applies the viewport scale, snaps the result to 16.8 fixed point and adds the
offset. All buffer copies of the slot are written in one cycle, and the slot's
ready bit and outcode are set in the cycle after, so a read never meets a
write to the same entry.

Index transfers enter through their port register and the index queue. The
issue stage looks at the oldest primitive entries, in order. It classifies
each primitive from the outcode bits held in flops beside the ready bits,
before any buffer is read:

- A primitive whose three outcodes share a set bit is rejected. It reserves
  nothing and travels down its lane only to carry its release.
- A primitive with any other nonzero outcode is clip-bound and reserves one
  clip-queue entry.
- Every other primitive is setup-bound and reserves one setup credit.

A primitive issues when its three slots are ready and its reservation is
available. A release-only entry issues when slot0 is ready. Issue stops at
the first entry that cannot go, so order is kept. At most ``LANES`` entries
issue a cycle, at most two of them setup-bound (the setup bus has two slots)
and at most two clip-bound (one clip-queue word holds two). The
issue stage is the only place that stalls. Nothing after it has a stall
input, so it must guarantee that every later stage can take what it sends.

Each lane takes one entry a cycle. Lanes run in lockstep with the same depth,
so entries issued in one cycle leave together, and lane 0 carries the oldest.
A lane reads the three vertices from its own buffer copies, computes the
snapped area and the bounding box, and applies CULL_CTRL as it stood when the
entry issued (the value travels with the entry). A culled setup-bound
primitive gives its credit back. At the end of the lanes, survivors are
packed into the setup slots, the clip-bound primitives of the cycle are
written into the clip queue as one word, and every entry with ``release`` set
marks slot0 in the pending-release mask.

The pending-release mask is drained two slots a cycle onto ``rel_credit``,
lowest slot number first, skipping any slot that a queued clip request still
names. Clip requests are numbered in issue order, and each slot keeps the
number of the newest request that names it and a held bit. The bit is set when
a clip-bound primitive that names the slot issues, and cleared when the
request with the kept number sends its second beat. Requests complete in
order, are numbered modulo 256, and fewer than 140 can be outstanding, so
this holds a slot exactly as long
as a count of the requests naming it would, at a fraction of the logic.

The clip queue takes one write a cycle whatever the issue rate, because one
64-bit word holds the clip-bound primitives of one issue cycle: the first
one's tag, the tag distance to the second (0 when there is none, else 1 or 2,
since at most one entry lies between them), and the slot triples of both. The
outcodes are not stored. The serializer reads them from the scoreboard's
outcode flops as it builds each request, which is safe because a slot that a
queued request names is not returned, so no new vertex can change its
outcode. The queue is bypassed when it is empty, and the issue stage counts
66 words (64 in the SRAM, one in its read register and one in the
serializer), one for each cycle that issues a clip-bound primitive. A burst
of clip-bound primitives therefore issues two a cycle until all 66 words are
taken, which a clip port that drains one request every two cycles lets
happen only after more than 160 primitives in a row. Only then does the port's
backpressure reach issue.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the later of a primitive's last vertex transfer and
its index transfer, to the cycle in which it is valid on the setup bus. A
clip-bound primitive is out when it is written into the clip queue, and with
an empty queue its first beat must also be valid within 28 cycles. Waiting
behind the clip port, which carries one request every two cycles, counts as
the clip interface's backpressure.

Each row below is a number of register stages on the path. A vertex that
transfers in cycle t is in the port register from cycle t + 1, so a path of
25 stages shows its result in cycle t + 25, and the latency is 25 cycles.

============================================  ======
Stage                                         Stages
============================================  ======
Vertex port register, queue bypass            2
Transform                                     11
Buffer write register, SRAM write, ready set  3
Issue register, buffer read, lane register    3
Edge differences, area products, classify     4
Pack register, east port register             2
Total                                         25
Latency, last vertex in to setup out          25 cycles
Limit                                         28 cycles
============================================  ======

The transform's eleven stages are the reciprocal (6), the divide (2), and
the viewport multiply, snap and offset (3). The three spare cycles are kept
for wire stages found in layout. The index path alone takes 13 cycles, so a
primitive is out 25 cycles after its last vertex or 13 after its index
transfer, whichever is later. A clip-bound primitive takes the same lane
depth, then the queue bypass and the beat register, and its outcodes are
looked up while the first beat is sent, so a lone request shows its first
beat 25 cycles after its last vertex.

Issue is in order, so a primitive also waits until every older entry has
issued. These figures hold for a primitive that no older entry holds back.

In a regular mesh each vertex serves six triangles, so two primitives a cycle
need one vertex a cycle, which the transform gives. Sustaining two a cycle
also needs at least 2 x (issue-to-port latency + setup's credit return)
setup credits. With about 11 cycles from issue to the port and a return of
about 5, that is 32, the reset count. The index port, the issue stage, the
lanes and the setup bus each carry two primitives a cycle, the clip port one
request every two cycles, and the release port two slots a cycle.

Arithmetic
----------

The reference model and the RTL compute exactly the same bits. Every step
below is integer arithmetic on the fields of the FP32 inputs. Write an FP32
value as sign s, biased exponent e and fraction f, and its significand as
M = 2^23 + f.

Inputs
~~~~~~

A component with e = 0 (zero or denormal) is read as +0. A vertex is *bad*
when any of x, y, z, w has e = 255, or when w is not a positive normal number
(s = 1 or e = 0 after the flush). A bad vertex with a non-finite component
has outcode 5'b11111. A vertex whose outcode is nonzero is never sent to
setup, so its buffer contents are unspecified and not compared.

Multiply
~~~~~~~~

``fmul(a, b)`` is used for the guard band, the divide and the viewport scale:

1. If either input is zero (e = 0), the result is +0.
2. s = sa xor sb. P = Ma x Mb, a 48-bit product.
3. If P >= 2^47, m = P >> 24 and E = ea + eb - 126. Otherwise m = P >> 23
   and E = ea + eb - 127. The low bits are dropped (rounding toward zero).
4. If E <= 0 the result is +0. If E >= 255 the result is infinity with sign s.
   Otherwise it is {s, E[7:0], m[22:0]}.

Comparisons
~~~~~~~~~~~

Floating-point comparisons order values by sign and magnitude, with +0 the
only zero (every zero is flushed). The guard-band bits use gx = fmul(GB_X, w)
and gy = fmul(GB_Y, w):

- left: x < -gx, right: x > gx, bottom: y < -gy, top: y > gy;
- near: the vertex is bad, or z < 0.

Here -gx is gx with its sign inverted. GB_X and GB_Y must be positive normal
numbers.

Reciprocal
~~~~~~~~~~

For a good w with fraction f and exponent e, let i = f[22:16] (seven bits)
and d = f[15:0]. Two tables of 128 entries give a chord through the ends of
each segment of 1/m:

- A[i] = round(2^31 / (128 + i)), 25 bits
- B[i] = A[i] - round(2^31 / (129 + i)), 17 bits

where round() takes the nearest integer, halves upward. Then:

1. r0 = A[i] - ((B[i] x d) >> 16). This approximates 2^24 / m from above.
2. p = M x r0 (49 bits, scale 2^47).
3. t = (2^48 - p) >> 22 (about 2^25, 26 bits).
4. r1 = (r0 x t) >> 25. This is 2^24 / m less a few units, and lies in
   [2^23, 2^24]; r1 = 2^24 only when f = 0.
5. If r1 = 2^24, the result is {0, (254 - e)[7:0], 23'b0}. Otherwise it is
   {0, (253 - e)[7:0], r1[22:0]}. If the exponent would be 0 or less
   (e >= 253 with f not 0, or e = 254 with f = 0), the result is +0.

The reciprocal of a bad w is taken as +0.

Divide, viewport and snap
~~~~~~~~~~~~~~~~~~~~~~~~~

1. rw = recip(w); xn = fmul(x, rw); yn = fmul(y, rw); zn = fmul(z, rw).
2. px = fmul(xn, VP_SCALE_X); py = fmul(yn, VP_SCALE_Y).
3. Snap each to an integer count of 1/256 pixel, rounding halves away from
   zero and saturating at 2^23 - 1 in magnitude: for px = {s, e, f},
   k = 142 - e. If e = 0 the value is 0. If k <= 0 the magnitude is
   2^23 - 1. If k >= 25 it is 0. Otherwise it is
   min((M + 2^(k-1)) >> k, 2^23 - 1). A set sign negates it.
4. X = snap(px) + VP_OFFSET_X, and Y likewise, as signed sums saturated to
   [-2^23, 2^23 - 1]. These are the 16.8 fixed-point x and y.
5. The vertex stored for setup is {1/w = rw, depth = zn, y = Y, x = X}.

Cull tests
~~~~~~~~~~

For a setup-bound primitive with snapped vertices (X0, Y0), (X1, Y1),
(X2, Y2):

- area = (X1 - X0) x (Y2 - Y0) - (X2 - X0) x (Y1 - Y0), exact (two 25 x 25
  products).
- With CULL_CTRL[2] = 0 a positive area is front-facing; with CULL_CTRL[2] = 1
  a negative area is. A nonzero area that is not front-facing is back-facing.
- The primitive is culled when CULL_CTRL[0] is set and it is back-facing, when
  CULL_CTRL[1] is set and it is front-facing, when CULL_CTRL[3] is set and the
  area is 0, or when CULL_CTRL[4] is set and its bounding box holds no pixel
  center.
- Pixel centers lie at 256 n + 128. With a = min(X) - 128 and b = max(X) - 128,
  the box holds a center column when floor(b / 256) >= floor((a + 255) / 256),
  and likewise for rows. It holds no pixel center when either test fails. The
  bounds are inclusive, so a primitive that touches a center is kept.

Clocks, resets and configuration
--------------------------------

``clk`` and ``cfg_clk`` are asynchronous. Each reset passes a two-stage
synchronizer (``vpc_sync``) in its own domain, and every flop has a
synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset.

The configuration registers live in ``cfg_clk``. The core works from a shadow
copy, which ``vpc_cfg_cdc`` updates whole through a four-phase handshake: the
configuration side raises a request with the set held steady, the core raises
its acknowledge once it has taken the copy, and each side lowers its signal
after seeing the other's. A four-phase handshake carries no toggle state, so a
reset cannot be taken for an acknowledgement as a changed toggle can. The
configuration side drives its request low in reset and, once its reset ends,
waits eight ``cfg_clk`` cycles before it starts the next handshake of either
kind (below), so that a core that saw the old request has lowered its
acknowledge. The core's
acknowledge is not cleared by a core reset. It falls only when the core sees
the request low, and a core in reset takes no copy. Clearing it at reset
would let the configuration side finish a handshake early and take a later
acknowledge, raised from the stale request level, for the next one.

The core takes a new set only when no vertex is in the vertex queue or the
transform. It lowers ``vtx_ready``, waits for the transform to empty (about
16 cycles), takes the copy, acknowledges, and raises ``vtx_ready`` again, so
every vertex is transformed with one whole set. CULL_CTRL is copied into each
entry at issue and travels down the lane with it, so a lane never mixes two
values either.

Each domain passes its reset state to the other:

- The core holds a *needs-copy* level from its reset until it has taken a
  set. The level crosses to ``cfg_clk``, so even a core reset of one cycle is
  seen there, and the configuration side publishes the set whenever it sees
  the level and no handshake is open.
- The core's in-reset level also crosses, so that a read of a core register
  made while the core is in reset returns zero without a fetch.
- A handshake reports completion to the register port only if it started
  after the request that waits on it, so a write is acknowledged only by a
  handshake that carried it.
- After its own reset the configuration side publishes the whole set.

A read of a core register (STATUS and the counters) fetches the core status
through a second four-phase handshake (``status_req`` and ``status_ack``, each
through a two-stage synchronizer), so polling the status never stops the
vertex port. The core copies all 192 bits of the status into the holding
register in the first core cycle in which it sees ``status_req``, without
waiting for the transform to empty, and raises ``status_ack`` in the same
cycle. The configuration side lowers ``status_req`` once it sees the
acknowledge and captures the word on the next ``cfg_clk`` edge. The holding
register is then at least two ``cfg_clk`` periods old, and it cannot change
again before the core has seen ``status_req`` fall and rise, so the capture
never meets a write. The read is acknowledged without waiting for the
acknowledge to fall, and the next fetch starts only once it has.

Neither the fetch acknowledge nor the copy depends on the core reset, so a
fetch always completes. A copy taken while the core is in reset is zero, which
covers a reset that starts after the configuration side has checked the
in-reset level. The two handshakes use their own request, acknowledge and
holding registers, so a fetch can run while the core takes a set (after a
reset of either side) and neither disturbs the other. A configuration reset
drops ``status_req`` and is followed by the same eight-cycle wait. The
latency of the read is given in the interface document (Blackfish-VPC
interface, section Register port).

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Every register group that holds its value on idle cycles is clocked through a
``vpc_clock_gate`` cell, one ICG, whose test enable is ``scan_en``, so every
gate is open in scan shift. Each enable is a register output or a shallow
decode of register outputs in the cycle before the edge that it passes. The
ICG latches it while the clock is low, so a glitch on the enable never reaches
a register. A group with a synchronous reset has ``rst`` in its enable, so a
reset takes effect with the gate otherwise closed.

==========================  ==========  ==================================================
Group                       Flops       Gate enable
==========================  ==========  ==================================================
Datapath stages (vertex     7,540       Stage valid
queue read side,
transform, each lane,
output)
Register-file write port    16 ports    The port's write enable (``wclk``)
Register-file read port     16 ports    The port's read enable (``rclk``)
Outcode table               128 x 5     Vertex set for that slot (``set_valid``, ``set_slot``)
Newest clip request table   128 x 8     Slot named by a clip-bound primitive at issue
Vertex-queue slot numbers   128 x 7     Push into that entry
Ready bits                  8 x 16      A set or clear in the group, or reset
Held bits                   8 x 16      A request naming a slot of the group, a
                                        completion, or reset
Pending-release mask        8 x 16      A mark or choice in the group, or reset
Core shadow copy            181         Take of a register set
Core status holding         192         First core cycle of a status fetch
Event counters              5 x 32      The counter's increment, or reset
==========================  ==========  ==================================================

Each register-file gate sits in its wrapper, between the core clock and one
clock pin, and is enabled by that port's own enable, so a port is clocked
exactly in the cycles in which it is read or written. The macro keeps its
``wen_in`` and ``ren_in`` pins on the same enables, so the ports behave as
before whether the gate is open or not, in scan shift too. A read port whose
clock is stopped keeps its last read data, as it does with the clock running
and the read enable low. The clock report checks that every register-file
clock pin is driven by a gate whose enable comes from the same source as the
pin's own enable.

The flow places the two gates of each register file beside its clock pins,
in place of the second buffer of the clock tap (section Clocking), and sizes
them up to ``ICGx8DC``, because a smaller gate gives over 60 ps of slew on the
25 fF pin at TT (``ICGx5``: 43 ps with no wire, ``ICGx1``: 187 ps). The tap is
chosen so that the mean of the two gated clocks reaches the pins at the same
target as before, 40 ps ahead of the register mean at SS, so the macro's
input hold is unchanged. The gate's own clock is then earlier by its
insertion delay, 35 ps at SS, and its enable setup is 87 ps, against 50 ps at
the macro's enable pin. An enable must therefore arrive by about 680 ps after
the register mean at SS. Every enable above starts at a register, and its
hold at the gate is looser than at a register, because the gate is clocked
ahead of the launching register.

Dynamic power was estimated for the workload run (1,493 cycles) before the
change. The figures of release 1.0 come from its sign-off runs, and the
register-file clocking from the enable counts of the RTL in that run (vertex
buffers: 800 writes and 768 reads each; index queue: 765 of each; vertex
queue and clip queue: none) at 1.345 pJ on each clock-pin edge. A flop left
clocked costs about 1.5 uW (0.52 fJ on each edge of the scan flop's clock pin
at TT, and its share of the leaf wiring), and so does each of the 415 new
``ICGx1`` gates. Each port gate costs about 5.5 uW. These are estimates from
the typical-only register-file model.

============================  ===========  ===============
Part                          1.0 (mW)     1.1 estimate
============================  ===========  ===============
Register-file clock pins      96.9         41.3
Register-file signal pins     0.5          0.5
Register-file limit (4 mW)    64.0         64.0
Register-file leakage         2.1          2.1
Logic                         40.2         35.6
Total                         203.8        143.5
Logic, late change            40.7         36.1
============================  ===========  ===============

The logic estimate takes 5.1 mW for the 3,477 flops gated (the counters and
the ready and pending groups count only their idle cycles), and adds 0.6 mW
for the new gates, 0.2 mW for the port gates and -0.3 mW for the tap buffers
and clock-pin load removed. The late change adds 0.5 mW of logic in release
1.0, and gating its 32 new shadow bits saves 0.05 mW. The release goals are
160 mW in total and 36 mW of logic on each level, so the late change's level
has no margin in the estimate. The power of the trial layout decides whether
more groups are gated: the ``cfg_clk`` holding register and configuration
registers (about 0.2 mW), and the late change's lane copy of SAMPLE_POS.

Every flop is scanned. The design is synthesized to ``DFFHQN`` flops, which
the flow swaps for ``SDFH`` scan flops, and the chains are stitched by location
after global placement, one set for each clock, so no lockup latch is needed.
Chains 0 to 6 are on ``clk`` and chain 7 on ``cfg_clk``. No chain ends on a
synchronizer's first stage.

Floorplan
---------

The outline is a rectangle twice as wide (east-west) as it is tall. The flow
sizes it from the synthesized netlist: the core area is the standard-cell area
with every flop counted as its scan twin, plus the macro area, divided by
0.46, and its height is rounded up to a whole number of four-row groups. The
die adds eight rows above and below and sixteen rows' height at each side for
the pins. At two lanes this gives a core of 280.80 by 140.40 um and a die
of 289.44 by 144.72 um (runs P4 and P5 in the runs table). The outline is
fixed at RTL freeze.

============================  =====================================================
Size                          Derivation
============================  =====================================================
Core area                     (13,712.6 + 4,268.8 um2) / 0.46 = 39,090 um2,
                              rounded up to 280.80 x 140.40 = 39,424 um2
Mirrored pair of copies       2 x 8.36 um + 12 um pin channel = 28.72 um
Buffer band                   3 pairs x 28.72 um + 2 gaps x 2 um (halos) = 90.16 um
Band between the buffer rows  core height - 2 x 33.6 um
West and east regions         the rest of the width, shared by their units' area
Small-primitive region        square of 1.45 x the pixel-center test's area
                              / 0.46, with 1.45 = 1.29 (four samples) x 1.124
Pin pitch, east edge          core height / 742 pins, alternating M4 and M6
============================  =====================================================

The twelve buffer copies set the middle of the floorplan. Lane 0's six sit
flush with the north core edge and lane 1's six with the south edge, each row
as three mirrored pairs whose pins (all on M4 along one long edge) face a
12 um channel. A soft placement blockage covers each channel, so only taps,
tie cells and buffers land there. The scoreboard, issue and release logic
sit between the rows, where the lanes' reads and the transform's writes meet.

============  ==============================================================
Region        Contents
============  ==============================================================
West          Pins of the vertex, index, release and register ports and of
              the clocks, resets and scan; vertex and index queue macros at
              the north-west corner with their pins facing east; register
              block; transform
Buffer band   Two rows of buffer copies; scoreboard, issue and release
East          Lane 0 north and lane 1 south with their small-primitive
              regions; output packing; setup and clip port registers; clip
              queue macro at the south-east corner, pins facing west; pins
============  ==============================================================

Each ``vpc_smallprim`` is placed in an exclusive region (a fence), which
keeps the unit's cells inside and every other cell out. The region is sized
for the four-sample version of the late change, whose trial synthesis came to
183.7 um2 against 142.5 um2 for the pixel-center test, 1.29 times. Its area
is 1.45 times the pixel-center test's area at 46% utilization, which is about
12% over the four-sample version's 1.29. The region is placed where global
placement puts the test.

Pins follow the interface order along each edge, north to south (vertex,
clocks and scan, index, release, register on the west; setup, clip on the
east), spread evenly and alternating between M4 and M6.

Power grid and IR budget
~~~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps at a 2.7 um pitch and M6 straps at
5.4 um over the logic, an M7 mesh at 5.4 um, and M8 and M9 straps 2.0 um wide at a 6.0 um pitch that
follow the chip's power plan. Over every register file a macro grid adds M5
straps at 1.08 um across its M4 supply pins and M7 at 2.18 um, because each
register file draws 4 mW. Signals use M1 to M7.

Each rail may drop 3% of 0.63 V (18.9 mV) from the bumps to the cells. The IR
analysis assumes the chip's bumps on a 50 um pitch for each rail, with the
M9 strap under each 16 um pad as feed points, not a feed on every strap.
The integration notes must carry that assumption. The block is flat, so the
whole budget below the bumps is its own.

Clocking
~~~~~~~~

The core tree is built with clock wires estimated on M5 and a strong buffer,
so that insertion delay stays near 300 ps. The register files' clock pins are
taken off the macro tree and tapped from the register tree early enough to
give their inputs the 50 ps of hold they need at every corner without a
buffer chain on each pin (about 25 ps early at FF, 40 ps at SS). Each
register file's branch is one buffer at the tap, whose wire runs to the two
port gates beside the clock pins. The
registers of each port are balanced to within 30 ps of the mean arrival,
because the port budgets count from it. ``cfg_clk`` has its own small tree.

==========================  ===========  ==========================================
Margin                      Value        Reason
==========================  ===========  ==========================================
Setup uncertainty           27 ps        Jitter and tree variation
Hold uncertainty            8 ps         Tree variation
On-chip variation           5%           Cells and nets, early and late
Register files              10%          Typical-only timing views
Register-file input hold    50 ps        Macro view, every corner
Port-register skew          30 ps        Port budgets count from the mean arrival
==========================  ===========  ==========================================

Late change: four-sample small-primitive test
---------------------------------------------

After the late change, CULL_CTRL[4] culls a setup-bound primitive whose
bounding box holds none of the four 4x MSAA sample positions of any pixel.
The positions are programmable in SAMPLE_POS (Blackfish-VPC interface,
section Sample positions). The test keeps its place in each lane and its two
register stages, so the lane depth and the latency (25 cycles) do not change.
The change is built as an ECO on the frozen database, with the outline, the
pins, the SRAM placement and the limits of the frozen design.

Sample rule
~~~~~~~~~~~

Pixel (n, m) covers the snapped positions 256n to 256n + 255 in x and 256m
to 256m + 255 in y. Sample k (0 to 3) of every pixel lies at
(256n + 16 SX\ :sub:`k`, 256m + 16 SY\ :sub:`k`), where SX\ :sub:`k` and
SY\ :sub:`k` are the 4-bit offsets of SAMPLE_POS in sixteenths of a pixel.
The box [min X, max X] x [min Y, max Y] holds sample k when a column
256n + 16 SX\ :sub:`k` and a row 256m + 16 SY\ :sub:`k` both lie inside it,
bounds included. The primitive is culled when CULL_CTRL[4] is set and the
box holds none of the four samples.

A sample exactly on an edge of the box is inside, so the primitive is kept.
The pixel-center test treats a center on the edge the same way. The box test
is only a safe early reject. Which primitive owns a sample on a shared edge
is decided by the rasterizer's tie-break rule, which the box cannot see, and
a vertex placed exactly on a sample can own it. Culling such a primitive
could lose a covered sample, while keeping it costs one setup slot.

With all four positions at (8, 8) (SAMPLE_POS = 0x88888888, the reset value)
the rule gives exactly the results of the pixel-center test, so the block
behaves as the frozen design until SAMPLE_POS is written.

Arithmetic
~~~~~~~~~~

The test works on each axis alone and combines the axes per sample. For x,
with a = min X and b = max X (signed 16.8, 24 bits) and s = SX\ :sub:`k`:

=========================  =======  ============================================================
Value                      Bits     Definition
=========================  =======  ============================================================
q\ :sub:`a`, q\ :sub:`b`   16       a >> 8 and b >> 8, arithmetic shift (pixel index)
same                       1        q\ :sub:`b` = q\ :sub:`a`
next                       1        q\ :sub:`b` = q\ :sub:`a` + 1, tested as
                                    q\ :sub:`b` + ~q\ :sub:`a` = 0 modulo 2\ :sup:`16`
                                    without a carry chain
c\ :sub:`k`                1        a[7:0] > 16s (the first column of the sample lies in the
                                    next pixel)
e\ :sub:`k`                1        b[7:4] < s (the last column lies in the previous pixel)
hold\ :sub:`k`             1        (not c\ :sub:`k` and not e\ :sub:`k`), or (not same and not
                                    both c\ :sub:`k` and e\ :sub:`k`), or (not same and not next)
=========================  =======  ============================================================

With D = q\ :sub:`b` - q\ :sub:`a`, which is never negative because b >= a,
hold\ :sub:`k` is D >= c\ :sub:`k` + e\ :sub:`k`. Only D = 0, D = 1 and
D >= 2 need to be told apart, and the two equality tests do that without the
16-bit subtract. A sum equal to a constant is found bitwise: bit i of
q\ :sub:`b` xor ~q\ :sub:`a` must equal the OR of bit i - 1 of the two
operands, and bit 0 must be 0.

The same holds for y with SY\ :sub:`k`. The box holds sample k when both
axes hold it, and ``no_sample`` is the NOR of the four samples. The result
equals floor((b - 16s) / 256) >= floor((a - 16s + 255) / 256), which is
how the reference model computes it. The test reads all of min[23:0] but
only max[23:4]. The frozen netlist keeps max[23:7] alone, so three flops
per axis and their bounding-box multiplexers come back in each lane.

The first register stage (the bounding box) is unchanged. The second stage
computes the equality tests, c\ :sub:`k`, e\ :sub:`k` and ``no_sample`` in
place of the two 25-bit offsets and the 17-bit compares of the pixel-center
test.

Sample positions in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SAMPLE_POS is a settings register in ``vpc_regs`` and crosses with the rest
of the register set. The holding register of ``vpc_cfg_cdc`` grows from 181
to 213 bits, and the core shadow copy takes SAMPLE_POS in the same cycle as
every other field, so the core never holds part of one set and part of
another.

A primitive takes CULL_CTRL at issue but reaches the second stage of the
test five cycles later, so the lanes do not read the shadow copy directly.
A lane copy of SAMPLE_POS is loaded from the shadow copy five cycles after
each take, through a five-stage delay of the take strobe. A primitive that
issues in cycle g reads the lane copy in cycle g + 5, which then holds what
the shadow copy held in cycle g. Its CULL_CTRL and its sample positions
therefore come from the set that held when it issued. This matters because
a configuration reset publishes a set in which CULL_CTRL and SAMPLE_POS can
both change.

A fixed delay is exact because no stage after issue can hold a primitive.
The issue stage is the only place that stalls. It reserves the setup credit
or the clip-queue word of each primitive before it issues
(``vpc_assembly``), and each lane moves its valid bits down one stage every
cycle with no stall input (``vpc_cull_lane``). Both lanes have the same
depth, and issue is in tag order across them, because an entry issues only
when every older entry in the window issues in the same cycle or has issued
before. The delay and the lane depth must therefore be changed together. A
testbench assertion checks, for every primitive at the second stage, that
the lane copy equals the shadow copy that the primitive saw at issue.

The delay holds exactly one take at a time. Every take needs a full
four-phase handshake: the core takes only while it sees the request high and
its own acknowledge low, the acknowledge falls only after the core has seen
the request fall, and the configuration side raises the request again only
after it has seen the acknowledge fall. A core reset does not clear the
acknowledge. Two takes are therefore at least five ``cfg_clk`` periods and
four ``clk`` periods apart (about 20 ns, or 22 core cycles), whatever caused
them, including a core reset that ends with a write waiting.

A configuration reset in mid-handshake leaves the core with one whole set.
The holding register has no reset and is loaded only when a handshake
starts, which needs the previous one closed. The reset drives the request
low, and a core that still sees it high can take only the steady holding
register. After the reset ends, the configuration side waits eight
``cfg_clk`` cycles and for the acknowledge to read low, then publishes the
reset set. The 32 new holding bits follow the same rule.

The delay stages have a synchronous core reset. The shadow and lane copies
have no reset, as the other shadow fields. After every core reset the
configuration side publishes the set again, because the core's needs-copy
level is set, and the core raises ``vtx_ready`` and ``idx_ready`` only after
that take. The first primitive after the reset issues several cycles after
the take and reads the lane copy at least one cycle after it was loaded.

SAMPLE_POS resets to 0x88888888, which keeps the pixel-center test for
software written for the frozen design. A driver that sets CULL_CTRL[4]
for 4x rendering must first write the pattern that the rasterizer samples
with. Until then the test culls primitives that cover a sample but no pixel
center, and covered samples are lost.

Cells, placement and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are estimates. The test's share comes from the trial
synthesis of the four-sample version (1,621 cells and 183.7 um2, against
1,374 cells and 156.7 um2 for the pixel-center draft synthesized with the
same script, 142.5 um2 for ``vpc_smallprim`` itself at that time), from a
quick synthesis of the new second stage alone, and from run F2's routed
database.

==================================  ===========  ==========  ==============================
Unit                                Net cells    New flops   Net area, with scan
==================================  ===========  ==========  ==============================
``vpc_smallprim``, each lane        about 250    6           about 27 um2
``vpc_regs``                        about 130    32          about 25 um2
``vpc_cfg_cdc``                     about 230    101         about 50 um2
Repeaters, 32 nets to the lanes     about 130    0           about 13 um2
Hold buffers, all new paths         50 to 150    0           3 to 9 um2
==================================  ===========  ==========  ==============================

The quick synthesis maps the second stage alone, between registers, with
Yosys (``synth``, then ``abc`` at 888 ps) onto the ASAP7 LVT and SLVT
Liberty at SS, and times it in OpenSTA with 27 ps of uncertainty, 5% late
derate, ideal clocks and no wires. The pixel-center stage goes through the
same script for comparison.

=====================================  =====  ==========  ========
Second stage                           Cells  Logic (ps)  Slack
=====================================  =====  ==========  ========
Pixel-center test (frozen)             12     522         +261 ps
Four samples, 16-bit subtract          13     493         +273 ps
Four samples, equality tests           8      337         +435 ps
Lane copy to ``no_sample``             8      192         n/a
=====================================  =====  ==========  ========

The frozen test met +306.4 ps on the same path in run F2 with 10 cells, so
the script is not optimistic here. The equality form is built. Its stage has
511 gates against 261 for the pixel-center stage in the same script, which
agrees with the 250 net cells above.

In each lane the change replaces the second stage of the test (421 cells and
42.8 um2 in run F2) by about 670 cells. The test then takes about 178 um2 of
the 474.5 um2 region (21.8 um square) reserved for it, which was sized at
1.45 times the pixel-center test's area at 46% utilization. The new
second-stage cells are placed in the lane's region, beside the first stage.
The register and crossing flops, the take delay and the lane copy are placed
beside the register block in the south-west of the core, where run F2 left
about 790 um2 of filler within 20 um of the block's center. All other cells
keep their places.

The 69 new ``clk`` flops (shadow, delay and lane copy) are hung on leaves of
their own clocks beside the register block: the 32 shadow bits on the shadow
copy's gated clock, the take delay and the lane copy on the free core clock,
with new leaf buffers where the leaves within reach hold 16 sinks, the
tree's limit. The 64 new ``cfg_clk`` flops get four leaves of their own. In
run F2 each test's gated clock has eight leaves of 6 to 17 sinks. The six
new flops of each test go two to a leaf onto its three leaves with the
fewest sinks (6 to 9), so no leaf passes 11. The ECO script reports the insertion delay
of every existing sink on a changed branch before and after, and the clock
report checks the register-port skew (30 ps).

Every new path is on ``clk`` at 888 ps, or is a crossing, or is on
``cfg_clk``. The crossings are bounded to one core period by clock in the
common constraints, so the new holding bits need no constraint of their own.
Slacks from run F2 are the flow's own at SS with 5% derate.

==========================================  ===================================  ==========================
Path                                        Depth                                Expected slack
==========================================  ===================================  ==========================
Bounding box registers to ``no_sample``     8 cells (quick synthesis)            About +400 ps, against
                                                                                 +306.4 ps for the 10 cells
                                                                                 of the pixel-center test
Lane copy to ``no_sample``                  About 275 um to lane 0 and 215 um    About +170 ps (lane 0)
                                            to lane 1 with 3 or 4 repeaters,     and +200 ps (lane 1),
                                            then 8 cells                         with 52 ps of clock skew
Vertices to bounding box registers          Unchanged logic, with 3 more loads   A few ps under the
                                            on each select net                   +83.0 ps of run F2
Holding register to shadow copy             No logic, beside the register block  Bounded at 888 ps
Shadow to lane copy, take delay             One enable multiplexer               Several hundred ps
SAMPLE_POS to the ``reg_rdata`` register    One more read multiplexer input      Over 2 ns in ``cfg_clk``
==========================================  ===================================  ==========================

The lane copy path is the one to watch. Its launch leaf (the register
block's) arrives at 373.8 ps in run F2 and the test's gated leaves at about
322 ps, which costs the 52 ps in the table. If the path falls short, the 32
lane copy flops are placed in the east between the two regions instead,
which leaves only wire between the shadow and the lane copy. The read data
path ends at the ``reg_rdata`` register inside ``vpc_regs``, and the path
from that register to the port is unchanged.

Hold is repaired at FF by the ECO round with the same margin as the frozen
design's repair round, in the flow's mode in which ``scan_en`` is free, so
the new chain links are repaired with the functional paths. Every new flop
is a scan flop from the start. The ``cfg_clk`` flops join chain 7 (465 to
529 flops), the shadow and delay join chain 5 (1,678 to 1,715), the lane
copy joins chain 6 (1,678 to 1,710), and the six flops of each test join
chains 1 and 4 (1,677 to 1,683).

Verification
~~~~~~~~~~~~

The model, the case generator, the cases and the bench changes are a patch
in eco/ that make applies to a copy, so the frozen bench stays as it is. The
reference model computes the test from the literal rule (a sample column and
row inside the box), not from the equality form. None of the runs below
exists yet.

=========================  ====================================================================
Run or step                Checks
=========================  ====================================================================
Axis test                  The second stage of one axis against the literal rule for every low
                           byte of min, every max[7:4], every s, D from 0 to 3 and q\ :sub:`a`
                           in {-32768, -2, -1, 0, 1, 32760}
``sample_single``          Each sample position alone, and each bit of SAMPLE_POS
``sample_center``          The frozen cases that set CULL_CTRL[4] give the frozen results bit
                           for bit at the reset value; a sample but no center, and the reverse
``sample_edge``            Min and max on a sample and one unit off it on each axis, s = 0 and
                           15, negative and zero-crossing boxes, and the box x and y in
                           [90, 100] under the standard pattern, which holds a sample column
                           and a sample row but no sample and must be culled
``sample_switch``          SAMPLE_POS writes swept across issue so that primitives issue in the
                           cycle of the take and the one after, with forced scoreboard misses
                           in lane 0; configuration resets with CULL_CTRL[4] set, with and
                           without setup backpressure
``sample_regs``            Read back, write decode against CULL_CTRL, unmapped addresses
``sample_resets``          Each reset alone in mid-traffic, and a core reset close to a take
``sample_first_cycle``     Each row of the interface's table of meetings, with a register
                           access and the first vertex and index transfer in the first cycle
                           after each reset ends
Assertions                 Lane copy equal to the shadow seen at issue, for every primitive;
                           takes at least 22 core cycles apart
Netlist runs               The frozen runs on the ECO netlist (throughput 2.0 primitives a
                           cycle, latency at most 28 cycles, activity for power), the
                           four-state reset run and the scan shift through every chain
Equivalence, mutants       The ECO netlist against the patched RTL; mutants from the patched
                           ``vpc_smallprim``, ``vpc_regs`` and ``vpc_cfg_cdc``; coverage
ECO sign-off               ``vpc_eco`` with its ``[frozen]`` table (outline, pins, pin order,
                           SRAM placement), both modes at SS and FF, and the CI floorplan and
                           scan check on the ECO database
=========================  ====================================================================
