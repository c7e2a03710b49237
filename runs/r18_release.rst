Release run F10, first session (runs F10, F10S, E10)
====================================================

The release needs ``make signoff`` from a clean checkout at a pinned thread
count: both levels to GDS, both sign-off runs with ``--record``, every own
script, the views of both and ``make release``. On this machine (AMD EPYC,
15 cores, 47 GB, the machine of the last two rounds) that is about nine
hours, longer than one working session, and until this round only the flow
stages of the frozen level resumed across a stop. This round makes every
long step resume by content, and runs the first part of the release.

Step keys (commits edc73a8 and f1045a8)
---------------------------------------

Every long step of ``make signoff`` now records, once it has passed, a key:
a hash of the files and folders it reads (the databases it starts from
among them) and of its settings (thread counts, margins, the sign-off
command's version and flags), in build/stamps or beside the sign-off run's
folder (scripts/step_key.py, called through ``keyed`` in signoff.mk). A later
make that finds the same key and every output keeps the step and prints
``step key: NAME: kept``; a changed input, a missing output or a missing
stamp runs it again, and a failed step records nothing. The keyed steps are
the late change's synthesis (``eco-synth``), its round (``eco-patched``), its
route (``eco-routed``) and final stages (``eco-final``), the sign-off runs
(``signoff-run``, ``eco-signoff``, both ``release`` runs), each level's own
checks (``own-checks``, ``eco-own-checks``) and each level's views. The frozen
level's flow stages keep theirs by scripts/restamp.py, as before. The late
change's synthesis now clears only its own files, so that a new netlist equal
to the old one keeps the round; its detailed route is pinned at 12 threads,
as E9's was.

Seen on the build of F8: ``make eco-synth`` ran (8 min 50 s, the netlist equal
byte for byte to E9's), and the same command again printed
``step key: eco-synth: kept``. The script's own cases (no stamp, a changed
text, a changed file in a folder, a missing input, a missing output) each
ran the step; a record with a missing input wrote nothing and failed.

The four-state reset simulation (commit 6423e43)
------------------------------------------------

``make check-reset`` reads the RTL of ``BENCH_DESIGN``, so that for the late
change it compiles the patched copies in build/eco/src with the reset bench
and models of that tree, in build/targets/reset_eco. On the patched RTL:
PASS, 6 control outputs known for 100 clk cycles after reset and both ready
outputs high; both bad copies (core reset skipped: 376 unknown or wrong
values; configuration reset skipped: not ready 300 cycles after reset)
failed as they must. The frozen check still passes.

CI10: the verification half of CI
---------------------------------

The steps of ``make ci``'s verification group (model, lock, bench, latency,
mutants, coverage, eco-bench, eco-latency, eco-coverage) on a clean clone of
6423e43 with an empty HOME, beside F10S: all passed, 8 min. The flow half
(the flow to global placement, the floorplan checks and their faults, the
early sign-off run) was not run: it needs memory beside the release run, and
none of its inputs changed since CI9, which passed it.

F10: the frozen level to GDS
----------------------------

The release clone is the clean clone in which F9 began
``make signoff NUM_CORES=8`` at 342238d with build/ empty (runs/r17_eco_signoff.rst),
brought to cc26dac. No input of a frozen flow stage changed between the two
commits, so restamp kept synthesis, floorplan, placement and the clock tree
that F9 made, and ``make finish NUM_CORES=8`` (the first step of
``make signoff-frozen``) ran from global route on.

==================  ==========  =========  ==========================================
Stage               F10         F8         Note
==================  ==========  =========  ==========================================
synthesis to CTS    kept        n/a        made by F9 (1_2_yosys 6 min 2 s, global
                                           placement 17 min 38 s, CTS 11 min 15 s)
global route        17 min 26s  15 min 49  883,099 um, no overflow, as F8 and F9
detailed route      2 h 13 min  2 h 4 min  8 threads, peak 40.2 GB
fill, final report  10 min 53s  n/a        6_report 9 min 53 s at 4.1 GB (F8: 9 min
                                           45 s)
``make finish``     2 h 45 min             wall clock from global route on, peak
                                           41.2 GB
==================  ==========  =========  ==========================================

The detailed route repeated F8's exactly: the same violations pass by pass
(24,832, 3,148, 1,772, 43, 3, 3 and 0), 706,062 um of wire and 1,067,976
vias. The database bytes differ from F8's from global route on (the flow's
log gives another hash for 5_1_grt.odb), with the same wire length.

The steps after GDS
-------------------

After ``make finish`` the clone was brought to 6423e43 (the step keys and
the reset check; no flow stage input changed, so restamp keeps every stage),
and the long keyed steps of ``make signoff`` ran as their own targets, with
the release's settings (``NUM_CORES=8 FULL_JOBS=8 SIGNOFF_FLAGS=--record``),
side by side where the memory allows: the sign-off run (about 20 GB) beside
the late change's synthesis and round, then the late change's route alone
(about 44 GB), then its final stages and sign-off beside the frozen level's
own checks and views. A ``make signoff`` over the same build folder then
keeps each of them by its key and runs the rest in its own order.

F10S: the sign-off command on F10
---------------------------------

``make signoff-run`` (the step of ``make signoff-frozen``), 36 min 4 s at
``-j 8``, peak 13.4 GB beside the late change's round: **SIGNOFF PASS vpc**,
28 groups passed (frozen, antenna, rebuilt, levels and faults not
applicable; record written). The runs/signoff.csv that it wrote is equal,
byte for byte, to the committed one (F8S, F7R). Its key was recorded.

======================  ================================================================
Group                   Figure
======================  ================================================================
slack                   setup +10.3 ps at SS, +205.7 ps at TT, +273.2 ps at FF; hold
                        +9.8, +7.9 and +4.6 ps
electrical              worst slew 314.8 ps at FF on ``u_assembly/_26284_/A2`` (limit
                        320), 0 pins over
clocks                  clock-pin slew 46.1 ps at TT; port registers within 32.8 ps of
                        the mean at SS (limit 44.4)
ir, power               drop 2.22% (15.5 mV); 203.8 mW (estimate: the register files'
                        model is typical only)
routing, drc            706,063 um, 1,067,976 vias, 0 router violations, 0 DRC
equiv, gatesim          6 of 6; 22 of 22 (synthesis and final netlist, 11 tests each)
mutants                 29 of 30 caught (96.7%), control 19 of 20 (95%)
goals                   4 of 4: 2 primitives a cycle, latency 24 cycles, die area
                        41,888 um2
======================  ================================================================

E10: the late change's round on F10
-----------------------------------

``make eco-synth`` (7 min 23 s; 1_synth.odb has E9's hash, 527f36bc) and
``make eco-patched`` (10 min 47 s, peak 4.2 GB), beside F10S. The round's
counts equal E9's line for line: 2,525 cells added, 1,307 removed, 7 resized,
0 moved, 3,902 nets changed, 145 flops added, 170 chain links, 8 clock leaf
buffers, 7 cells swept. Both keys were recorded.

``make eco-routed`` alone (1 h 40 min 56 s, peak 43.3 GB): global route at 8
threads 8 min 37 s, no overflow; detailed route at 12 threads 1 h 31 min 32 s,
peak 42.3 GB, clean after eight passes with E9's violations pass by pass
(27,154, 3,945, 2,553, 118, 2, 1, 1 and 0) and E9's 729,689 um of detailed
wire. Its key was recorded.

``make eco-final`` (fill, final report, SPEF and GDS), 10 min 33 s at a
4.3 GB peak, beside the frozen level's own checks; its key was recorded.

The frozen level's own checks
-----------------------------

``make own-checks`` (the step of ``make signoff-frozen``) on F10 against
F10S, 29 min 5 s, peak 1.9 GB: every script passed, and each failed on its
bad input. Its key was recorded. ``make power-sources-check`` was not run
on its own: ``make signoff`` runs it, unkeyed.

==========================  ================================================================
Check                       F10
==========================  ================================================================
check-floorplan             every item passed (utilization 45.68% at floorplan, core and
                            die 2.000, 16 SRAMs fixed and oriented, pins west 305 and east
                            742 on M4 and M6 in pin order, 8 chains hold 12,217 scan flops);
                            every bad copy caught
check-targets               SLVT 11.36% of 108,718 logic cells; bench latency at most 24
                            cycles in 11 tests of 11 runs, rate 2.000; four-state reset
                            PASS; every bad copy caught
scan-shift                  8 chains, 12,217 flops, 0 of 3,263 bits wrong (352 s); the cut
                            and the swapped chain failed (139 and 389 bits wrong)
clock-report                port registers of clk within +24.2 ps of the mean at SS and
                            +19.1 ps at FF, cfg_clk -18.2 and -13.8 ps (limit 30); the
                            delayed port register read +86.1 ps and failed
flat-sta                    agrees with F10S's slack in every mode and corner; the
                            parasitics without nets failed
==========================  ================================================================

V5: views of F10
----------------

``make views`` (keyed), 11 min 40 s beside the late change's final stages:
GDS, abstract LEF (1,047 ports on their pin-order layers), netlist, Liberty
at SS, TT and FF each in a session of its own, SPEF from F10S's extraction,
SDC for ``func`` and ``shift``; the check passed with 0 problems, and the
timing model asked for with two corners loaded was refused. Its key was
recorded. ``make image-final`` drew the same picture as F8's, byte for byte
(runs/vpc_final.png).

E10S: the sign-off command on E10
---------------------------------

``make eco-signoff`` (the step of ``make signoff-eco``), 30 min 14 s at
``-j 8``, peak 14.5 GB beside the frozen level's own checks and views:
**SIGNOFF PASS vpc_eco**, 29 groups passed (antenna, rebuilt, levels and
faults not applicable; record written). Every figure equals E9S's, and the
runs/signoff.csv that it wrote is equal, byte for byte, to the committed
one. Its key was recorded.

======================  ================================================================
Group                   Figure
======================  ================================================================
slack                   setup +13.6 ps at SS, +208.3 ps at TT, +277.3 ps at FF; hold
                        +8.4, +8.2 and +4.0 ps
electrical              worst slew 286.6 ps at FF (``g_lane[1].u_lane/_16091_/B``,
                        limit 320), 0 pins over
clocks                  clock-pin slew 45.2 ps; port registers within 34.6 ps of the
                        mean at SS (limit 44.4)
ir, power               drop 2.22%; 204.2 mW (estimate: typical-only register-file model)
frozen                  pins, pin order, outline, placement: 0 changes; no except
                        pattern unused
goals                   7 of 7: 2,525 cells added (at most 3,150), 1,307 removed (at
                        most 1,320), 7 resized (at most 105), rate, latency, die area
======================  ================================================================

What is left of the release run
-------------------------------

Not run this session: the late change's own checks (``eco-own-checks``,
about 36 min on E9), its views (about 16 min), its picture, the flow's
routed timing reports and the feed-point check of the frozen level (short,
unkeyed), and ``make release`` (both ``signoff run --release`` runs, about
35 min each). They come from ``make signoff NUM_CORES=8 FULL_JOBS=8
SIGNOFF_FLAGS=--record`` in the same build folder, which keeps every step
above by its key; the session stopped before they could finish within it.
