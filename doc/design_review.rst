Blackfish-VPC design review
===========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it by hand. Each finding
below shows a case that fails in the plan as it stood, and the fix now in the
specification. R1 to R10 come from the first review; R11 to R16 from a second
reading of the plan after the trial netlist was started. R17 was found after
RTL freeze and changed the register crossing. The last column
names the bench run (``+test=NAME``) or the layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A strip crossing the near plane issues two clip-bound primitives a
       cycle. The clip SRAM takes one write a cycle, nothing after issue can
       stall, and a request is lost.
     - High
     - Outcodes of every slot are held in flops beside the ready bits, so
       issue classifies exactly before any read and never sends more
       clip-bound primitives than the clip queue can write (see R11).
     - ``clip_strip``: every request arrives once, in tag order, with
       ``clip_ready`` high and then toggling.
   * - R2
     - Every primitive reserved a setup credit and only culled ones gave it
       back, so about 32 clip-bound primitives stop issue for good.
     - High
     - A primitive reserves a setup credit or a clip entry, never both.
       Rejected primitives reserve nothing, and a lane returns the credit of a
       primitive it culls.
     - ``backpressure``: more clip-bound primitives than credits, then exactly
       32 setup primitives outstanding.
   * - R3
     - Two beats a request on the clip port put the fourth of four close
       clip-bound primitives at 30 cycles, over the 28-cycle limit.
     - High
     - A clip-bound primitive is out when written into the clip queue, and a
       lone request's first beat must be valid within 28 cycles. Waiting
       behind the port is the clip interface's backpressure.
     - ``clip_strip``: lone-request latency; ``workload``:
       ``FIGURE latency_max_cycles``.
   * - R4
     - Two lane releases and a clip completion in one cycle exceed the two
       release credits, and a slot could be returned while an older queued
       clip request still named it.
     - High
     - Releases go into a 128-bit pending mask drained two a cycle, and a
       slot is held while any queued clip request names it.
     - ``release``: every slot returned once, never before the last beat of
       a request that names it.
   * - R5
     - With three lanes, three setup-bound primitives in one cycle reach a
       two-slot setup bus with no stall.
     - Medium
     - Issue sends at most two setup-bound primitives a cycle whatever
       ``LANES`` is.
     - Trial synthesis at ``LANES`` = 1, 2 and 3 (runs table).
   * - R6
     - Toggles reset to 0 in each domain lose or invent an update after a
       reset of one side, and at power-up no update arrives.
     - High
     - Four-phase handshake (no toggle state), each side passes its reset
       state to the other, and the configuration side publishes after its own
       reset and whenever the core needs a copy.
     - ``powerup``, ``cfg_reset``, ``core_reset``.
   * - R7
     - A core reset between the two beats of a clip request shifts every
       later record by one beat.
     - High
     - Each beat carries a first-beat bit, so the clipper drops a lone first
       beat, and the clipper is reset with the core.
     - ``core_reset``: reset between the beats of a request.
   * - R8
     - The late change needs sample-position wiring and new flops that the
       frozen module ports cannot carry.
     - Medium
     - The frozen design keeps only the pixel-center test. The change adds
       its wiring by ECO; spare cells and routing room are left near the
       register block and in the soft regions.
     - The late-change run (not yet made).
   * - R9
     - Mirrored pairs of buffer copies around a 12 um channel need about
       90 um a row, not the middle fifth of a 240 um core.
     - Medium
     - The buffer band is about 90 um wide and the floorplan script
       computes every coordinate from the die size.
     - Placed trial design: macro check and the floorplan check script.
   * - R10
     - A buffer row dissipates about 8 W/mm2, which with bumps 50 um apart
       and pad-wide feeds scales to about 5% drop, over the 3% limit.
     - Medium
     - Dense M7 mesh over the rows tied to M8 at every crossing, pad-wide
       feed points in the IR model, and IR on the placed trial design before
       the outline is frozen.
     - IR run on the placed trial design (runs table).
   * - R11
     - With one clip-bound issue a cycle, a burst of 16 clip-bound
       primitives two a cycle delays the setup-bound ones behind it by 7
       cycles, to 32, while the clip queue is nearly empty. Under steady two
       a cycle the backlog never drains.
     - High
     - Two clip-bound primitives may issue a cycle. Each clip-queue word
       holds the clip-bound primitives of one issue cycle (tags, tag distance
       and slot triples; outcodes are read from the scoreboard when sent), so
       the 64x64 SRAM takes one write a cycle at any issue rate.
     - ``clip_strip``: setup-bound primitives behind the burst within 28
       cycles.
   * - R12
     - A vertex takes its outcode from the old guard band and its position
       from the new scale after a register write, so a vertex outside the new
       band reaches setup with a wrapped position.
     - High
     - The core takes a new set only once the vertex queue and the transform
       are empty (``vtx_ready`` is low meanwhile), and CULL_CTRL travels with
       each entry from issue.
     - ``config`` and ``cfg_reset``: each vertex matches one whole set.
   * - R13
     - A core reset of two cycles can fall between two ``cfg_clk`` edges, so
       no publish follows and the core never raises its ready outputs.
     - High
     - The core holds a needs-copy level from its reset until it has taken a
       set, and the configuration side publishes whenever it sees it.
     - ``core_reset``: pulses of one and two cycles.
   * - R14
     - A vertex held by the crossbar across a core reset marks a reused slot
       ready with old data, and a new primitive issues with it.
     - High
     - The interface requires the crossbar to discard its vertices for this
       block during a core reset; the block cannot tell such a vertex apart.
     - ``core_reset``: a vertex waiting at the port when the reset comes.
   * - R15
     - The ready check of a release-only entry was undefined: checking
       unused fields can hang issue, checking nothing frees a slot before its
       vertex lands.
     - Medium
     - A release-only entry waits for slot0's ready bit alone, ignores slot1
       and slot2 and reserves nothing.
     - ``mix``: release-only entries whose unused fields name empty slots.
   * - R16
     - Nothing restored the setup credits after a reset; pulses sent by
       setup before the core left reset would be lost for good.
     - Medium
     - The credit count resets to 32, setup's buffer depth, and setup
       returns a credit only for a primitive it has received.
     - ``core_reset`` and ``backpressure``: 32 outstanding after reset.
   * - R17
     - A driver polls STATUS or a counter while the vertex port streams. Each
       core-register read made the core take the whole register set, so
       ``vtx_ready`` fell for about 16 core cycles a read, and a poll every
       64 cycles would cost the port a quarter of its vertex rate.
     - Medium
     - A core-register read fetches the status through its own four-phase
       handshake. The core copies all 192 status bits in one core cycle
       without waiting for the transform to empty, and the set handshake no
       longer copies the status, so ``vtx_ready`` is not affected.
     - ``status_poll``: core-register reads while the vertex port streams.
