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

Detailed routing and the GDS
----------------------------

Detailed routing ended clean after 13,165 s on eight threads, with a peak of
41.7 GB:

::

    [INFO DRT-0199]   Number of violations = 33720.     (after the first pass)
    [INFO DRT-0199]   Number of violations = 6557.
    [INFO DRT-0199]   Number of violations = 5022.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It left 652,605 um of signal wire. Fill, the final netlist, the SPEF and the
GDS followed. The flow's own timing of the routed design, read from the SPEF
one mode a session (``make final-timing``):

=====================  ===========  ===========
Figure                 SS           FF
=====================  ===========  ===========
Setup WNS, func        -33.7 ps     +279.4 ps
Setup TNS, func        -43.3 ps     0
Hold WNS, func         +7.9 ps      -2.6 ps
Hold TNS, func         0            -4.8 ps
=====================  ===========  ===========

The setup misses are two issue-stage lookahead registers,
``u_assembly/look[42]`` (-33.7 ps) and ``look[45]`` (-9.0 ps); global route
had read this group 3.5 ps positive after its repair. The hold misses are a
chain link into ``u_clip_queue/memory_write_addr[0]`` (-2.6 ps) and a read
address of ``u_vbuf/g_lane[1].g_copy[2].u_depth.u_ram`` (-1.2 ps). 110 pins
exceed the 320 ps slew limit, by up to 53 ps: 65 in ``u_out_pack``, 31 in
``u_cfg_cdc`` and 14 in ``u_xform``.

From the SPEF (``make clock-report``), ``clk`` arrives at its registers
between 300.9 and 400.2 ps at SS (skew 99.2 ps) and between 182.1 and
241.4 ps at FF; the port registers lie within 26.4 ps (SS) and 21.3 ps (FF)
of the mean, inside the 30 ps limit. The register files are between 5.9 ps
late and 58.4 ps early at SS. The scan shift simulation of the final
netlist passed, and the routed database has 12.0% SLVT cells.

Sign-off run
------------

``make signoff-run`` started on the GDS. By the time this record was
written it had passed lock, design, size, bench, placement, coverage, grid,
equiv and lvs, and failed two items that were configuration, not design:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 377 crossings with no [[crossing]] entry: u_cfg_cdc.ack (clk) to ...

The register port's handshake and held registers were listed with their
schemes, and the byte address bits allowed as unread; ``--only
structure,crossings`` then passed. Later the run passed parasitics, corners,
power and gatesim (the bench on the final netlist), and failed slack and
electrical:

::

    fail setup/func/SS: -0.033722 ns (at least 0), u_idx_queue/out_data[24]$_DFF_P_/QN to u_assembly/look[42]$_DFFE_PP_/D; 4 of 25628 endpoints miss, by 0.04331 ns in all
    fail hold/func/FF: -0.002557 ns (at least 0), u_out_pack/pack_prim[636]$_DFF_P_/QN to u_clip_queue/memory_write_addr[0]$_SDFF_PP0_/SI; 4 of 25622 endpoints miss, by 0.004768 ns in all
    fail hold/shift/SS: -0.067964 ns (at least 0), rst_n to u_rst_sync.stage1$_DFF_P_/D; 2 of 25624 endpoints miss, by 0.08924 ns in all
    fail slew/func/FF: 110 pins over; worst u_out_pack/_4744_/A2 0.373 ns (at most 0.32)

The functional misses agree with the flow's own figures to the picosecond,
and stand in signoff/pending for an ECO. The shift-mode hold miss came from
the shift constraints, which timed the resets as synchronous inputs; they now
get the functional mode's bound and no hold check; ``--only slack`` then
left only the functional chain-link miss, in both modes. The full run went on
to pass macros, ir (VDD 1.48%, VSS 2.22%, an estimate since the register
files are a typical-only model at 4 mW), sdc, constrained and exceptions,
and to fail two more checks:

::

    fail slew/func/TT: 74.583 ps (at most 60), g_lane[0].u_lane/info_data[35]$_DFF_P_/CLK; 67 of 12207 pins over
    fail registers: 11 of 13342 registers' next states differ from the RTL: u_release.newest[1][0], ...

drc, routing and mutants passed, and the run ended:

::

    figures: ... die_area_um2=41888 core_area_um2=39424 cell_area_um2=14766 wire_length_um=6.5261e+05 power_mw=205.48 ...
    SIGNOFF FAIL vpc (not signed off): 22 passed; failed: rtl, structure, crossings, slack, clocks, electrical, record

record failed because the run was not made with ``--record``. Flat timing in
sta was not run.
Not run yet: flat timing in sta, which needs the run's netlist and
parasitics.
