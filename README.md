# Blackfish-VPC

Blackfish-VPC is the viewport transform and guard-band cull stage of a GPU
geometry engine, one per graphics cluster. It takes clip-space vertices and
triangle slot triples, transforms one vertex a cycle into snapped 16.8 screen
space, culls up to two primitives a cycle in two lanes, sends survivors to
setup in order and primitives that cross the near plane or the guard band to
the clipper. It is built in ASAP7 at 888 ps (1.125 GHz) at SS, with 16 SRAM
macros, and signed off flat.

![Run F3, placed](runs/vpc_placed.png)

The picture shows run F3's placement, cells coloured by unit: vertex queue
blue, transform green, register block and crossing light green and cyan in
the south-west, issue orange and release yellow between the two rows of
vertex-buffer copies (hatched channels), cull lanes purple, each with its
fenced small-primitive region (box, pink) and the region's free padding,
output packing red along the east pins, clip queue grey. It is drawn by
scripts/layout_image.py (`make image`).

## Status

Neither level is signed off. The design has two levels: `vpc`, the frozen
RTL (signoff/vpc.toml), and `vpc_eco`, the late change that moves the
small-primitive test to four programmable sample positions, taken as an
ECO on the frozen database (signoff/vpc_eco.toml). Each figure names its run
in runs/runs.rst and the commit it was built from.

**RTL freeze.** The outline is fixed: core 280.80 x 140.40 um, die
289.44 x 144.72 um, die_area_um2 41,887.8, which the locked limits hold as a
goal. After the freeze the RTL changed once (commit a5678e5), for the two
reasons the last sign-off runs gave: the reciprocal held a constant in a
register (the rtl check's two registers), and a core-register read took the
whole register set, so `vtx_ready` fell for about 16 cycles on every status
read. A read now fetches the core status alone; the bench run `status_poll`
reads a core register every few cycles under the workload and sees no
stalled cycle (495 with the old RTL).

Run F3 builds that RTL from a clean checkout (commit 3c243a2, `make synth`
then `make signoff`) with the fenced regions, the tree stage and single-cut
rail stacks; runs/r12_third_pass.rst. It routed clean, and its sign-off run
was cut off by the end of a round (F3S); its last seven groups ran alone in
this round (F3R, runs/r13_fourth_pass.rst). Between them every group of the
sign-off command passed on F3 except grid and ir, which fail on the 39 spare
cells' open supply pins (fixed at placement since commit f2ee67e), and two
stale pending rows, now removed. Setup and hold are met at every corner in
both modes (SS setup +5.0 ps, hold +6.1 ps), drc, lvs, routing, gatesim,
equivalence and rtl pass. No single run gave this, so F3 is not signed off.
The own checks on F3's routed level pass: port registers within 28.1 ps of
the clock mean (limit 30), scan shift through all eight chains, SLVT 11.44%;
the bench latency check passes once it knows the `status_poll` run.

Run F5 is `make signoff` from a clean clone of commit f049b4f, the current
frozen flow. It routed clean in 3 h 09 min (F3: 3 h 47 min), and its sign-off
run (F5S, from a checkout whose only difference is the empty pending list)
gave SIGNOFF FAIL with 26 groups passed, grid, ir, rtl, drc and lvs among
them, and two failed: setup at SS misses by 14.5 ps on 6 of 25,649
endpoints, and one output-packing net with 129 loads has a routed slew of
324 ps at SS and 342 ps at FF against 320. A Vt round on the routed level
(F5V, no cell moved, no wire changed) closes the setup miss at sign-off (SS
+8.2 ps, slack 36 of 36) and the slew at SS and TT, but not at FF (339 ps on
the same net), which needs `make repair` and a reroute. Every own check passes on F5.

`make repair` on F5 (runs R1 to R7, runs/r14_fifth_pass.rst) puts 13
buffers on 10 nets and swaps one cell to SLVT, for SS setup +12.4 ps in the
round's own timing (placement estimates on the 25 changed nets). With every
net open, the router rerouted the whole level for those 25 nets (47 minutes
a pass at 42 GB) and stopped on a pin that the round had not touched (R1,
DRT-1231). The rounds now hold every other net as fixed metal while they
route (commit 6aacfdb): the same 25 nets routed in 19 minutes at 18 GB (R2).
With the pins of the held nets disconnected, as the router needs, the
routing of R6 came down to 2 to 7 violations within nine passes and stayed
there through its 54th pass (a few minutes each, up to 17 for the stubborn
passes); R7, with the held wire ends copied exactly, went the same way, so
the repaired level is not yet judged.

The late change's round ran on F3's routed database (E5): 2,550 cells
added, 1,308 removed, 4 resized and 3,916 nets to route, within the level's
goals, and setup and hold repaired back to the frozen figures. Its detailed
routing was stopped to keep a full route beside it alive, so `vpc_eco` has
no layout yet; with the other nets held, its routing no longer needs a full
route's time and memory, but it has not run on a signed-off level.

### vpc (frozen RTL)

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `signoff run signoff/vpc.toml` | SIGNOFF PASS | F5V (F5 after the Vt round): SIGNOFF FAIL, 27 groups passed, slack met everywhere, failed electrical (slew at FF on one net, 339 ps against 320) and record (setup slack differs from F5S's recorded figure). F5S: 26 passed, failed slack (SS -14.5 ps) and electrical | F5V, F5S, f049b4f (run from 834673b and 0459101) |
| Setup, SS, 5% OCV (10% on SRAMs) | WNS >= 0 at sign-off | F5V: +8.2 ps (41 cells swapped to SLVT). F5S: -14.5 ps, TNS -48.6 ps on 6 endpoints. F3S: +5.0 ps. F5, flow: +7.3 ps after the tree, +14.2 ps after global route, -12.5 ps routed | F5V, F5S, f049b4f; F3S, 3c243a2 |
| Hold, SS and FF, both modes | >= 0 | F5S: +9.4 ps worst. F3S: SS +6.1 ps, TT +10.9 ps, FF +9.6 ps in both modes | F5S, f049b4f; F3S, 3c243a2 |
| Hold buffers | as few as the tree allows | F5: 6,961 (6,572 after the tree, 389 at global route); F3: 6,513; F6c: 7,125; F2: 11,707 | F5, f049b4f; F3, 3c243a2; F6c, bd273c2; F2, 980ea9b |
| Slew and capacitance | Liberty and SDC limits | F5V: met at SS and TT; 26 pins over at FF, worst 339.0 ps, all loads of `u_out_pack/net21617` (129 loads on one buffer), open for `make repair`. F5S: 13 pins over at SS (324.2 ps), 35 at FF (341.9 ps). F3S: met | F5V, F5S, f049b4f; F3S, 3c243a2 |
| Clock-pin slew | <= 60 ps at TT | F3S: met (the clocks group found nothing under the slew pending row). F2P: 72.5 ps on 18 of 12,207 pins. F3 tree stage: 49.3 ps worst at SS after 28 leaf splits (placement parasitics, an estimate) | F2P, 980ea9b; F3, 3c243a2 |
| Port registers against the clock mean | within 30 ps at SS and FF | F5 (`make clock-report`, extracted): `clk` +18.7 ps at SS, +21.3 ps at FF; `cfg_clk` -10.6 and -8.4 ps; fault caught at +70.4 ps. F3O: `clk` -28.1 / +14.4 ps. F2: -43.7 ps, over | F5, f049b4f; F3O, 3c243a2 |
| First routing pass, routing time | a rebuild of both levels with sign-off in about six hours | F5: 28,732 in the first pass, 4,180 after the second, clean after eight; routing stage 3 h 09 min, 41.0 GB peak. F3 (single-cut stacks): 28,701, 3 h 47 min, 39.8 GB. F6c (placed and globally routed only): densest 5 um bin 0.929 to 0.611, no bin over 0.8, for 8% more global-route wire and M2 use 45.4% against 38.6% | F5, f049b4f; F3, 3c243a2; F6c, bd273c2 |
| Static IR, each rail (estimate: register files at 4 mW on a typical-only model) | <= 3% | F5S, sign-off with bump sources: VDD 1.48%, VSS 2.21%. F1R: 1.48%, 2.22%. F3, placed, `make ir` at SS: 3.78%, 3.59% (the placed estimate reads high) | F5S, f049b4f; F1R, e511569 |
| DRC, LVS, routing, gate-level simulation | pass | F5S: drc 3 of 3, lvs 7 of 7, routing 6 of 6, gatesim 22 of 22. F3R, F3S: the same | F5S, f049b4f; F3R, F3S, 3c243a2 |
| Power on the workload | reported | F5S: 203.4 mW (sign-off power group, TT); F3R: 203.3 mW | F5S, f049b4f; F3R, 3c243a2 |
| Small-primitive regions | every unit cell inside, no other cell, padding free, spares placed | F4: floorplan check 27 of 27 (2,604 unit cells inside, no other cell, padding free), 34 of 34 bad copies caught. F3: 2 buffers outside and 91 cells in the edge rows (fixed in 062853f) | F4, 062853f; F3, 3c243a2 |
| rtl and equivalence | pass | F5S: rtl 7 of 7, equiv 6 of 6. F3R: rtl passed but for the stale pending row | F5S, f049b4f; F3R, 3c243a2 |
| Hand-off views | every view of the routed level builds and passes its check | V3, on F3's routed level: GDS, abstract LEF (1,047 ports on their pin layers), netlist, Liberty at SS, TT and FF each written with its own corner (`clip_valid` 442, 330 and 265 ps after the clock), SPEF, stand-alone SDC for `func` and `shift`; check 7 of 7, the two-corner model refused. The SPEF was the flow's extraction (fixed in bd273c2) | V3, e2c7f42 on F3 |
| Throughput, regular mesh | 2.0 primitives a cycle | 2.000 | bench, a5678e5 |
| Latency, last vertex in to out | <= 28 cycles | 24 | bench, a5678e5 |
| Core-register read in traffic | `vtx_ready` stays high | 0 stalled cycles in `status_poll` (495 before the change) | bench, a5678e5 |
| Cells | about 53,000 (estimate), ceiling 106,000 (synthesis) | F3: 100,960 after synthesis | F3, 3c243a2 |
| SLVT share of cells | <= 25% | F5: 11.44% of 108,304 logic cells routed (`make check-vt`); the fault run caught 26.00%. F3O: 11.44% | F5, f049b4f; F3O, 3c243a2 |
| Outline | 2:1, 46% starting utilization | core 280.80 x 140.40 um, die 289.44 x 144.72 um; F4: 45.68% at floorplan | F4, 062853f |
| Scan chains | 7 on `clk`, 1 on `cfg_clk`, none ending on a synchronizer's first stage | F5: shift simulation of the routed netlist passes (8 chains, 12,217 flops), both bad copies fail; floorplan check 28 of 28 with the chain checks, 35 of 35 bad copies caught | F5, f049b4f; F3O, 3c243a2 |
| Four-state reset | no control output unknown after reset | 6 control outputs known for 100 cycles | `make check-reset`, e667dd7 |
| Coverage | 90% of lines and branches | passed, 6 of 6 items (B2: 100% of lines and branches, three exclusions with reasons) | a5678e5; B2, e667dd7 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | a5678e5 |
| Pins and layers | signals M1-M7, pins on M4 and M6, west and east, in the committed order | F4: met, 1,047 pins; pin order check on F3's placement 1,047 of 1,047 | F4, 062853f; ddf0e83 |
| CI time | about 20 minutes | CI5: 11 passed, 0 failed, 43 min 22 s on a clean clone of 6aacfdb with 4 flow threads and 2 sign-off jobs beside run R6's router (8 threads): flow 39 min, verification steps 15 min in parallel, checks 3 min. CI4: 40 min 45 s | CI5, 6aacfdb; CI4, 0aba251 |

### vpc_eco (late change, round run up to routing)

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `signoff run signoff/vpc_eco.toml` | SIGNOFF PASS | not run: E5 was stopped in detailed routing | E5, 6290fed |
| Die, pins, pin order, SRAM placement | equal to the frozen design | not measured (no routed database); `make eco-macros` compares the sixteen SRAMs, and a copy with one mirrored fails | e3dd5ba |
| Cells added, removed, resized; nets rerouted | at most 3,150, 1,320, 105 and 5,250 (plan estimate and half again) | E5, on F3's routed database: 2,550 added, 1,308 removed, 4 resized, 3,916 nets, no kept cell moved; setup +5.0 ps and hold +5.8 ps (FF) after the round's repair, placement parasitics on the changed nets | E5, e3dd5ba on F3 |
| Bench on the patched design | every run passes | lock, design, bench: 16 of 16 items, 12 runs | `make eco-bench`, c59d5de |
| Mutants on the patched design | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | c59d5de |
| Coverage on the patched design | 90% of lines and branches | not run this round | |

Closed in this round:

- The rounds on the routed level (repair and late change) route their nets
  with every other net held as fixed metal, so that a round no longer costs
  a full route: 25 nets in 19 minutes at 18 GB (R2) against 47 minutes a
  pass at 42 GB with every net open (R1). `make round-test` checks the
  hold in CI.
- The rounds' legality check no longer trips on the gate padding of levels
  built before it (F5: 4,676 cells).
- The late change's round waits for the router's memory instead of
  stopping, and sign-off targets take `SIGNOFF_FLAGS=--record`.

Open:

- Neither level is signed off. The last sign-off runs are F5S (setup -14.5
  ps at SS, one net's slew 342 ps at FF) and F5V (after the Vt round: only
  that slew, 339 ps at FF, and the record check). `make repair` on F5 has
  its edits (13 buffers, one Vt swap, setup +12.4 ps in its own timing) but
  no routed result yet: R6 (the other nets held, cell pins disconnected)
  went from 430 violations after its first pass to 2 to 7 from the ninth
  pass on and was stopped in its 54th; R7 (held ends copied exactly) went
  the same way. R2, with the held pins left on their special nets, routed the
  same nets clean in seven passes and then crashed writing access points.
  Next: read where the last violations stand, or avoid R2's crash; then the
  recorded sign-off run of the repaired level, flat-sta on it, and `make
  eco` on it.
- `make signoff` as committed would judge F5 itself, but F5 was built by an
  earlier commit whose pending list still held two stale rows, so its own
  sign-off run was stopped and F5S run from a later checkout. F5 was also
  built before the gate padding and the region spread of commit 0aba251, so
  a clean `make signoff` today builds a different layout, and runs/signoff.csv
  holds F5S's figures.
- `vpc_eco` has no routed database, sign-off, `[frozen]` comparison or
  views, and there is no release. The round (E5, on F3) is within the
  level's goals up to routing.
- The placement changes of F6 are not detail-routed, so their effect on the
  first routing pass and the routing time (3 h 47 min on F3) is not
  measured; the spread lowers the peaks but adds 8% of wire and 17% of M2
  demand. A full detailed route still needs about 40 GB on eight threads.
- The placed IR estimate reads over 3% even with three-cut stacks (VDD
  3.78%, VSS 3.59% at SS on F3's placement, default activity), though
  sign-off measured 1.48% and 2.22% on F1.
- `make flat-sta` has not run on a routed level, since it needs a finished
  sign-off run's report.
- CI takes about 43 minutes (CI5, beside a router) against its 20-minute
  aim.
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
| `make ci` | The test command: model checks, `signoff lock`, bench and mutants by the sign-off command, and the flow through global placement with the placed-design checks, the floorplan check and its fault run, and `signoff run --early`; prints `N passed, N failed` |
| `make bench` | The ten bench runs, through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid and placement (`LANES=2` by default) |
| `make timing`, `make ir`, `make image` | Placed timing at SS, static IR with modelled bumps, the layout picture |
| `make cts`, `make route`, `make finish` | Clock trees, routing and the GDS, each after the stage before |
| `make signoff` | Both levels from a clean checkout: `signoff-frozen` (the frozen level to GDS, the flow's routed timing, the sign-off command, the repair round where needed, every own check), `signoff-eco` (the late change's round on the signed-off variant, its sign-off, the SRAM placement check and the own checks of a routed level), the views of both, and `make release` when signoff/pending is empty (most of a day; not in CI) |
| `make check-targets`, `make scan-shift`, `make clock-report`, `make flat-sta` | The own checks of `make signoff`, each with a `-bad` or `-fault` target that must fail |
| `make image-routed` | The routed layout picture from the GDS |
| `make repair`, `make repair-dry`, `make repair-signoff` | The scripted repair round on the routed database into the variant `lanes2_repair` (it reroutes the changed nets with every other net held as fixed metal), the same round stopped before routing, and the sign-off command on its result (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv); `make signoff` runs the round where its sign-off run finds setup, hold, slew or load misses |
| `make round-test` | Unit test of the rounds' held-net routing on a small wire (in CI) |
| `make vt-round`, `make vt-signoff` | Vt swaps of the same footprint on the routed level into the variant `lanes2_vt` (cells on failing setup paths and drivers of nets over the slew limit, clock nets excepted), then the flow's final stages, and the sign-off command on it |
| `make views` | The hand-off views of the routed level (the repaired one where it exists) in build/views/VARIANT: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and an SDC for each mode, then their check, which includes a timing model with two corners loaded that must be refused (`make views-fault`); `VIEWS_VARIANT=lanes2_eco` for the late change |
| `make eco-sources`, `make eco-bench` | The late change's sources: eco/ patches applied to a copy of the frozen sources in build/eco/src, and the sign-off command's lock, design and bench on them (in CI) |
| `make eco`, `make eco-dry`, `make eco-signoff` | The late change as a round on the frozen routed database into the variant `lanes2_eco` (patched synthesis, proof of the unchanged cones, edits, placement in the regions, chains, clock leaves, repair, incremental routing, fill, GDS), the same round stopped before routing with its edit counts, and `signoff run signoff/vpc_eco.toml` |
| `make eco-macros`, `make eco-macros-bad` | The sixteen SRAMs of the late change's database against the frozen one (origin, orientation, status), and a copy with one SRAM mirrored that must fail |
| `make release` | `signoff run --release --record` on both levels |
| `make sizing` | Synthesis and cell counts by unit at one, two and three lanes |
| `make cases` | Rewrites tests/cases/ from the reference model |

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog for the reset and scan
simulations, KLayout for the pictures, and Python 3 with
numpy and pytest. `.ci/run` installs pytest. Results go under build/, which
can be a link to a cache folder; each flow stage is redone when the content
of its inputs changes (scripts/restamp.py).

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
