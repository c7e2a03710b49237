Sign-off groups of F3, the late change on F3, and placement for routing (runs F3R, F3O, E5, F6, F5)
===================================================================================================

This round finished what run F3's sign-off run (F3S) had left, ran the own
checks and the late change's round on F3's routed database, tried two
placement changes aimed at the detailed router's first pass, and started run
F5, a clean build of commit f049b4f (three-cut rail stacks, region fixes,
spare supply pins). F3 is commit 3c243a2, built from a clean checkout.

Sign-off groups of F3 (F3R)
---------------------------

F3S was cut off before seven groups. They were run alone on F3's database
(``signoff run signoff/vpc.toml --only rtl,ir,drc,power,gatesim,mutants,routing
-j 3``, 78 min):

::

    PASS  routing      6 of 6 items passed, 2308 s
    PASS  power        4 of 4 items passed, 2464 s
    ERROR ir           0 of 1 items passed, 2464 s
            error run: the current of spare_smallprim_lane0_7, spare_smallprim_lane0_9, spare_smallprim_lane0_10 and 36 more cannot be counted, since their supply pins are on no supply net
    PASS  gatesim      22 of 22 items passed, 2802 s
    FAIL  rtl          7 of 8 items passed, 2935 s
            fail pending/registers: nothing fails under the pending row vpc:rtl:registers: remove the row
    PASS  drc          3 of 3 items passed, 4614 s
    PASS  mutants      2 of 2 items passed, 4689 s
    figures: wire_length_um=6.4803e+05 power_mw=203.3

The rtl check now passes every item, so the RTL change of commit a5678e5 closed
the two registers, and the pending row is removed (commit 6290fed). The drc deck
found nothing in F3's GDS. The drop could not be computed, for the same cause as
the grid failure in F3S: the 39 spare cells' supply pins are on no net (fixed at
placement since commit f2ee67e, built first in F5).

Taken with F3S, every group of the sign-off command passed on F3 except grid and
ir, which both fail on the spares' supply pins, and the two stale pending rows.
No single run gave this, so F3 is not signed off.

Own checks on F3's routed level (F3O)
-------------------------------------

============================  ===========================================================
Check                         Result on F3
============================  ===========================================================
``make clock-report``         PASS. Port registers of ``clk`` at most -28.1 ps from the
                              clock mean at SS and +14.4 ps at FF, ``cfg_clk`` -11.0 and
                              -8.6 ps (limit 30; F2: -43.7 ps at SS)
``make clock-report-fault``   caught, +70.8 ps on the delayed port register
``make scan-shift``           PASS, 8 chains, 12,217 flops, 3,263 bits, 295 s
``make scan-shift-fault``     both bad copies caught on their broken chains
``make check-vt``             PASS, SLVT 11.44% of 107,828 logic cells
``make check-latency``        FAIL: the check did not know the two passes of the
                              ``status_poll`` run (added in a5678e5). They run with
                              prompt credits, and with them classed the check passes
                              on the same runs: setup and clip at most 24 cycles
                              (limit 28), workload 2.000 a cycle (commit 9627f1b)
``make check-targets-bad``    every bad input caught (SLVT 26.00%, latency 29, missing
                              latency line, both skipped resets)
``make flat-sta``             not run: it compares against the sign-off run's
                              report.json, which F3S did not write
============================  ===========================================================

Late change on F3's routed level (E5)
-------------------------------------

``make eco`` ran with F3's 5_route.odb, 5_route.sdc, 6_final.spef and
synthesis netlist as the frozen level, on four threads. Patched synthesis took
9 min 40 s. The round read the level in 163 s, proved 1,531 of 1,569 flop
inputs and unit outputs unchanged, and edited in under a minute:

::

    eco: removed 1300 frozen unit cells (g_lane\[0\].u_lane/u_smallprim 391, g_lane\[1\].u_lane/u_smallprim 391, u_regs 518) (193 s)
    eco: region smallprim_lane0 holds 1556 cells, 187.9 um2 in 474.5 um2
    eco: hung 145 new registers on clock leaves, 8 leaf buffers added (205 s)
    eco: relinked 172 chain links, chain lengths 0:1677->1677 1:1677->1677 2:1678->1684 3:1678->1678 4:1678->1684 5:1678->1747 6:1679->1679 7:472->536 (210 s)
    eco edited slow setup WNS  -135.5 ps TNS  -15607.2 ps  hold WNS   -25.7 ps TNS    -100.3 ps
    eco repair slow setup WNS     5.0 ps TNS       0.0 ps  hold WNS    10.9 ps TNS       0.0 ps
    eco repair fast setup WNS   286.4 ps TNS       0.0 ps  hold WNS     5.8 ps TNS       0.0 ps

=================  ======  ========================
Figure             E5      Goal of ``vpc_eco``
=================  ======  ========================
cells_added        2,550   at most 3,150
cells_removed      1,308   at most 1,320
cells_resized      4       at most 105
nets_rerouted      3,916   at most 5,250
cells moved        0
=================  ======  ========================

The repair after the edit put 163 buffers on 46 nets for slew and load and 24
hold buffers in, and brought setup and hold back to the frozen level's figures
(placement parasitics on the changed nets, F3's extraction on the rest).

Detailed routing was stopped by hand 17 minutes into its first pass, to keep
run F5's router alive: pin access took 16 min, and the router then held 31 GB
on four threads and was still growing, with 10% of the die done after 7 min 47 s.
The router works through the whole die for the round's 3,916 nets, and needs
about the memory of a full route. The round's memory guard was 14 GB and is
now 40 GB (commit 6290fed), so the round runs only on a machine it has to
itself, as it does inside ``make signoff``. Routing, fill, GDS and the
sign-off of ``vpc_eco`` were not reached.

Placement for the first routing pass (F6)
-----------------------------------------

A read of F3's router log and its violation list after the second pass
(iteration 0's list is not kept) gave two placement causes:

- 1,569 cells of other units lay inside the small-primitive regions once
  place.tcl had moved the regions onto their tests. The legalizer pushed them
  out onto the nearest rows, mostly the strip between the regions and the east
  core edge, which rose to 0.88 to 0.97 density and held the three worst 10 um
  bins of the die (313 violations after the second pass).
- 36% of the violations after the second pass lay within 0.15 um of pins of
  five multi-input gates (OA211x2, AO32x1, AO221x1, AO222x2, OA222x2), and 5.7%
  to 17.1% of their instances had one, against 0.3% to 0.5% of inverters and
  buffers. The M2 end-of-line markers fell on their inner pins.

Two changes follow. The multi-input gates get one site of padding on each side
in every legalization (flow/lib/padding.tcl). After the regions move, the cells
inside them are unplaced and placed again by an incremental global placement,
with each region held as a blockage and its cells fixed, because the placer
diverges on the regions themselves (GPL-0305, utilization -9.5%).

The runs placed the frozen RTL through ``make place`` on four threads in a
copy of the working tree. Density is logic area over the free area of 5 um bins
(scripts/density_map.py); slack is ``make timing`` (SS, ideal clocks,
placement parasitics):

=========================  =============  ================  ==============  ===========
Run                        Bins over 0.8  Worst bin         East strip      Placed WNS
=========================  =============  ================  ==============  ===========
F3 (8 threads)             12             0.929             up to 0.929     +53.8 ps
F6a, padding               15             0.933             up to 0.933     +21.0 ps
F6b, padding and spread    0              0.580             up to 0.548     -52.3 ps
F6c, as F6b, timing mode   0              0.611             up to 0.539     +50.7 ps
=========================  =============  ================  ==============  ===========

.. image:: f6c_placed.png
   :width: 600

F6c's placement (`make image`; runs/vpc_placed.png shows F3's). The
incremental placement spread every unit to an even density across the core,
where F3's placement left dense clusters and empty rows between them; F3's
global placement had added no routability inflation ("Total routability
artificial inflation: 0.00"). Its half-perimeter wirelength rose by 4% in the
test on F3's placement.

The spread leaves 1 of 2,213 cells inside a region and no bin over 0.58. The padding alone changes the
density map little, as expected, since it acts inside a row.

F6b lost 73 ps of placed slack against F6a, on u_assembly to u_release paths
far from the regions, because the incremental placement moved every cell
without its timing mode. On F3's global placement, the same spread without
the timing mode took the slack after legalization from -23.2 to -50.3 ps, and
with it to +32.3 ps (516 s on two threads). The hook now uses the timing mode
where the flow does (GPL_TIMING_DRIVEN), and F6c, placed with it, recovers
F3's placed slack (+50.7 ps against +53.8) with the density of F6b. Its global
placement stage took 17 min on four threads (F6b: 12 min 35 s). The floorplan
check passes all 28 checks on F6b and on F6c.

F6c went on through the tree stage and global routing (commit bd273c2, four
threads), which also ran the padding in those stages' legalizations for the
first time:

==============================  =================  =================
Figure                          F5 (f049b4f)       F6c (bd273c2)
==============================  =================  =================
Setup after the tree (20 ps     +7.3 ps            +21.4 ps
margin)
Hold buffers, tree and global   6,572 + 389        6,809 + 316
route
Setup after global route        +14.2 ps           +20.0 ps
Global route wirelength         819,788 um         883,099 um
M2 / M3 global-route usage      38.6% / 34.8%      45.4% / 39.9%
Overflow                        0                  0
==============================  =================  =================

The spread removes the dense bins and keeps timing, but its even density
costs 8% more wire and 17% more M2 demand over the die. Whether the router's
first pass gains from the lower peaks more than it loses to the longer wires
is not known until F6c is routed. A spread with every other cell held fixed,
which would keep F3's placement and only move the covered cells into free
rows, diverged in the placer (GPL-0305) in its one trial.

Run F5 (clean build of f049b4f)
-------------------------------

F5 is ``make signoff`` from a clean clone of commit f049b4f on eight threads:
the frozen RTL with three-cut rail stacks, the region fixes of 062853f and the
spares connected where they are placed. Its stage times:

======================  =========  ================================
Stage                   F5         F3
======================  =========  ================================
Synthesis               10 min     about 11 min
Floorplan               2 min      2 min
Placement               14 min     14.5 min
Clock tree              13 min     19 min
Global route            22 min     21 min
Detailed route          3 h 09 min 3 h 47 min
Fill, report, GDS       10 min     about 10 min
======================  =========  ================================

The tree stage put in 6,572 hold buffers and global routing 389 (F3: 6,311 and
202). Setup after the tree was +7.3 ps and after global route +14.2 ps, both
short of the 20 ps margin (F3: +20.5, +20.1). The router went through eight
passes, 28,732, 4,180, 3,274, 94, 11, 7, 7 and 0 violations, with a peak of
41.0 GB (F3: 28,701, 4,501, 3,314, 81, 13, 7, 7, 0).

The flow's routed timing (``make final-timing``) read func SS setup -12.5 ps
(TNS -40.6 ps), FF hold +9.4 ps; shift SS setup +614.9 ps, FF hold +10.4 ps.
Its slew report listed pins of ``u_out_pack`` up to 341.9 ps against 320.

F5's own sign-off run was stopped when it started, because its checkout still
had the two pending rows that F3R and F5G showed stale. The run on F5's
database was made from a checkout of commit 834673b (F5S, ``--record``,
``-j 12``), whose design, bench, constraints and sign-off configuration equal
f049b4f's except for the empty pending list. Before it, ``signoff run --only
grid`` (F5G) passed every grid item and failed only on the row
vpc:grid:pins, so the spares' fix is confirmed and the row is removed.

::

    FAIL  electrical   7 of 13 items passed, 482 s
            fail slew/func/SS: 13 pins over; worst u_out_pack/_4772_/A2 0.3242 ns (at most 0.32), u_out_pack/_4900_/A2 0.3242 ns (at most 0.32)
            fail slew/func/FF: 35 pins over; worst u_out_pack/_4772_/A2 0.3419 ns (at most 0.32), u_out_pack/_4900_/A2 0.3419 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 489 s
            fail setup/func/SS: -0.014459 ns (at least 0), u_clip_queue/lookup_slots[1]$_DFF_P_/QN to u_assembly/lookup_outcode[3]$_DFF_P_/D; 6 of 25649 endpoints miss, by 0.04855 ns in all
    PASS  ir           2 of 2 items passed, 941 s
    PASS  rtl          7 of 7 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1258 s

The run took 26 min on twelve jobs and ended:

::

    SIGNOFF FAIL vpc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=14439 wire_length_um=6.4798e+05 power_mw=203.4 period_ns=0.888 setup_slack_ns=-0.014459 hold_slack_ns=0.009352 ...

Every other group passed, among them grid, ir, rtl, drc, lvs, routing, gatesim,
equiv, crossings, clocks, mutants, bench and coverage. Its figures are in
runs/signoff.csv.

The slew misses sit on one net, ``u_out_pack/net21617``: a BUFx10 that
placement put in drives 129 A2 pins of the output packing's AO21 gates, and
the routed wire takes its slew past the limit. The setup miss is 14.5 ps on six
endpoints. Both are the kind of miss that ``make signoff`` hands to the repair
round on the routed database (``make repair``), which F5's stopped run did not
reach. The static drop at sign-off is VDD 1.48% and VSS 2.21% (limit 3%),
where the placed estimate had read 3.78% and 3.59%.

The own checks on F5's routed level, from the same checkout, all passed and
each failed on its bad input:

============================  ===========================================================
Check                         Result on F5
============================  ===========================================================
``make check-floorplan``      28 of 28; fault run 35 of 35 bad copies caught
``make clock-report``         PASS, ``clk`` port registers +18.7 ps at SS and +21.3 ps at
                              FF from the mean, ``cfg_clk`` -10.6 and -8.4 ps (limit 30);
                              fault caught at +70.4 ps
``make check-vt``             PASS, SLVT 11.44% of 108,304 logic cells; bad copy caught
``make scan-shift``           PASS, 8 chains, 12,217 flops; both bad copies caught
``make check-reset``          PASS, 6 control outputs known 100 cycles after reset; both
                              bad inputs caught
``make check-latency``        PASS, setup and clip at most 24 cycles; both bad inputs caught
``make flat-sta``             not run this round
============================  ===========================================================

Threshold-voltage round on F5 (F5V)
-----------------------------------

A cheaper round than ``make repair`` was written for misses this small
(flow/lib/vt_round.tcl, ``make vt-round``): it reads the routed level with the
sign-off run's parasitics, swaps to SLVT, in the same footprint, every LVT or
RVT cell on the failing setup paths (clock nets excepted) and the drivers of
nets over the slew limit, and writes the level for the flow's final stages. No
cell moves and no wire changes, so the extraction stays valid. A first try
through ``repair_timing -sequence vt_swap`` crashed (signal 11), and a second
swapped clock buffers on the launch paths too, so the swaps are made directly
and clock nets are skipped.

::

    vt before slow setup WNS   -12.5 ps TNS     -40.6 ps  hold WNS    27.4 ps TNS       0.0 ps
    vt: u_out_pack/place21619 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL (slew)
    vt: pass 1, 41 cells swapped on failing setup paths
    vt after  slow setup WNS     8.2 ps TNS       0.0 ps  hold WNS    27.4 ps TNS       0.0 ps
    vt after  fast setup WNS   296.4 ps TNS       0.0 ps  hold WNS     9.4 ps TNS       0.0 ps

The slew net hardly moved (341.9 to 339.0 ps at FF in the flow's report): its
wire, not its driver, sets the slew, so it needs a buffer and new wires, which
is ``make repair``'s work. Its sign-off run (``make vt-signoff``, twelve jobs,
26 min) gave:

::

    FAIL  electrical   11 of 13 items passed, 519 s
            fail slew/func/FF: 26 pins over; worst u_out_pack/_4772_/A2 0.339 ns (at most 0.32), u_out_pack/_4900_/A2 0.339 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 527 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.008163, recorded as -0.014459 (within 0.0178)
    SIGNOFF FAIL vpc (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is met at every corner (SS +8.2 ps) and the slew now passes at SS and
TT; only FF remains, on the same 26 loads. The record check compares with
F5S's recorded figures, so it fails on the improved setup slack until a
passing run is recorded.

What was not run
----------------

- The late change's routing, fill and GDS, its sign-off and its views (E5 was
  stopped).
- ``make repair`` on F5, which the slew net needs, and with it F5's sign-off
  after repair; ``make flat-sta`` on F5.
- flat-sta on F3 (no report.json), and ``make check-reset`` on F3, which
  make skipped after the latency failure.
- A route of the placement changes: their effect on the first routing pass
  and the routing time is not measured.
