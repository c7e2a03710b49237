Late change on release 1.1's level G2
=====================================

The crossing entry of the core's in-reset level is now a synchronizer in
both sign-off configurations, and the frozen level's run G2S showed it
passing with signoff/vpc.toml. The late change's configuration
(signoff/vpc_eco.toml) needs a sign-off run of the late change, so the round
was taken onto G2, the newest frozen level, with ``make signoff-eco
NUM_CORES=8 ECO_SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. G2 is not signed
off (G2S failed one hold endpoint at FF by 5.1 ps, and its repair round G2R
has not been routed), so this run judges the late change's configuration and
round, not a release.

Round on a level with clock gates
---------------------------------

The round had only run on release 1.0's levels, which had no clock gate in
a changed unit. On G2 it took seven tries, each stopped at a different
cause, all fixed in flow/lib/eco.tcl and flow/lib/eco_cones.tcl (commit
edbcb69):

=====  ===============================================  =================================================
Try    Where it stopped                                 Cause and fix
=====  ===============================================  =================================================
1      Tcl error, key ``u_cfg_cdc/set_clk``             The two gates of ``u_cfg_cdc`` were taken for
                                                        logic that no flop input needs, so the new
                                                        ``sample_pos`` flops had no routed net for their
                                                        clock. The proof now compares each gate's
                                                        enable, and a gate is kept by its name, as a
                                                        flop is.
2      14 nets without a driver (``gb_x[22]``, ...)     G2's flow had rebuffered these outputs of
                                                        ``u_cfg_cdc``, so the loads that the frozen
                                                        netlist names were gone and the proven outputs
                                                        lost their cone. The cone is now also traced
                                                        from the unit's own driver.
3      RSZ-3009 in hold repair                          ``u_xform/_00622_``, opened to slew repair,
                                                        stayed open, and hold repair found every load
                                                        within its margin held. The opened nets are held
                                                        again before timing repair.
4      stopped by hand in global route                  The round reached its end with seven start cells
                                                        outside the changed units replaced (six inverters
                                                        of lane 1 resized by slew repair, one swapped to
                                                        SLVT by setup repair), which ``[frozen]`` fails.
5      RSZ-3006 in slew repair                          Holding every start cell outside the changed
                                                        units stopped slew repair on the scan enable's
                                                        net, which a held flop loads. Now only those that
                                                        drive changed nets and read none are held
                                                        throughout, the others through setup repair.
6      the round's new check on start cells outside     Slew repair resized ``place31644``, a buffer that
       the changed units                                reads a changed net. Such a cell now goes back to
                                                        its start master and place, held, and slew repair
                                                        runs again.
7      wrote the level (E13)
=====  ===============================================  =================================================

The round of E13:

::

    eco: 1538 of 1576 flop inputs and unit outputs keep their function
    eco: 292 start cells outside the changed units only drive changed nets and are held, 528 more read them
    eco: slew repair resized 1 start cells outside the changed units, put back and held: place31644 BUFx6f_ASAP7_75t_L -> BUFx5_ASAP7_75t_L
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco repair fast setup WNS   262.2 ps TNS       0.0 ps  hold WNS   -10.6 ps TNS     -41.1 ps
    eco: start cells other                                removed     0 replaced    0 moved    0 kept 107787

==========================  ===========  ===========
Round                       E10 (1.0)    E13 (G2)
==========================  ===========  ===========
Cells added (goal 3,150)    2,525        2,598
Cells removed (goal 1,320)  1,307        1,306
Cells resized (goal 105)    7            3
Flops added                 145          145
Start cells other changed   0            0
==========================  ===========  ===========

The fast hold figure is the round's own estimate, with the changed nets from
placement. Its worst endpoints are scan inputs in ``u_cfg_cdc``, where a new
chain link joins flops on different branches of the gated tree.

Route
-----

The global route ended with no overflow at 902,864 um. The detailed route
at 12 threads took 1 h 41 min at a peak of 45.5 GB and reached 0 violations
after nine passes (E10: 8 passes, 1 h 31 min):

======  =======  =====  =====  ===  ==  ==  ==  ==  ==
Pass    1        2      3      4    5   6   7   8   9
======  =======  =====  =====  ===  ==  ==  ==  ==  ==
E13     26,325   3,716  2,764  189  36  25  20  7   0
======  =======  =====  =====  ===  ==  ==  ==  ==  ==

The routed wire is 724,517 um (E10: 729,689).

Sign-off
--------

E13S, the sign-off command on E13 with ``--record`` (21 min 32 s):

::

    PASS  crossings    8 of 8 items passed, 248 s
    FAIL  electrical   11 of 13 items passed, 285 s
            fail slew/func/FF: 24 pins over; worst u_assembly/_25091_/A 0.3259 ns (at most 0.32), u_assembly/_25092_/A1 0.3258 ns (at most 0.32)
    FAIL  frozen       4 of 5 items passed, 288 s
            fail listed: 1 frozen.except names that match no change: u_cfg_cdc/*
    FAIL  slack        33 of 36 items passed, 290 s
            fail setup/func/SS: -0.0067 ns (at least 0), u_vtx_queue/out_pos[112]$_DFF_P_/QN to u_xform/u_recip.s1_chord0[8]$_DFF_P_/D; 2 of 26354 endpoints miss, by 0.007731 ns in all
            fail hold/func/FF: -0.00269 ns (at least 0), setup_credit[0] to u_out_pack/credit_port[0]$_DFF_P_/D; 1 of 26133 endpoints miss, by 0.00269 ns in all
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL vpc_eco (not signed off): 26 passed; failed: frozen, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The crossing check passes with the core's in-reset level listed as a
synchronizer, which is what this run was for. The rows that the run recorded
give 143.5 mW on the workload and 35.7 mW of logic (estimates, typical-only
register-file model), 724,518 um of wire and 54,304 timed endpoints. They
were taken out of runs/signoff.csv again, which keeps release 1.0's record.

The three misses:

- All 24 slew pins sit on one kept net, ``u_assembly/net29877`` (88 loads,
  driven by the start buffer ``place29879``). The round's slew repair did
  not buffer it, and the reroute took it over the limit.
- The setup miss at SS runs from ``u_vtx_queue`` into ``u_xform/u_recip``,
  outside the changed units, and follows from the reroute.
- The hold miss at FF is G2's own (G2S: -5.1 ps), which G2's repair round
  mends and which the late change inherits.

The frozen failure is a configuration that is wider than the round needs:
the round now keeps every start cell of ``u_cfg_cdc`` (E10 replaced four).
``u_cfg_cdc/*`` is dropped from the exceptions of signoff/vpc_eco.toml, and
a run of the frozen group alone on E13 with the narrower list (E13F) passes:

::

    PASS  frozen       5 of 5 items passed, 172 s
            note: placement: frozen.except allows 1307 changes

What failed or did not run
--------------------------

``make signoff-eco`` went on to ``make eco-vt``, which found no free driver
of a slew pin, swapped two new buffers (``load_slew41197`` and
``load_slew41198``) to SLVT for setup, and then stopped with ``invalid
command name "NULL"``: it looked up database instances by the timer's names,
which carry brackets unescaped. flow/lib/vt_round.tcl now converts the
timer's objects (``sta::sta_to_db_inst``, ``sta::sta_to_db_net``), and has
not run again. The target then began the same sign-off run again, since a
failed run records no key, and that run emptied E13S's folder before it was
stopped. E13S's figures above come from its console output and the rows it
recorded. The target now runs the second sign-off only after swaps that ran,
and ``make signoff-frozen`` runs ``repair-signoff`` only after a repair round
that ran.

The own checks of the late change and its views did not run. The layout
picture of E13 is runs/vpc_e13_final.png (``make image-final
IMAGE_VARIANT=lanes2_eco``), with the new cells in the lanes' regions and
beside the register block as in E10.
