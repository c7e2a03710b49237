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

The design is **not signed off**. The trial netlist has been taken through
placement with stitched scan chains, the clock trees and routing in run F1
of runs/runs.rst; the GDS and the full sign-off run of the routed design are
the next step, and the RTL is not frozen. `LANES` is 2. Each figure names its
run and commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS, 5% OCV (10% on SRAMs), 27 ps | WNS 0 at sign-off | placed (ideal clocks) WNS 0, worst slack +63.3 ps; after the tree (M5 clock estimate) WNS 0, worst +12.5 ps | F1, e667dd7 |
| Hold, SS and FF | >= 0 | after the tree +18.4 ps (SS), +4.4 ps (FF) | F1, e667dd7 |
| Throughput, regular mesh | 2.0 primitives a cycle | 2.000 | bench `workload`, run B2 |
| Latency, last vertex in to out | <= 28 cycles | 24 (setup), 24 (lone clip request) | bench, run B2 |
| Cells | about 53,000 (estimate), ceiling 106,000 | 99,834 placed | F1, e667dd7 |
| SLVT share of cells | <= 25% | 13.2% placed | F1, e667dd7 |
| Outline | 2:1 rectangle, 46% starting utilization | core 280.80 x 140.40 um, die 289.44 x 144.72 um, 45.7% at floorplan | F1, e667dd7 |
| Port registers against the clock mean | within 30 ps | +28.6 ps after the tree (placement estimate) | F1, e667dd7 |
| Scan chains | 7 on `clk`, 1 on `cfg_clk`, none ending on a synchronizer's first stage | 7 x 1,677-1,678 and 1 x 465 flops; shift simulation passes | F1, e667dd7 |
| Four-state reset | no control output unknown after reset | 6 control outputs known for 100 cycles | `make check-reset`, e667dd7 |
| Static IR, each rail | <= 3% | not measured on the routed design | |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions with reasons | B2 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | B2 |
| Layers and pins | signals M1-M7, pins on M4 and M6, west and east | met (floorplan check, 22 targets) | F1, e667dd7 |
| Sign-off, `signoff run signoff/vpc.toml` | SIGNOFF PASS | not run on the routed design yet; `--early` passes lock, placement, sdc, constrained and exceptions | F1, e667dd7 |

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
- CI takes about 33 minutes, most of it synthesis and placement.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, `signoff lock`, bench and mutants by the sign-off command, and the flow through global placement with the placed-design checks, the floorplan check and its fault run, and `signoff run --early`; prints `N passed, N failed` |
| `make bench` | The ten bench runs, through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid and placement (`LANES=2` by default) |
| `make timing`, `make ir`, `make image` | Placed timing at SS, static IR with modelled bumps, the layout picture |
| `make sizing` | Synthesis and cell counts by unit at one, two and three lanes |
| `make cases` | Rewrites tests/cases/ from the reference model |

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, OpenROAD, Verilator, KLayout for the picture, and Python 3 with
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
| doc/ | Specification, interface, design review |
| runs/ | Runs table, run records, layout picture |
