Blackfish-VPC implementation
============================

The block is implemented flat in ASAP7 with OpenROAD-flow-scripts, driven by
the project's Makefile. Each stage saves its database under build/flow, and
a stage is redone only when the content of its inputs changes
(scripts/restamp.py, which removes the results of a changed stage and of the
later ones), so you can rerun ``make finish`` after an edit and only the
stages behind the edit run again. Run-time copies of kit files stay
under build/.

Stages
------

==============  =============================================================
Target          What it builds
==============  =============================================================
``synth``       Synthesis at the slow corner into LVT and SLVT cells, with the
                main units kept as modules
``floorplan``   The 2:1 outline, the sixteen register files, pins, taps and
                the power grid up to M9; scan flops swapped in by odb
``place``       Global placement, the small-primitive regions, scan chain
                stitching by location, timing repair and legalization
``cts``         The clock trees, the register-file clock taps, the constraints
                read again against the built tree, then setup and hold repair
``route``       Global routing with repair, detailed routing and fill
``finish``      The final netlist, SPEF, timing reports and the GDS
==============  =============================================================

``make signoff`` builds and judges both levels from a clean checkout. It is
not part of CI, and it takes most of a working day on eight threads, about
four hours of it in detailed routing. It runs these steps in order, and each
step runs even where an earlier one failed:

=====================  ======================================================
Step                   What it does
=====================  ======================================================
``signoff-frozen``     The stages above to GDS, the flow's routed timing, the
                       sign-off command on ``vpc``, the repair round where
                       that run needs it, and the own checks
``signoff-eco``        ``make eco`` on the signed-off variant, the sign-off
                       command on ``vpc_eco`` with ``[frozen]`` against that
                       variant, the SRAM placement check and the own checks
                       that judge a routed database
``views``              The hand-off views of both levels
``release``            ``signoff run --release`` on both levels, only when
                       signoff/pending is empty; it compares the figures with
                       runs/signoff.csv, which the sign-off runs recorded
=====================  ======================================================

A release run takes longer than one working session on this machine, so every
long step of ``make signoff`` is kept by content as the flow stages are: the
late change's synthesis, its round, its route and its final stages, each
sign-off run, each level's own checks, the views of each level and both
release runs (scripts/step_key.py, called through ``keyed`` in signoff.mk).
A step's key is a hash of the files and folders that it reads (the databases
it starts from among them) and of its settings (thread counts, margins, the
sign-off command's version and flags). After the step has passed, its key goes
to a stamp in build/stamps, or beside the sign-off run's folder; a later
``make signoff`` that finds the same key and every output of the step keeps
the step and says so (``step key: NAME: kept``), and one that finds a changed
input, a missing output or no stamp runs the step again. A step that fails
records nothing. Keys follow content, not dates or the checkout's folder, so
a new checkout over the same build folder goes on where the last one stopped.
A GDS stream holds the dates on which it and each of its cells were written,
and the flow streams the level again at every ``make finish``, so a key
reads a .gds file with those dates set to zero: the same layout streamed
again keeps the key, and a change to anything else in the stream breaks it.
The short steps (the flow's routed timing reports, the feed-point check and
the pictures) run every time. The repair round and the Vt round of the frozen
level are not keyed: they run only where a sign-off run asks for them.

Small-primitive regions
-----------------------

Each lane's ``vpc_smallprim`` has a fenced region for the late change. The
floorplan sizes it for the four-sample version (``SMALLPRIM_PADDING`` of 1.45
over the unit's cell area at the starting utilization) and marks the unit's
boundary nets do-not-touch, so that repair never buffers the ports that the
late change rewires. The clock net is left to the tree builder. After global
placement the region is centred on the unit's cells, clear of the macros,
and made exclusive with a group of the unit's cells, so the legalizer keeps
every one of them inside and every other cell out. Cells that repair adds
later on the unit's internal nets join the group before each legalization
(flow/lib/region_members.tcl), and a scan flop swapped in at the floorplan
keeps its region.

About 2,200 cells of other units lie inside the boxes once the regions are
centred. They are unplaced and placed again by an incremental, timing-driven
global placement, with each region held as a placement blockage and its cells
fixed meanwhile, because the placer diverges on regions this small. Left to
the legalizer, they were pushed onto the strip between the regions and the
east core edge, whose density rose to 0.93 and where the router met most
violations (run F3).

Placement pads the multi-input AND-OR and OR-AND gates (OA211x2, AO32x1,
AO221x1, AO222x2, OA222x2) by a site on each side (flow/lib/padding.tcl), since
their M2 pins drew over a third of the router's violations on F3. The
legalizer keeps padding only for its session, so each stage that legalizes
sets it again: detailed placement, the clock tree stage, global routing and the
repair and late-change rounds.

Spare gates for a metal-only change are placed in each region and beside the
register block: twelve gates (NAND2, NOR2, INV, BUF, AND2, OR2, AOI22,
OAI22, XOR2) and a tie cell a set, inputs tied low and outputs open, held
do-not-touch. ``make check-floorplan`` holds each region to its unit (every
unit cell inside and in the group, no other cell inside, free area at least
the padding, a full set of spares), and its fault run has a bad copy for
each of the first three.

Constraints
-----------

===============================  ============================================
File                             Use
===============================  ============================================
constraints/vpc_common.sdc       Uncertainty, port drivers and loads, derates,
                                 bounds on the clock-domain crossings
constraints/vpc_ports.sdc        Functional port budgets by interface
constraints/vpc_scan_ports.sdc   Scan port budgets at the functional period
constraints/vpc_func.sdc         Sign-off's ``func`` mode, ``scan_en`` = 0
constraints/vpc_shift.sdc        Sign-off's ``shift`` mode, ``scan_en`` = 1,
                                 both clocks at 10 ns
constraints/vpc_flow.sdc         The flow's mode, functional clocks with
                                 ``scan_en`` left free
===============================  ============================================

The flow times one mode in which ``scan_en`` is free, so that every chain
link is repaired for hold along with the functional paths. Sign-off reads the
two modes apart. Port budgets count from the mean clock arrival at the
registers once the tree is built, so the flow reads the constraints again
after clock tree synthesis, before timing repair.

Scan
----

Every flop is a scan flop (``SDFHx1``), and the clock gates take ``scan_en``
on their test enable, so every register shifts in ``shift`` mode. The chains
are stitched after global placement (flow/lib/scan_stitch.tcl). Chains 0 to 6
hold the ``clk`` flops in seven bands of equal count across the height of the
core, each running east and back west so that it starts and ends on the west
edge. Chain 7 holds the ``cfg_clk`` flops. A synchronizer's first stage is
always followed by its second stage, so no chain ends on a first stage. The
scan flop has only an inverted output, so each link inverts.

Once the clock tree is built, and before hold repair, each chain is ordered
again leaf by leaf (flow/lib/scan_restitch.tcl). A chain keeps its flops and
its scan ports. Its leaves run east along the upper half of its band and back
west along the lower half, and the flops of one leaf follow each other in the
same direction. A link between two leaves takes the skew between them, which
a direct QN to SI link cannot absorb at the fast corner. In run F2, 4,860 of
the 4,986 chain links that hold repair buffered joined two leaves, and
ordered leaf by leaf the chains have 1,248 such links in place of 8,022.

The tree stage writes the final order over the stitcher's in scan_chains.txt
in the reports folder, and ``make scan-shift`` simulates the netlist with it.
The restitch takes only each chain's flops from that file, not their order,
so the tree stage can be run again on the same placed database.

Clock trees
-----------

The trees are built from ``BUFx12``, ``BUFx8`` and ``BUFx4`` with clock wires
estimated on M5 and routed on M4 and above. The tree builder puts the clock
gates on the main tree and the free registers on a tree of their own
(``clk_regs``), whose root it delays by a chain of buffers to meet the gated
branches. That chain left the free tree's port registers late, up to 68.5 ps
after the mean at SS in run G1, so the tree stage cuts it at the buffer that
brings the latest of them about 5 ps ahead of the mean
(flow/lib/register_tree.tcl). The taps that follow add load to this tree and
make it a little later again. The register files are taken off
the core clock while the tree is built, because the tree builder would
otherwise give them a tree of their own that is early by a large and uneven
amount. Each clock pin of a register file is driven by its port's gate, so
it is the gates' clock pins that are taken off the tree. Each register file
is then hung on the core tree by a ``BUFx12`` beside the tree buffer that it
taps, whose wire runs to its two gates beside the clock pins, sized up to
``ICGx8DC`` for the 25 fF pin. The tap is chosen so that the mean of the two
pins' clocks lands about 40 ps ahead of the registers' mean arrival at the
slow corner, from any ungated tree buffer within 120 um
(flow/lib/clock_tap.tcl). That lead gives the register files'
write inputs the hold that they need without a long chain of hold buffers.

The leaves hold at most 16 sinks within 30 um, so that the wire of a leaf
does not spoil the clock slew at its registers. Below a clock gate with a
few dozen registers, the tree builder does not hold to the diameter. It
divides the net by sink count and stops, so in run F2 a
``BUFx8`` leaf below a lane's issue gate drove 13 registers over a
half-perimeter of 64 um, and they saw 74 ps of clock slew at SS by the
placement estimate. After the taps, every leaf whose worst register slew is
above 50 ps at SS is cut in two across its longer side, and the second half
gets a copy of the leaf's buffer on the same input net
(flow/lib/clock_leaves.tcl), so that no register gains a level of the tree.

Each port register more than 15 ps ahead of its clock's mean is then moved
behind a ``BUFx2`` of its own leaf (flow/lib/port_balance.tcl), since the
port budgets count from that mean. A delay buffer drives at most 8 clock
pins, because 16 took their slew to 63 ps at SS.

Timing repair keeps margins over what the flow estimates: 20 ps of setup
and 15 ps of hold after the tree and after global routing, and a fifth of
the slew and load limits in design repair. Global routing leaves more of M2
and M3 to pin access (adjustments of 0.45 and 0.35, against 0.2 on M4 and
0.15 above), set in flow/vpc/grt_pre.tcl after the placer has run.

``make clock-report`` reports insertion delay and skew of both clocks, the
port registers against their clock's mean (30 ps at most) and each register
file's lead, one corner at a time from the routed database and its SPEF.

Checks
------

==========================  ===================================================
Target                      Checks
==========================  ===================================================
``check-floorplan``         Utilization, outline, macros, pins, layers, grid,
                            scan flops and chains of the placed design
``check-targets``           SLVT share of cells, bench latency and rate, and a
                            four-state reset simulation in Icarus
``scan-shift``              Patterns through every chain of the netlist
``clock-report``            Insertion, skew, port registers, register-file lead
``flat-sta``                Flat timing in OpenSTA against the command's slack
``signoff-run``             ``signoff run signoff/vpc.toml``, both modes
==========================  ===================================================

Each of the project's own checks has a companion target (``-bad``,
``-fault`` or ``-faults``) that runs it on a broken input and passes only
when the check fails there.

The bench latency check (scripts/check_bench_latency.py) takes the bench's
runs from a design file, the frozen one or the late change's
(``BENCH_DESIGN=eco/design.json``, which ``make signoff-eco`` sets): each
run's log is named from its plusargs, and each test of a run is held to
the limits by the prefix of its case lines. A pass that applies
backpressure or a core reset is shown and left out by name, every other
pass is judged, and a pass of neither list fails the check. The four-state
reset simulation reads the RTL of the same design file: for the late change
the patched copies in build/eco/src, with the reset bench and register-file
models from that tree, built in build/targets/reset_eco.

``flat-sta`` holds the shift mode with the scan flops' SE pins at 1 rather
than ``scan_en``: OpenSTA passes no clock edge through a clock gate whose SE
is held at 1, and would leave every gated register unclocked.

Repair round
------------

``make repair`` is the scripted repair round on the routed database
(flow/lib/repair.tcl). It reads the database before metal fill with the SPEF
of the last sign-off run, repairs slew and load, then setup (10 ps of margin)
and hold (5 ps), and legalizes only the new and resized cells while every
other cell is LOCKED. It then clears the wire and the guides of every signal
net (``round_write_unrouted`` in flow/lib/round.tcl; the grid and the other
special nets keep theirs) and writes the level as the clock tree stage would
(4_cts.odb). The flow's own global route, detailed route, fill, final
netlist, SPEF and GDS follow in the variant ``lanes2_repair``, with the
global route stage's repair left out (``SKIP_INCREMENTAL_REPAIR=1``), since
the round has just repaired; ``make repair-signoff`` judges the result
(``signoff run -D variant=lanes2_repair``). ``make repair-dry`` stops before
writing and prints what the round would change. The clock tree is not edited
by the round.

Both rounds on the routed level (repair and late change) route every signal
net of the level again, as the flow does. That costs a full route (run F7:
7 minutes of global route and 58 minutes of detailed route at 41 GB on eight
threads) however small the change. Routing only the changed nets over the
routed level was tried three ways and did not close:

- with every other net open, the detailed router took every net that had a
  guide, worked through the whole die (run R1: 47 minutes a pass at 42 GB)
  and stopped on an untouched pin with DRT-1231;
- with every other net held as fixed metal (its wire kept apart, its shapes
  copied into special wires, its cell pins disconnected), the router came
  down to 2 to 7 violations (M2 shorts and end-of-line keep-outs) by its
  ninth pass and kept them to its 54th (runs R6, R7), since held metal cannot
  make way where a changed net needs a neighbour's room;
- opening, in a second try, the held nets that the remaining violations named
  or that had metal within 1 um of them stopped the router with DRT-0218 and
  DRT-0215 (pins not covered by a guide) on about 197 nets (runs R10, E6,
  E7); putting the saved guides back (E7) did not change that, and the cause
  was not found.

A route of only the changed nets stays open, with R6's 2 violations as its
best figure. The held-net routing and its unit test left the flow with this
change; runs/ keeps their records.

``make signoff`` runs the round only where the build needs it: when the
sign-off run of the routed level has a setup, hold, slew or load item that
failed or is open (scripts/needs_repair.py reads its report), the round
follows, and the repaired variant is judged by the sign-off command and the
own checks in its place. ``make eco`` and the ``vpc_eco`` level are kept for
the late change.

``make vt-round`` is the lighter round for misses of a few picoseconds. It
reads the routed level with the sign-off run's parasitics and swaps to SLVT,
in the same footprint, every LVT or RVT cell on the failing setup paths and
the driver of each net over the slew limit, leaving clock nets alone. No cell
moves and no wire changes, so the extraction stays valid and the level goes
straight to the flow's final stages. A slew miss set by the wire rather than
the driver needs ``make repair``.

Late change round
-----------------

``make eco`` takes the late change onto the frozen routed database without a
new build. It synthesizes the patched RTL (build/eco/src, from
``make eco-sources``) with the frozen synthesis into the variant
``lanes2_eco``, and lists the cells of the four changed units in both
netlists. Yosys then proves, unit by unit, which flop data inputs, clock-gate
enables and unit outputs keep their function with the flops cut
(flow/lib/eco_cones.tcl). Each proven signal keeps its whole frozen cone, and
only the others take the patched logic, because synthesis restructures logic
that did not change and a match by structure alone would replace most of each
test. The proof decides what is kept; the sign-off command's equivalence check
judges the result. A clock gate is kept by its name, as a flop is, since the
built tree hangs a branch on its gated clock: a new flop on that clock goes on
a leaf of that branch, and an enable whose function changed is rewired to the
patched logic. The round stops where the patched netlist adds or drops a clock
gate in a changed unit. (Release 1.1's two gates in ``u_cfg_cdc``, for the
taken register set and the status copy, are the first in a changed unit; the
round without this rule found no routed net for the gated clock of the new
``sample_pos`` flops and stopped with a Tcl error.)

flow/lib/eco.tcl then removes the frozen cells that no patched cell replaces,
creates the new ones (flops as scan flops), places them in each lane's
region or within 20 um of ``u_regs`` and ``u_cfg_cdc`` with every other cell
LOCKED, hangs each new flop on the clock leaf within reach that has the
fewest sinks, stitches it into the nearest chain after a kept flop, sweeps cells left without loads (but not start cells outside the changed units, which ``[frozen]`` keeps, loads or not),
repairs the changed nets with every cell and net that it has not changed held,
legalizes, and writes the level without signal wiring (``round_write_unrouted``,
above). Since every signal net is routed again, a kept net's extracted slew
holds only roughly: on E8 the 77-load net ``u_assembly/net29619`` read
332.4 ps at FF against the Liberty limit of 320 ps, where F8 had 314.8 ps.
So the kept nets whose slew at the start level comes within the slew margin
(20%) of the limit at any loaded corner are opened to slew repair as well,
with their drivers held and their loads freed for the buffering only, so that
repair buffers them and resizes no start cell outside the changed units (the
dry round on F8 opened four such nets and buffered all four). The nets and
their loads are held again before timing repair: on G2, hold repair took the
opened net ``u_xform/_00622_`` for its own, found every load within its margin
held, and stopped with RSZ-3009. Each new cell
and net takes a name that no cell or net of the level has, because the
netlist written from the database declares both in one name space: E8's
round gave 281 nets the name of a new cell (its clock leaf buffers, and cells
of the patched synthesis whose names the frozen netlist used for nets), and
the sign-off command's netlist reader refused it. The round stops if any net
shares a name with a cell (``round_check_names``, also in the repair
round). The flow's own global route, detailed route, fill, final netlist, SPEF
and GDS follow in ``lanes2_eco`` (``do-route``, ``do-finish``, ``do-gds``),
so every signal net of the level is routed again. The global route stage's
repair is left out for this variant (``SKIP_INCREMENTAL_REPAIR=1``): the
round's own repair closes timing on the same placement, and the stage's
repair would resize start cells and move them in its legalization, which
``[frozen]`` forbids. The antenna repair of the route stages stays in; the
platform's layers carry no antenna rules, so it adds no diode.
reports/asap7/vpc/lanes2_eco/eco_counts.txt gives the edit counts under the
names of the level's goals, with ``nets_changed`` for the nets on an added,
resized or moved cell and those whose pins changed, and eco_frozen_cells.txt
gives, for each of the four changed units that ``[frozen]`` excepts whole
and for all other cells together, how many start cells the round removed,
replaced by another master, moved, or kept in place. ``make eco-dry`` stops
before writing the level, and ``make eco-layout`` starts again after the
patched synthesis.

The sign-off command's ``[frozen]`` table keeps the outline, the pins, their
order and the placement of every cell outside the four changed units.
``make eco-macros`` compares the sixteen SRAMs of both databases by origin,
orientation and placement status (scripts/check_frozen_macros.py), and
``make eco-macros-bad`` must see a copy with one SRAM mirrored fail.

Hand-off views
--------------

``make views`` writes into build/views/VARIANT the GDS, an abstract LEF with
the pins on M4 and M6 and obstructions over the rest, Liberty at SS, TT and
FF, the final netlist, SPEF for each corner and a stand-alone SDC for each
mode, then checks them. Each timing model is written in an OpenROAD session
of its own with one corner loaded, from the functional SDC without the clock
ports' driving cells, because with several corners loaded the fast model
takes the slow corner's clock-to-output, and a driving cell adds its delay to
every arc. ``make views-fault`` must see a session with two corners refused.
