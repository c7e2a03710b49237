Second full pass (run F2)
=========================

Run F2 builds the frozen RTL of commit 980ea9b from a clean synthesis on
eight threads, in a build folder of its own, with the flow changes of that
commit: repair margins of 20 ps (setup) and 15 ps (hold), slew and load
margins of 20%, clock leaves of at most 16 sinks and 30 um, and
global-route layer adjustments of 0.45 (M2), 0.35 (M3), 0.2 (M4) and 0.15
(M5 to M7) set before global routing. Figures are the flow's own, at SS
unless a line says FF.

Synthesis and placement
-----------------------

Synthesis named the release scoreboard's flip-flops ``newest[0]`` to
``newest[1023]``, as intended. Placement reached 47% utilization of the
core with the same outline as run F1 (core 280.80 x 140.40 um), and the
chains came out as in F1: seven on ``clk`` of 1,677 or 1,678 flops and one
of 465 on ``cfg_clk``.

Clock trees
-----------

With the diameter alone set to 30 um, the tree builder raised the cluster
size from 20 to 30 and built 148 leaves for ``clk`` where F1 had 385; the
run was stopped in the tree stage and started again with the size held to
16 as well. From the database after the tree (placement parasitics, clock
wires on M5; ``make clock-report`` on 4_cts.odb):

==================================  ================  ================
Figure                              F2                F1
==================================  ================  ================
``clk`` insertion, min/mean/max     331.1 / 369.1 /   333.8 / 375.6 /
                                    394.9 ps          433.1 ps
``clk`` skew at the registers       63.8 ps           99.4 ps
``cfg_clk`` insertion, mean, skew   144.6 ps, 34.6 ps 144.0 ps, 12.9 ps
Port registers from the mean        -38.1 ps (FAIL)   +28.6 ps
Hold buffers after the tree         10,964            8,574
==================================  ================  ================

Skew fell by a third, but the earliest register of the tree is now a port
register, ``u_vtx_queue/port_pos[18]``, 38.1 ps ahead of the mean against
the 30 ps limit. The hold margin of 15 ps put in 2,390 more hold buffers
than F1's 10 ps, on 7,843 endpoints.

flow/lib/port_balance.tcl (commit after 980ea9b, for the next run) moves
each port register more than 15 ps ahead of its clock's mean behind a
buffer of its own leaf. Tried on F2's tree database outside the flow, it
put in 18 buffers in one round and brought the port registers to -14.3 to
+25.0 ps of the mean:

::

    Port balance: round 1, port registers from -38.1 to +25.4 ps of their clock's mean, 18 groups to delay
    Port balance: round 2, port registers from -14.3 to +25.0 ps of their clock's mean, 0 groups to delay

F2 itself was not rebuilt with it.

Global routing
--------------

No overflow, 810,305 um of wire (F1: 821,106 um). The layer adjustments
moved demand off M2 (266,726 against 331,288 in F1) onto M4 and M5
(231,524 and 111,905 against 195,714 and 83,507). Repair there met setup
with its 20 ps margin (+20.3 ps) and hold with 15 ps (743 more hold
buffers).

Detailed routing
----------------

On eight threads, against run F1 (the clean-clone CI run shared the
machine from the third pass on):

=========================  ===============  ===============
Pass                       F2 violations    F1 violations
=========================  ===============  ===============
first (0)                  27,569 (52 min)  33,720 (53 min)
second (1)                 3,805 (66 min)   6,557 (64 min)
third (2)                  2,667 (39 min)   5,022 (37 min)
fourth (3)                 56 (18 min)      855 (26 min)
then                       4, 4, 0          334 ... 12, 0
=========================  ===============  ===============

The first pass met 8,277 end-of-line keep-out violations on M2 (F1:
9,699). The router ended clean after 3 h 01 min (F1: 3 h 30 min), the
stage after 3 h 14 min (F1: 3 h 41 min), with a peak of 41.5 GB, and left
635,771 um of wire (F1: 652,605 um).

Fill, the final netlist, the SPEF and the GDS followed (``make finish``).

Sign-off, partial (run F2P)
---------------------------

Run F2P is ``signoff run signoff/vpc.toml --only slack,electrical,clocks,rtl
-j 8`` on F2's layout, with the configuration of commit 980ea9b, whose
pending rows were written for run F1. Worst slack by mode and corner, read
from the run's setup and hold reports:

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +18.1       +19.2
func    TT      +224.0      +14.1
func    FF      +281.0      +7.4
shift   SS      +625.0      +19.2
shift   TT      +706.7      +14.1
shift   FF      +750.7      +7.4
======  ======  ==========  ==========

Setup and hold are met in both modes at every corner, and no pin is over
the slew or load limits, so the run failed the pending rows of F1's setup,
hold and slew misses as stale:

::

    fail pending/setup/func/SS: nothing fails under the pending row vpc:slack:setup/func/SS: remove the row
    fail pending/slew/*: nothing fails under the pending row vpc:electrical:slew/*: remove the row

The rtl check now finds 2 registers where F1R found 11: the packed
``newest`` matched in full, and what is left is the power-up difference of
``s2_estimate[23]`` and ``[24]`` (runs/r09_signoff_record.rst):

::

    fail registers: 2 of 13342 registers' next states differ from the RTL: u_xform.u_recip.s2_estimate[23], u_xform.u_recip.s2_estimate[24]
    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

From the SPEF (``make clock-report``, slow corner), ``clk`` arrives at its
registers between 298.6 and 377.7 ps (skew 79.1 ps, F1: 99.2 ps), but a
port register, ``u_vtx_queue/port_pos[17]``, is 43.7 ps ahead of the mean
against the 30 ps limit, as the tree database had shown; F2 was built
without the port balance. Sign-off's own port-skew item reads the same
register at 43.7 ps from the mean at SS, inside the command's bar of
44.4 ps; the specification's 30 ps is held by ``make clock-report``.

The clock-pin slew improved but is still over:

::

    fail slew/func/TT: 72.521 ps (at most 60), g_lane[0].u_lane/info_read[35]$_DFF_P_/CLK; 18 of 12207 pins over

(F1R: 74.6 ps on 67 pins.) The worst pins are again on the gated branches
of the lanes' info registers.

Pending rows were then set to F2: the setup, hold and data-slew rows were
removed, and the clock-slew and rtl rows carry F2P's figures. The run did
not include drc, lvs, power, ir or the other groups, and F2 has no full
sign-off run yet; runs/signoff.csv still holds F1R's figures.
