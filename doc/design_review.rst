Blackfish-VPC design review
===========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it by hand. Each finding
below shows a case that fails in the plan as it stood, and the fix now in the
specification. R1 to R10 come from the first review; R11 to R16 from a second
reading of the plan after the trial netlist was started. R17 was found after
RTL freeze and changed the register crossing. R18 to R29 come from the
review of the late change's plan, in the section Late change below. The last column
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

Late change
-----------

The plan for the late change (the specification's section Late change:
four-sample small-primitive test, and the interface's section Sample
positions) was reviewed from the requirements and those two sections alone.
Each finding was then settled against the frozen RTL and documents. Where a
finding is not a fault of the design, the entry says why, and the plan now
states what the review could not see. The runs in the last column belong to
the ECO's bench patch and are not yet written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Setup credits run out and a stage between issue and the test's second
       stage holds a primitive, while a configuration reset's take loads the
       lane copy on the fixed five-cycle delay. A primitive with
       CULL_CTRL[4] from the old set is then tested with the reset positions
       and culled.
     - Low
     - Not a fault. No stage after issue can hold: issue reserves each
       primitive's setup credit or clip-queue word, and each lane moves its
       valid bits every cycle with no stall input, so the delay is exact. The
       plan now says so and ties the delay to the lane depth.
     - ``sample_switch``: configuration resets with setup backpressure;
       assertion that the lane copy equals the shadow seen at issue.
   * - R19
     - A configuration reset inside a handshake resets the holding register
       under the core's take, or leaves the core's acknowledge high so that
       the reset set is never taken. The core keeps CULL_CTRL[4] with torn
       or stale positions.
     - Low
     - Not a fault. The holding register has no reset and loads only when a
       handshake starts, and after the reset the configuration side waits
       eight ``cfg_clk`` cycles and for the acknowledge to read low before it
       publishes the reset set. The plan states that the 32 new holding bits
       follow the same rule.
     - ``sample_switch``: configuration resets at 20 phases;
       ``sample_resets``.
   * - R20
     - A write or read in the first cycle after a configuration reset, a
       write as a core reset ends, a core reset that ends during a
       configuration reset, and a configuration reset during a pending
       write have no stated outcome.
     - Medium
     - The interface's table gains a row for each. A write right after a
       configuration reset rides the reset set's take, a read returns
       0x88888888 with no handshake, an abandoned write is served again and
       acknowledged once, and the ready outputs stay low until the reset set
       is taken. The core's post-reset take is a publish by the configuration
       side on the needs-copy level.
     - ``sample_first_cycle``, ``sample_resets``, the four-state reset run.
   * - R21
     - The depth from the box registers to ``no_sample`` was a count. A
       16-bit subtract and a zero test could reach 16 cells and miss setup
       by about 10 ps.
     - Medium
     - The depth is now quoted from a quick synthesis of the second stage
       alone (ASAP7 SS, no wires): 13 cells and +273 ps with the subtract,
       against 12 cells and +261 ps for the frozen stage in the same script.
       The plan takes the carry-free equality tests instead, 8 cells and
       +435 ps.
     - Axis test against the literal rule; ECO sign-off setup at SS.
   * - R22
     - The plan named no bench run, equivalence step, mutants, coverage or
       ECO sign-off, and no case that can show a mixed CULL_CTRL and
       SAMPLE_POS at the ports.
     - Medium
     - The specification section gains a verification subsection with the
       runs, assertions, netlist runs, equivalence, mutants, coverage and the
       ECO sign-off with its ``[frozen]`` table. A configuration reset with
       CULL_CTRL[4] set is the case that shows a mixed set.
     - The runs listed there.
   * - R23
     - The older primitive of a pair waits a cycle on the scoreboard while
       the younger one issues, and a take falls between them, so the change
       of positions is not once in tag order.
     - Low
     - Not a fault. An entry issues only together with or after every older
       entry, and lane 0 carries the oldest. The plan now says so.
     - ``sample_switch``: forced scoreboard misses in lane 0.
   * - R24
     - A single-sample driver written for the frozen design sets
       CULL_CTRL[4] and never writes SAMPLE_POS. With a reset value of the
       standard 4x pattern, a box of x and y in [120, 136] that covers pixel
       (0, 0)'s center is culled.
     - Low
     - SAMPLE_POS resets to 0x88888888, which gives the pixel-center test,
       so such software sees no change. A 4x driver must write its pattern
       before it sets CULL_CTRL[4]. The integration notes need the same
       note.
     - ``sample_resets``: after a configuration reset, CULL_CTRL[4] only and
       the [120, 136] box, which must be kept.
   * - R25
     - The rule for the new positions asked for the vertices and the index
       transfer after ``reg_ack``, which few primitives in a mesh meet.
     - Low
     - The rule now asks only for the index transfer after ``reg_ack``,
       because the take comes before ``reg_ack`` and issue after the index
       transfer.
     - ``sample_switch`` in a regular-mesh stream.
   * - R26
     - New clock leaves had no parent, the test's gated leaves might be full,
       and the lane copy path ignored launch and capture skew and lane 1.
     - Low
     - The new ``clk`` leaves hang on the register block's ``clk_regs``
       branch. Each test's six flops go two to a leaf onto its three
       emptiest gated leaves (6 to 9 sinks in run F2). The 52 ps between
       launch (373.8 ps) and capture (about 322 ps) is in the lane copy
       estimate, and lane 1 is given. The ECO script reports the insertion
       of existing sinks on changed branches.
     - ECO sign-off at SS and FF in both modes; clock report with the
       port-register skew.
   * - R27
     - Hold in shift mode, the new chain lengths and the crossing constraint
       for the 32 new holding bits were not stated.
     - Low
     - Hold is repaired in the flow's mode with ``scan_en`` free, and
       sign-off judges both modes. The chain lengths are given (chain 7 grows
       from 465 to 529). The crossing is bounded by clock, not by bit, so the
       new bits need no constraint of their own, which is not a fault.
     - Sign-off hold in shift at FF; scan shift run; CI floorplan and scan
       check on the ECO database.
   * - R28
     - A core reset ends with a write waiting, and two takes fall a few
       cycles apart, so "takes are always more than 15 cycles apart" fails.
     - Low
     - Not a fault. Every take needs a full four-phase handshake and a core
       reset does not clear the acknowledge, so two takes are at least about
       22 core cycles apart whatever their cause. The plan gives this bound
       and its reason.
     - Assertion on take spacing; ``sample_resets``: core reset close to a
       take.
   * - R29
     - "SAMPLE_POS to read data, over 2 ns" cannot hold for a path to the
       output port, which has 1.5 ns of its 3.333 ns period outside.
     - Low
     - Not a fault. The path ends at the ``reg_rdata`` register inside
       ``vpc_regs``, and the path from it to the port is unchanged. The plan
       names the endpoint.
     - ECO sign-off setup in ``cfg_clk``.

Release 1.1: clock gating
-------------------------

The clock-gating plan (the specification's section Clock gating and scan)
was reviewed from the requirements, the specification, the 1.0 RTL and
flow scripts, and the Liberty views, by reading and hand calculation, before
the RTL change was committed. The review found the four faults below, and
found none in these cases: every enable starts at a register or a shallow
decode of registers; each gate's enable and the macro's enable pin share a
source, so no port is accessed with its clock stopped; read data holds as
the queues expect; every gate is open in scan shift; groups with a reset
have it in their enable; macro input hold and gate enable hold are kept at
every corner; the crossings accept a clock gate that follows a
synchronizer; no gate enable is unknown after reset.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - The late change's level misses the 36 mW logic goal in the plan's
       own estimate: it adds 0.48 mW of logic in release 1.0 (204.24
       against 203.76 mW), which takes the 35.8 mW estimate to 36.2 mW. The
       estimate also leaves out the 32 port gates at their needed size, the
       counters' active cycles and the register files' signal pins
       (0.5 mW, missing from the 1.0 column), and credits 0.4 mW for the
       tap where 0.31 mW is found.
     - High
     - The estimate covers both levels and every gate at its size. The
       ready, held and pending-release bits (384 flops in groups of 16) are
       gated too, which brings the frozen level to 35.6 mW and the late
       change to 36.1 mW. The trial layout's power run decides further
       groups.
     - Power of the trial layout, both levels' sign-off power groups and
       the goals in both configurations.
   * - R31
     - The 1.0 clock-tap scripts take the macros' clock pins off their nets
       and drive both pins from one ungated buffer, so the 32 gates drive
       nothing and the register-file clock power returns to 96.8 mW. The
       tap rounds also time only ``wclk``.
     - Medium
     - The tree step takes the gates' clock pins off the tree instead and
       hangs them on the tap buffer in place of the second buffer, and the
       tap rounds aim the mean of both pins. The clock report fails any
       register-file clock pin that is not behind a gate on its port's
       enable.
     - Clock report and its gate fault (a read clock taken past its gate
       must fail).
   * - R32
     - The gate size is not stated. ``ICGx1`` on the 25 fF pin gives
       142 ps at SS and 187 ps of slew at TT, over the 60 ps clock-pin
       slew limit. A per-slot gate of eight flops reaches 60 ps at about
       4 fF of wire.
     - Low
     - The flow sizes port gates to ``ICGx8DC`` (35 ps at SS, 27 ps of
       slew at TT, 87 ps enable setup), and the plan counts its delay,
       setup and power. The per-slot gates are judged by the clock-pin
       slew of the trial layout.
     - Clock-pin slew at TT in sign-off; setup at SS at the gates.
   * - R33
     - The late change's clock plan hangs its take delay and lane copy on
       the CULL_CTRL shadow's leaf, which 1.1 puts behind the shadow's
       gate, so the delay would shift only on takes and the lane copy
       would first load at the fifth take. Its patch also no longer
       applies to the gated shadow.
     - Low
     - The plan hangs each new flop on a leaf of its own clock, as the ECO
       script does, and the patch is renewed with the 32 new shadow bits
       in the gated shadow group.
     - The late change's bench (``sample_switch``, ``sample_resets``) and
       sign-off.
