# Blackfish-VPC

Blackfish-VPC is the viewport transform and guard-band cull stage of a GPU
geometry engine, one per graphics cluster. It takes clip-space vertices and
triangle slot triples, transforms one vertex a cycle into snapped 16.8 screen
space, culls up to two primitives a cycle in two lanes, sends survivors to
setup in order and primitives that cross the near plane or the guard band to
the clipper. It is built in ASAP7 at 888 ps (1.125 GHz) at SS, with 16 SRAM
macros, and signed off flat.

![Run F10, released (F11S, RF1)](runs/vpc_final.png)

The picture shows run F10's finished level, the frozen database of release
1.0, cells coloured by unit: vertex queue blue, transform green, register
block and crossing light green and cyan in the south-west, issue orange and
release yellow between the two rows of vertex-buffer copies (hatched
channels), cull lane 0 dark purple in the north-east and lane 1 light
purple in the south-east, each with its fenced small-primitive region (dark
and light pink) and the region's free padding, output packing red along the
east pins and beside the register block, clip queue grey; the sixteen SRAMs
are outlined. It is drawn by scripts/layout_image.py (`make image-final`).
runs/vpc_eco_final.png is the same picture of run E10, the released late
change, with its new cells in the lanes' fenced regions and beside the
register block.

## Release 1.1 (in progress)

Release 1.1 recovers power by clock gating on both levels. Of 1.0's
203.8 mW on the workload (F11S), the sixteen register files drew 96.9 mW of
clock-pin energy whether accessed or not, and the logic 40.2 mW. Each
register-file port is now clocked through its own gate on its enable, and the
register groups that hold their value on idle cycles (outcode, newest-request
and slot-number tables, ready, held and pending bits, shadow copy, status
holding, event counters) are gated on their loads: 1,200 of 12,217 flops are
left on a free clock, against 4,677 in 1.0. The plan and its estimate are in
the specification's section Clock gating and scan, the review's findings
are R30 to R33 (doc/design_review.rst), and the goals, `power_mw` at most 160
and `power_mw - macro_power_mw` at most 36, stand in signoff/vpc.toml and
signoff/vpc_eco.toml. The outline stays release 1.0's (core 280.80 x 140.40
um), which the 1.1 netlist fills to 44.67% at floorplan. The late change's
patch is renewed for the gated shadow copy, with the same function. The late
change's step keys now read only what the sign-off command and the own
checks read of its patched copy (design file, RTL, bench, model, cases and
specification), so a change to another document keeps its sign-off.

The frozen level of 1.1 (run G1, commit 1bd6303, from an empty build
folder: GDS in 2 h 29 min at 8 threads, 0 route violations) meets both power
goals by the sign-off command's power group (`make power`, run G1P), on the
workload at TT in mode `func` over the whole run. Figures that rest on the
register files' typical-only model are estimates.

| Power group (mW) | 1.0 | 1.1, G1P |
|---|---|---|
| Register files (16): clock pins, 4 mW each from the limits, leakage, signal pins | 163.5 | 107.8 (41.2 of clock pins) |
| Logic, clock network | 11.1 | 10.5 |
| Logic, sequential | 14.9 | 10.2 |
| Logic, combinational | 14.2 | 14.5 |
| Logic (goal at most 36) | 40.2 | 35.2 |
| Total (goal at most 160) | 203.8 | 142.9 |

The 1.0 column is the power group of a sign-off run of 91684bb, whose total
equals F11S's recorded 203.762 mW. G1's sign-off run (G1S) failed on port
skew: 11 port registers were up to 68.5 ps behind the clock mean at SS,
all on the tree builder's separate tree for the free registers, whose root
it delays by a chain of buffers to meet the main tree's 492 gates. The tree
step now cuts that chain before the register-file taps
(flow/lib/register_tree.tcl, runs/r21_release_1_1_tree.rst).

The frozen level was built again as run G2 (commit 5c022cd, from an empty
build folder, GDS 3 h 48 min at 8 threads, 0 route violations), and its
sign-off run G2S (`make signoff-frozen`) ended **SIGNOFF FAIL vpc** with 27
groups passed. Port skew is 19.7 ps (G1S 68.5), the crossings pass with the
core's in-reset level listed as a synchronizer, and the power goals hold
(143.1 mW, logic 35.3 mW, estimates). One hold endpoint misses by 5.1 ps at
FF, the setup credit input into `u_out_pack/credit_port[0]`. The scripted
repair round mends it by its own timing (run G2R: 5 hold and 6 slew
buffers, +7.8 ps), but its route was stopped, as it could not end within the session, so release
1.1 is not signed off. runs/vpc_g2_final.png is G2's finished level, drawn
as the picture above.

The late change was taken onto G2 as run E13 (commit edbcb69) to judge its
configuration on a level of 1.1. The round needed four fixes for a level
with clock gates in a changed unit, and it now fails on any start cell
outside the changed units that it changes (runs/r22_late_change_on_g2.rst).
Its detailed route was clean after nine passes. The sign-off run E13S
(`make signoff-eco`) ended **SIGNOFF FAIL vpc_eco** with 26 groups passed.
The crossings pass 8 of 8 with the core's in-reset level as a
synchronizer, and the power goals hold (143.5 mW, logic 35.7 mW,
estimates). Three groups failed. Slack missed setup at SS by 6.7 ps on two
endpoints from `u_vtx_queue` into `u_xform/u_recip`, and hold at FF by 2.7
ps on G2's endpoint `u_out_pack/credit_port[0]`. Electrical found 24 pins
over the slew limit at FF, up to 325.9 ps against 320 ps, on the kept net
`u_assembly/net29877` (88 loads). Frozen
found `u_cfg_cdc/*` excepted but unchanged, because the round now keeps
every start cell of the crossing. The exception is dropped, and a run of the
frozen group alone on E13 (E13F) passes. The Vt round that followed E13S
stopped on a name lookup and has been mended, but it has not run again, and
the views and release runs have not run. runs/vpc_e13_final.png is E13's
finished level (`make image-final IMAGE_VARIANT=lanes2_eco`).

| Target (frozen level) | Required | G1S (ceb3cfd) | G2S (5c022cd) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | FAIL, 26 groups passed | FAIL, 27 groups passed (slack failed) |
| Setup, SS / TT / FF | >= 0 | +12.6 / +198.8 / +252.3 ps | +11.5 / +212.3 / +263.6 ps |
| Hold, SS / TT / FF | >= 0 | +6.5 / +1.1 / -3.5 ps | +7.1 / +3.6 / -5.1 ps (1 endpoint) |
| Port registers against the clock mean | 30 ps (command: 44.4) | 68.5 ps | 19.7 ps |
| Clock-pin slew at TT | <= 60 ps | 54.9 ps | 50.9 ps |
| Power, logic (estimate) | <= 160, <= 36 mW | 142.9, 35.1 mW | 143.1, 35.3 mW |
| Static IR (estimate) | <= 3% | 1.51% | 1.51% |
| Routing, DRC, LVS, equivalence, gate-level simulation, crossings, mutants | pass | pass | pass |

| Target (late change) | Required | E11S (1.0, 53f767f) | E13S (edbcb69, on G2) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 groups | FAIL, 26 groups passed (slack, electrical, frozen failed) |
| Setup at SS, hold at FF | >= 0 | +13.6, +4.0 ps | -6.7 ps (2 endpoints), -2.7 ps (1 endpoint) |
| Slew and load | Liberty and SDC limits | 0 pins over | 24 pins over at FF, worst 325.9 ps (limit 320) |
| Crossings | pass | pass | 8 of 8, in-reset level as a synchronizer |
| Power, logic (estimate) | <= 160, <= 36 mW | 204.2 mW | 143.5, 35.7 mW |
| Round: cells added, removed, resized | <= 3,150, 1,320, 105 | 2,525, 1,307, 7 | 2,598, 1,306, 3 |
| Start cells outside the changed units | unchanged | unchanged | unchanged (frozen fails only on the unneeded `u_cfg_cdc/*`; E13F passes without it) |
| Detailed route | clean | 0 after 8 passes, 1 h 31 min at 12 threads | 0 after 9 passes, 1 h 41 min at 12 threads, 45.5 GB |

`.ci/run` on a clean clone of 29779c5 with an empty HOME (run CI13) gave 13
passed, 0 failed in 24 min 55 s. The commit after it adds only the picture
of E13 and records.

Release 1.0 stays buildable from its commit: `git checkout 91684bb` and
`make signoff NUM_CORES=8` in a clean checkout rebuild both of its levels,
their sign-off runs, views and release runs.

## Release 1.0

Both levels are signed off under the release bars: `signoff run --release`
gave **SIGNOFF PASS vpc** (run RF1) on `vpc`, the frozen RTL
(signoff/vpc.toml), and **SIGNOFF PASS vpc_eco** (run RE1) on `vpc_eco`,
the late change that moves the small-primitive test to four programmable
sample positions, taken as an ECO on the frozen routed level
(signoff/vpc_eco.toml). Both layouts come from one `make signoff
NUM_CORES=8` in one build folder, begun empty by run F9 at commit 342238d:
each long step is kept by the content of what it reads
(scripts/restamp.py, scripts/step_key.py), so the run went on over three
sessions, through the commits below, each later session keeping by its key
every step that an earlier one had passed on the same inputs. The last
`make signoff`, at f0a1e77 (run RK1), kept every step of the frozen level, both levels' views and both release
runs by their keys, ran the late change's sign-off run again (E12S, every
figure as E11S), its own checks (OE11) and views (V8), and ended with
`make signoff: both levels and their views, every step passed` (79 min);
its pictures equal runs/vpc_final.png and runs/vpc_eco_final.png byte for
byte. The commits after f0a1e77 change
only the README, runs/ and doc/ other than the specification; doc/ is read
by the late change's keys (see Open). The records are runs/r18_release.rst
and runs/r19_release_end.rst.

| Run | What | Commit |
|---|---|---|
| F9, F10 | the frozen level: synthesis to the clock tree (F9), global route to GDS (F10) | 342238d (F9); cc26dac |
| E10 | the late change's synthesis, round, route and final stages on F10 | 6423e43 |
| F11S, E11S | the sign-off command on F10 and on E10, with `--record` | 53f767f |
| V7, V6 | the hand-off views of F10 and of E10 | 53f767f |
| V8 | the views of E10 again, after E12S | f0a1e77 |
| O11, OE11 | the own checks of each level, each with its bad inputs | f0a1e77 |
| RF1, RE1 | `make release`: `signoff run --release` on each level, against the figures that F11S and E11S recorded | f0a1e77 |
| E12S, RK1 | the late change's sign-off run again, and the last `make signoff` | f0a1e77 |
| B2, EC1, bench | the testbench, coverage and mutants of each level (in CI) | e667dd7, 967db83, a5678e5, c59d5de |

### Targets against measured results

| Target | Required | `vpc` | `vpc_eco` |
|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | RF1: SIGNOFF PASS vpc, 29 groups passed (frozen, antenna, rebuilt, levels, faults not applicable); its record group found every figure as F11S recorded it | RE1: SIGNOFF PASS vpc_eco, 30 groups passed (antenna, rebuilt, levels, faults not applicable); its record group found every figure as E11S recorded it |
| Setup, SS, 5% OCV (10% on SRAMs) | WNS >= 0 at SS, TT, FF, both modes | F11S: +10.3 ps at SS, +205.7 at TT, +273.2 at FF; shift +619.7 at SS | E11S: +13.6 ps at SS, +208.3 at TT, +277.3 at FF; shift +576.8 at SS |
| Hold | >= 0 at SS, TT, FF, both modes | F11S: +9.8 ps at SS, +7.9 at TT, +4.6 at FF (both modes) | E11S: +8.4 ps at SS, +8.2 at TT, +4.0 at FF (both modes) |
| Slew and load | Liberty and SDC limits | F11S: 0 pins over; worst slew 314.8 ps at FF (limit 320), worst load 14.8 fF (23.04) | E11S: 0 pins over; worst slew 286.6 ps at FF, worst load 15.1 fF |
| Clock-pin slew | <= 60 ps at TT | F11S: 46.1 ps, worst of 12,217 pins | E11S: 45.2 ps, worst of 12,362 pins |
| Port registers against the clock mean | within 30 ps at SS and FF | O11 (`make clock-report`, extracted): `clk` +24.2 ps at SS, +19.1 ps at FF (945 port registers); `cfg_clk` -18.2 and -13.8 ps; the delayed copy caught (+86.1 ps) | OE11: `clk` +28.3 ps at SS, +18.8 ps at FF; `cfg_clk` -19.3 and -13.4 ps; the delayed copy caught (+86.3 ps) |
| Static IR, each rail (estimate: register files on a typical-only model) | <= 3% | F11S: VDD 1.48%, VSS 2.22% (15.5 mV), bump sources | E11S: VDD 1.48%, VSS 2.22% (15.6 mV) |
| Power on the workload (estimate, as above) | reported | F11S: 203.8 mW at TT | E11S: 204.2 mW at TT |
| Routing, DRC, LVS, equivalence, gate-level simulation | pass | F11S: routing 6 of 6 (0 violations, 0 opens of 109,673 nets), drc 3 of 3, lvs 7 of 7, equiv 6 of 6 (12,217 registers, 790 outputs), gatesim 22 of 22, rtl 7 of 7 | E11S: routing 6 of 6 (0 opens of 110,891 nets), drc 3 of 3, lvs 7 of 7, equiv 6 of 6 (12,362 registers), gatesim 24 of 24, rtl 7 of 7 |
| Detailed route | clean | F10: 0 violations after 7 passes (24,832 after the first), 706,062 um, 2 h 13 min at 8 threads, 40.2 GB peak | E10: 0 after 8 passes (27,154 after the first), 729,689 um, 1 h 31 min at 12 threads, 42.3 GB peak |
| Flat timing against sign-off | agrees | O11 (`make flat-sta`): func and shift at SS, TT and FF within 5 ps of F11S; the parasitics without nets caught | OE11: func and shift at SS, TT and FF within 5 ps of E12S; the parasitics without nets caught |
| SLVT share of logic cells | <= 25% | O11 (`make check-vt`): 11.36% of 108,718; the 26.00% copy caught | OE11: 11.43% of 109,936; the 26.00% copy caught |
| Latency, last vertex in to out; rate | <= 28 cycles; 2.0 primitives a cycle | O11 (bench latency check): at most 24 cycles in 11 tests of 11 runs, rate 2.000; the raised and removed copies caught | OE11: at most 24 cycles in 18 tests of 12 runs, rate 2.000; both bad copies caught |
| Four-state reset | no control output unknown after reset | O11: PASS, 6 control outputs known for 100 cycles, both ready outputs high; both bad copies caught | OE11, on the patched RTL: PASS, 6 control outputs known, both ready outputs high; both bad copies caught |
| Scan chains | 7 on `clk`, 1 on `cfg_clk`, none ending on a synchronizer's first stage | O11 (`make scan-shift`, routed netlist): 8 chains, 12,217 flops, 0 of 3,263 bits wrong; the cut and swapped copies fail (139 and 389 bits) | OE11: 8 chains, 12,362 flops, 0 of 3,422 bits wrong; the cut and swapped copies fail (157 and 430 bits) |
| Outline, pins, pin order | 2:1 at 46% starting utilization; signals M1-M7, pins on M4 and M6, west and east, in the committed order | core 280.80 x 140.40 um, die 289.44 x 144.72 um; O11 (`make check-floorplan`): every item passed (45.68% at floorplan, core and die 2.000, 1,047 of 1,047 pins west 305 and east 742 on M4 524 and M6 523 in the committed order, nothing above M7), 35 of 35 bad copies caught | E11S `[frozen]`: pins, pin order and outline 0 changes |
| SRAM placement, start cells outside the changed units | as the frozen level | n/a | E11S `[frozen]` placement: 0 changes outside the excepted instances (E10's round: 108,485 start cells kept, none removed, replaced or moved); OE11 (`make eco-macros`): 16 SRAMs with the frozen origin, orientation and status; the mirrored copy caught |
| ECO cells added, removed, resized | at most 3,150, 1,320 and 105 | n/a | E11S goals: 2,525 added, 1,307 removed, 7 resized (goals 7 of 7); 145 flops added, 3,902 nets changed in the round |
| Small-primitive regions | every unit cell inside, no other cell, padding free | O11 (`make check-floorplan`): 2 exclusive regions, 2,605 unit cells inside, no other cell, padding and spare cells as planned | the late change's new cells placed inside them (E10's round) |
| Hand-off views | every view builds and passes its check | V7: GDS, abstract LEF (1,047 ports on their pin layers), netlist, Liberty at SS, TT and FF each in a session of its own, SPEF from F11S's extraction, SDC for `func` and `shift`; check 0 problems, the two-corner model refused | V8 (and V6 before it, on E11S): the same views from E12S's extraction; check 0 problems, the two-corner model refused |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% of 30 and 70% of 20 in control | 10 runs pass (bench); B2: 100% of lines and branches, 6 of 6 items; 29 of 30 and 19 of 20 (a5678e5) | 12 runs pass (c59d5de); EC1: 100% of 970 lines and 274 branches; 29 of 30 and 19 of 20 (c59d5de) |
| Core-register read in traffic | `vtx_ready` stays high | 0 stalled cycles in `status_poll` (495 before the change; a5678e5) | as the frozen RTL (the same read path) |
| Cells | about 53,000 (estimate), ceiling 106,000 after synthesis | 100,960 after synthesis (F3), 108,718 logic cells routed | 109,936 logic cells routed |
| Rebuild time | both levels with sign-off in about six hours | not met on this machine: about 9 h at 8 threads (F9, F10, E10 and the steps above); the flow runs at about half the speed of the machine of F7, which built the frozen level with sign-off in 2 h 22 min | |
| CI time | about 20 minutes | not met on this machine: 37 min 54 s (CI9, 0468015, idle machine), of which the flow to global placement took 35 min; 21 min 55 s on the machine before (CI7, 30a4217) | |

Every figure marked an estimate depends on the sixteen register files,
whose only timing and power view is typical: the flow and sign-off use it at
SS and FF with a 10% derate, and each draws the 4 mW that the limits set.
runs/runs.rst names every run and its commit, and runs/signoff.csv holds the
figures that the release runs recorded.

**RTL freeze.** The outline is fixed: core 280.80 x 140.40 um, die
289.44 x 144.72 um, die_area_um2 41,887.8, which the locked limits hold as a
goal. After the freeze the RTL changed once (commit a5678e5): the reciprocal
held a constant in a register, and a core-register read took the whole
register set, so `vtx_ready` fell for about 16 cycles on every status read.
A read now fetches the core status alone; the bench run `status_poll` sees
no stalled cycle (495 with the old RTL).

**Late change: every signal net routed again.** Routing only the nets that
the late change touches, over the routed level, did not close in three
ways: with every other net open (R1: 47 min a pass at 42 GB, stopped with
DRT-1231), with every other net held as fixed metal (R6, R7: 2 to 7
violations kept from the ninth pass to the 54th, since held metal cannot
make way), and with the held nets near the last violations opened in a
second try (R10, E6, E7: stopped with DRT-0218 on about 197 nets, cause not
found). So the round ends after its edits, chains, clock leaves, repair and
legalization, clears the wiring of every signal net, and the flow's own
global route, detailed route, fill and final stages route the whole level
again, with the global route stage's repair left out so that no start cell
outside the changed units is resized or moved. It costs a full route (E10:
8 min 37 s of global and 1 h 31 min of detailed route at 12 threads, 43.3
GB peak), and the goal on nets rerouted is left out of signoff/vpc_eco.toml
since it would bound nothing. Since every kept net is routed again, the
round also opens to slew repair the kept nets that come within the slew
margin of the limit.

### Open

- Release 1.1: the repair round on G2 (G2R) to route and judge, then the
  late change on it, both levels' views and own checks, and `make release`.
  runs/signoff.csv keeps release 1.0's record until a 1.1 run passes.
- The late change on a 1.1 level (E13S) misses three things outside the
  changed units, where neither the round nor `make eco-vt` may change a
  start cell. The kept net `u_assembly/net29877` (88 loads, driven by the
  start buffer `place29879`) reaches 325.9 ps at FF after the reroute, and
  the round's slew repair did not buffer it. Setup at SS misses by
  6.7 ps from `u_vtx_queue` into `u_xform/u_recip`, and G2's own hold miss
  at `u_out_pack/credit_port[0]` stays (-2.7 ps). The round's own repair
  also leaves scan-input hold in `u_cfg_cdc` at -10.6 ps by its estimate,
  which the routed level did not show.
- The bench's latency figure (at most 24 cycles) is one under the 25 cycles
  that the specification gives for a primitive held by its last vertex on
  an idle block, because no timed bench pass has such a primitive. The bench
  offers an index transfer only after every vertex that it names has been
  taken, so each primitive is timed from its index transfer, one cycle after
  its last vertex. This was traced by reading the RTL and the bench, not by
  a new run. The vertex path has the 25 register stages of the
  specification's table and the index path 13, and the bench counts input
  and output cycles at the same clock edge. G2S's bench logs agree: the
  arithmetic, configuration and workload cases time every primitive at
  24 cycles (mean 24.00), and `clip_strip`, whose indices come late, at 13.
  Only `reset_post` sends an index early, and its latency is not timed. A
  timed pass with indices ahead of their vertices would measure the 25
  cycles, and none exists yet.
- Release 1.1 keeps release 1.0's outline, which its netlist fills to 44.67%
  at floorplan, below the 46% that sized the outline at RTL freeze.
- The three register-file wrappers repeat the same two port gates; they stay
  one wrapper a macro, as the RTL's wrapper rule has it.
- Routing only a round's changed nets over the routed level (best: R6, 2
  violations left; DRT-0218 in the held-net tries, cause not found).
- `[frozen]` excepts `u_regs/*` whole, where E13's round removed 522 start
  cells, replaced 3 and kept 1,011. `u_cfg_cdc/*` was dropped after E13S,
  whose frozen group found it matching no change.
- The rebuild and CI times above are not met on this machine.
- `make eco-vt` has run once, after E13S. Its slew pass found no free
  driver (every one is a start cell outside the changed units), it swapped
  two new buffers on setup paths, and then it stopped on a name lookup: the
  database has brackets escaped and the timer does not, so `findInst` gave
  NULL. It now takes database objects from the timer's (`sta::sta_to_db_inst`,
  `sta::sta_to_db_net`) and has not run again. `make signoff-eco` no longer
  runs the sign-off again after swaps that failed. It had done so after E13S,
  which emptied E13S's folder, so E13S's figures here come from its console
  output and the rows it recorded.
- The placed IR estimate reads over 3% even with three-cut stacks (VDD
  3.78%, VSS 3.59% at SS on F3's placement, default activity), though
  sign-off measures 1.48% and 2.22% on the routed level.
- Two mutants of the frozen design survive, as before: a carry-save bit of
  the snap that no legal operand was seen to reach, and the vertex-queue read
  address, since the queue is always bypassed (runs/r05_mutants.rst).
- The scan shift simulation has no cell delays, so it proves the chains'
  connection and clocking in shift mode, not their timing, which is left to
  static timing in the `shift` mode.
- The scan stitcher gives the net it adds for a flop with an open output
  the same name for every such flop in a chain, so a second one in a chain
  would stop the stitch. No flop has an open output today.
- The cell count is about twice the estimate (the transform alone is about
  33,000 cells; runs/r01_trial_synthesis.rst).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, `signoff lock`, bench, mutants and coverage by the sign-off command, the bench latency check on both benches with its bad copies, the bench and coverage on the patched sources, and the flow through global placement with the placed-design checks, the floorplan check and its fault run, and `signoff run --early`; prints `N passed, N failed` |
| `make bench` | The ten bench runs, through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid and placement (`LANES=2` by default) |
| `make timing`, `make ir`, `make image` | Placed timing at SS, static IR with modelled bumps, the layout picture |
| `make cts`, `make route`, `make finish` | Clock trees, routing and the GDS, each after the stage before |
| `make signoff` | Both levels from a clean checkout: `signoff-frozen` (the frozen level to GDS, the flow's routed timing, the sign-off command, the repair round where needed, every own check), `signoff-eco` (the late change's round on the signed-off variant, its sign-off, the SRAM placement check and the own checks of a routed level), the views of both, and `make release` when signoff/pending is empty (most of a day; not in CI) |
| `make check-targets`, `make scan-shift`, `make clock-report`, `make flat-sta` | The own checks of `make signoff`, each with a `-bad` or `-fault` target that must fail |
| `make image-routed` | The routed layout picture from the GDS |
| `make image-final` | The finished level's cells coloured by unit, the two cull lanes in two shades, SRAMs outlined (`IMAGE_VARIANT=lanes2_eco` for the late change; in `make signoff`) |
| `make repair`, `make repair-dry`, `make repair-signoff` | The scripted repair round on the routed database into the variant `lanes2_repair` (its edits, then the flow's own route of every signal net, fill and GDS), the same round stopped before writing, and the sign-off command on its result (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv); `make signoff` runs the round where its sign-off run finds setup, hold, slew or load misses |
| `make vt-round`, `make vt-signoff` | Vt swaps of the same footprint on the routed level into the variant `lanes2_vt` (cells on failing setup paths and drivers of nets over the slew limit, clock nets excepted), then the flow's final stages, and the sign-off command on it |
| `make views` | The hand-off views of the routed level (the repaired one where it exists) in build/views/VARIANT: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and an SDC for each mode, then their check, which includes a timing model with two corners loaded that must be refused (`make views-fault`); `VIEWS_VARIANT=lanes2_eco` for the late change |
| `make eco-sources`, `make eco-bench`, `make eco-coverage` | The late change's sources: eco/ patches applied to a copy of the frozen sources in build/eco/src, and the sign-off command's lock, design and bench, and its coverage, on them (in CI) |
| `make eco`, `make eco-dry`, `make eco-signoff` | The late change as a round on the frozen routed database into the variant `lanes2_eco` (patched synthesis, proof of the unchanged cones, edits, placement in the regions, chains, clock leaves, repair; then the flow's own route of every signal net, fill and GDS), the same round stopped before writing the level, with its edit counts, and `signoff run signoff/vpc_eco.toml` |
| `make eco-macros`, `make eco-macros-bad` | The sixteen SRAMs of the late change's database against the frozen one (origin, orientation, status), and a copy with one SRAM mirrored that must fail |
| `make release` | `signoff run --release` on both levels, which compares their figures with runs/signoff.csv as the sign-off runs recorded it |
| `make sizing` | Synthesis and cell counts by unit at one, two and three lanes |
| `make cases` | Rewrites tests/cases/ from the reference model |

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog for the reset and scan
simulations, KLayout for the pictures, and Python 3 with
numpy and pytest. `.ci/run` installs pytest. Results go under build/, which
can be a link to a cache folder; each flow stage is redone when the content
of its inputs changes (scripts/restamp.py), and so is each long step of
`make signoff` (scripts/step_key.py), so that a stopped run goes on from the
first step whose inputs changed.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Testbench and the register-file behavioural models |
| model/ | Reference model, vector generator and the model's checks |
| tests/cases/ | Vectors written by model/gen_cases.py |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library (flow/lib) and the block's flow files (flow/vpc) |
| scripts/ | Own measurements and checks, CI steps |
| signoff/ | Sign-off configuration and locked limits |
| doc/ | Specification, interface, integration, implementation, design review |
| runs/ | Runs table, run records, layout pictures, and signoff.csv, the recorded sign-off figures, written by `signoff run --record` |
