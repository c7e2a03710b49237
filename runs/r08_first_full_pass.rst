First full pass
===============

Run F1 took the trial RTL (unchanged since commit 9221dce) from a clean
build through synthesis, floorplan, placement with the scan chains stitched,
the clock trees, routing and the GDS on eight threads, at commit abba089 for
the flow and commit e667dd7 for the constraints (whose change after
placement left the flow's constraints the same in effect). Figures are at SS
unless a line says FF.

Placement
---------

Synthesis and placement repeated run P5's design, less the 12,207 tie cells
that held the scan inputs before the chains were stitched: 99,834 cells,
13.2% SLVT, utilization 46% of the core, setup WNS 0 (worst slack +63.3 ps)
and hold -8.7 ps with ideal clocks. The chains are seven of 1,677 or 1,678
flops on ``clk`` and one of 465 on ``cfg_clk``. The floorplan check passed
all 22 targets, chains included, and caught all 31 of its bad copies.
458 of the 1,202 cells of ``g_lane[0].u_lane.u_smallprim`` lie outside its
region after legalization, because the region is left open to other logic.

With the chains stitched, ``signoff run --early`` failed the functional mode:

::

    fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
    fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...

The scan port budgets went into constraints/vpc_scan_ports.sdc, read by the
flow and the functional mode, and ``--early`` then passed.

Clock trees
-----------

The flow's own hold repair after the tree inserted 8,574 buffers on 5,091
endpoints, nearly all of them chain links (a flop's output to its
neighbour's scan input) where the neighbours sit on different leaves. Setup
repair found 175 endpoints, all scan enables of ``cfg_clk`` flops, which the
flow's mode times from a ``clk`` input at the functional period. From the
database after the tree (placement parasitics, clock wires on M5):

==================================  ================
Figure                              After the tree
==================================  ================
Setup WNS, SS                       0 (+12.5 ps)
Hold, SS / FF                       +18.4 / +4.4 ps
``clk`` insertion, min/mean/max     333.8 / 375.6 / 433.1 ps
``clk`` skew at the registers       99.4 ps
``cfg_clk`` insertion, mean, skew   144.0 ps, 12.9 ps
Port registers from the mean        +28.6 ps (limit 30)
Register files ahead of the mean    -16.0 to +48.3 ps
==================================  ================

Timed with the platform's clock wire resistance instead (51 ohm/um against
about 19 on M5), the same database read -18.3 ps of setup and -31.0 ps of
hold at FF, so judge the tree only with the M5 estimate or extracted
parasitics. One register file copy,
``u_vbuf/g_lane[1].g_copy[0].u_position.u_ram``, is clocked 16 ps after the
mean instead of ahead of it, because no tree buffer within reach gave an
earlier tap.

Routing
-------

Global routing had no overflow (20.8% of the tracks used, M2 34%, M3 32%)
and 821,106 um of wire. Repair there met setup on 204 endpoints (the worst
before it, -21.8 ps, on the reciprocal's ``s1_chord`` registers) and put in
850 more hold buffers. Detailed routing started with 33,720 violations after
its first pass, over a third of them end-of-line keep-out on M2, and a peak
of 38 GB of memory on eight threads.

Bench, coverage and mutants
---------------------------

Run B2 is ``signoff run --only lock,design,bench,coverage,mutants`` at commit
e667dd7. All ten bench runs passed, with the figures
``bench_prims_per_cycle=2 bench_latency_max_cycles=24``. Coverage reached
100% of lines and branches once three branches of the vertex queue were
excluded, each with its reason in signoff/vpc.toml. The mutants gave 29 of
30 and 19 of 20 in control, with the same two survivors as run M2:

::

    survivor 5 (all): rtl/vpc_snap.sv:102: bit 1 of '(first & second) | (first & third)' stuck at 1
    survivor 103 (control): rtl/vpc_vtx_queue.sv:83: u_vtx_queue.read_addr[0] inverted
