Repair round on F5 and routing with the other nets held (runs R1 to R7, CI5)
============================================================================

Run F5's sign-off (F5S) failed on setup at SS (-14.5 ps on 6 endpoints) and
on the slew of one output-packing net (129 loads on one buffer, 342 ps at FF
against 320). This round ran ``make repair`` on F5's routed database, the
step that ``make signoff`` takes after such a sign-off run. Every run here
starts from F5 (commit f049b4f) with the parasitics of F5S, from a checkout
of main (a second checkout; its build folder links F5's results
and F5S's sign-off folder), on eight threads.

The round's edits (R1 to R6, the same in each)
----------------------------------------------

``make repair-dry`` first stopped in legalization: the padding of the
multi-input gates (commit 0aba251) came after F5 was built, so
``check_placement`` counted 4,676 unpadded neighbours (DPL-0011). The round
now clears the padding before its legality check (commit 8924e5d). Then:

::

    repair before slow setup WNS   -12.5 ps TNS     -40.6 ps  hold WNS    27.4 ps
    repair before fast setup WNS   276.5 ps TNS       0.0 ps  hold WNS     9.4 ps
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 10 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    repair repair slow setup WNS    12.4 ps TNS       0.0 ps  hold WNS    27.4 ps
    repair repair fast setup WNS   296.4 ps TNS       0.0 ps  hold WNS     9.4 ps
    repair: 13 cells added, 1 resized, 0 moved, 0 other nets rewired; 25 nets to reroute

These figures use the sign-off SPEF for every net the round leaves alone and
placement estimates for the 25 nets it changes.

Detailed routing of the 25 nets
-------------------------------

=====  ==========================================  ==================================================
Run    Routing                                     Result
=====  ==========================================  ==================================================
R1     every net open to the router (as before)    pin access 8 min 33 s; first pass 47 min at 42 to
                                                   43.5 GB, 868 violations; second pass 43 min, 404;
                                                   stopped in the third pass by DRT-1231 (no access
                                                   point on u_cfg_cdc/holding_set[30]'s SI pin, a net
                                                   that the round did not touch); 112 min in all
R2     other nets held as special nets             pin access 9 s; passes 376, 54, 39, 10, 10, 1, 1,
                                                   0 in 19 min 11 s, peak 18.2 GB; then a crash
                                                   (signal 11) writing access points back
                                                   (io::Writer::updateDbAccessPoints, on the held
                                                   nets' cell pins)
R3     pin access first, then -no_pin_access       first pass again through the whole die (21.5 GB at
                                                   10%, 34 GB at 20%); stopped by hand
R4     held nets' cell pins disconnected           ODB-0372: a do-not-touch net's pin cannot be
                                                   disconnected
R5     do-not-touch marks lifted while held        crash reading the design (TopLayerBTermHandler) on
                                                   ports left without a net
R6     ports kept on their held nets               see below
R7     as R6, held segment ends copied exactly     see below
=====  ==========================================  ==================================================

The router takes every net that has a global-route guide, and the
incremental global route leaves a guide on every net, so with every net open
a round of any size costs about a full route (F5's own route: 2 h 57 min of
detailed routing, 40 GB). Holding the other nets (flow/lib/round.tcl,
``round_route``): each routed signal net outside the round has its wire
detached and kept, its guides cleared, its cell pins disconnected and its
shapes copied into special wires, which the router treats as fixed metal;
afterwards the copies go, the pins and wires come back, the do-not-touch
marks are set again, and the round stops if any held net lacks its own wire
or pins. 109,142 nets were held as 2,071,398 shapes. ``make round-test``
checks the copy and the hold on a small wire.

R6 (held, ports kept):

::

    repair: held 109142 routed nets as fixed metal (2071398 shapes), routing 25 nets
    [INFO DRT-0165] Start pin access.          (8 s)
    violations after each pass:
      430 77 42 15 9 9 3 3 2 2 2 2 2 2 3 3 1 1 1 1 1 7 4 4 3 2 2 2 1 4 4 4 4
      1 1 1 6 4 4 4 4 4 7 4 4 4
    peak 20.0 GB; at 05:31 the 53rd pass (a stubborn-tiles pass) had run 17 min

The router came down to a handful of violations within nine passes and did
not clear them in the next forty-five; R2, with the held nets' pins still on
their special nets, had cleared the same nets in seven passes. R6 was
stopped by hand in its 54th pass. The violations' layers and places were not
read (the router writes its report at the end).

The first suspect was the held copy: each segment end was copied with at
least half the wire's width of extension, and the router writes an
extension of 0 on some ends (a count on F5: 3,133 such points on M2, M4 and
M6 in 20,000 nets), so the copy stood over those ends. R7 copies each end
exactly (commit e4b3528; ``make round-test`` has an end with an
extension of 0) and ran on twelve threads: its passes went 430, 77, 42, 15,
9, 9, 3, 3, exactly as R6's, so the extensions were not the cause. R7 was
still routing when this round ended. What differs from R2 is that the held
nets' cell pins are off their nets, so the next thing to read is where the
last violations stand against those pins; the other way is R2's hold with
the access-point crash found and avoided.

CI on a clean clone (CI5)
-------------------------

A clean clone of 6aacfdb, with an empty home, 4 flow threads and 2 sign-off
jobs, beside R6's router on eight threads: 11 passed, 0 failed (with the new
``round`` step), 43 min 22 s; flow 39 min 12 s, floorplan check 11 s,
early sign-off 3 min.

Still open
----------

- The repaired level's routing (R6, R7: a few violations left) and its
  recorded sign-off run; then flat-sta on it, and the late change's round on
  it.
- F5 predates the gate padding and region spread (commit 0aba251), so a
  clean ``make signoff`` today builds a layout that no run has routed.
