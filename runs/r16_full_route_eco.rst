Late change routed as the flow routes (runs F8, E8, EC1, CI8)
=============================================================

Three ways of routing only the late change's nets over the routed level
did not close (R1; R6 and R7; R10, E6 and E7: runs/r14_fifth_pass.rst and
runs/r15_sixth_pass.rst). This round takes the route that the flow has
already shown to converge on this level: the round ends after its edits,
chains, clock leaves, repair and legalization, clears the wire and guides of
every signal net, and writes the level as 4_cts.odb, from which the flow's
own global route, detailed route, fill and final stages run in the
``lanes2_eco`` variant (commit 967db83). The global route stage's repair is
left out for the variant (``SKIP_INCREMENTAL_REPAIR=1``), because it would
resize and move start cells that ``[frozen]`` keeps; the round's own repair
has closed timing on the same placement. The repair round routes the same
way. The machine was replaced again before this round, so every build
folder was rebuilt.

Run F8: the frozen level from a clean clone of 078c6be
------------------------------------------------------

F8 is ``make signoff-frozen NUM_CORES=8 FULL_JOBS=8 SIGNOFF_FLAGS=--record``
from a clean clone of commit 078c6be with build/ empty. It gives E8 its
start and shows whether a clean build reproduces F7 and its recorded
figures. Stage times from the flow's logs, against F7 (the same commit's
flow, on the machine before):

======================  ============  ============  ==================
Stage                   F8            F7            F8 peak memory
======================  ============  ============  ==================
Synthesis               7 min 16 s    3 min 34 s    0.7 GB
Floorplan and grid      1 min 29 s    1 min         1.1 GB
Placement               19 min 11 s   9 min 10 s    2.1 GB
Clock tree              14 min 49 s   5 min 15 s    2.3 GB
Global route            15 min 50 s   7 min 02 s    3.5 GB
Detailed route          1 h 56 min    58 min 24 s   40.9 GB
======================  ============  ============  ==================

CI8 ran beside F8's placement and the start of its detailed route, so
the first three stages and the router's first pass shared the cores; the
later passes ran alone. The router went through the same seven passes as
F7, with the same counts: 24,832, 3,148, 1,772, 43, 3, 3 and 0 violations
(passes of 34.5, 46.8, 22.4 and 10.4 min, then under 2 min each). The
flow is deterministic at a fixed thread count, and this machine runs it at
about half F7's speed.

The sign-off run in the same target (F8S, ``-j 8 --record``) took 36 min
and gave SIGNOFF PASS, 28 groups passed (frozen, antenna, rebuilt, levels,
faults and record not applicable: with ``--record`` the record check writes
instead of comparing). The runs/signoff.csv that it wrote is byte for byte
the committed one, written by F7R, so a clean build reproduces the recorded
figures: setup +10.3 ps at SS, +205.7 ps at TT, +273.2 ps at FF (shift +619.7
ps at SS); hold +9.8, +7.9 and +4.6 ps; clock-pin slew 46.1 ps; IR 2.22%;
power 203.8 mW; 706,063 um of wire; 0 DRC markers. The flow's own final
timing agreed (func SS setup +10.3 ps, FF hold +4.6 ps). F8 was stopped
after F8S, before its own checks, to free the memory for E8's detailed
route; F7's own checks ran on the same layout (runs/r15_sixth_pass.rst).

Run E8: the late change on F8
-----------------------------

E8 is ``make eco-round`` (commit 1dc611a, on F8's routed database and
SPEF), then the flow's ``do-5_1_grt`` at 8 threads with
``SKIP_INCREMENTAL_REPAIR=1``, and the detailed route, fill, final stages and
GDS at 14 threads, started once 44 GB of memory were free. A first try of
the round (commit a4e1865) swept five hold buffers outside the changed
units that the removed register-block logic had left without loads
(hold32277, hold36474, hold37276, hold37277, hold38618); ``[frozen]`` keeps
those cells, so the sweep now keeps start cells outside the changed units
(commit 1dc611a), and E8 was run again from the round.

The round (6 min in all, 2 min of it reading the level):

- edits: 2,540 cells added, 1,307 removed, 3 resized, 0 moved, 145 flops
  added, 170 chain links, 8 clock leaf buffers, 7 cells swept, 3,900 nets
  changed; two start cells outside the units left without loads kept
  (hold36474, hold37277);
- timing in its own analysis (F8's extraction, placement estimates on the
  3,723 changed nets): after the edits setup -190.3 ps and hold -28.5 ps;
  after its repair setup +10.3 ps at SS and hold +4.6 ps at FF, the frozen
  figures;
- clock arrival at the 416 registers on changed branches: 136.5 to 408.7 ps
  before, 140.7 to 411.5 ps after, largest change +12.8 ps;
- scan chains: 8 chains of 12,362 flops (12,217 before);
- wiring and guides cleared from 108,264 of 110,906 signal nets.

Start cells by instance (reports/asap7/vpc/lanes2_eco/eco_frozen_cells.txt):

====================================  =======  ========  =====  =======
Instance                              Removed  Replaced  Moved  Kept
====================================  =======  ========  =====  =======
``g_lane[0].u_lane/u_smallprim``         392         0      0      911
``g_lane[1].u_lane/u_smallprim``         392         0      0      911
``u_regs``                                523         2      0    1,011
``u_cfg_cdc``                               0         1      0    2,191
every other cell                            0         0      0  108,485
====================================  =======  ========  =====  =======

The three replaced cells are inverters sized up by the round's repair
(``u_cfg_cdc/_3546_`` INVx1 to INVx2, ``u_regs/_1652_`` INVx2 to INVx4,
``u_regs/_1666_`` INVx1 to INVx3), two of them also moved by the
legalization. ``u_cfg_cdc/*`` is still excepted whole, because the new
crossing flops are added there and the sign-off's clock tree item counts
added flops against ``[frozen]``.

Global route (10 min 31 s, 2.9 GB peak): no overflow on any layer, 24.18%
of the routing resources used (F8: 23.41%), 911,020 um of wire (F8:
883,099 um, +3.2%), no antenna violation, no repair (the stage's repair
log lines are absent, as set).

Detailed route (14 threads, started once F8's sign-off had freed
the memory): 1 h 13 min 44 s in all, pin access 4 min 23 s, then seven
passes with 26,396, 3,801, 2,474, 47, 2, 2 and 0 violations after them (F8, at 8 threads: 24,832, 3,148,
1,772, 43, 3, 3 and 0); the first pass took 23 min 21 s at a peak of 40.5
GB, the second 26 min 37 s at the run's peak of 43.4 GB. After routing the
antenna check found 0 net and 0 pin violations. So the late change's level
routes clean with the flow's own route, in as many passes as the frozen
level. The fill, final stages and GDS were still running at the session's
stop, so E8 has no finished database: its sign-off, ``[frozen]`` and SRAM
comparison, own checks, views and routed timing are not measured. The
detailed route ran at 14 threads, not the 8 of the release run, so its
counts are not what the release run will give.

Coverage of the patched sources (EC1)
-------------------------------------

``make eco-coverage`` (commit 967db83) runs the sign-off command's coverage
check on the patched sources with the same bars as the frozen design:
PASS, 6 of 6 items, 100% of 970 lines and 274 branches, in 42 s. The three
exclusions of the vertex queue match 2 points each, as on the frozen
design, and 27 points in constant functions are not counted.

CI8
---

``.ci/run`` on a clean clone of 76e6969 with an empty HOME: 11 passed, 0
failed, in 43 min 32 s. It ran beside F8's placement, clock tree and the
start of its detailed route, which took the flow step to global placement
from about 20 min to 41 min; the verification steps (model, lock, bench,
mutants, coverage, eco-bench, eco-coverage) took 8 min 15 s. The CI of the
previous landing, on an idle machine, took 21 min 24 s.
