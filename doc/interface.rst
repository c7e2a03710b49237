Blackfish-VPC interface
=======================

This document gives everything that can be seen at the ports and registers of
``vpc``. You can verify the block from it alone. The arithmetic that produces
the vertex fields is given in the specification (section Arithmetic).

Clocks and resets
-----------------

=============  =====  ===============================================================
Port           Dir    Description
=============  =====  ===============================================================
``clk``        in     Core clock, 888 ps (1.125 GHz)
``rst_n``      in     Core reset, active low, synchronous to ``clk`` after a two-stage
                      synchronizer
``cfg_clk``    in     Configuration clock, 3.333 ns (300 MHz), asynchronous to ``clk``
``cfg_rst_n``  in     Configuration reset, active low, synchronized in ``cfg_clk``
``scan_en``    in     Scan shift enable; must be 0 in functional operation
``scan_in``    in     ``[7:0]``, scan chain inputs (chains 0 to 6 on ``clk``, chain 7
                      on ``cfg_clk``)
``scan_out``   out    ``[7:0]``, scan chain outputs
=============  =====  ===============================================================

Every port transfer is sampled on the rising edge of its clock. Every output
comes from a register and every input goes into a register at the port, with
one exception: ``clip_ready`` loads the clip beat register directly, so that a
beat can transfer in every cycle. There is no combinational path through the
block.

Vertex input (west, ``clk``)
----------------------------

==================  =====  ============================================================
Port                Dir    Description
==================  =====  ============================================================
``vtx_valid``       in     A vertex is offered
``vtx_ready``       out    The block can take a vertex
``vtx_pos[127:0]``  in     Clip-space position, FP32: x ``[31:0]``, y ``[63:32]``,
                           z ``[95:64]``, w ``[127:96]``
``vtx_slot[6:0]``   in     Vertex buffer slot that the vertex is written to
==================  =====  ============================================================

A vertex is transferred in every cycle in which ``vtx_valid`` and
``vtx_ready`` are both high. The sender must keep ``vtx_pos`` and ``vtx_slot``
steady while ``vtx_valid`` is high and ``vtx_ready`` is low, and must not
withdraw an offered vertex except during a core reset.

The block accepts one vertex a cycle. ``vtx_ready`` is low while the core is
in reset, until the core has taken the register set after a reset, while the
vertex queue is nearly full, and while a register update waits for the
transform to empty (see Register port).

Slot ownership
~~~~~~~~~~~~~~

The primitive distributor owns the 128 slots. It allocates a slot to a vertex
before the vertex is sent, and gives the slot back to its free pool only when
the block returns it on ``rel_credit``. After a core reset every slot is free
and no credit is returned for slots allocated before the reset.

- A vertex may be sent for a slot only after the slot's previous vertex has
  been returned on ``rel_credit``, or after a core reset.
- An index transfer may name a slot only once the slot is allocated to the
  vertex that the primitive uses, that is, after the slot's previous release
  has been returned. The vertex itself may arrive before or after the index
  transfer.
- The shader output crossbar must discard every vertex bound for this block
  that it holds while ``rst_n`` is low. A vertex held across a core reset would
  otherwise mark a slot ready with data that no primitive after the reset
  expects.

A vertex that completes the transform while its slot is still ready (it was
not returned since its last vertex) is a protocol error. The block sets
``STATUS.VTX_ERROR`` and overwrites the slot.

Index input (west, ``clk``)
---------------------------

==================  =====  ===========================================================
Port                Dir    Description
==================  =====  ===========================================================
``idx_valid``       in     An index transfer is offered
``idx_ready``       out    The block can take an index transfer
``idx_data[45:0]``  in     Two primitive entries, the older in ``[22:0]``, the newer in
                           ``[45:23]``
==================  =====  ===========================================================

The handshake is the same as the vertex port's. Each 23-bit entry is:

===========  =======  ==============================================================
Bits         Field    Meaning
===========  =======  ==============================================================
``[6:0]``    slot0    First vertex; also the slot that ``release`` returns
``[13:7]``   slot1    Second vertex
``[20:14]``  slot2    Third vertex
``[21]``     release  Return slot0 once this entry leaves its lane
``[22]``     valid    The entry is a primitive
===========  =======  ==============================================================

======  ========  =============================================================
valid   release   Behaviour
======  ========  =============================================================
1       0         Primitive
1       1         Primitive, then return slot0
0       1         Release only: waits for slot0's ready bit alone, ignores
                  slot1 and slot2, reserves nothing and gets no tag
0       0         Empty, ignored, but it takes an issue slot like any other
                  entry
======  ========  =============================================================

Entries are processed strictly in order, the older entry of a transfer first.
``idx_ready`` is low while the core is in reset, until the core has taken the
register set after a reset, and while the index queue is nearly full.

Each primitive entry gets the next 16-bit tag at issue, whether it is later
rejected, culled, sent to setup or sent to the clipper. The tag counts from 0
after a core reset and wraps.

Slot release (west, ``clk``)
----------------------------

====================  =====  =========================================================
Port                  Dir    Description
====================  =====  =========================================================
``rel_credit[15:0]``  out    Two credits, each {valid, slot[6:0]}: credit 0 in
                             ``[7:0]``, credit 1 in ``[15:8]``
====================  =====  =========================================================

A credit with its valid bit high returns its slot for one cycle. There is no
handshake, so the distributor must take every credit. Up to two slots are
returned a cycle, lowest slot number first among the slots that may go. A
single credit is always on credit 0, and when two go together credit 0
carries the lower slot number.

A slot is returned once, after the entry with ``release`` set that names it
as slot0 has left its lane, and only when no clip request that names the slot
is still in the clip queue or in the clip port. The slot's ready bit is
cleared in the cycle the credit is driven.

A slot that may go is returned one cycle after a setup-bound primitive issued
with its release entry would be on the setup bus, or four cycles after the
second beat of the last clip request that names it, whichever is later,
unless lower-numbered slots take both credits of that cycle.

Setup output (east, ``clk``)
----------------------------

======================  =====  ========================================================
Port                    Dir    Description
======================  =====  ========================================================
``setup_valid[1:0]``    out    Slot 1 and slot 0 of ``setup_prim`` hold a primitive
``setup_prim[703:0]``   out    Two primitive slots of 352 bits: slot 0 in ``[351:0]``,
                               slot 1 in ``[703:352]``
``setup_credit[1:0]``   in     Each high bit returns one credit
======================  =====  ========================================================

Each 352-bit slot is {tag[15:0], v2, v1, v0}, with v0 in the low bits. Each
112-bit vertex is:

=============  ==============================================================
Bits           Field
=============  ==============================================================
``[23:0]``     x, signed 16.8 fixed point (snapped screen position)
``[47:24]``    y, signed 16.8 fixed point
``[79:48]``    depth, z/w in FP32
``[111:80]``   1/w in FP32
=============  ==============================================================

``setup_valid`` is 2'b00, 2'b01 or 2'b11. When one primitive is sent it is in
slot 0. When two are sent, slot 0 holds the older one. Across cycles the
primitives leave in tag order. The primitive is sent in the cycle in which its
valid bit is high; there is no ready.

The block holds a count of setup credits, 32 after a core reset. A
setup-bound primitive takes one credit at issue, and the block itself returns
it if a lane culls the primitive. Setup returns one credit on
``setup_credit`` for each primitive that it has taken from the bus, at most
two a cycle. Setup must be reset with the core and must never return a credit
for a primitive that it did not receive. Two primitives a cycle need each
credit back within five cycles of the cycle in which its primitive is on the
bus.

Clip requests (east, ``clk``)
-----------------------------

===================  =====  ==============================================================
Port                 Dir    Description
===================  =====  ==============================================================
``clip_valid``       out    A beat is offered
``clip_ready``       in     The clipper takes the beat
``clip_data[31:0]``  out    Beat: ``[31]`` is 1 on the first beat of a request, 0 on the
                            second; ``[30:0]`` carry the record
===================  =====  ==============================================================

A beat transfers in each cycle in which ``clip_valid`` and ``clip_ready`` are
both high. The block keeps ``clip_valid`` high and ``clip_data`` steady until
the beat transfers. A request is a 62-bit record R sent as two beats,
the first carrying R[30:0] and the second R[61:31]:

============  ================================================================
R bits        Field
============  ================================================================
``[15:0]``    tag
``[22:16]``   slot0
``[29:23]``   slot1
``[36:30]``   slot2
``[41:37]``   outcode of the vertex in slot0
``[46:42]``   outcode of the vertex in slot1
``[51:47]``   outcode of the vertex in slot2
``[61:52]``   zero
============  ================================================================

Requests leave in tag order. A core reset can cut a request after its first
beat. The clipper must drop a first beat that is followed by another first
beat, and must be reset with the core.

Outcodes
~~~~~~~~

=====  ======  ============================================
Bit    Name    Set when
=====  ======  ============================================
0      left    x < -GB_X * w
1      right   x > GB_X * w
2      bottom  y < -GB_Y * w
3      top     y > GB_Y * w
4      near    z < 0, or w is not a positive normal number
=====  ======  ============================================

A vertex with any non-finite component (infinity or NaN in x, y, z or w) has
all five bits set. The comparisons are exact as stated in the specification
(section Arithmetic).

Register port (west, ``cfg_clk``)
---------------------------------

===================  =====  ===========================================================
Port                 Dir    Description
===================  =====  ===========================================================
``reg_req``          in     A request is offered
``reg_write``        in     1 for a write, 0 for a read
``reg_addr[15:0]``   in     Byte address, 4-byte aligned (bits 1:0 are ignored)
``reg_wdata[31:0]``  in     Write data
``reg_ack``          out    High for one cycle when the request completes
``reg_rdata[31:0]``  out    Read data, valid in the cycle ``reg_ack`` is high
===================  =====  ===========================================================

A request completes in the cycle in which ``reg_req`` and ``reg_ack`` are both
high. The requester keeps ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` steady until then, and may offer the next request in the
following cycle. ``reg_ack`` is low while the configuration side is in reset.

A write to a settings register is acknowledged once the core has taken the
whole register set, so when ``reg_ack`` rises the new value applies to every
vertex that enters the transform afterwards. A write that arrives while the
core is in reset waits until the core has left reset and taken the set. A
read of a core register (STATUS and the counters) fetches a copy of the core
status through a handshake of its own. The core copies all six words in one
core cycle while traffic goes on, so the read leaves the register set alone
and ``vtx_ready`` is not affected. ``reg_ack`` is high in the eighth
``cfg_clk`` cycle in which ``reg_req`` is high (the first cycle counts as
one), or up to two cycles later when a synchronizer resolves late. A read
made while the core is in reset returns zero.

A read of a settings register returns the configuration side's value. Writes
to read-only and unmapped addresses are ignored, and reads of unmapped
addresses return zero. None of these starts a handshake, so none disturbs the
core. A settings read, a read of an unmapped address, and a write to a
read-only or unmapped address are acknowledged in the third ``cfg_clk`` cycle
in which ``reg_req`` is high.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``VP_SCALE_X``
     - RW
     - 0x3F800000
     - Viewport x scale, FP32
   * - ``0x0004``
     - ``VP_SCALE_Y``
     - RW
     - 0x3F800000
     - Viewport y scale, FP32
   * - ``0x0008``
     - ``VP_OFFSET_X``
     - RW
     - 0
     - ``[23:0]`` viewport x offset, signed 16.8; ``[31:24]`` read zero
   * - ``0x000C``
     - ``VP_OFFSET_Y``
     - RW
     - 0
     - ``[23:0]`` viewport y offset, signed 16.8; ``[31:24]`` read zero
   * - ``0x0010``
     - ``GB_X``
     - RW
     - 0x3F800000
     - Guard band half width as a multiple of w, FP32
   * - ``0x0014``
     - ``GB_Y``
     - RW
     - 0x3F800000
     - Guard band half height as a multiple of w, FP32
   * - ``0x0018``
     - ``CULL_CTRL``
     - RW
     - 0
     - ``[0]`` cull back faces, ``[1]`` cull front faces, ``[2]`` clockwise is front, ``[3]`` cull zero area, ``[4]`` cull primitives that cover no pixel center; ``[31:5]`` read zero
   * - ``0x001C``
     - ``SAMPLE_POS``
     - RO
     - 0
     - Reserved for the four programmable sample positions; reads zero
   * - ``0x0020``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` VTX_ERROR, a vertex arrived for a ready slot; held until a core reset; ``[31:1]`` read zero
   * - ``0x0024``
     - ``PRIM_COUNT``
     - RO
     - 0
     - Valid primitive entries that have left their lane
   * - ``0x0028``
     - ``SETUP_COUNT``
     - RO
     - 0
     - Primitives sent to setup
   * - ``0x002C``
     - ``CLIP_COUNT``
     - RO
     - 0
     - Primitives that have left their lane for the clip queue, counted before the clip port sends them
   * - ``0x0030``
     - ``REJECT_COUNT``
     - RO
     - 0
     - Primitives rejected by their outcodes
   * - ``0x0034``
     - ``CULL_COUNT``
     - RO
     - 0
     - Setup-bound primitives culled in a lane

The counters are 32 bits wide, wrap, and are cleared by a core reset. Every
valid primitive entry adds to PRIM_COUNT and to exactly one of the other four,
once it has left its lane. The driver must keep GB_X times the magnitude of
VP_SCALE_X, plus the magnitude of VP_OFFSET_X in pixels, below 32768 (and the
same for y), so that every vertex inside the guard band lands inside the 16.8
range.

Where requests meet
-------------------

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
Vertex completes the transform for a slot whose     Protocol error: VTX_ERROR is set and the slot is
ready bit is set                                    overwritten
A primitive waits on a slot that a release is       Cannot happen with a conforming distributor; the
about to return                                     release entry comes after every user of the slot
Both lanes and the clip queue release in one        Each slot goes into the pending-release mask and
cycle                                               is returned as given under Slot release, at most
                                                    two a cycle
A setup-bound primitive releases a slot that an     The slot is held until that request's second
older queued clip request names                     beat has transferred
Clip-bound primitives in both lanes in one cycle    Both go into one clip-queue word and leave in tag
                                                    order, older first
Register write during traffic                       ``vtx_ready`` falls, the new set is taken once
                                                    the vertex queue and the transform are empty,
                                                    and ``vtx_ready`` rises again. A vertex accepted
                                                    in the cycle before ``vtx_ready`` falls can
                                                    still be in the port register then, and uses
                                                    the new set. Each vertex is transformed with one
                                                    whole set
CULL_CTRL write during traffic                      Each primitive uses the value that held when it
                                                    issued
Read of a core register during traffic              The core copies the six status words in one core
                                                    cycle and ``vtx_ready`` stays high. The order of
                                                    the copy against traffic in flight is free, but
                                                    the six words always come from one core cycle
Read of a core register while the core takes a      The read does not wait for the set. Each has its
register set after a reset                          own handshake and holding register, and the set
                                                    is taken as usual
Two setup credits and two culled primitives in one  All four credits are counted
cycle
==================================================  ================================================

Resets
------

A reset of one clock domain alone leaves the other domain running.

Core reset (``rst_n`` low)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` passes a two-stage synchronizer, so the core enters reset two
``clk`` edges after ``rst_n`` is first sampled low and leaves it two edges
after it is sampled high. Any low pulse that a rising edge of ``clk`` samples
is acted on in full. While the core is in reset:

- ``vtx_ready``, ``idx_ready``, ``setup_valid``, ``clip_valid`` and the valid
  bits of ``rel_credit`` are low.
- The queues, the transform, the lanes and the clip queue are emptied, the
  scoreboard is cleared, the tag counter and the counters go to 0, and the
  setup credit count goes to 32. No slot credit is returned for work that the
  reset discards.
- A transfer accepted in the two cycles before the core enters reset is
  discarded.

After the core reset ends, the core waits until the configuration side has
published the register set, takes it, and only then raises ``vtx_ready`` and
``idx_ready``. The first cycle in which either is high accepts a transfer as
usual. The distributor, setup and the clipper must be reset with the core,
and the crossbar must discard its waiting vertices.

Configuration reset (``cfg_rst_n`` low)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` is synchronized in ``cfg_clk`` the same way. While the
configuration side is in reset, ``reg_ack`` is low and requests wait. A
register handshake in flight is abandoned. The registers return to their reset
values, and when the reset ends the configuration side publishes the whole
set to the core. The core takes it like any update (``vtx_ready`` falls until
the transform is empty), and traffic goes on. The first request after the
reset ends is served as usual.

Sample positions
----------------

SAMPLE_POS (``0x001C``) holds the four 4x MSAA sample positions that the
small-primitive test uses. With the late change it replaces the reserved
entry of the register map, and CULL_CTRL[4] culls setup-bound primitives
whose bounding box holds no sample position, in place of no pixel center.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x001C``
     - ``SAMPLE_POS``
     - RW
     - 0x88888888
     - Four programmable sample positions, 4 bits per coordinate

============  =====  =====  ===============================================
Bits          Field  Reset  Description
============  =====  =====  ===============================================
``[3:0]``     X0     8      Sample 0, x offset in sixteenths of a pixel
``[7:4]``     Y0     8      Sample 0, y offset
``[11:8]``    X1     8      Sample 1, x offset
``[15:12]``   Y1     8      Sample 1, y offset
``[19:16]``   X2     8      Sample 2, x offset
``[23:20]``   Y2     8      Sample 2, y offset
``[27:24]``   X3     8      Sample 3, x offset
``[31:28]``   Y3     8      Sample 3, y offset
============  =====  =====  ===============================================

All 32 bits are stored and read back as written. Offsets count from the
pixel's low corner in the snapped coordinates of the setup output, so sample
k of the pixel that covers x from 256n to 256n + 255 and y from 256m to
256m + 255 lies at (256n + 16 Xk, 256m + 16 Yk). A primitive covers the
sample when the sample lies in its bounding box, bounds included. A sample
exactly on an edge of the box therefore keeps the primitive.

The reset value puts all four samples at the pixel center, which gives the
pixel-center test of the frozen design, so software that never writes
SAMPLE_POS sees no change. For 4x rendering you must write the pattern that
the rasterizer samples with, in the block's snapped coordinates, before you
set CULL_CTRL[4]. The standard pattern (6, 2), (14, 6), (2, 10), (10, 14)
is 0xEAA26E26 when y grows with the snapped y.

Writes and reads
~~~~~~~~~~~~~~~~

SAMPLE_POS behaves as the other settings registers. A write is acknowledged
once the core has taken the whole register set, and ``vtx_ready`` is low
while the transform empties. A read returns the configuration side's value in
the third ``cfg_clk`` cycle of the request, as any settings read, and starts
no handshake.

Every primitive is judged with the SAMPLE_POS and CULL_CTRL of one register
set, the set that held when it issued. Issue is in tag order across the
lanes. Seen at the ports, this means:

- A primitive whose index transfer arrives after ``reg_ack`` of the write
  uses the new positions.
- A primitive that was sent to setup before ``reg_req`` of the write rose,
  and every primitive older than it, uses the old positions.
- Between the two, the primitives change from the old positions to the new
  once, in tag order, and none uses part of each.

Resets
~~~~~~

A configuration reset returns SAMPLE_POS to 0x88888888 and CULL_CTRL to 0,
and publishes both with the rest of the set. A primitive in flight at that
moment is judged entirely by the old set or entirely by the reset set, also
when the reset falls inside a handshake. A core reset alone leaves
SAMPLE_POS as written. The core takes the set again before it raises
``vtx_ready`` and ``idx_ready``, so the first primitive after the reset uses
the written positions.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
SAMPLE_POS write during traffic                     ``vtx_ready`` falls until the transform is empty,
                                                    and the new positions apply from one primitive
                                                    on, in tag order, as above
Configuration reset during traffic with CULL_CTRL   Each primitive uses the CULL_CTRL and SAMPLE_POS
and SAMPLE_POS away from their reset values         of the old set, or those of the reset set, never
                                                    one of each
Configuration reset while a SAMPLE_POS write        The handshake is abandoned, ``reg_ack`` stays low
waits for ``reg_ack``                               and SAMPLE_POS returns to 0x88888888. The core
                                                    may already have taken the written value. The
                                                    requester still holds ``reg_req``, so the write
                                                    is served again after the reset, as in the next
                                                    row, and acknowledged once
SAMPLE_POS write offered in the first ``cfg_clk``   One take carries the reset values with the
cycle after a configuration reset ends              written SAMPLE_POS, and ``reg_ack`` follows it.
                                                    A settings write offered in the first four
                                                    ``cfg_clk`` cycles after the reset ends shares
                                                    that take, and a later one gets a handshake of
                                                    its own
Read of SAMPLE_POS offered in the first             Returns 0x88888888 in the third cycle, as any
``cfg_clk`` cycle after a configuration reset ends  settings read, with no handshake
SAMPLE_POS write waiting when a core reset ends,    If the write comes before the configuration side
or offered in the first cycle after it              starts the post-reset publish, that take carries
                                                    it. Otherwise it waits for that take and gets its
                                                    own. ``reg_ack`` follows the take that carries
                                                    the write, and ``vtx_ready`` and ``idx_ready``
                                                    rise after the first take
Core reset that ends while the configuration        The core takes no set until the configuration
reset is asserted                                   side has left reset and published the reset set,
                                                    so ``vtx_ready`` and ``idx_ready`` stay low until
                                                    then. If the configuration reset began while a
                                                    handshake was open, within about three core
                                                    cycles of the end of the core reset, the core can
                                                    take that handshake's whole set first. The order
                                                    is free, and every primitive uses one whole set
==================================================  ================================================
