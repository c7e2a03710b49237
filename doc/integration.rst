Blackfish-VPC integration notes
===============================

``vpc`` is the viewport transform and guard-band cull stage of one graphics
cluster, and the GPU places eight copies. Each copy is a flat hard block with
a die of 289.44 x 144.72 um and a core of 280.80 x 140.40 um (runs P4 and
P5, 73fa971 and 9abfe28), fixed at RTL freeze, and every pin is on its west
or east edge. Vertices from the shader output crossbar and slot triples from
the primitive distributor enter on the west, where the slot-release credits
and the register port also are. Primitives leave on the east, to setup and
to the clipper. The block routes its signals on M1 to M7, and its M8 and M9
carry only power straps that join the chip's.

The ports and registers are specified in the interface document
(Blackfish-VPC interface). These notes give what the chip around the block
must provide and what the block assumes of it. Every measured figure names
its run in the runs table and the commit the run was built from. Both
databases are released: the frozen one (run F10, signed off under the
release bars by run RF1) and the late change's ECO database (run E10, by
run RE1), and the figures below are theirs unless a row names another run.

Clocks
------

The block has two clock inputs and makes no clock of its own. Its clock
gates are internal and take ``scan_en`` on their test enable.

=============  ===================  ==========================================  ===========================
Clock          Period               Source                                      Used by
=============  ===================  ==========================================  ===========================
``clk``        888 ps (1.125 GHz)   The cluster's core clock, the same clock    Every port but the register
                                    as at the port registers of the crossbar,   port, scan chains 0 to 6
                                    the distributor, setup and the clipper
``cfg_clk``    3.333 ns (300 MHz)   The register bus clock, asynchronous to     Register port, scan chain 7
                                    ``clk``
both, shift    10 ns (100 MHz)      The chip's scan shift clock on both pins,   All eight chains
                                    with ``scan_en`` = 1
=============  ===================  ==========================================  ===========================

The port budgets below count from the mean arrival of each clock at the
block's registers, so you balance the chip's tree against that mean, not
against the clock pin. The block's port registers are to lie within 30 ps
of that mean. The clock arrivals of the released frozen database, from
``make clock-report`` on its extracted parasitics (run O11, f0a1e77 on
F10), and the late change's from its sign-off run:

==================================================  ==========================  ========================
Figure                                              Value                       Run, commit
==================================================  ==========================  ========================
``clk`` at its registers, SS                        310.8 to 395.5 ps, mean     O11, f0a1e77 on F10
                                                    357.3 ps (skew 84.7 ps)
``clk`` at its registers, FF                        183.5 to 250.7 ps, mean     O11, f0a1e77 on F10
                                                    219.4 ps (skew 67.2 ps)
``cfg_clk`` at its registers, SS                    118.0 to 142.0 ps, mean     O11, f0a1e77 on F10
                                                    136.3 ps
``cfg_clk`` at its registers, FF                    68.6 to 87.6 ps, mean       O11, f0a1e77 on F10
                                                    82.4 ps
``clk`` mean at TT                                  269.2 ps                    F11S, 53f767f on F10
``clk`` port registers from the mean, SS and FF     +24.2 and +19.1 ps (945     O11, f0a1e77 on F10
                                                    port registers)
``cfg_clk`` port registers from the mean, SS, FF    -18.2 and -13.8 ps (82)     O11, f0a1e77 on F10
``clk`` mean, ECO database, SS, TT and FF           358.2, 269.8 and 219.8 ps   E11S, 53f767f on E10
``clk`` port registers from the mean, ECO           +28.3 and +18.8 ps          OE11, f0a1e77 on E10
database, SS and FF
==================================================  ==========================  ========================

The tree stage balances the port registers against the mean
(flow/lib/port_balance.tcl); ``make clock-report`` fails where one lies more
than 30 ps from it, and it caught a copy with one port register's clock
delayed (+86.1 ps).

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the configuration registers.
Both are active low and asynchronous at the pins, and each passes a
two-stage synchronizer in its own clock. Every flop has a synchronous reset
or none, and each clock must therefore run while its reset is held. A low
level that a rising edge of the clock samples is acted on in full, however
short. The core enters reset two ``clk`` edges after ``rst_n`` is first
sampled low and leaves it two edges after it is sampled high. The block's
control outputs can be unknown until both resets have been applied.

A core reset empties the queues, the lanes and the clip queue, restarts the
tag counter, sets the setup credit count to 32 and returns no slot credits
for the work it discards. Assert it together with the resets of the primitive
distributor, setup and the clipper, for these reasons:

- The distributor must find all 128 slots free again, because no credit
  comes back for slots allocated before the reset.
- Setup's buffer must hold 32 primitives, the block's credit count after
  reset, and setup must never return a credit for a primitive that it did
  not receive.
- A core reset can cut a clip request after its first beat, and the clipper
  must drop a first beat that is followed by another first beat.

The shader output crossbar must discard every vertex for this block that it
holds while ``rst_n`` is low, because a vertex held across the reset would
mark a slot ready with data that no later primitive expects.

After the core leaves reset it waits for the configuration side to publish
the register set, takes it, and only then raises ``vtx_ready`` and
``idx_ready``. You can therefore release ``cfg_rst_n`` before, with or after
``rst_n``, and the ports stay closed until both resets are over and the set
is taken. Setup and the clipper must be out of reset by the time the
distributor sends its first index transfer, because ``setup_valid`` has no
ready.

``cfg_rst_n`` may be asserted alone at any time. The registers return to
their reset values, ``reg_ack`` stays low, and a request that is held across
the reset is served after it. The new set is then published to the core,
which lowers ``vtx_ready`` while the transform empties and carries on.
A register write is acknowledged only once the core has taken the set, so a
write made while ``rst_n`` is held waits until the core has left reset. Your
register bus must allow for that wait.

Port budgets
------------

Every input goes into a register at the port and every output comes from
one, except ``clip_ready``, which loads the clip beat register directly. No
path runs through the block from an input to an output. The functional
budgets are the external delays in the block's constraints
(constraints/vpc_ports.sdc and constraints/vpc_scan_ports.sdc). The sign-off
limits and configuration give the same figures as ``[[timing.port]]``
entries, and sign-off fails a constraint whose maximum is below its entry or
whose minimum is above zero.

======================  ======  ===========  ===================================  =============
Interface               Edge    Clock        Ports                                Budget
======================  ======  ===========  ===================================  =============
Vertex in               west    ``clk``      ``vtx_valid``, ``vtx_pos``,          440 ps
                                             ``vtx_slot``, ``vtx_ready``
Index in                west    ``clk``      ``idx_valid``, ``idx_data``,         360 ps
                                             ``idx_ready``
Slot release            west    ``clk``      ``rel_credit``                       360 ps
To setup                east    ``clk``      ``setup_valid``, ``setup_prim``,     360 ps
                                             ``setup_credit``
Clip requests           east    ``clk``      ``clip_valid``, ``clip_data``,       400 ps
                                             ``clip_ready``
Register port           west    ``cfg_clk``  ``reg_*``                            1.5 ns
Scan chains 0 to 6      west    ``clk``      ``scan_in[6:0]``, ``scan_out[6:0]``  400 ps
Scan chain 7            west    ``cfg_clk``  ``scan_in[7]``, ``scan_out[7]``      1.5 ns
Every port, shift mode  both    both         all                                  4.0 ns
======================  ======  ===========  ===================================  =============

Each budget applies to the inputs and the outputs of its interface alike.
The shift mode's 4.0 ns is out of its 10 ns period.

An input budget is the time after the mean clock arrival at the block's
registers by which the input must be steady at the pin. It holds your
clock-to-output and the wire to the pin. An output budget is the part of the
period left to you after the pin, for the wire and your setup. Each input is
taken as driven by a ``BUFx4_ASAP7_75t_L`` and each output as loading 10 fF.

Every minimum delay is zero. The block meets hold with an input that changes
at the mean clock arrival, and its outputs change no earlier than that. This
holds when your port registers are clocked at the block's mean arrival. Any
skew beyond that must be covered on your side, by the clock tree or in the
wire.

``rst_n`` and ``cfg_rst_n`` have no budget. Each is bounded inside the block
to one period of its own clock from the pin (888 ps and 3.333 ns, 10 ns in
shift) with no hold check. ``scan_en`` is held at 0 in the functional mode
and at 1 in the shift mode.

Neighbours
----------

The block accepts one vertex and up to two primitives a cycle. A primitive
leaves at most 28 cycles after its last vertex, and the draw-state delay
line beside the block must be sized for that. Run B2 (e667dd7) measured 2.000
primitives a cycle on a regular mesh and at most 24 cycles of latency.

The distributor must take every release credit, up to two a cycle, because
``rel_credit`` has no handshake. Setup returns one credit on
``setup_credit`` for each primitive it has taken from the bus, at most two a
cycle.

Power grid and IR drop
----------------------

The block's grid ends in M8 and M9 straps 2.0 um wide at a 6.0 um pitch for
each rail, with VSS and VDD alternating 3.0 um apart. In die coordinates the
M9 straps run north to south with VSS centred on x = 5.32 + 6k um and VDD on
x = 8.32 + 6k um, and the M8 straps run east to west with VSS centred on
y = 3.16 + 6k um and VDD on y = 6.16 + 6k um. The chip's straps on M8 and M9
must join them. These positions follow from the grid script
(flow/vpc/pdn.tcl), whose M8 and M9 straps are as they were at commit
9221dce.

The IR drop is judged with the chip's bumps on a 50 um pitch for each rail,
the two rails interleaved. VDD bumps sit at (12.5 + 50i, 12.5 + 50j) um in
the die and VSS bumps at (37.5 + 50i, 37.5 + 50j) um, 18 of each, and each
feeds the block's M9 straps of its rail under its 16 um pad. Your bump plan
must give at least that. Each rail may drop 3% of its supply, which is
18.9 mV at 0.63 V (SS), from the bump to the cells. The block is flat and
takes the whole of that budget. If the chip's own grid carries current to
the block from bumps elsewhere, its drop adds to the block's, so the budget
must then be shared between the two levels and the block's IR drop run again
with the chip's feed points.

Sign-off reads the feed points from signoff/vpc.power.toml, which
scripts/bump_sources.py writes from the routed grid (``make
power-sources``). For each bump it puts three points on the centre line of
every M9 strap of the rail under the pad, 144 points for VDD and 126 for
VSS, and ``make signoff`` checks that the file still matches the grid.
Sign-off computes the drop at the typical corner, whose supply is 0.7 V,
while ``make ir`` on the placed design uses the same bumps at SS against
0.63 V.

=====================================  ===============  ===============  ====================
Figure                                 VDD              VSS              Run, commit
=====================================  ===============  ===============  ====================
Sign-off, workload activity, TT,       1.48% of 0.7 V   2.22% of 0.7 V   F11S, 53f767f on F10
frozen database (estimate)             (10.3 mV)        (15.5 mV)
Sign-off, workload activity, TT,       1.48% of 0.7 V   2.22% of 0.7 V   E11S, 53f767f on E10
ECO database (estimate)                (10.3 mV)        (15.6 mV)
``make ir``, placed, default           1.76% of 0.63 V  2.43% of 0.63 V  P5, 9abfe28
activity (estimate)
=====================================  ===============  ===============  ====================

The worst drop of either database, 15.6 mV on VSS beside the index queue's
register file, is within the 18.9 mV budget. Run F3 tried single-cut stacks
from the rails to the M5 straps, and ``make ir`` on its placement read about
a third more drop with them (VDD 5.10% against 3.78%, VSS 4.75% against
3.59% of 0.63 V, estimates), so the grid keeps its three-cut stacks.

Power
-----

With the testbench's sustained workload, a regular mesh at two primitives a
cycle with ``clk`` at 888 ps, at the typical corner that sign-off uses for
power, one block draws 203.8 mW (frozen database, run F11S, 53f767f) or
204.2 mW (ECO database, run E11S, 53f767f). The figures are estimates: the register files have a typical-only
model, and they enter at the 4 mW each that the limits set. Eight copies
come to about 1.63 W by this estimate.

Scan
----

Every flop is a scan flop, and the clock gates open when ``scan_en`` is 1,
so every register shifts. Each chain holds the flops of one clock, so no
lockup latch is needed. All scan ports are on the west edge. The chains of
the two released databases (runs F10 and E10, from their scan_chains.txt):

=======  ============  ====================  ====================  ===============================
Chain    Clock         Flops, frozen (F10)   Flops, ECO (E10)      Ports
=======  ============  ====================  ====================  ===============================
0        ``clk``       1,677                 1,677                 ``scan_in[0]``, ``scan_out[0]``
1        ``clk``       1,677                 1,677                 ``scan_in[1]``, ``scan_out[1]``
2        ``clk``       1,679                 1,685                 ``scan_in[2]``, ``scan_out[2]``
3        ``clk``       1,677                 1,677                 ``scan_in[3]``, ``scan_out[3]``
4        ``clk``       1,678                 1,682                 ``scan_in[4]``, ``scan_out[4]``
5        ``clk``       1,678                 1,717                 ``scan_in[5]``, ``scan_out[5]``
6        ``clk``       1,679                 1,711                 ``scan_in[6]``, ``scan_out[6]``
7        ``cfg_clk``   472                   536                   ``scan_in[7]``, ``scan_out[7]``
all                    12,217                12,362
=======  ============  ====================  ====================  ===============================

In shift mode you hold ``scan_en`` at 1 and clock both pins at 10 ns. The
block is timed in two modes only, functional and shift, with no separate
capture mode. The scan flop has only an inverted output, so each link
inverts, and a bit leaves a chain of odd length inverted. The tree stage
orders each chain again leaf by leaf, so the order follows each build's tree
while every chain keeps its flops. Take the chains from the scan_chains.txt
that the build writes in its reports folder. The shift simulation (``make
scan-shift``) passed on the final netlists of both released databases (runs
O11 and OE11, f0a1e77): every chain, every flop in its listed place, 0 of
3,263 and 0 of 3,422 bits wrong at ``scan_out``. It holds both resets low for its first cycles
and checks the bits shifted in meanwhile at ``scan_out`` as well, so a reset
does not disturb shifting.

Registers
---------

The register port addresses 32-bit words with a 16-bit byte address, and
bits 1 and 0 are ignored. Writes to read-only and unmapped addresses are
ignored, and reads of unmapped addresses return zero. These accesses and a
read of a settings register are answered by the configuration side alone, in
the third ``cfg_clk`` cycle of the request. A read of STATUS or a
counter fetches the core status and is acknowledged in the eighth
``cfg_clk`` cycle of the request, or up to two cycles later. A settings
write waits for the core to take the set, as described under Resets.

==========  ================  ======  ==========  ===============================================
Address     Register          Access  Reset       Contents
==========  ================  ======  ==========  ===============================================
``0x0000``  ``VP_SCALE_X``    RW      0x3F800000  Viewport x scale, FP32
``0x0004``  ``VP_SCALE_Y``    RW      0x3F800000  Viewport y scale, FP32
``0x0008``  ``VP_OFFSET_X``   RW      0           Viewport x offset, signed 16.8 in [23:0]
``0x000C``  ``VP_OFFSET_Y``   RW      0           Viewport y offset, signed 16.8 in [23:0]
``0x0010``  ``GB_X``          RW      0x3F800000  Guard band half width as a multiple of w, FP32
``0x0014``  ``GB_Y``          RW      0x3F800000  Guard band half height as a multiple of w, FP32
``0x0018``  ``CULL_CTRL``     RW      0           Cull [0] back faces, [1] front faces, [3] zero
                                                  area, [4] primitives that cover no pixel
                                                  center. [2] clockwise is front
``0x001C``  ``SAMPLE_POS``    RO      0           Reserved, reads zero (RW in the ECO database,
                                                  see Late change)
``0x0020``  ``STATUS``        RO      0           [0] VTX_ERROR
``0x0024``  ``PRIM_COUNT``    RO      0           Valid primitive entries that have left their
                                                  lane
``0x0028``  ``SETUP_COUNT``   RO      0           Primitives sent to setup
``0x002C``  ``CLIP_COUNT``    RO      0           Primitives that have left their lane for the
                                                  clip queue, counted before the clip port sends
                                                  them
``0x0030``  ``REJECT_COUNT``  RO      0           Primitives rejected by their outcodes
``0x0034``  ``CULL_COUNT``    RO      0           Setup-bound primitives culled in a lane
==========  ================  ======  ==========  ===============================================

The counters and STATUS are cleared by a core reset, the settings by a
configuration reset.

Pins
----

The floorplan script (flow/vpc/floorplan.tcl) reads the order below and
places each edge's pins north to south in that order. Within a bus, bit 0
is the northernmost and the bits follow in order. Places are counted from 0
at the north end of each edge. The pins are spread evenly over the core
height, which runs from y = 2.16 to 142.56 um, so place n lies near
y = 142.56 - (n + 0.5) x pitch um, on the nearest track of its layer. The
pitch is 140.40 um / 305 on the west (about 0.46 um) and 140.40 um / 742 on
the east (about 0.19 um). Even places are on M4 and odd ones on M6. The
floorplan check of run F1 (e667dd7) found every pin on its edge and
layer.

=====  ========  =====================  ====  ==========  ========================
Edge   Group     Port                   Pins  Places      Layers
=====  ========  =====================  ====  ==========  ========================
west   vertex    ``vtx_valid``          1     0           M4
west   vertex    ``vtx_ready``          1     1           M6
west   vertex    ``vtx_slot[6:0]``      7     2-8         M4 and M6, bit 0 on M4
west   vertex    ``vtx_pos[127:0]``     128   9-136       M4 and M6, bit 0 on M6
west   control   ``clk``                1     137         M6
west   control   ``rst_n``              1     138         M4
west   control   ``cfg_clk``            1     139         M6
west   control   ``cfg_rst_n``          1     140         M4
west   control   ``scan_en``            1     141         M6
west   control   ``scan_in[7:0]``       8     142-149     M4 and M6, bit 0 on M4
west   control   ``scan_out[7:0]``      8     150-157     M4 and M6, bit 0 on M4
west   index     ``idx_valid``          1     158         M4
west   index     ``idx_ready``          1     159         M6
west   index     ``idx_data[45:0]``     46    160-205     M4 and M6, bit 0 on M4
west   release   ``rel_credit[15:0]``   16    206-221     M4 and M6, bit 0 on M4
west   register  ``reg_req``            1     222         M4
west   register  ``reg_write``          1     223         M6
west   register  ``reg_ack``            1     224         M4
west   register  ``reg_addr[15:0]``     16    225-240     M4 and M6, bit 0 on M6
west   register  ``reg_wdata[31:0]``    32    241-272     M4 and M6, bit 0 on M6
west   register  ``reg_rdata[31:0]``    32    273-304     M4 and M6, bit 0 on M6
east   setup     ``setup_valid[1:0]``   2     0-1         M4 and M6, bit 0 on M4
east   setup     ``setup_credit[1:0]``  2     2-3         M4 and M6, bit 0 on M4
east   setup     ``setup_prim[703:0]``  704   4-707       M4 and M6, bit 0 on M4
east   clip      ``clip_valid``         1     708         M4
east   clip      ``clip_ready``         1     709         M6
east   clip      ``clip_data[31:0]``    32    710-741     M4 and M6, bit 0 on M4
=====  ========  =====================  ====  ==========  ========================

Late change (ECO database)
--------------------------

The late change moves the small-primitive test from pixel centers to the
four programmable 4x MSAA sample positions. It is built as an ECO on the
frozen routed database, and for you it changes the following:

==============================  =======================  ===================================
Item                            Frozen database          ECO database
==============================  =======================  ===================================
``SAMPLE_POS`` (``0x001C``)     RO, reads zero           RW, reset 0x88888888, four sample
                                                         positions of 4 bits per coordinate
``CULL_CTRL[4]``                Culls a setup-bound      Culls a setup-bound primitive whose
                                primitive whose box      box holds none of the four
                                holds no pixel center    positions
Scan chains (runs F10, E10)     12,217 flops             12,362 flops: 6, 4, 39, 32 and 64
                                                         more in chains 2, 4, 5, 6 and 7
                                                         (section Scan)
==============================  =======================  ===================================

The outline, the pins and their order, the SRAM placement, the port
budgets, the clocks and the limits are the frozen design's. The ECO's
sign-off configuration holds the pins, the pin order, the outline and the
placement of every cell outside the changed units to the frozen routed
database. The latency is unchanged, because the test keeps its place in the
lanes.

At its reset value SAMPLE_POS puts all four samples at the pixel center,
which gives the frozen design's results, so a driver that never writes it
sees no change. A driver that sets CULL_CTRL[4] for 4x rendering must first
write the pattern that the rasterizer samples with, in the block's snapped
coordinates. Otherwise primitives that cover a sample but no pixel center
are culled and their samples are lost. The standard pattern is 0xEAA26E26
when the rasterizer's y grows with the snapped y, and must be mirrored in y
otherwise. The field layout and the order of a write against traffic are in
the interface document (Blackfish-VPC interface, section Sample positions).

What the ECO database changes in the layout:

- Registers: the new SAMPLE_POS register and its crossing (holding, shadow,
  delay and lane copy flops) are added as scan flops in ``u_regs`` and
  ``u_cfg_cdc``, each hung on a clock leaf within reach and stitched into
  the nearest chain after a kept flop.
- Cells: only cells of the four changed instances (``u_regs``,
  ``u_cfg_cdc`` and both lanes' ``u_smallprim``) are removed, replaced or
  moved, and new cells are placed in the lanes' fenced regions or beside the
  register block. Every other cell keeps its place and master, and the
  SRAMs keep their origin and orientation.
- Route: every signal net is routed again by the flow's own global and
  detailed router, so no signal wire of the frozen database is kept, while
  the power grid is the same. The ECO database therefore needs its own
  parasitics and timing views (``make views VIEWS_VARIANT=lanes2_eco``); the
  frozen database's SPEF and timing models do not describe it.

Measured figures of the released ECO database (run E10, the round of
commit 6423e43 on the frozen level of run F10, its sign-off runs E11S and
RE1, its views V6 and its own checks OE11; the runs table gives each run's
commit): the round adds 2,525 cells and removes 1,307, of which 145 added
flops join the scan chains, and replaces 7 start cells of ``u_regs`` and
``u_cfg_cdc`` by larger ones; it buffers four kept nets whose slew came
near the limit, their drivers unchanged. The detailed route of every net
came out clean in eight passes with 729,689 um of wire, 3.3% more than the
frozen database's 706,062 um. E11S gave SIGNOFF PASS: setup +13.6 ps at SS
(frozen +10.3 ps), hold +4.0 ps at FF (frozen +4.6 ps), worst slew 286.6 ps
at FF against 320, clock-pin slew 45.2 ps, IR drop 1.48% on VDD and 2.22%
on VSS, and 204.2 mW on the workload at TT (frozen 203.8 mW). Slack on
paths to and from the register files, the IR drop and the power are
estimates (below). Hand-off views of the ECO database (run V8, ``make views
VIEWS_VARIANT=lanes2_eco`` on E10): GDS, abstract LEF, netlist, Liberty at
SS, TT and FF, each written in a session of its own, SPEF from the
extraction of its sign-off run E12S and an SDC for each mode, in build/views/lanes2_eco; their check
passed with 0 problems. The frozen database's views (run V7) are in
build/views/lanes2.

Figures on the register-file model
----------------------------------

The sixteen register files have a typical-only timing view, which the flow
uses at SS and FF with a 10% derate, and they draw the 4 mW each that the
limits set. Every figure that depends on them is an estimate:

- Setup and hold slack at every corner, on paths to and from the register
  files.
- The register files' clock lead over the core registers.
- Power (203.8 and 204.2 mW in runs F11S and E11S) and static IR drop
  (the same runs, and ``make ir`` on run P5).

The port budgets, the pin order, the outline, the chain lengths and the
cycle counts of run B2 do not depend on them.
