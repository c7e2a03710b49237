# Blackfish-VPC

Blackfish-VPC is the viewport transform and guard-band cull stage of a GPU
geometry engine, one per graphics cluster. It takes clip-space vertices and
triangle slot triples, transforms one vertex a cycle into snapped 16.8 screen
space, culls up to two primitives a cycle in two lanes, sends survivors to
setup in order and primitives that cross the near plane or the guard band to
the clipper. It is built in ASAP7 at 888 ps (1.125 GHz) at SS, with 16 SRAM
macros, and signed off flat.

![Placed trial design](runs/vpc_placed.png)

The picture shows the placed trial design (run P5 of runs/runs.rst), cells
coloured by unit: vertex queue blue, transform green, register block and
crossing light green and cyan in the south-west, issue orange and release
yellow between the two rows of vertex-buffer copies (hatched channels), cull
lanes purple with their small-primitive regions (boxes, pink), output packing
red along the east pins, clip queue grey. It is drawn by
scripts/layout_image.py (`make image`).

## Status

The design is **not signed off**. Run F1 of runs/runs.rst took the trial
netlist through placement with stitched scan chains, the clock trees,
routing and the GDS, and its sign-off run on record (F1R, commit e511569,
runs/r09_signoff_record.rst) ended SIGNOFF FAIL with 24 groups passed; every
item that failed is in signoff/pending with its figure. `LANES` is 2. Each
figure names its run and commit.

**RTL freeze.** The RTL is frozen from the commit that declares `newest`
packed in rtl/vpc_release.sv, the last change, which the rtl check of run
F1R called for. The outline is fixed from then on: core
280.80 x 140.40 um, die 289.44 x 144.72 um, die_area_um2 41,887.8 as the
floorplan check reads the placed database and the sign-off run reports it.
After the freeze, an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

Run F2 built the frozen RTL (commit 980ea9b) again with repair margins,
smaller clock leaves and new global-route layer adjustments, and routed it
clean. Its partial sign-off run (F2P: slack, electrical, clocks and rtl
only; runs/r10_second_pass.rst) met setup and hold in both modes at every
corner (+18.1 ps at SS, +7.4 ps of hold at FF) and the slew and load
limits, and left two rtl registers and the clock-pin slew open; the
pending list now follows F2P. F2 has no full sign-off run yet, so the
sign-off row below is still F1R's.

![Routed layout, signal layers M2 to M7](runs/vpc_routed.png)

The picture shows run F1's GDS, signal layers only (M2 blue, M3 red, M4
green, M5 orange, M6 purple, M7 brown); the sixteen register files are the
open boxes. It is drawn by scripts/gds_image.py (`make image-routed`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, SS, 5% OCV (10% on SRAMs), 27 ps | WNS 0 at sign-off | F2P: met, +18.1 ps (TT +224.0, FF +281.0). F1R: WNS -33.7 ps, TNS -43.3 ps, 4 endpoints | F2P, 980ea9b; F1R, e511569 |
| Hold, SS and FF, both modes | >= 0 | F2P: met, SS +19.2 ps, FF +7.4 ps in `func` and `shift`. F1R: FF -2.6 ps, TNS -4.8 ps, 4 endpoints (a chain link) | F2P, 980ea9b; F1R, e511569 |
| Flat timing in sta | agrees with the sign-off slack | within 1.1 ps in both modes at SS and FF (`make flat-sta`; its fault run fails) | F1R, a4472d5 |
| Slew and capacitance | Liberty and SDC limits | F2P: met (worst slew 304 ps at FF against 320). F1R: 110 pins over at FF, worst 373 ps | F2P, 980ea9b; F1R, e511569 |
| Clock-pin slew | <= 60 ps at TT | F2P: 72.5 ps on 18 of 12,207 clock pins (F1R: 74.6 ps on 67) | F2P, 980ea9b |
| Throughput, regular mesh | 2.0 primitives a cycle | 2.000 | B2, e667dd7 |
| Latency, last vertex in to out | <= 28 cycles | 24 (setup), 24 (lone clip request) | B2, e667dd7 |
| Cells | about 53,000 (estimate), ceiling 106,000 (synthesis) | 99,834 placed, 111,684 logic cells routed | F1 |
| SLVT share of cells | <= 25% | 12.0% routed (`make check-vt`) | F1 |
| Outline | 2:1 rectangle, 46% starting utilization | core 280.80 x 140.40 um, die 289.44 x 144.72 um, 45.7% at floorplan | F1 |
| Port registers against the clock mean | within 30 ps at every corner | F2: `clk` -43.7 ps (SS, extracted), over; F1: +26.4 ps (SS), +21.3 ps (FF); `cfg_clk` within 28.9 ps | F2, `make clock-report`; F1 |
| Clock insertion and skew, `clk` | | F2: SS 298.6 to 377.7 ps (skew 79.1 ps); F1: SS 300.9 to 400.2 ps (99.2 ps), FF 182.1 to 241.4 ps (59.2 ps), extracted | F2, F1, `make clock-report` |
| Register files ahead of the `clk` mean | about 40 ps at SS | -5.9 to +58.4 ps (SS), -2.9 to +32.2 ps (FF) | F1, `make clock-report` |
| Scan chains | 7 on `clk`, 1 on `cfg_clk`, none ending on a synchronizer's first stage | 7 x 1,677-1,678 and 1 x 465 flops; shift simulation of the final netlist passes (3,265 bits) | F1, `make scan-shift` |
| Four-state reset | no control output unknown after reset | 6 control outputs known for 100 cycles | `make check-reset`, e667dd7 |
| Static IR, each rail (estimate: register files at 4 mW on a typical-only model) | <= 3% | sign-off, workload activity, bump feed points: VDD 1.48% (10.4 mV), VSS 2.22% (15.6 mV) | F1R, e511569 |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | B2, e667dd7 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | B2, e667dd7 |
| Layers and pins | signals M1-M7, pins on M4 and M6, west and east | met (floorplan check, 22 targets) | F1 |
| Sign-off, `signoff run signoff/vpc.toml` | SIGNOFF PASS | SIGNOFF FAIL, 24 passed (drc, lvs, routing, gatesim, equiv, structure, crossings, power, ir among them); failed: record, on its own stale pending row (removed); open: slack, electrical, clocks (clock-pin slew), rtl (11 registers, a naming fault of synthesis, see below); power 205.48 mW (workload) | F1R, e511569 |

Open items:

- The cell count is about twice the estimate. The transform alone is 32,836
  cells (five 24-bit multiplies, the reciprocal's products and two viewport
  products); runs/r01_trial_synthesis.rst. One lane would be nearer the
  estimate but cannot give two primitives a cycle.
- Two mutants survive: a carry-save bit of the snap that no legal operand was
  seen to reach, and the vertex-queue read address. The vertex queue never
  holds a vertex under the present contract (the transform never stalls), so
  its two register files carry no traffic, and three of its branches are
  excluded from coverage for that reason; runs/r05_mutants.rst.
- A read of a core register makes the core take the register set again, so
  `vtx_ready` falls for about 16 cycles, as for a write.
- 458 of the 1,202 cells of lane 0's small-primitive test lie outside its
  region after legalization.
- The scan stitcher names the net that it adds for a flop with an open
  output the same for every such flop in a chain, so a second one in a chain
  would stop the stitch. No flop has an open output today.
- The scan shift simulation has no cell delays, so it proves the chains'
  connection and clocking in shift mode, not their timing, which is left to
  static timing in the `shift` mode.
- Run F1 missed setup by 33.7 ps, hold by 2.6 ps and the slew limit on 110
  pins; run F2, with the repair margins, meets all three (F2P). `make repair`
  (flow/lib/repair.tcl) is a scripted round for such misses on the routed
  database; its dry run on F1 (then `make eco-dry`, now `make repair-dry`, without routing) reached
  +17.0 ps of setup and +5.0 ps of hold at FF (estimates on the changed
  nets) with 79 cells added, but no round has been routed or signed off
  (runs/r09_signoff_record.rst).
- The rtl check of F2P fails two registers, `u_xform.u_recip.s2_estimate[23]`
  and `[24]`, from power-up only: they read `s1_chord[2][39]`, whose next
  state is a constant that synthesis removed while the check starts the
  RTL's copy free. The RTL is not changed for it yet. (F1R's other nine,
  from the synthesis names of `u_release.newest`, are gone with the packed
  array.)
- Clock pins of the lanes' gated info registers reach 72.5 ps of slew at
  TT against 60 (F2P, 18 pins).
- In run F2 a port register (`u_vtx_queue/port_pos[17]`) is clocked
  43.7 ps before the `clk` mean at SS from the SPEF, against the 30 ps
  limit (F1: +26.4 ps). The tree hook now balances port registers
  (flow/lib/port_balance.tcl): tried on F2's tree database it brought them
  to -14.3 to +25.0 ps with 18 buffers, but no run has been built with it
  yet.
- Detailed routing took 3 h 14 min on eight threads in run F2 (F1:
  3 h 41 min) with a peak of 41.5 GB, so a rebuild to GDS (`make signoff`)
  needs about four and a half hours. `make signoff` has not been run end to
  end in one go; its steps have, one by one.
- CI on a clean clone of 9d4ec8d: 9 passed, 0 failed, in 40 minutes on a
  machine busy with detailed routing (38 minutes at the last landing), most
  of it synthesis and placement; the target is about 20.
- runs/signoff.csv holds F1R's figures, so the record check will fail on
  F2 until a full run of it is recorded.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, `signoff lock`, bench and mutants by the sign-off command, and the flow through global placement with the placed-design checks, the floorplan check and its fault run, and `signoff run --early`; prints `N passed, N failed` |
| `make bench` | The ten bench runs, through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid and placement (`LANES=2` by default) |
| `make timing`, `make ir`, `make image` | Placed timing at SS, static IR with modelled bumps, the layout picture |
| `make cts`, `make route`, `make finish` | Clock trees, routing and the GDS, each after the stage before |
| `make signoff` | Rebuilds the level to GDS, then the flow's routed timing, the sign-off command and every own check (hours; not in CI) |
| `make check-targets`, `make scan-shift`, `make clock-report`, `make flat-sta` | The own checks of `make signoff`, each with a `-bad` or `-fault` target that must fail |
| `make image-routed` | The routed layout picture from the GDS |
| `make repair`, `make repair-dry`, `make repair-signoff` | The scripted repair round on the routed database into the variant `lanes2_repair` (it reroutes the changed nets), the same round stopped before routing, and the sign-off command on its result; `make signoff` runs the round where its sign-off run finds setup, hold, slew or load misses |
| `make views` | The hand-off views of the routed level (the repaired one where it exists) in build/views/VARIANT: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and an SDC for each mode, then their check, which includes a timing model with two corners loaded that must be refused (`make views-fault`); `VIEWS_VARIANT=lanes2_eco` for the late change |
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
