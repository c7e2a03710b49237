Closure analyses on run F2 (runs F2D and F2T)
==============================================

Two runs read run F2's databases (commit 980ea9b RTL) before the flow was
changed for run F3. F2D repeats F2's first detailed-routing passes and maps
their violations. F2T runs the new tree stage on F2's placed database. Both
ran on eight threads in build folders of their own.

First routing passes (run F2D)
------------------------------

F2D ran the router on F2's global-route database with the same settings,
stopped after the second iteration (``-droute_end_iter 1`` runs iterations
0 and 1), and wrote the violations after each iteration. Iteration 0 met
27,569 violations in 58 min, exactly as F2, at a peak of 36.1 GB, and
iteration 1 left 3,805, as F2. The peak does not come from the maze log,
which was off.

The leftovers of iteration 1 were binned by location against the placed
density and the power grid:

================================================  ======================
Where                                             Violations left
================================================  ======================
Within 0.1 um of an M5 strap's centre             1,742 of 3,805 (46%)
Expected there for an even spread                 about 15%
``u_assembly`` (about 50% utilization)            0.63 per um2
``u_release`` (about 50% utilization)             0.48 per um2
================================================  ======================

Beside the straps they are mostly M3 spacing and shorts and M2
end-of-line keep-out. The grid drops each M2 rail to each M5 strap through
a three-cut VIA23 (M3 pad 0.09 um, about 2.5 tracks), a VIA34 and a VIA45
at every crossing, 23,127 on each net. The M5 pitch cannot be relaxed
instead: a pitch of 5.4 um gave 3.08% of drop on VSS (runs/r03_ir_placed.rst),
over the 3% limit. In the band, ``u_assembly`` and ``u_release`` carry 17
to 18 pins per um2, and their violations are M2 end-of-line. The worst bin
holds lane 0's logic at 90% utilization beside its small-primitive region.

Fix for run F3: the rail stacks are single-cut with their M3 and M4 pads on
the routing tracks (flow/vpc/pdn.tcl). A stack feeds about 0.7 um2 of
cells, so the drop it adds is a fraction of a millivolt; the IR figures of
run F3 will show it. Cell padding in the band was not tried.

Tree stage (run F2T)
--------------------

F2T ran the new clock stage (flow/lib/clock_leaves.tcl, the chain
reordering of flow/lib/scan_restitch.tcl and the port balance) on F2's
placed database. Figures are the flow's own, with placement parasitics,
and are estimates until a routed run confirms them.

Hold buffers were classed by endpoint and by the launching and capturing
leaves. The largest class in F2 was the scan-in pin of a chain link whose
two flops hang on different leaves: the chains were stitched by place
before the tree, so a link jumped between leaves and needed a hold buffer.
Ordering each chain again leaf by leaf after the tree removes most of
them:

===============================================  ========  ========
Figure                                           F2        F2T
===============================================  ========  ========
Hold buffers after the tree                      10,964    5,961
Endpoints fed only by a scan-in link             4,949     826
Chain links between two leaves                   4,860     686
Worst clock-pin slew, SS                         76.9 ps   49.4 ps
Port registers from the ``clk`` mean, SS / FF    -38.1 ps  +24.8 / +16.2 ps
Port registers from the ``cfg_clk`` mean, SS/FF  n/a       -14.7 / -7.8 ps
===============================================  ========  ========

The slow clock pins sat on leaves below the lanes' clock gates. The tree
builder divides a small gated net by sink count and ignores the cluster
diameter there, so one leaf below a lane's gate spanned 64 um. The tree
stage now cuts each leaf over 50 ps of slew in two, with a copy of the leaf
buffer on the same input. The scan-shift simulation passed on F2T's netlist.

Small-primitive regions
-----------------------

Trial on F2's placed database with the fenced regions (an exclusive
``dbGroup`` for each lane): no cell of the unit outside its region and no
other cell inside. Without the group, the same placement left 61 cells
outside and 735 other cells inside.

Not run
-------

Neither run went through detailed routing with its fix, and neither has a
sign-off run. Run F3 builds all of it from a clean synthesis.
