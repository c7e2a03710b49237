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
rail stacks; runs/r12_third_pass.rst. STATUS_F3_PLACEHOLDER

TARGETS_PLACEHOLDER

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
| `make eco-sources`, `make eco-bench` | The late change's sources: eco/ patches applied to a copy of the frozen sources in build/eco/src, and the sign-off command's lock, design and bench on them (in CI) |
| `make eco`, `make eco-dry`, `make eco-signoff` | The late change as a round on the frozen routed database into the variant `lanes2_eco` (patched synthesis, proof of the unchanged cones, edits, placement in the regions, chains, clock leaves, repair, incremental routing, fill, GDS), the same round stopped before routing with its edit counts, and `signoff run signoff/vpc_eco.toml` |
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
