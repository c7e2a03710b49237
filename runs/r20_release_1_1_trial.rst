Release 1.1, first session: clock gating, trial level G1
=========================================================

Release 1.1 gates the clocks that run on idle cycles, to bring the
workload's power from 1.0's 203.8 mW to the goals of 160 mW in total and
36 mW of logic on both levels. This session wrote the plan, had it reviewed,
changed the RTL and the flow, and built the frozen level of 1.1 from an
empty build folder on this machine (AMD EPYC, 15 cores, 47 GB), in the
folder that the release run goes on in.

Where the power went in 1.0
---------------------------

The enable counts of the RTL in the workload run (1,493 cycles) give the
register-file clocking. Every port was clocked in all 1,493 cycles:

===========================  ======  =====  =====
Register files               Count   Writes Reads
===========================  ======  =====  =====
Vertex queue                 2       0      0
Vertex buffer copies         12      800    768
Index queue                  1       765    765
Clip queue                   1       0      0
===========================  ======  =====  =====

The synthesized 1.0 netlist had 4,677 of its 12,217 flops on a free clock,
most of them enable flops in tables that change one entry a cycle at most:
the newest-request table (1,024), the vertex queue's slot numbers (896), the
outcode table (640), the shadow copy (181) and status holding register
(192), the ready, held and pending bits (384) and the event counters (160).
After the change, 1,200 flops are left on a free clock.

Review and plan
---------------

The review of the plan (doc/design_review.rst, R30 to R33) found that the
estimate left the late change's level over its logic goal, that the 1.0 tap
scripts would have bypassed the new port gates, that the gate size was not
stated, and that the late change's clock plan and patch did not fit the
gated shadow. The ready, held and pending bits were added to the gated
groups, the tap scripts now hang the port gates (sized to ``ICGx8DC``) on
the tap buffer, the clock report fails a register-file clock pin not behind
its port's gate, and the patch was renewed. The estimate is 143.5 mW in
total, 35.6 mW of logic on the frozen level and 36.1 mW on the late
change's.

Flow changes found on the way
-----------------------------

- Synthesis stopped on the outcode and slot-number tables written from 128
  gated clocks as unpacked arrays (``unmapped internal cell of type
  $mem_v2``); as packed arrays they map to flops, as the newest-request
  table already did.
- The outline is derived from the netlist, which is smaller without the
  enable multiplexers (13,293.5 against 13,712.6 um2), and gave a core of
  276.48 x 138.24 um. The outline is fixed at RTL freeze (the locked die
  area goal), so the flow now keeps release 1.0's core height (140.40 um)
  and stops if a netlist outgrows it; the 1.1 netlist fills it to 44.67%
  at floorplan. The floorplan check holds the frozen outline and allows
  utilization below 46%, with a new bad copy (``die_grown``) that it
  catches.
- A stage whose inputs changed only in content was kept by make, because
  its results were newer than the last run: restamp.py now removes the
  results of a changed stage and of every later one.
- The sign-off command's power group cannot judge a level before routing:
  on 1.0's clock-tree-built database it stopped with ``extraction found no
  routed net``. ``make power`` runs the group on the finished level.

Run G1 (commit 1bd6303)
-----------------------

Synthesis to the clock tree took 26 minutes at 8 threads. The port gates'
taps came within 12 ps of their target, 416.3 ps at SS, with the register
mean at 456.3 ps (412 ps in 1.0); each register file's two pins are 34 to
52 ps ahead of the mean. The tree step's repair met setup with its margin
and inserted 5,769 hold buffers (6,809 in 1.0). Global route had no
overflow (871,897 um). Detailed route's first pass left 24,703 violations
(1.0: 24,832).
Detailed route then took seven passes to 0 violations (24,703, 2,800,
1,985, 76, 14, 14, 0), and synthesis to GDS took 2 h 29 min at 8 threads.

Power of G1 (``make power``, commit 1bd6303)
---------------------------------------------

The sign-off command's power group on G1's finished level, the workload
run at TT in mode ``func`` over all 1,325.8 ns, passed its 4 items:

==============================  ===========  ===========
Group (mW)                      1.0          1.1, G1
==============================  ===========  ===========
Register files                  163.5        107.8
Logic, clock network            11.1         10.5
Logic, sequential               14.9         10.2
Logic, combinational            14.2         14.5
Logic                           40.2         35.2
Total                           203.8        142.9
==============================  ===========  ===========

The 1.0 column is the power group of a sign-off run of 91684bb (its total
equals F11S's recorded 203.762 mW). The register files' 107.8 mW are the
limits' 64.0 mW, 2.1 mW of leakage, about 0.5 mW of signal pins and 41.2 mW
of clock-pin energy, as the enable counts predicted (41.3 mW). The logic
lost 4.7 mW of sequential power but only 0.6 mW of clock network, since
the tree builder put a BUFx12 behind each of the 460 small gates. Both
goals are met on the frozen level: 142.9 mW against 160, and 35.2 mW of
logic against 36, which leaves 0.8 mW for the late change's logic (0.48 mW
in 1.0). These are estimates: the register files have a typical-only model.

Sign-off run G1S (``make signoff``, commit ceb3cfd, on G1)
----------------------------------------------------------

``make signoff NUM_CORES=8 FULL_JOBS=8 SIGNOFF_FLAGS=--record`` kept G1's
stages by content, streamed the GDS again and ran the sign-off command on
G1: ``SIGNOFF FAIL vpc``, 26 groups passed, ``slack`` and ``clocks``
failed. Setup +12.6 ps at SS (+198.8 at TT, +252.3 at FF; shift +625.0 at
SS), hold +6.5 ps at SS and +1.1 ps at TT, clock-pin slew 54.9 ps at TT
(limit 60; 46.1 in 1.0), IR 1.51% (10.6 mV), power 142.9 mW and logic
35.1 mW (goals 6 of 6), routing, DRC, LVS, equivalence, gate-level
simulation, crossings and mutants passed. The failures:

::

    fail hold/func/FF: -0.003531 ns (at least 0), u_cfg_cdc/cull_ctrl[2]$_DFF_P_/QN
      to u_assembly/issue_cull_ctrl[2]$_DFF_P_/D; 2 of 25875 endpoints miss
    fail port_skew/func/SS/clk: 0.068544 ns (at most 0.0444),
      u_vtx_queue/port_offered$_DFF_P_/CLK at 0.4717, mean 0.4031; 11 of 950 port registers over

The hold misses are what the scripted repair round is for, and ``make
signoff`` started it: on G1S's parasitics it found 6 endpoints and inserted
7 hold buffers (fast hold -5.4 to +5.7 ps, slow setup unchanged at
+12.6 ps). It was stopped in its global route, because the port skew calls
for a new tree.

The late port registers are on the free register tree at the west and
east edges: ``u_vtx_queue/port_offered`` +68.5 ps, ``vtx_ready`` +62.1,
``u_idx_queue/idx_ready`` +48.1 and ``port_offered`` +47.0, the clip port's
``clip_data`` bits +39 to +45, ``u_out_pack/credit_port`` +44.6 (SS,
extracted, against a mean of 403.1 ps). The tree step's port balance only
delayed early port registers and reported late ones; in G1's tree step it
reported port registers up to +58.8 ps late. The 1.0 trees left them
within +24 ps. runs/signoff.csv keeps release 1.0's record until a 1.1
sign-off run passes.

Trial PB1: late port registers moved up the tree (not kept)
------------------------------------------------------------

A first fix let the port balance also move each core-clock port register
more than 15 ps late onto the ungated tree net within 60 um whose driver's
arrival, with 0.8 ps a um of wire, came nearest the mean, on a net of at
most 24 sinks. Run on a copy of G1's placement (variant ``lanes2_pb``, the
tree step alone), its first try stopped with ``[ERROR EST-0104] inconsistent
parasitics state``, since the resizer's ``insert_buffer`` followed the
database edits in the same round; with the moves after the buffers it ran,
but the spread grew round by round:

::

    Port balance: round 1, port registers from -19.0 to +59.1 ps of their clock's mean, 10 groups to delay, 75 late
    Port balance: round 2, port registers from -24.5 to +72.0 ps of their clock's mean, 8 groups to delay, 49 late
    Port balance: round 3, port registers from -37.1 to +71.4 ps of their clock's mean, 4 groups to delay, 72 late
    Port balance: 37 delay buffers, 94 late registers moved up the tree

The estimate of a moved register's arrival leaves out the load it adds to
the upper net, which makes that net's whole subtree later, so registers
moved in one round came back late or early in the next. The change was not
kept. The late registers sit at the far ends of leaves of the free register
tree at the west and east edges, and what made them later than in 1.0 (the
tree now also balances 492 gates, each with a ``BUFx12`` below it) has not
been traced. The port skew stays open, and G1 is to be built again from its
clock tree once it is mended.

Trials PB2 and PB3 (not kept), and the cause found so far
---------------------------------------------------------

PB2 moved each port register more than 20 ps late one level up, onto the
input net of its leaf buffer: the late end grew to +107.7 ps over three
rounds (69 moved), so the lateness is not a matter of levels. The clock
path of ``u_vtx_queue/port_offered`` in G1's tree (placement estimate, SS)
shows where it comes from:

::

     1   14.3   52.7   30.1   30.1 ^ clk (in)
     2   13.0   19.9   24.4   54.5 ^ wire32010/Y (BUFx12f_ASAP7_75t_SL)
     1    2.8   12.2   31.0   85.6 ^ delaybuf_127_clk/Y (BUFx12_ASAP7_75t_L)
     ...                              (delaybuf_128 to delaybuf_133, 25 ps each)
     1    2.1   11.5   25.0  262.8 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     7   17.9   29.1   29.3        ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     7   39.9   76.7   48.4        ^ clkbuf_3_2_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
    14   15.8   30.0   77.3        ^ clkbuf_leaf_8_clk_regs/Y (BUFx12_ASAP7_75t_L)

The free registers hang on the tree builder's separate register tree
(``clk_regs``), whose root the builder delays by a chain of seven buffers
(about 175 ps) to meet the latency of the main tree, which in 1.1 carries
the 492 clock gates with a ``BUFx12`` below each. Under that chain a
``BUFx8`` drives 40 fF with 77 ps of slew. PB3 upsized every tree buffer
whose output slew was over 50 ps (13 buffers, ``BUFx8`` to ``BUFx12``): the
late end moved only from +59.1 to +54.8 ps, and it was not kept. The next
step is to take the port registers of the free tree off the delayed
register root and hang them, as the register files are, on taps of the
main tree chosen for the mean, or to give the tree builder the gates as
register sinks so that it builds one tree.
