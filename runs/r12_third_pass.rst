Third full pass (run F3)
========================

Run F3 builds the RTL of commit a5678e5 (no constant in the reciprocal's
registers, core status fetched without the register set) with the flow of
commit 3c243a2 from a clean checkout and an empty build folder: `make synth`,
then `make signoff`, on eight threads. Against run F2 it adds the fenced
small-primitive regions with spare cells, the tree stage (leaf split below the
clock gates, chains ordered again leaf by leaf, port balance) and single-cut
rail stacks in the power grid. Figures are the flow's own, at SS unless a line
says FF, and those before routing use placement parasitics.

Synthesis and placement
-----------------------

Synthesis gave 100,960 cells. Placement reached 47% utilization of the same
core, and global placement took 652 s. The chains are seven on ``clk`` of
1,677 to 1,679 flops and one of 472 on ``cfg_clk`` (F2: 465; the status
fetch adds crossing flops).

Each region was moved onto its test and fenced, and both tests sit inside
them:

::

    Placement: 0 of 1315 cells outside region smallprim_lane0, 0 other cells inside
    Placement: 0 of 1313 cells outside region smallprim_lane1, 0 other cells inside

The floorplan check (`make check-floorplan` on 3_place.odb) still failed two
of its 27 checks, which the hook's own count had not seen:

::

    FAIL  region members       2 outside, 2 ungrouped
    FAIL  region keep-out      91 other cells inside

The region's box lay 13 nm into a row (y = 96.403 um on rows from 96.390 um),
and the legalizer fences whole rows, so 91 cells of lane 0 shared the edge
rows with the test. Two repair buffers that split one net of lane 1's test
were left out of its group, because each waited for the other to join. The
hook counted only cells wholly inside the box. Both are fixed for the next
build (commit 062853f): the region is held to whole rows and sites, and the
join takes such buffers together. Of the fault run's 34 bad copies on F3, 33
were caught; ``region_intruder`` was not seen because lane 0's real
intruders filled the message list ahead of it.

Run F4 placed commit 062853f from a clean checkout on four threads (through
`make place` only). Its floorplan check passed all 27 checks, and its fault
run caught all 34 bad copies:

::

    PASS  region members       2604 unit cells inside their regions
    PASS  region keep-out      no other cell inside a region
    PASS  region padding       free area and spare cells as planned
    Floorplan check: 27 passed, 0 failed, 0 not applicable, passed (11.4 s)
    caught  region_intruder: g_lane\[0\].u_lane/_09241_ (NAND2x1_ASAP7_75t_L) lies in smallprim_lane1 outside its group
    Fault run: passed, every bad copy caught

The spare cells' supply pins are open in F3. global_connect passes over
do-not-touch cells, so the 39 spares kept their 78 supply pins unconnected,
which CI's placed-design check found on commit ddf0e83
(``Check: 78 supply pins unconnected``). The spares are now connected when
they are placed (commit f2ee67e); F3 was not rebuilt for it.

Power grid
----------

``make ir`` on 3_place.odb, then the same analysis with the grid built again
with three-cut stacks (a scratch script in the same session), at SS with the
flow's default activity (258 mW on VDD):

========  ==========  =========
Rail      Single-cut  Three-cut
========  ==========  =========
VDD       5.10%       3.78%
VSS       4.75%       3.59%
========  ==========  =========

The worst drops are on the transform's cells at x = 40 to 100 um,
y = 40 to 60 um. The placed estimate reads high against sign-off (run F1R:
VDD 1.48%, VSS 2.22% with three-cut stacks), but the single cut costs about
a third more drop, which puts VSS near the 3% limit at sign-off. F3 keeps
the single cut to measure what it gains in routing.

Clock trees
-----------

From the tree stage's log (4_1_cts):

============================================  =================  ==============
Figure                                        F3                 F2
============================================  =================  ==============
Worst register clock slew, before the split   105.0 ps           n/a
Worst register clock slew, after the split    49.3 ps            76.9 ps
Leaves split                                  28                 n/a
Port registers from their clock's mean        -14.8 to +14.8 ps  -38.1 ps worst
Port-balance delay buffers                    5                  n/a
Chain links across leaves, before reordering  8,083              n/a
Chain links across leaves, after reordering   1,261              n/a
Hold endpoints                                3,683              7,843
Hold buffers                                  6,311              10,964
============================================  =================  ==============

Setup was met after the tree with its 20 ps margin (+20.5 ps), and the hold
repair took 245 s.

Global routing
--------------

No overflow, 819,394 um of wire (F2: 810,305 um). The router's pin access
took 670 s of the stage's 21 min. Repair met setup with its margin
(+20.1 ps) and put in 202 hold buffers (F2: 743), so the tree and global
route together added 6,513 hold buffers, against 11,707 in F2.

=====  =========  =========  ====================
Layer  Resource   Demand     Usage
=====  =========  =========  ====================
M2     696,326    269,688    38.73%
M3     1,096,662  368,103    33.57%
M4     992,974    241,264    24.30%
M5     1,033,974  102,014    9.87%
M6     781,519    127,976    16.38%
M7     668,725    8,289      1.24%
=====  =========  =========  ====================

Detailed routing
----------------

On eight threads, against run F2 (F3's numbers from its log; helper jobs
shared the machine throughout, and CI runs from the second pass on):

=========================  ==================  ==================
Pass                       F3 violations       F2 violations
=========================  ==================  ==================
first (0)                  28,701 (63 min)     27,569 (52 min)
second (1)                 4,501 (75 min)      3,805 (66 min)
third (2)                  3,314 (45 min)      2,667 (39 min)
fourth (3)                 81 (19 min)         56 (18 min)
then                       13, 7, 7, 0         4, 4, 0
Stage                      3 h 47 min,         3 h 14 min,
                           39.8 GB peak        41.5 GB peak
=========================  ==================  ==================

::

    [INFO DRT-0199]   Number of violations = 28701.
    eolKeepOut           0   8592      0    729      0    933      0    105      0     21      0      0
    [INFO DRT-0267] cpu time = 07:50:20, elapsed time = 01:02:49, memory = 35801.52 (MB), peak = 37796.57 (MB)
    [INFO DRT-0199]   Number of violations = 4501.
    [INFO DRT-0267] cpu time = 09:26:20, elapsed time = 01:14:57, memory = 36823.51 (MB), peak = 39769.53 (MB)

The router ended clean. The single-cut stacks did not help: the first pass met 8,592 M2
end-of-line keep-out violations (F2: 8,277), and more were left after the
second. The M3 pads of the stacks were not what held the router back, or
not alone, and the cut cost a third more drop. The grid is back to
three-cut stacks for the next build (commit 2818434). The cause of the
first-pass violations, M2 end-of-line at pin access in the dense logic,
is still open, as is the memory: the router held about 37 GB on eight
threads in both runs.

Final stage and the flow's routed timing
----------------------------------------

Fill, the final netlist, the SPEF and the GDS followed. The flow's own
routed timing (`make final-timing`, scripts/report_final.tcl, extracted
parasitics) met setup and hold in both modes at both corners:

::

    final_timing func  slow setup WNS      5.0 ps TNS        0.0 ps  hold WNS      6.7 ps TNS        0.0 ps
    final_timing func  fast setup WNS    288.8 ps TNS        0.0 ps  hold WNS      9.1 ps TNS        0.0 ps
    final_timing shift slow setup WNS    632.8 ps TNS        0.0 ps  hold WNS     10.8 ps TNS        0.0 ps
    final_timing shift fast setup WNS    753.2 ps TNS        0.0 ps  hold WNS     10.2 ps TNS        0.0 ps

Setup at SS is thinner than F2's sign-off figure (+18.1 ps), so sign-off's
OCV may leave it short, in which case ``make signoff`` runs the repair round.

The worst setup path ends at ``u_assembly/look[6]``. The final report's own
drop analysis, with the flow's sources and default activity at SS, read
4.33% on VDD and 4.23% on VSS; it is not sign-off's method (bump feed
points, workload activity, TT), which F3 has not reached.

Sign-off run, cut off (F3S)
---------------------------

``make signoff`` went on to ``signoff run signoff/vpc.toml -j 8`` at the end
of the round, and the stop ended it before its last groups. Its log up to
then:

::

    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  design       14 of 14 items passed, 118 s
    FAIL  grid         6 of 7 items passed, 158 s
            fail pins: 78 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_smallprim_lane0_7/VDD, ...
    PASS  coverage     6 of 6 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  crossings    8 of 8 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 512 s
    PASS  electrical   13 of 13 items passed, 512 s
    PASS  slack        36 of 36 items passed, 515 s
    PASS  corners      11 of 11 items passed, 515 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  macros       15 of 15 items passed, 609 s
    PASS  exceptions   3 of 3 items passed, 1163 s
    PASS  constrained  19 of 19 items passed, 1163 s
    FAIL  clocks       16 of 17 items passed, 1163 s
            fail pending/slew/*: nothing fails under the pending row vpc:clocks:slew/*: remove the row
    PASS  sdc          21 of 21 items passed, 1166 s

Worst slack read from the run's timing reports (timing/MODE/CORNER/setup.rpt
and hold.rpt), in ps:

======  ======  ==========  ==========
Mode    Corner  Setup       Hold
======  ======  ==========  ==========
func    SS      +5.0        +6.1
func    TT      +213.0      +10.9
func    FF      +289.6      +9.6
shift   SS      +632.8      +6.1
shift   TT      +711.8      +10.9
shift   FF      +753.2      +9.6
======  ======  ==========  ==========

Setup, hold, slew and load pass at every corner in both modes, as do
equivalence, LVS and the crossings. The clocks group now meets the
clock-pin slew limit and the port skew: its one failure is the pending row
for the slew, which nothing fails under any more, so the row is removed.
The grid fails only on the spares' open supply pins, fixed for the next
build. The groups still running at the stop (among them rtl, ir, drc,
power, gatesim, mutants and routing) have no result, so the rtl registers,
the sign-off IR and DRC of F3 are not known, and none of the own checks ran on the routed
database (scan shift, clock report, flat timing). The run wrote no
report.json, so nothing was recorded.
