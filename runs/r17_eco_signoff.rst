Late change to sign-off, and the release run (runs E8S, E9, E9S, F9)
=====================================================================

The last round (runs/r16_full_route_eco.rst) left run E8, the late change's
round on F8 followed by the flow's own route of every signal net, routed
clean with its final stages cut off by the stop. This round finishes E8,
judges it with the sign-off command (E8S), mends the two faults that E8S
found in the round (commit 926cfdc), runs the round again on F8 (E9) and
judges that (E9S), and starts the release run (F9). The machine is the
one of the last round (AMD EPYC, 15 cores, 47 GB), and build_f8 (F8, E8)
survived the stop.

E8, final stages
----------------

The final stages and GDS of E8's routed level (ORFS ``do-finish`` and
``do-gds`` on E8's 5_route.odb, 4 threads) took 11 min 22 s; the final
report took 9 min 41 s at a 4.3 GB peak. The finished level has 286,492
instances with fill (16 SRAMs, 12,362 flops).

E8S: the sign-off command on E8
-------------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` on E8's finished level, 30 min
30 s at ``-j 8``: **SIGNOFF FAIL**, 18 groups passed. Its runs/signoff.csv
rows were not committed.

==============================  =======  =================================================
Group                           Result   Cause or figure
==============================  =======  =================================================
rtl, structure, crossings,      error    Yosys refused the layout netlist: a cell and a net
equiv, gatesim, frozen, power,           with one name (``eco_clock_leaf_0``). The round had
ir                                       given 281 nets the name of a new cell: its eight
                                         clock leaf buffers and their nets, and 273 cells of
                                         the patched synthesis (``_1137_`` and so on) whose
                                         names the frozen netlist used for nets of the same
                                         unit
parasitics                      fail     251 nets with no or partial parasitics at each
                                         corner, the same shared names
electrical                      fail     slew at FF in both modes: 16 pins over, worst
                                         ``u_assembly/_26284_/A2`` 332.4 ps against the
                                         Liberty limit of 320 ps. Its net,
                                         ``u_assembly/net29619`` (a BUFx10 to 77 loads,
                                         outside the changed units), read 314.8 ps on F8
                                         and was routed again with the rest
goals                           error    cells added, removed and resized not measured,
                                         since ``frozen`` could not read the netlist
slack                           pass     36 of 36: setup +1.8 ps at SS, +198.0 ps at TT,
                                         +275.9 ps at FF; hold +8.7, +9.7 and +1.5 ps
                                         (with the 251 nets above unextracted)
clocks                          pass     16 of 16: clock-pin slew 45.7 ps at TT; port
                                         registers within 34.9 ps of the mean at SS
routing, drc, lvs               pass     6 of 6, 3 of 3, 7 of 7
macros, placement, grid         pass     15 of 15, 4 of 4, 7 of 7
lock, design, bench, coverage,  pass
mutants, size, corners, sdc,
constrained, exceptions
==============================  =======  =================================================

The timing passed on the rerouted level, with less room than F8 (setup
+10.3 ps, hold +4.6 ps there).

Mended in the round (commit 926cfdc)
------------------------------------

- Each new cell and net takes a name that no cell or net of the level has,
  and the round stops if any net shares a name with a cell
  (``round_check_names``, in the late change's round and the repair round).
  The check, run on E8's finished database, reports the 281 names; on F8's
  it reports none.
- Kept nets whose slew at the start level comes within the slew margin (20%)
  of the limit, at any loaded corner, are opened to slew repair with their
  drivers held, and their loads freed for the buffering only, so that repair
  buffers them and resizes no start cell outside the changed units. A first
  try with the loads held stopped with RSZ-3006 (no buffer can take a held
  load).

Run E9: the round of 926cfdc on F8
----------------------------------

``make eco-round ECO_DRY=0 NUM_CORES=8`` on F8 in build_f8 (9 min 38 s),
then the flow's global route (8 threads) and detailed route (12 threads)
with the global route stage's repair left out, final stages and GDS.

The round: 2,525 cells added, 1,307 removed, 7 resized, 0 moved, 145 flops
added, 170 chain links, 8 clock leaf buffers, 7 cells swept, 3,902 nets
changed. It found 1,384 pins over 256 ps (80% of the limit) at the start
level and opened the four kept nets among them: ``u_assembly/net29619``,
``u_cfg_cdc/net28378``, ``u_release/_05766_`` and ``u_assembly/net29455``,
freeing 237 loads for the buffering; repair then buffered 51 nets (153
buffers) and resized 40 cells, and the four nets now drive 19, 19, 2 and 5
pins from the same drivers. Slack after its repair, on placement estimates
for the changed nets: setup +10.3 ps at SS, hold +9.8 ps at SS and +4.6 ps
at FF. Start cells:

==============================  =======  ========  =====  ========
Instance                        Removed  Replaced  Moved  Kept
==============================  =======  ========  =====  ========
``g_lane[0].u_lane/u_smallprim``    392         0      0       911
``g_lane[1].u_lane/u_smallprim``    392         0      0       911
``u_regs``                          523         3      0     1,010
``u_cfg_cdc``                         0         4      0     2,188
every other cell                      0         0      0   108,485
==============================  =======  ========  =====  ========

The seven replaced start cells are gates inside ``u_regs`` and ``u_cfg_cdc``
that repair upsized as drivers of changed nets (E8: three). None of the four
added ones (``u_cfg_cdc/_2280_``, ``_2284_``, ``_2705_``, ``u_regs/_1670_``)
is a load of an opened net (checked on F8's database).

Global route (8 threads, beside the release run's global route): 7 min 51 s,
no overflow, 911,090 um (E8: 911,020; F8: 883,099), 24.18% of the
resources used. Detailed route at 12 threads, with the release run held
(SIGSTOP) at the start of its own detailed route so that only one ran:
clean after eight passes, 27,154, 3,945, 2,553, 118, 2, 1, 1 and 0
violations (E8 at 14 threads: 26,396, 3,801, 2,474, 47, 2, 2, 0), 1 h 33 min,
peak 44.1 GB, 729,689 um of detailed wire, 0 antenna violations.

The final stages and GDS (8 threads) took 10 min 48 s.

E9S: the sign-off command on E9
-------------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` on E9's finished level, 33 min
44 s at ``-j 8``: **SIGNOFF PASS vpc_eco**, 29 groups passed (antenna,
rebuilt, levels and faults not applicable; record written, so not
compared). runs/signoff.csv now holds its figures as the ``vpc_eco`` rows.

======================  ================================================================
Group                   Figure
======================  ================================================================
slack                   36 of 36. Setup +13.6 ps at SS, +208.3 ps at TT, +277.3 ps at FF
                        (F8: +10.3, +205.7, +273.2); shift +576.8 ps at SS. Hold +8.4 ps
                        at SS, +8.2 ps at TT, +4.0 ps at FF (F8: +9.8, +7.9, +4.6), the
                        worst at FF on the new crossing flop
                        ``u_cfg_cdc/take_delay[1]`` (scan input)
electrical              13 of 13. Worst slew 286.6 ps at FF on
                        ``g_lane[1].u_lane/_16091_/B`` (limit 320; E8: 332.4 ps on
                        ``u_assembly/_26284_/A2``), worst load 15.1 fF (limit 23.04)
frozen                  5 of 5: pins, pin order, outline and placement with 0 changes;
                        ``[frozen]`` allows 1,310 changes in the excepted instances,
                        and every pattern matches a change
goals                   7 of 7: 2,525 cells added (at most 3,150), 1,307 removed (at
                        most 1,320), 7 resized (at most 105); latency 24 cycles, rate
                        2.0, die 41,888 um2
clocks                  16 of 16: clock-pin slew 45.2 ps at TT (12,362 pins); port
                        registers of ``clk`` within 34.6 ps of the mean at SS (limit
                        44.4), of ``cfg_clk`` within 19.3 ps
equiv                   6 of 6: 790 outputs, 12,362 registers, their clocks and resets
                        and 2,294 SRAM inputs equal to the patched synthesis (scan_en
                        = 0)
ir, power               VDD 1.48%, VSS 2.22% (limit 3%); 204.2 mW at TT on the workload
                        (F8: 203.8 mW); both estimates, with the register files' power
                        from the limits
drc, lvs, routing       3 of 3, 7 of 7, 6 of 6
gatesim, mutants, rtl,  24 of 24, passed (the same two survivors as the frozen design),
and the rest            7 of 7; lock, design, bench, coverage, size, structure,
                        crossings, placement, macros, grid, corners, parasitics, sdc,
                        constrained, exceptions passed
======================  ================================================================

So the rerouted level meets every limit, with more setup slack than F8 and
0.6 ps less hold slack at FF. ``make eco-vt`` was not needed and did not
run (scripts/needs_repair.py found no miss).

Own checks on E9
----------------

``make eco-macros``: PASS, 16 SRAMs with the frozen origin, orientation and
status; ``make eco-macros-bad``: the mirrored copy caught.

``make check-targets`` (as ``make signoff-eco`` calls it) failed at first:
the bench latency check read the frozen bench's run names from design.json,
while the late change's bench (eco/design.json) runs several tests a run,
so every log was "missing". The check now names each run's log from its
plusargs, accounts each test by the prefix of its case lines, reads case
names with spaces (which it had skipped without a word), and classes the
late change's bench passes as free, cut by a core reset, or with late
credits (commit de0aeba). Then on E9S's bench: Vt mix PASS, SLVT 11.43% of
109,936 logic cells; bench latency PASS, at most 24 cycles in 18 tests of
12 runs, workload rate 2.000; four-state reset PASS. The bad copies were
caught (SLVT 26.00%, a setup latency of 29 cycles in the mix test, no case
line in the clip_strip test, both reset faults). The same check on F8S's
bench: PASS, 11 tests, both bad copies caught. The four-state reset
simulation reads the frozen RTL (design.json), not the patched one, so for
the late change it is not a check of the patched sources.

The other own checks of ``make signoff-eco``, run one after another on
E9 after E9S (03:32 to 04:08):

- ``make scan-shift``: SCAN PASS, 8 chains, 12,362 flops, 3,422 bits
  compared at scan_out, none wrong (7 min 37 s). ``make scan-shift-fault``:
  the cut copy failed on 1 chain, the swap copy on 2.
- ``make clock-report`` (extracted, one corner a session): port registers
  of ``clk`` within +28.3 ps of the mean at SS and +18.8 ps at FF (limit
  30; F7: +24.2 and +19.1 ps), of ``cfg_clk`` within -19.3 and -13.4 ps.
  ``make clock-report-fault``: the port register behind four extra buffers
  read +86.3 ps and failed.
- ``make flat-sta``: agrees with E9S in func and shift at SS and FF, within
  0.2 ps. ``make flat-sta-fault``: the emptied parasitics failed.

Views V4 and the picture
------------------------

``make views VIEWS_VARIANT=lanes2_eco`` on E9 (16 min): GDS, abstract LEF
(1,047 ports on their pin-order layers), netlist, Liberty at SS, TT and FF,
each written in a session with its own corner only (``clip_valid`` 470, 348
and 278 ps after the clock at the smallest load), SPEF from E9S's
extraction, stand-alone SDC for ``func`` and ``shift``; check 7 of 7, and
the model with two corners loaded refused. ``make image-final
IMAGE_VARIANT=lanes2_eco`` drew runs/vpc_eco_final.png: E9's finished
level by unit, as F8's in runs/vpc_final.png, the new cells inside both
lanes' fenced regions (pink) and beside the register block in the south-west.

Run F9: the release run, started
--------------------------------

F9 is ``make signoff NUM_CORES=8 FULL_JOBS=8 SIGNOFF_FLAGS=--record`` from
a clean clone of 342238d with build/ empty, started at the start of the
session. Commit 926cfdc was pulled into its checkout before its late-change
part; it changes only files that the frozen stages do not read
(flow/lib/eco.tcl, flow/lib/round.tcl, doc/). Stage times at 8 threads,
beside E8's final stages, E8S, the dry rounds and E9's round and global
route: synthesis 6 min 02 s, global placement 17 min 39 s, clock tree
11 min 15 s, global route 14 min 59 s with no overflow and 883,099 um of
wire, the same as F8. It was held (SIGSTOP) at the start of its detailed
route from 01:10 so that E9's detailed route and E9S could have the memory,
and not resumed, since its detailed route (about 2 h at 8 threads) and
final stages could not end before the session's end; it was stopped. Its
stages through the clock tree are recorded by content (``restamp.py
record --upto cts``, run by hand, since ``make finish`` did not end), so a
``make signoff`` in that build folder would start at global route.

CI9
---

``.ci/run`` on a clean clone of 0468015 with an empty HOME, the machine
otherwise idle: 13 passed, 0 failed, 37 min 54 s. The new steps, the bench
latency check with its bad copies on the frozen bench (11 tests) and on the
late change's (18 tests of 12 runs), passed in 1 s each; the flow through
global placement took 35 min of the run.
