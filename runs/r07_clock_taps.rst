Register-file clock taps
========================

Runs C1 to C3 built the core clock tree on the placed trial design of run P5
(scan chains not yet stitched, commit 9abfe28 with the clock tree settings of
commit abba089 in the working tree) to choose how the sixteen register files
are clocked. The register files need about 50 ps of hold on their write
inputs at every corner, so their clock pins must see the edge earlier than
the registers that launch into them. Figures are at SS with placement
parasitics.

The tree builder puts macro clock pins on a tree of their own. In C1 the
flow's own tree clocked the register files from a separate macro tree, and
hold repair after the tree met 3,181 hold endpoints, most of them register
file write data and addresses.

In C2 the register-file clock pins were taken off the tree before it was
built (flow/vpc/cts_pre.tcl) and each macro was hung on the core tree by one
BUFx12 at a chosen tree buffer. The long wire from that buffer to about 50 fF
of clock pins made each branch 110 to 180 ps late instead of early.

In C3 (flow/lib/clock_tap.tcl) each macro gets a branch of two BUFx12, one
beside the tree buffer that it taps and one beside its clock pins, and the
tap is chosen among 933 ungated tree buffers to land about 40 ps ahead of the
registers' mean arrival. The script keeps each macro's best of four rounds.

=========================  ==================  ==================
Figure                     C2, one buffer      C3, two buffers
=========================  ==================  ==================
Core register mean, ps     398.2               398.2
Register files, lead, ps   -180 to -110        +9 to +57
=========================  ==================  ==================

A lead of 9 ps on the worst macro is less than the 40 ps aimed at, so hold
repair still buffers some of its inputs. C3's settings went into commit
abba089. These runs were made on a placement that was later rebuilt with the
stitched chains, so the figures of the first full pass (r08) stand over them.
