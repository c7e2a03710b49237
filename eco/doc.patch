diff -ruN a/doc/design_review.rst b/doc/design_review.rst
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -166,9 +166,9 @@
 Late change
 -----------
 
-The plan for the late change (the specification's section Late change:
-four-sample small-primitive test, and the interface's section Sample
-positions) was reviewed from the requirements and those two sections alone.
+The plan for the late change (the specification's section Four-sample
+small-primitive test, and the interface's section Sample positions) was
+reviewed from the requirements and those two sections alone.
 Each finding was then settled against the frozen RTL and documents. Where a
 finding is not a fault of the design, the entry says why, and the plan now
 states what the review could not see. The runs in the last column belong to
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -316,12 +316,12 @@
      - ``CULL_CTRL``
      - RW
      - 0
-     - ``[0]`` cull back faces, ``[1]`` cull front faces, ``[2]`` clockwise is front, ``[3]`` cull zero area, ``[4]`` cull primitives that cover no pixel center; ``[31:5]`` read zero
+     - ``[0]`` cull back faces, ``[1]`` cull front faces, ``[2]`` clockwise is front, ``[3]`` cull zero area, ``[4]`` cull primitives that cover no sample position of SAMPLE_POS; ``[31:5]`` read zero
    * - ``0x001C``
      - ``SAMPLE_POS``
-     - RO
-     - 0
-     - Reserved for the four programmable sample positions; reads zero
+     - RW
+     - 0x88888888
+     - Four 4x MSAA sample positions, 4 bits per coordinate (section Sample positions)
    * - ``0x0020``
      - ``STATUS``
      - RO
@@ -440,24 +440,8 @@
 ----------------
 
 SAMPLE_POS (``0x001C``) holds the four 4x MSAA sample positions that the
-small-primitive test uses. With the late change it replaces the reserved
-entry of the register map, and CULL_CTRL[4] culls setup-bound primitives
-whose bounding box holds no sample position, in place of no pixel center.
-
-.. list-table::
-   :header-rows: 1
-   :widths: 10 18 8 12 52
-
-   * - Address
-     - Name
-     - Access
-     - Reset
-     - Description
-   * - ``0x001C``
-     - ``SAMPLE_POS``
-     - RW
-     - 0x88888888
-     - Four programmable sample positions, 4 bits per coordinate
+small-primitive test uses. With CULL_CTRL[4] set, a setup-bound primitive is
+culled when its bounding box holds none of them.
 
 ============  =====  =====  ===============================================
 Bits          Field  Reset  Description
@@ -479,9 +463,10 @@
 sample when the sample lies in its bounding box, bounds included. A sample
 exactly on an edge of the box therefore keeps the primitive.
 
-The reset value puts all four samples at the pixel center, which gives the
-pixel-center test of the frozen design, so software that never writes
-SAMPLE_POS sees no change. For 4x rendering you must write the pattern that
+The reset value puts all four samples at the pixel center. The test then
+culls exactly the primitives whose box holds no pixel center, so software
+written for single-sample rendering that never writes SAMPLE_POS sees the
+behaviour it expects. For 4x rendering you must write the pattern that
 the rasterizer samples with, in the block's snapped coordinates, before you
 set CULL_CTRL[4]. The standard pattern (6, 2), (14, 6), (2, 10), (10, 14)
 is 0xEAA26E26 when y grows with the snapped y.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -44,7 +44,7 @@
                                             empty, two-beat serializer
 Registers           ``vpc_regs``            Configuration registers and register port in ``cfg_clk``
 Crossing            ``vpc_cfg_cdc``         Core shadow copy, status copy, two four-phase handshakes,
-                                            reset exchange
+                                            reset exchange, lane copy of SAMPLE_POS
 Wrappers            ``vpc_rf_128x64``,      The only places where SRAMs, ICG cells and synchronizers are
                     ``vpc_rf_64x64``,       instantiated
                     ``vpc_rf_32x46``,
@@ -259,12 +259,11 @@
   a negative area is. A nonzero area that is not front-facing is back-facing.
 - The primitive is culled when CULL_CTRL[0] is set and it is back-facing, when
   CULL_CTRL[1] is set and it is front-facing, when CULL_CTRL[3] is set and the
-  area is 0, or when CULL_CTRL[4] is set and its bounding box holds no pixel
-  center.
-- Pixel centers lie at 256 n + 128. With a = min(X) - 128 and b = max(X) - 128,
-  the box holds a center column when floor(b / 256) >= floor((a + 255) / 256),
-  and likewise for rows. It holds no pixel center when either test fails. The
-  bounds are inclusive, so a primitive that touches a center is kept.
+  area is 0, or when CULL_CTRL[4] is set and its bounding box holds none of
+  the four sample positions of SAMPLE_POS.
+- The sample rule and its arithmetic are given in section Four-sample
+  small-primitive test. The bounds are inclusive, so a primitive that touches
+  a sample is kept.
 
 Clocks, resets and configuration
 --------------------------------
@@ -522,16 +521,17 @@
 Port-register skew          30 ps        Port budgets count from the mean arrival
 ==========================  ===========  ==========================================
 
-Late change: four-sample small-primitive test
----------------------------------------------
+Four-sample small-primitive test
+--------------------------------
 
-After the late change, CULL_CTRL[4] culls a setup-bound primitive whose
-bounding box holds none of the four 4x MSAA sample positions of any pixel.
-The positions are programmable in SAMPLE_POS (Blackfish-VPC interface,
-section Sample positions). The test keeps its place in each lane and its two
-register stages, so the lane depth and the latency (25 cycles) do not change.
-The change is built as an ECO on the frozen database, with the outline, the
-pins, the SRAM placement and the limits of the frozen design.
+CULL_CTRL[4] culls a setup-bound primitive whose bounding box holds none of
+the four 4x MSAA sample positions of any pixel. The positions are
+programmable in SAMPLE_POS (Blackfish-VPC interface, section Sample
+positions). The test replaced a pixel-center test after RTL freeze. It keeps
+that test's place in each lane and its two register stages, so the lane depth
+and the latency (25 cycles) are unchanged. It is built as an ECO on the
+frozen database, with the outline, the pins, the SRAM placement and the
+limits of the frozen design.
 
 Sample rule
 ~~~~~~~~~~~
@@ -600,15 +600,16 @@
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
 SAMPLE_POS is a settings register in ``vpc_regs`` and crosses with the rest
-of the register set. The holding register of ``vpc_cfg_cdc`` grows from 181
-to 213 bits, and the core shadow copy takes SAMPLE_POS in the same cycle as
-every other field, so the core never holds part of one set and part of
-another.
+of the register set. The holding register of ``vpc_cfg_cdc`` carries 213
+bits, with SAMPLE_POS in the top 32, and the core shadow copy takes
+SAMPLE_POS in the same cycle as every other field, so the core never holds
+part of one set and part of another.
 
 A primitive takes CULL_CTRL at issue but reaches the second stage of the
 test five cycles later, so the lanes do not read the shadow copy directly.
-A lane copy of SAMPLE_POS is loaded from the shadow copy five cycles after
-each take, through a five-stage delay of the take strobe. A primitive that
+A lane copy of SAMPLE_POS (``lane_sample_pos``) is loaded from the shadow
+copy five cycles after each take, through a five-stage delay of the take
+strobe (``take_delay``). Both lanes read the one copy. A primitive that
 issues in cycle g reads the lane copy in cycle g + 5, which then holds what
 the shadow copy held in cycle g. Its CULL_CTRL and its sample positions
 therefore come from the set that held when it issued. This matters because
@@ -641,7 +642,7 @@
 low, and a core that still sees it high can take only the steady holding
 register. After the reset ends, the configuration side waits eight
 ``cfg_clk`` cycles and for the acknowledge to read low, then publishes the
-reset set. The 32 new holding bits follow the same rule.
+reset set. The SAMPLE_POS bits of the holding register follow the same rule.
 
 The delay stages have a synchronous core reset. The shadow and lane copies
 have no reset, as the other shadow fields. After every core reset the
@@ -757,15 +758,24 @@
 Verification
 ~~~~~~~~~~~~
 
-The model, the case generator, the cases and the bench changes are a patch
-in eco/ that make applies to a copy, so the frozen bench stays as it is. The
+The RTL, the model, the case generator, the documents and the bench changes
+are patches in eco/. ``make eco-sources`` applies them to a fresh copy of the
+frozen sources in build/eco/src and generates the cases again from the
+patched model there, so the frozen sources and cases stay as they are. The
 reference model computes the test from the literal rule (a sample column and
-row inside the box), not from the equality form. None of the runs below
-exists yet.
+row inside the box), not from the equality form. At the reset value of
+SAMPLE_POS the patched model gives every frozen case bit for bit. The table
+lists the runs and checks that cover the change. Which of them have been run,
+and with what result, is recorded in the runs table.
 
 =========================  ====================================================================
 Run or step                Checks
 =========================  ====================================================================
+Model tests                The equality form against the literal rule on the axis test's grid,
+                           the reset value against the pixel-center rule, a sample on each
+                           edge of a box, and the [90, 100] box below
+Frozen runs                The eleven runs of the frozen bench on the patched RTL, with the
+                           cases generated again
 Axis test                  The second stage of one axis against the literal rule for every low
                            byte of min, every max[7:4], every s, D from 0 to 3 and q\ :sub:`a`
                            in {-32768, -2, -1, 0, 1, 32760}
@@ -779,7 +789,13 @@
 ``sample_switch``          SAMPLE_POS writes swept across issue so that primitives issue in the
                            cycle of the take and the one after, with forced scoreboard misses
                            in lane 0; configuration resets with CULL_CTRL[4] set, with and
-                           without setup backpressure
+                           without setup backpressure; CULL_CTRL[4] set at a quarter, half
+                           and three quarters of the stream, where every primitive sent to
+                           setup up to 21 cycles after the second-last vertex accepted before
+                           ``vtx_ready`` falls still uses the old value
+``guard_edges``            Two ``arith`` cases with GB_X and GB_Y at 0x3FAAAAAA and
+                           0x40555555 (swapped in the second), a vertex exactly on each band
+                           edge and one unit beyond, at w = 1, 4, 0.25 and 1.5
 ``sample_regs``            Read back, write decode against CULL_CTRL, unmapped addresses
 ``sample_resets``          Each reset alone in mid-traffic, and a core reset close to a take
 ``sample_first_cycle``     Each row of the interface's table of meetings, with a register
