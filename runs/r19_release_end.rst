Release run F10, second session: release 1.0 (runs F11S, E11S, V6, V7, O11, OE11, RF1, RE1, RK1)
================================================================================================

This session ends the release run that F9 began with build/ empty and F10
and E10 carried to both levels' GDS (runs/r18_release.rst). In the same
build folder and the same clone (the release clone), the steps still to run ran
through their make targets with the release's settings (``NUM_CORES=8
FULL_JOBS=8 SIGNOFF_FLAGS=--record``), in two or three lanes side by side;
every step that had passed before was kept by its key. The machine is the
one of the last three rounds (AMD EPYC, 15 cores, 47 GB).

GDS dates in the step keys (commit 53f767f)
-------------------------------------------

The first ``make signoff`` of the session found the frozen level's stages
kept by content, but the flow's ``make finish`` streamed the GDS again (its
merge target depends on a phony check, so it runs at every ``make
finish``), and the sign-off run's key, which reads the GDS, changed:
``step key: full.key: runs, its inputs changed``. A GDS stream holds the
dates on which it and each of its cells were written. Streaming F10's DEF
again by hand gave a file that differed from F10's only in the date fields
of its BGNLIB and BGNSTR records: with those set to zero, both hash to the
same value (c51ac46c4e1a). scripts/step_key.py now reads a .gds input with
those dates set to zero. Tried by hand: a key recorded from F10's GDS was
kept when the file was replaced by the new stream; one changed byte in the
middle of the stream ran the step; a stream cut after 1,000 bytes ran it
and said why (``no key: unreadable GDSII record at byte 962``). Reading the
157 MB stream takes about 12 s.

The sign-off run of the frozen level was stopped and started again at
53f767f; its key, and every key that reads a GDS, was therefore made anew
(F11S, E11S, V6, V7 below). The same commit made the two release runs
separate keyed targets (``release-frozen``, ``release-eco``), so that they
can run apart.

Two sign-off runs side by side ran out of memory
------------------------------------------------

The first start ran the frozen level's sign-off run and the late change's
side by side (16 threads on 15 cores). The machine's memory in use reached
43.3 GB at 13:05, and the kernel then killed a 12.6 GB Python process of the
frozen run, some minutes after its equiv group had passed (443 s into the
run): ``signoff-run-do`` ended
Killed and recorded no key. The late change's run, started from the same
shell, was stopped with it. From then on no two sign-off runs ran at once;
each took about 14 GB alone (peak resident set of its largest process).

F11S: the sign-off command on F10
---------------------------------

``make signoff-run`` (53f767f), 32 min 50 s at ``-j 8``, beside nothing
else heavy: **SIGNOFF PASS vpc**, 28 groups passed (frozen, antenna, rebuilt,
levels and faults not applicable; record written). Every figure equals
F10S's, and runs/signoff.csv, which it wrote, is unchanged. Its key was
recorded.

======================  ================================================================
Group                   Figure
======================  ================================================================
slack                   setup +10.3 ps at SS, +205.7 ps at TT, +273.2 ps at FF (shift
                        +619.7 ps at SS); hold +9.8, +7.9 and +4.6 ps
electrical              worst slew 314.8 ps at FF on ``u_assembly/_26284_/A2`` (limit
                        320), worst load 14.8 fF (limit 23.04), 0 pins over
clocks                  clock-pin slew 46.1 ps at TT; ``clk`` port registers within
                        32.8 ps of the mean at SS (limit 44.4)
ir                      VDD 1.48% (10.3 mV), VSS 2.22% (15.5 mV); estimate
power                   203.8 mW at TT on the workload; estimate
routing, drc, lvs       706,063 um, 1,067,976 vias, 0 router violations; drc 3 of 3,
                        lvs 7 of 7
equiv, gatesim, rtl     6 of 6 (12,217 registers, 790 outputs); 22 of 22; 7 of 7
======================  ================================================================

E11S: the sign-off command on E10
---------------------------------

``make eco-signoff`` (53f767f), 32 min 49 s at ``-j 8``, once F11S had
ended, beside the frozen level's own checks: **SIGNOFF PASS vpc_eco**, 29
groups passed (antenna, rebuilt, levels and faults not applicable; record
written). Every figure equals E10S's and E9S's, and runs/signoff.csv is
unchanged. Its key was recorded.

======================  ================================================================
Group                   Figure
======================  ================================================================
slack                   setup +13.6 ps at SS, +208.3 ps at TT, +277.3 ps at FF (shift
                        +576.8 ps at SS); hold +8.4, +8.2 and +4.0 ps
electrical              worst slew 286.6 ps at FF (limit 320), worst load 15.1 fF,
                        0 pins over
clocks                  clock-pin slew 45.2 ps; ``clk`` port registers within 34.6 ps
                        of the mean at SS (limit 44.4)
ir, power               VDD 1.48%, VSS 2.22%; 204.2 mW at TT; estimates
frozen                  pins, pin order, outline, placement: 0 changes; no except
                        pattern unused
goals                   7 of 7: 2,525 cells added (at most 3,150), 1,307 removed (at
                        most 1,320), 7 resized (at most 105), rate, latency, die area
equiv, gatesim          6 of 6 (12,362 registers, 790 outputs); 24 of 24
======================  ================================================================

V6 and V7: the views of both levels
-----------------------------------

``make views VIEWS_VARIANT=lanes2_eco`` (V6, 53f767f, 15 min 19 s) and
``make views`` (V7, 53f767f, 15 min 5 s), each after its level's sign-off
run: GDS, abstract LEF, netlist, Liberty at SS, TT and FF each written in a
session of its own, SPEF from the sign-off run's extraction, SDC for
``func`` and ``shift``. The check passed with 0 problems on both (11 of 11
files, 1,047 of 1,047 ports on their pin-order layers in the LEF and in
each Liberty library, both SDC files with both clocks and no other file
read), and a timing model asked for with two corners loaded was refused on
both. Both keys were recorded.

The release runs and ``--record``
---------------------------------

The first ``make release-frozen`` stopped at once with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``: the command refuses ``--release`` beside ``--record``. A release run
compares its figures with runs/signoff.csv, which F11S and E11S had just
written unchanged. Commit f0a1e77 takes ``--record`` out of both release
targets. That commit changes signoff.mk, which the own checks read (every
makefile is an input of theirs), so both levels' own checks ran again at
f0a1e77 (O11, OE11), although the frozen level's had passed at 53f767f
(the same figures as below; its key no longer matches) and the late
change's were stopped part way.

O11: the frozen level's own checks
----------------------------------

``make signoff-frozen`` at f0a1e77 kept the flow's stages (restamp) and
F11S (``step key: full.key: kept``), streamed the GDS again, wrote the
flow's routed timing reports, found signoff/vpc.power.toml equal to the
feed points of F10's grid, and ran the own checks (their key had changed
with signoff.mk): 44 min 48 s in all, peak 2.8 GB, beside the release run
RF1. Every script passed, and each failed on its bad input. Its key was
recorded.

==========================  ================================================================
Check                       O11 on F10
==========================  ================================================================
check-floorplan             28 items passed (utilization 45.68% at floorplan, core and die
                            2.000, 16 SRAMs fixed and oriented, 1,047 pins west 305 and east
                            742 on M4 and M6 in the committed order, 2 exclusive regions
                            holding 2,605 unit cells, 8 chains hold 12,217 scan flops); 35 of
                            35 bad copies caught
check-targets               SLVT 11.36% of 108,718 logic cells; bench latency at most 24
                            cycles in 11 tests of 11 runs, rate 2.000; four-state reset
                            PASS (6 control outputs known for 100 cycles, both ready outputs
                            high); the 26.00% SLVT copy, the raised and removed latency
                            copies and both reset copies caught
scan-shift                  8 chains of 1,677 to 1,679 flops on ``clk`` and 472 on
                            ``cfg_clk``, 12,217 flops, 0 of 3,263 bits wrong (402 s); the
                            cut and the swapped chain failed (139 and 389 bits wrong)
clock-report                ``clk`` port registers within +24.2 ps of the mean at SS and
                            +19.1 ps at FF, ``cfg_clk`` -18.2 and -13.8 ps (limit 30); the
                            delayed port register read +86.1 ps and failed
flat-sta                    agrees with F11S within 5 ps in every mode and corner; the
                            parasitics without nets failed (12 problems)
==========================  ================================================================

OE11: the late change's own checks
----------------------------------

``make eco-own-checks`` inside RK1 (f0a1e77), after E12S, beside V8: every
script passed, and each failed on its bad input. Its key was recorded.

==========================  ================================================================
Check                       OE11 on E10
==========================  ================================================================
eco-macros                  16 SRAMs with the frozen origin, orientation and status; the
                            copy with ``u_clip_queue``'s SRAM mirrored (R0 to MX) failed
check-targets               SLVT 11.43% of 109,936 logic cells; bench latency at most 24
                            cycles in 18 tests of 12 runs, rate 2.000; four-state reset on
                            the patched RTL PASS (6 control outputs known, both ready
                            outputs high); the 26.00% SLVT copy, both latency copies and
                            both reset copies caught
scan-shift                  8 chains of 1,677, 1,677, 1,685, 1,677, 1,682, 1,717, 1,711
                            and 536 flops, 12,362 in all, 0 of 3,422 bits wrong (437 s);
                            the cut and the swapped chain failed (157 and 430 bits wrong)
clock-report                ``clk`` port registers within +28.3 ps of the mean at SS and
                            +18.8 ps at FF, ``cfg_clk`` -19.3 and -13.4 ps (limit 30); the
                            delayed port register read +86.3 ps and failed
flat-sta                    agrees with E12S within 5 ps in every mode and corner; the
                            parasitics without nets failed
==========================  ================================================================

RF1 and RE1: the release runs
-----------------------------

``make release-frozen`` and ``make release-eco`` (f0a1e77), one after the
other, beside the own checks of both levels: ``signoff run --release``
compares every recorded figure with runs/signoff.csv (17 items each) and
fails on any open item.

- RF1, 34 min 8 s at ``-j 8``, peak 13.8 GB: **SIGNOFF PASS vpc**, 29
  groups passed (frozen, antenna, rebuilt, levels and faults not
  applicable); its record group found every figure as F11S recorded it.
  Setup +10.3 ps at SS, hold +4.6 ps at FF, 203.8 mW, IR 2.22%.
- RE1, 42 min 32 s at ``-j 8``, peak 14.5 GB: **SIGNOFF PASS vpc_eco**, 30
  groups passed (antenna, rebuilt, levels and faults not applicable); its
  record group found every figure as E11S recorded it. Setup +13.6 ps at
  SS, hold +4.0 ps at FF, 204.2 mW, IR 2.22%; ``[frozen]`` 0 changes, goals
  7 of 7.

Both keys were recorded. RE1 started on the late change's sources as E10
had left them in build/eco/src; ``make signoff-eco`` (below) copied them
again from f0a1e77 while it ran. No file of rtl/, tb/, model/, tests/,
eco/, design.json or doc/specification.rst changed between 6423e43 and
f0a1e77, so the copy differs only in doc/implementation.rst, which the
command does not read; RE1's key was recorded on the new copy.

The late change's steps ran again
---------------------------------

``make signoff-eco`` (f0a1e77), started beside RE1, found the late
change's synthesis, round, route and final stages kept, but not E11S's key:
``eco-sources`` copies rtl/, tb/, model/, tests/, doc/ and design.json into
build/eco/src before applying the late change's patches, the sign-off
run's key reads that folder, and doc/implementation.rst had changed at
53f767f and f0a1e77 (the sign-off command reads only the patched
specification there). Its sign-off run then ran beside RE1, and the kernel
killed a process of it after 917 s at a machine peak of 43.8 GB; the own
checks that followed had no sign-off report (``eco-own-checks`` failed in
flat-sta and its fault run, which read that report; the other eight scripts
passed with the figures below). This is the cause of an open item: the key
should read only what the command and the checks read.

RK1: make signoff at the release commit
---------------------------------------

Once both release runs had passed, ``make signoff NUM_CORES=8 FULL_JOBS=8
SIGNOFF_FLAGS=--record`` at f0a1e77 in the same build folder (RK1, 79 min
27 s, peak 14.5 GB) kept the frozen level's flow stages, F11S and O11, the
late change's synthesis, round, route and final stages, both levels' views
(V7, and V8, which had run beside it) and both release runs (RF1, RE1) by
their keys. It ran the frozen level's routed timing reports and feed-point
check (both pass), the late change's sign-off run E12S (33 min 25 s,
alone: **SIGNOFF PASS vpc_eco**, 29 groups, every figure as E11S,
runs/signoff.csv unchanged), its own checks OE11 and both pictures, and
ended with ``make signoff: both levels and their views, every step
passed``. The pictures equal runs/vpc_final.png and runs/vpc_eco_final.png
byte for byte, since F10 and E10 routed exactly as F8 and E9.

The commit that records the release changes only the README, runs/ and
doc/integration.rst. The last is copied into build/eco/src, so a
``make signoff`` there would run the late change's sign-off, own checks,
views and release run again (see the README's Open list); it was not run.

Time and memory
---------------

==========================  ==============  =========  ========================================
Step                        Time            Threads    Note
==========================  ==============  =========  ========================================
F11S                        32 min 50 s     8          alone (the first start beside the late
                                                       change's run was killed)
E11S                        32 min 49 s     8          beside O11's first run
V6, V7                      15 min 19 s,    8          beside own checks; peak 3.8 GB
                            15 min 5 s
O11 (signoff-frozen)        44 min 48 s     1 to 8     beside RF1; peak 2.8 GB
RF1                         34 min 8 s      8          peak 13.8 GB (largest process)
RE1                         42 min 32 s     8          beside the killed second run of the late
                                                       change's sign-off; peak 14.5 GB
E12S                        33 min 25 s     8          inside RK1, alone
OE11                        about 35 min     1 to 8     inside RK1, beside V8
RK1                         79 min 27 s      8          E12S, OE11, reports, pictures
==========================  ==============  =========  ========================================

The whole release run, from F9's empty build folder, took three sessions:
the frozen level to GDS at 8 threads (synthesis 6 min, global placement 18
min and clock tree 11 min in F9; global route 17 min, detailed route 2 h 13
min and final stages 11 min in F10), the late change's
synthesis, round, route and final stages 2 h 10 min (its detailed route at
12 threads alone, for memory), and every sign-off run, own check, view and
release run about 33 to 45 min each, one sign-off run at a time. That is
about nine hours of steps on this machine, not counting the runs made
again, against the plan's one working
session for a rebuild.
