Release 1.1, second session: the free register tree, level G2
==============================================================

G1's sign-off run (G1S) failed the port skew: 11 of 950 port registers
were up to 68.5 ps after the clock mean at SS, all on the tree builder's
separate tree for the free registers. This session mended the tree step
and built the frozen level again as G2, in a new build folder on this
machine (AMD EPYC, 15 cores, 47 GB), from synthesis.

Cause and fix
-------------

The tree builder puts every clock gate on the main tree and the free
registers on a tree of their own, ``clk_regs``, whose root it delays by a
chain of buffers to meet the gated branches. In 1.1 the main tree carries
492 gates with a ``BUFx12`` below each, and the chain of seven buffers
(about 25 ps each at SS) overshot for the free tree's port registers. The
tree step now measures them before the register-file taps, and cuts the
chain at the buffer that brings the latest of them nearest 5 ps ahead of the
mean (flow/lib/register_tree.tcl). The other 739 free registers move with
them, and the timing repair that follows takes care of the paths between
the two trees.

The first tree (aim +10 ps, taps within 80 um) cut after five buffers:

::

    Register tree: clkbuf_regs_0_clk, 747 registers at +16.3 ps of the mean of clk on average
    Register tree: clkbuf_regs_0_clk, 8 port registers from +22.0 to +46.7 ps of the mean of clk, 7 delay buffers, cut after 5 (39.1 ps earlier)
    Register tree: clkbuf_regs_0_clk, port registers now from -10.4 to +14.3 ps of the mean
    Clock taps: round 4, worst macro clock 29.2 ps off its target of 413.5 ps
    Port balance: round 1, port registers from -33.1 to +23.6 ps of their clock's mean, 8 groups to delay

Two things followed from it. The taps hung on the free tree made it about
9 ps later again (``u_vtx_queue/port_offered`` at +23.6 ps), and with the
free tree earlier, no tree buffer within 80 um gave two of the lane 1
register files their 40 ps lead (one was 10.1 ps ahead of the mean, which
would have cost a chain of hold buffers on each of its inputs). The second
tree aims 5 ps ahead and lets the taps reach 120 um:

::

    Register tree: clkbuf_regs_0_clk, 8 port registers from +22.0 to +46.7 ps of the mean of clk, 7 delay buffers, cut after 4 (58.6 ps earlier)
    Register tree: clkbuf_regs_0_clk, port registers now from -26.1 to -1.4 ps of the mean
    Clock taps: round 4, worst macro clock 7.9 ps off its target of 412.1 ps
    Port balance: round 3, port registers from -19.6 to +18.4 ps of their clock's mean, 1 groups to delay
    Port balance: 21 delay buffers
    [INFO RSZ-0032] Inserted 554 hold buffers.

The latest port registers are now the index port's data bits behind their
own port gate (+18.4 ps), not the free tree. All figures in this section
are placement estimates at the tree step.

===========================================  ===========  ===========  ===========
Tree step (placement estimate)               G1           G2, tree 1   G2, tree 2
===========================================  ===========  ===========  ===========
Port registers, latest after the mean (ps)   +58.8        +23.6        +18.4
Port registers, earliest after balance (ps)  n/a          -15.0        -19.6
Register-file taps, worst off target (ps)    12           29.2         7.9
Hold buffers of the tree step                n/a          2,333        554
===========================================  ===========  ===========  ===========

Level G2 (commit 5c022cd)
-------------------------

``make place`` from an empty build folder, the two tree steps above, then
``make signoff-frozen NUM_CORES=8 FULL_JOBS=8 SIGNOFF_FLAGS=--record`` from
the second tree. Global route: no overflow, 875,453 um, and its repair took
setup from -36.5 to +20.0 ps with 317 hold buffers (14.5 min). Detailed
route: 24,658 violations after the first pass and 0 after the seventh, 2 h
24 min at 8 threads, 42.9 GB peak. The GDS was written 3 h 48 min after the
start, the first tree step included. The flow's own final timing: setup
+11.5 ps at SS, hold +8.5 ps at SS and -4.3 ps at FF.

Sign-off run G2S
----------------

``signoff run signoff/vpc.toml --record -j 8`` on G2 (21 min): ``SIGNOFF
FAIL vpc (not signed off): 27 passed; failed: slack``. The clocks group
passed 16 of 16: port skew 19.7 ps (limit 44.4; G1S 68.5 ps), clock-pin
slew 50.9 ps (limit 60). Crossings passed 8 of 8 with ``u_cfg_cdc.in_reset``
listed as a synchronizer. The one miss:

::

    fail hold/func/FF: -0.005082 ns (at least 0), setup_credit[0] to u_out_pack/credit_port[0]$_DFF_P_/D; 1 of 25875 endpoints miss, by 0.005082 ns in all
    fail hold/shift/FF: -0.005082 ns (at least 0), setup_credit[0] to u_out_pack/credit_port[0]$_DFF_P_/D; 1 of 25875 endpoints miss, by 0.005082 ns in all

``credit_port[0]`` sits on the free tree behind a port-balance ``BUFx2``
(the tree step found it early). Its clock comes 37.7 ps after the
reference register at FF, so the setup credit input, whose budget counts
from the mean, arrives 5.1 ps too soon for it.

===========================  =======================  =======================
Figure                       G1S                      G2S
===========================  =======================  =======================
Setup, SS / TT / FF (ps)     +12.6 / +198.8 / +252.3  +11.5 / +212.3 / +263.6
Hold, SS / TT / FF (ps)      +6.5 / +1.1 / -3.5       +7.1 / +3.6 / -5.1
Port skew (ps)               68.5                     19.7
Clock-pin slew at TT (ps)    54.9                     50.9
IR drop                      1.51%                    1.51%
Power, logic (mW, estimate)  142.9, 35.1              143.1, 35.3
Groups passed                26                       27
===========================  =======================  =======================

The figures of the register files are estimates (typical-only model).
runs/signoff.csv keeps release 1.0's record, as G2S did not pass.

Repair round G2R (not finished)
-------------------------------

``make signoff-frozen`` went on to the scripted repair round on G2S's
parasitics: 5 hold buffers and 6 slew buffers, 11 cells added and 20 nets
changed, fast hold -5.1 to +7.8 ps and slow setup +11.5 ps by its own
timing. Its route of every signal net was stopped in its detailed route, since
it could not end within the session, and the machine went to a CI run; its
sign-off run has not run. The late change, the views and the release
runs have not run either.
