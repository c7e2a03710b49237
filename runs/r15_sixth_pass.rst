Held-route tries on F5, and run F7 (runs R8 to R11, F7, CI6, CI7)
=================================================================

This round has two parts. The first went on with ``make repair`` on F5's
routed database (runs R8 to R11, from checkouts of main with F5's results
linked in). The machine that held those results was then replaced, and
every build folder with it, so the second part rebuilt the frozen level
from a clean clone of commit 30a4217 with ``make signoff`` (run F7).

Repair round on F5: opening held nets (R8 to R11)
-------------------------------------------------

R6 and R7 (runs/r14_fifth_pass.rst) left 2 to 7 violations pass after pass
with every net that the round did not touch held as fixed metal. Two ways
of letting the router move the held metal near the violations were tried.

=====  ===================================================  ==================================================
Run    Routing                                              Result
=====  ===================================================  ==================================================
R8     before routing, every net with metal within 0.5 um   6,647 nets opened, 102,495 held (1,729,957 shapes);
       of any cell of a touched net opened                  first pass 24 min at 36 GB, 11,479 violations;
       (``VPC_ROUND_HALO_UM=0.5``)                          stopped by hand in the second pass
R9     the code of R7 with the router's end iteration set   stopped by hand at once: R8 and R9 together
       to 12, as a reference                                reached 45 GB
R10    tries (commit 30a4217 without the guide marks): 12   try 1: passes down to 3, 2, 2, 2, 2, and 2
       passes, then the held nets that the violations name  violations after the twelfth; 164 held nets
       or that have metal within 1 um of them are opened    opened; try 2 stopped at once with DRT-0218
       with their guides, and routed again, up to 3 tries   (guide not connected) and DRT-0215 on 163 nets,
                                                            since the restored guides lacked their
                                                            connected-to-term marks (F5: 5,635 of 22,473
                                                            guides marked), and ODB-0062 on a detached wire;
                                                            43.5 min, 22 GB peak
R11    tries with the marks copied (commit 30a4217)         running when the machine was replaced; no result
=====  ===================================================  ==================================================

R8 shows that opening by nearness up front costs most of a full route. The
tries (R10) keep the first passes small and open only where the router is
stuck. Whether the second try routes those nets clean was not measured:
R11 was cut off. The repaired level of F5 is therefore not judged, and F5
is superseded by F7, which needs no repair (below).

flat-sta on F5
--------------

``make flat-sta`` on F5's sign-off run (F5S, commit 834673b) passed: flat
OpenSTA on the sign-off netlist and parasitics agreed with the sign-off
slack within 5 ps in every mode and corner (func SS setup -14.5 ps in both,
SS hold 30.3 against 28.2 ps, FF hold 9.4 ps in both; shift likewise), and
``make flat-sta-fault`` failed on parasitics without nets, as it must.

CI6
---

A clean clone of 30a4217 under ``.ci/run`` with an empty HOME (four flow
threads, two sign-off jobs) was cut off with the machine. It has no result;
CI7 below is the same test on the replaced machine.

Run F7: ``make signoff`` from a clean clone of 30a4217
------------------------------------------------------

F7 is ``make signoff NUM_CORES=8 FULL_JOBS=8`` from a clean clone of commit
30a4217 with build/ empty, on the replaced machine (15 cores). Against F5
it has the gate padding and the region spread of commit 0aba251, the padding
and tree changes that followed it, and the same RTL, constraints and
sign-off configuration. The whole target took 2 h 22 min and stopped in
the late change (below). Stage times, from the flow's logs:

======================  ============  ===========  ==================
Stage                   F7            F5           F7 peak memory
======================  ============  ===========  ==================
Synthesis               3 min 34 s    10 min       0.7 GB
Floorplan and grid      1 min         2 min        1.1 GB
Placement               9 min 10 s    14 min       2.1 GB
Clock tree              5 min 15 s    13 min       2.3 GB
Global route            7 min 02 s    22 min       3.5 GB
Detailed route          58 min 24 s   3 h 09 min   41.0 GB
Fill, report, GDS       5 min         10 min       4.2 GB
======================  ============  ===========  ==================

F5 ran on the earlier machine, so the times are not a like-for-like
measure of the placement changes; the first-pass violations are. The
router went through seven passes, 24,832, 3,148, 1,772, 43, 3, 3 and 0
violations (F5: 28,732 in the first and eight passes to clean), the first
pass in 17 min, at a peak of 41.0 GB on eight threads. The tree stage put
in 6,809 hold buffers and global routing 316 (7,125 in all; F5: 6,961).

Sign-off of F7 (F7S, F7R)
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run inside ``make signoff`` (F7S, ``-j 8``) passed every group
but record:

::

    FAIL  record       15 of 17 items passed, 0 s
            fail setup_slack_ns: 0.010327, recorded as -0.014459 (within 0.0178)
            fail wire_length_um: 7.0606e+05, recorded as 6.4798e+05 (within 1.3e+04)
    SIGNOFF FAIL vpc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run with runs/signoff.csv, which held F5S's
figures: F7 is a different layout (setup +10.3 ps against F5S's -14.5 ps,
706,060 um of wire against 647,980). Slack (36 of 36), electrical (13 of
13), drc, lvs, routing, ir, gatesim, rtl and equivalence passed. Hold is
+9.8 ps at SS and +4.6 ps at FF, the tightest figure of the level.
``needs_repair.py`` found no setup, hold, slew or load miss, so
``make signoff`` took no repair round, and every own check passed on F7
and failed on its bad input:

- floorplan check and its fault run (every bad copy caught);
- SLVT 11.36% of 108,718 logic cells (fault run: 26.00%, caught);
- bench latency at most 24 cycles, workload rate 2.000 (raised and removed
  copies caught); four-state reset: 6 control outputs known (both bad
  copies caught);
- scan shift of the routed netlist: 8 chains, 12,217 flops, 0 of 3,263 bits
  wrong (cut and swap faults caught);
- ``make clock-report`` on the extracted level: port registers of ``clk``
  within +24.2 ps of the mean at SS and +19.1 ps at FF, ``cfg_clk`` -18.2
  and -13.8 ps (limit 30); the delayed copy caught;
- ``make flat-sta``: agrees with sign-off in every mode and corner (func SS
  setup +10.3 ps, FF hold +4.6 ps in both); parasitics without nets caught.

The views of F7 built and passed their check (7 of 7), and the two-corner
timing model was refused.

F7R is the same sign-off command on F7 with ``--record`` (``make
signoff-run SIGNOFF_FLAGS=--record FULL_JOBS=9``), which renews
runs/signoff.csv from the run.

Late change on F7 (E6, E7)
--------------------------

E6 (commit 0be6e76 on F7): the round's edits were 2,540 cells added, 1,312
removed, 3 resized, 145 flops added, 170 chain links, 8 clock leaf buffers,
3,900 nets to route; after its repair, setup +10.3 ps at SS and hold +4.6 ps
at FF (placement estimates on the changed nets). With 106,899 nets held
(1,997,955 shapes), the first routing try left 144 violations; 1,507 held
nets were opened, and the second try stopped with DRT-0218 (guide not
connected) and DRT-0215 on about 197 nets, among them nets of the changed
units routed in the first try. E7 puts the routed nets' guides back before
each later try (working tree on F7): the log shows that only the 1,507
opened nets' guides differed, and the second try stopped the same way. The
cause is open.

CI7
---

A clean clone of 30a4217 under ``.ci/run`` with an empty HOME, four flow
threads and two sign-off jobs, beside F7R: 11 passed, 0 failed, 21 min 55 s
(flow through global placement with its checks 20 min; model, lock, round,
bench, mutants, coverage and the late change's bench 6 min 32 s in
parallel).
