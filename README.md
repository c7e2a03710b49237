# Blackfish-VPC

Blackfish-VPC is the viewport transform and guard-band cull stage of a GPU
geometry engine, one per graphics cluster. It takes clip-space vertices and
triangle slot triples, transforms one vertex a cycle into snapped 16.8 screen
space, culls up to two primitives a cycle in two lanes, sends survivors to
setup in order and primitives that cross the near plane or the guard band to
the clipper. It is built in ASAP7 at 888 ps (1.125 GHz) at SS, with 16 SRAM
macros, and signed off flat.

![Run F8, signed off (F8S)](runs/vpc_final.png)

The picture shows run F8's finished level, which its sign-off run F8S
passed, cells coloured by unit: vertex queue blue, transform green, register
block and crossing light green and cyan in the south-west, issue orange and
release yellow between the two rows of vertex-buffer copies (hatched
channels), cull lane 0 dark purple in the north-east and lane 1 light
purple in the south-east, each with its fenced small-primitive region (dark
and light pink) and the region's free padding, output packing red along the
east pins and beside the register block, clip queue grey; the sixteen SRAMs
are outlined. It is drawn by scripts/layout_image.py (`make image-final`).
runs/vpc_eco_final.png is the same picture of run E9, the signed-off late
change, with its new cells in the lanes' fenced regions and beside the
register block.

## Status

`vpc`, the frozen RTL (signoff/vpc.toml), is signed off: run F7R gave
SIGNOFF PASS on run F7, which `make signoff` built from a clean clone of
commit 30a4217 with build/ empty (runs/r15_sixth_pass.rst). Run F8, `make signoff-frozen` from a clean
clone of commit 078c6be with build/ empty on the replaced machine, routed
exactly as F7 (the same violations pass by pass), and its own sign-off run
F8S, with `--record`, gave SIGNOFF PASS (28 groups) and wrote the same
runs/signoff.csv, byte for byte, as F7R (runs/r16_full_route_eco.rst).
`vpc_eco`, the late change that moves the small-primitive test to four
programmable sample positions, taken as an ECO on the frozen database
(signoff/vpc_eco.toml), is signed off: run E9S gave SIGNOFF PASS vpc_eco
(29 groups) on run E9, the round of commit 926cfdc on F8's routed level
followed by the flow's own route of every signal net (runs/r17_eco_signoff.rst).
There is no release 1.0 yet. The release run F10 goes on over more than one
session, since every long step of `make signoff` is now kept by content
(scripts/step_key.py): in the build folder that the release run F9 began
empty, it routed the frozen level to GDS exactly as F8 (the same router
violations pass by pass, the same wire and vias), and its sign-off run F10S
gave SIGNOFF PASS vpc (28 groups) and wrote runs/signoff.csv unchanged;
the frozen level's own checks all passed and caught their bad inputs, and
its views (V5) passed their check. The late change's round, route and final
stages on F10 (E10) repeated E9's edit counts and router passes, and E10S
gave SIGNOFF PASS vpc_eco (29 groups) with every figure of E9S
(runs/r18_release.rst). The late change's own checks and views and
`make release` are still to run (see Open).
Each figure names its run in runs/runs.rst and the commit it was built
from.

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
found). So the round (and the repair round) now ends after its edits,
chains, clock leaves, repair and legalization, clears the wiring of every
signal net, and the flow's own global route, detailed route, fill and final
stages route the whole level again, with the global route stage's repair
left out so that no start cell outside the changed units is resized or
moved. It costs a full route: 8 min of global and 1 h 33 min of detailed
route at 12 threads for E9 (44.1 GB peak), and the goal on nets rerouted is
left out of signoff/vpc_eco.toml since it would bound nothing. Since every
kept net is routed again, the round also opens to slew repair the kept nets
that come within the slew margin of the limit (E8, without it, read 332.4
ps at FF on one 77-load net against 320). A route of only the changed nets
stays open, with R6's 2 violations as its best figure.

### vpc (frozen RTL)

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `signoff run signoff/vpc.toml` | SIGNOFF PASS | F10S (release run, `make signoff-run` keyed, with `--record`): SIGNOFF PASS, 28 groups, every figure and runs/signoff.csv as F8S. F8S, inside `make signoff-frozen` from a clean clone, with `--record`: SIGNOFF PASS, 28 groups passed, the recorded figures equal to F7R's; its setup and hold slack at every corner, clock-pin slew (46.1 ps), IR drop (2.22%), power (203.8 mW) and wire length (706,063 um) equal F7R's (its slew and load items were not compared). F7R: SIGNOFF PASS, 28 groups passed (frozen, antenna, rebuilt, levels, faults not applicable; record written). F7S, inside `make signoff`: 28 passed, failed record only (compared with F5's figures). F5S: failed slack and electrical | F10S, 6423e43; F8S, 078c6be; F7R, F7S, 30a4217 |
| Setup, SS, 5% OCV (10% on SRAMs) | WNS >= 0 at sign-off | F7R: +10.3 ps at SS, +205.7 ps at TT, +273.2 ps at FF; shift +619.7 ps at SS. F5S: -14.5 ps | F7R, 30a4217; F5S, f049b4f |
| Hold, SS and FF, both modes | >= 0 | F7R: SS +9.8 ps, TT +7.9 ps, FF +4.6 ps (func and shift) | F7R, 30a4217 |
| Hold buffers | as few as the tree allows | F7: 7,125 (6,809 after the tree, 316 at global route); F5: 6,961; F2: 11,707 | F7, 30a4217; F5, f049b4f; F2, 980ea9b |
| Slew and capacitance | Liberty and SDC limits | F7R: met at SS, TT and FF; worst slew 314.8 ps at FF against 320, worst load 14.8 fF against 23.04. F5S: 35 pins over at FF (341.9 ps) | F7R, 30a4217; F5S, f049b4f |
| Clock-pin slew | <= 60 ps at TT | F7R: 46.1 ps worst of 12,217 pins. F2P: 72.5 ps on 18 pins | F7R, 30a4217; F2P, 980ea9b |
| Port registers against the clock mean | within 30 ps at SS and FF | F7 (`make clock-report`, extracted): `clk` +24.2 ps at SS, +19.1 ps at FF; `cfg_clk` -18.2 and -13.8 ps; the delayed copy caught. F7R clocks group: 32.8 ps at SS against its own 44.4 ps. F2: -43.7 ps | F7, F7R, 30a4217; F2, 980ea9b |
| First routing pass, routing time | a rebuild of both levels with sign-off in about six hours | F7: 24,832 after the first pass, clean after the seventh; detailed route 58 min, 41.0 GB peak; frozen level to GDS, sign-off and own checks inside 2 h 22 min on 8 threads (replaced machine). F5: 28,732, 3 h 09 min. F2: 27,569, 3 h 14 min | F7, 30a4217; F5, f049b4f; F2, 980ea9b |
| Static IR, each rail (estimate: register files at 4 mW on a typical-only model) | <= 3% | F7R, sign-off with bump sources: VDD 1.48%, VSS 2.22% | F7R, 30a4217 |
| DRC, LVS, routing, gate-level simulation | pass | F7R: drc 3 of 3, lvs 7 of 7, routing 6 of 6, gatesim 22 of 22 | F7R, 30a4217 |
| Power on the workload | reported | F7R: 203.8 mW (sign-off power group, TT; SRAM power an estimate) | F7R, 30a4217 |
| Small-primitive regions | every unit cell inside, no other cell, padding free, spares placed | F4: floorplan check 27 of 27 (2,604 unit cells inside, no other cell, padding free), 34 of 34 bad copies caught. F3: 2 buffers outside and 91 cells in the edge rows (fixed in 062853f) | F4, 062853f; F3, 3c243a2 |
| rtl and equivalence | pass | F7R: rtl 7 of 7, equiv 6 of 6 | F7R, 30a4217 |
| Hand-off views | every view of the routed level builds and passes its check | V3, on F3's routed level: GDS, abstract LEF (1,047 ports on their pin layers), netlist, Liberty at SS, TT and FF each written with its own corner (`clip_valid` 442, 330 and 265 ps after the clock), SPEF, stand-alone SDC for `func` and `shift`; check 7 of 7, the two-corner model refused. The SPEF was the flow's extraction (fixed in bd273c2) | V3, e2c7f42 on F3 |
| Throughput, regular mesh | 2.0 primitives a cycle | 2.000 | bench, a5678e5 |
| Latency, last vertex in to out | <= 28 cycles | 24 | bench, a5678e5 |
| Core-register read in traffic | `vtx_ready` stays high | 0 stalled cycles in `status_poll` (495 before the change) | bench, a5678e5 |
| Cells | about 53,000 (estimate), ceiling 106,000 (synthesis) | F3: 100,960 after synthesis | F3, 3c243a2 |
| SLVT share of cells | <= 25% | F7: 11.36% of 108,718 logic cells routed (`make check-vt`); the fault run caught 26.00% | F7, 30a4217 |
| Outline | 2:1, 46% starting utilization | core 280.80 x 140.40 um, die 289.44 x 144.72 um; F4: 45.68% at floorplan | F4, 062853f |
| Scan chains | 7 on `clk`, 1 on `cfg_clk`, none ending on a synchronizer's first stage | F7: shift simulation of the routed netlist passes (8 chains, 12,217 flops, 0 of 3,263 bits wrong), cut and swap copies fail; floorplan check with the chain checks passes, every bad copy caught | F7, 30a4217 |
| Four-state reset | no control output unknown after reset | 6 control outputs known for 100 cycles | `make check-reset`, e667dd7 |
| Coverage | 90% of lines and branches | passed, 6 of 6 items (B2: 100% of lines and branches, three exclusions with reasons) | a5678e5; B2, e667dd7 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | a5678e5 |
| Pins and layers | signals M1-M7, pins on M4 and M6, west and east, in the committed order | F4: met, 1,047 pins; pin order check on F3's placement 1,047 of 1,047 | F4, 062853f; ddf0e83 |
| CI time | about 20 minutes | CI9: 13 passed, 0 failed, 37 min 54 s on a clean clone of 0468015 with an empty HOME, on an idle machine (the flow to global placement took 35 min of it; this machine runs the flow at about half F7's speed), so the target is not met here. CI8: 11 passed, 43 min 32 s beside F8. CI7: 11 passed, 21 min 55 s on the machine before | CI9, 0468015; CI8, 76e6969; CI7, 30a4217 |

### vpc_eco (late change, run E9 on F8's routed level)

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `signoff run signoff/vpc_eco.toml` | SIGNOFF PASS | E9S, with `--record`: SIGNOFF PASS vpc_eco, 29 groups passed (antenna, rebuilt, levels, faults not applicable; record written). E8S, on E8: SIGNOFF FAIL, 18 passed: the netlist reader refused 281 names shared by a net and a cell, and 16 pins at FF were over the slew limit (both mended in 926cfdc) | E9S, 926cfdc on F8; E8S, 1dc611a on F8 |
| Setup and hold | WNS >= 0, hold >= 0, at SS, TT, FF, both modes | E9S: setup +13.6 ps at SS, +208.3 at TT, +277.3 at FF; hold +8.4, +8.2, +4.0 ps (F8S: setup +10.3 at SS, hold +4.6 at FF) | E9S, 926cfdc on F8 |
| Slew, load, clock-pin slew, port-register skew | as the frozen design | E9S: worst slew 286.6 ps at FF (limit 320), load 15.1 fF (23.04), clock-pin slew 45.2 ps at TT (60), `clk` port registers within 34.6 ps of the mean at SS (44.4) | E9S, 926cfdc on F8 |
| IR drop, power (estimates: register files on a typical-only model) | <= 3%; reported | E9S: VDD 1.48%, VSS 2.22%; 204.2 mW at TT on the workload (F8S: 203.8) | E9S, 926cfdc on F8 |
| Routing, DRC, LVS, equivalence, gate-level simulation | pass | E9S: routing 6 of 6, drc 3 of 3, lvs 7 of 7, equiv 6 of 6 (12,362 registers, 790 outputs), gatesim 24 of 24. E9's detailed route at 12 threads: 27,154, 3,945, 2,553, 118, 2, 1, 1 and 0 violations, 1 h 33 min, peak 44.1 GB; global route no overflow, 911,090 um (F8: 883,099) | E9, E9S, 926cfdc on F8 |
| Die, pins, pin order, SRAM placement | equal to the frozen design | E9S `[frozen]`: pins, pin order, outline, placement 0 changes; `make eco-macros`: 16 SRAMs with the frozen origin, orientation and status, the mirrored copy caught | E9S, E9, 926cfdc on F8 |
| Start cells outside the changed units | kept in place and master | E9S `[frozen]` placement: 0 changes outside the excepted instances. E9's round: 108,485 kept, none removed, replaced or moved (2 hold buffers left without loads are kept). Within the excepted instances: lane 0 and lane 1 `u_smallprim` 392 removed and 911 kept each, `u_regs` 523 removed, 3 replaced, 1,010 kept, `u_cfg_cdc` 4 replaced, 2,188 kept | E9, E9S, 926cfdc on F8 |
| Cells added, removed, resized | at most 3,150, 1,320 and 105 (plan estimate and half again) | E9S goals: 2,525 added, 1,307 removed, 7 resized; the round: 145 flops added, 3,902 nets changed, 4 kept nets near the slew limit buffered. E8: 2,540, 1,307, 3 | E9S, 926cfdc on F8 |
| SLVT share, latency, four-state reset | <= 25%; <= 28 cycles; outputs known | E9 (`make check-targets` with the late change's bench): SLVT 11.43% of 109,936 logic cells; latency at most 24 cycles in 18 tests, rate 2.000; reset PASS on the frozen RTL, which the check then read; every bad copy caught. Since the reset simulation reads the patched RTL (build/eco/src) for the late change: PASS, 6 control outputs known and both ready outputs high after reset, both bad copies caught (skipped core and configuration resets) | E9, de0aeba; reset on the patched RTL, this commit |
| Bench on the patched design | every run passes | lock, design, bench: 16 of 16 items, 12 runs | `make eco-bench`, c59d5de; CI8, 76e6969 |
| Mutants on the patched design | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | c59d5de |
| Coverage on the patched design | 90% of lines and branches | EC1 (`make eco-coverage`): 100% of 970 lines and 274 branches, 6 of 6 items, the same three exclusions as the frozen design | EC1, 967db83 |
| Scan chains | 7 on `clk`, 1 on `cfg_clk`, none ending on a synchronizer's first stage | E9 (`make scan-shift`): 8 chains, 12,362 flops, 0 of 3,422 bits wrong; the cut and swap copies fail on their chains | E9, 926cfdc on F8 |
| Port registers against the clock mean | within 30 ps at SS and FF | E9 (`make clock-report`, extracted): `clk` +28.3 ps at SS, +18.8 ps at FF; `cfg_clk` -19.3 and -13.4 ps (F7: +24.2 ps at SS); the delayed copy caught (+86.3 ps) | E9, 926cfdc on F8 |
| Flat timing against sign-off | agrees | E9 (`make flat-sta`): func and shift at SS and FF within 0.2 ps of E9S | E9, 926cfdc on F8 |
| Views | every view builds and passes its check | V4 (`make views VIEWS_VARIANT=lanes2_eco`, 16 min): GDS, abstract LEF (1,047 ports on their pin layers), netlist, Liberty at SS, TT and FF each written with its own corner (`clip_valid` 470, 348 and 278 ps after the clock at the smallest load), SPEF from E9S's extraction, SDC for `func` and `shift`; check 7 of 7, the two-corner model refused | V4, de0aeba on E9 |

Closed in this round:

- `vpc_eco` is signed off (E9S on E9, SIGNOFF PASS, 29 groups), with the
  SRAM placement check and its bad copy, the Vt and latency checks, scan
  shift, clock report, flat timing and the views of the late change's level
  (see the table).
- The round names every new cell and net apart from the level's names and
  stops on a shared one (E8's 281 shared names had stopped the sign-off's
  netlist reader), and opens to slew repair the kept nets near the slew
  limit, since every net is routed again (commit 926cfdc).
- The bench latency check reads the late change's bench, whose runs take
  several tests each, and no longer skips case names with spaces (commit
  de0aeba).

Open:

- Release 1.0 has not been run to the end. The release run F10 (the clean
  clone in which F9 began `make signoff NUM_CORES=8` with build/ empty, at
  cc26dac and then 6423e43) has both levels at GDS and signed off (F10S,
  E10S), and the frozen level's own checks and views passed; the late
  change's own checks, its views and picture, and `make release` are the
  steps still to run. Every step above is kept by content, so that
  `make signoff` over the same build folder runs only those. On this machine the whole run
  takes about nine hours at 8 threads, longer than one session.
- `make eco-vt` has not run: E9S found no setup, hold, slew or load miss.
- CI takes 38 min on this machine (CI9, idle), against about 20: the flow
  through global placement alone takes 35 min here.
- Routing only a round's changed nets over the routed level (best: R6, 2
  violations left; DRT-0218 in the held-net tries, cause not found).
- `[frozen]` excepts `u_regs/*` and `u_cfg_cdc/*` whole, though the round
  replaces only 3 and 4 of their start cells and removes none in
  `u_cfg_cdc`: the sign-off's clock tree item also counts each added flop
  against `[frozen]`, and the 101 new flops of the crossing have no common
  name pattern to narrow to.
- The placed IR estimate reads over 3% even with three-cut stacks (VDD
  3.78%, VSS 3.59% at SS on F3's placement, default activity), though
  sign-off measured 1.48% and 2.22% on F7.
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
