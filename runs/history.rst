Release history
===============

Each release is one commit whose ``make signoff`` gives **SIGNOFF PASS** at both levels, from
an empty build folder up to release 2.2. The run records in this folder hold the steps between
them.

=======  ========================  ==============  ==========================================
Release  Commit                    Release run     State
=======  ========================  ==============  ==========================================
1.0      95592f3                   ``signoff_10``  superseded: both levels sign off, but the
                                                   skew, flat timing and crossing targets are
                                                   missed
2.0      d34565a, merged into      ``signoff_18``  superseded by 2.2: both levels sign off and
         main as 93639a7                           all 12 steps pass
2.1      ECO at 3b1de3e            ECO run         superseded by 2.2: revision 2 as an ECO on
                                   sqm_top_eco_1   release 2.0's top
2.2      4d5ebb2 and 1317ee9       ``signoff_20``  superseded by 2.3: revision 2 and four
                                   ``signoff_21``  mends at the ports, both levels sign off in
                                                   two runs, the clock targets miss the skew
                                                   within clk_core and clk_meas
2.3      d8201ca                   ``signoff_23``  superseded by 2.4: release 2.2's RTL with the
                                                   top's clock stage, both levels sign off in
                                                   one ``make signoff`` that took the stages up
                                                   to the top's ECO from ``signoff_20``, the
                                                   clock targets miss the skew within clk_core
2.4      945dfd2                   ``signoff_25``  current: the AHB crossing mended for short
                                                   ``rst_n`` pulses (commit 2c44453), the top
                                                   laid out again with the root launchers'
                                                   clock tap, both levels sign off, the clock
                                                   targets miss the skew within clk_core
=======  ========================  ==============  ==========================================

``signoff_24`` (commit 37b711b) laid out the top with the mended AHB crossing of commit 2c44453
and is not a release: its partition signs off, and its top misses setup at the slow corner by
0.205 ns on paths into the dividers' root registers (``signoff_24.rst``). ``signoff_25`` (commit
945dfd2) hangs the registers that launch into the root registers on a clock tap of their own and
signs off at both levels (``signoff_25.rst``).

Closure of release 2.0
----------------------

Release 1.0 missed its clock targets on the trees read in ``signoff_11``. The clock rework on
branch ``clock-rework`` then went through the whole runs ``signoff_12`` to ``signoff_17``. The
last of them (commit 18c8674) signed off at both levels and passed the crossing report, but
missed flat timing and the skew within clk_meas. The top's final ECO was tried on the layout of
``signoff_16`` (``sqm_eco_ports_5_trials.rst``) and built end to end in ``signoff_18``.

Against ``signoff_17`` the top's ECO times its ports against the mean clock arrival over both
levels as well as its own. The top's sign-off, with the partitions as macros, counts its port
budgets from the top's registers, whose mean the root registers pull early, while flat timing
counts over the partitions' flops too. The ECO also trims hold delay cells on input ports' paths
to the least that keeps the margin, caps each register delay chain at its room and runs its
registers pass twice.

Wall time of ``make signoff``
-----------------------------

Each run below is ``make signoff`` from an empty build folder on a machine of 15 cores and 48 GB
with the Makefile's pinned thread counts. The partition's sign-off runs beside the top's build,
and the top's sign-off beside the simulations, so the total is the partition's build, the top's
build, the top's sign-off and the own checks after it.

==============  =======  =========  ==================  =========  =========  =======  ==========
Run             Commit   Partition  Partition sign-off  Top build  Top        Own      Total
                         GDS                                       sign-off   checks
==============  =======  =========  ==================  =========  =========  =======  ==========
``signoff_10``  95592f3  2,894 s    2,311 s             2,089 s    747 s      1,133 s  7,196 s
``signoff_12``  f89593f  2,420 s    1,894 s             1,974 s    588 s      827 s    5,881 s
``signoff_16``  1397ff5  3,058 s    2,071 s             5,953 s    577 s      775 s    10,431 s
``signoff_17``  18c8674  2,854 s    2,089 s             7,729 s    802 s      1,024 s  12,473 s
``signoff_18``  d34565a  3,613 s    2,635 s             11,850 s   641 s      1,011 s  17,222 s
``signoff_20``  4d5ebb2  2,963 s    2,808 s             11,643 s   1,013 s    1,020 s  16,641 s
==============  =======  =========  ==================  =========  =========  =======  ==========

``signoff_23`` (commit d8201ca) is not in the table, because its build folder held every stage
up to the top's ECO: it took 4,527 s, with 848 s for the top's stages after its ECO and 2,756 s
for the partition's sign-off at 8 jobs beside them.

``signoff_24`` (commit 37b711b) is not in the table either: its partition's build was up to date
from ``signoff_20``, and it built the top from synthesis. It took 16,620 s, with 15,098 s for the
top's build, 12,959 s of them in its ECO stage, and 2,340 s for the partition's sign-off beside
it.

``signoff_25`` (commit 945dfd2) is not in the table either: its partition's build was up to date
from ``signoff_20``, the top's stages up to placement from ``signoff_24``, and its clock tree, hold
and global route stages had been made from the same files just before the run. It took 11,609 s,
with 9,992 s for the top's build from detailed routing, 8,047 s of them in its ECO stage, and
2,550 s for the partition's sign-off beside it.

The own checks are the crossing report, flat timing and the clock targets. In
``signoff_12`` the partition's detailed routing took 1,421 s at 12 threads. ``signoff_17`` shared
the machine with a second whole run for its last two hours, and ``signoff_18`` shared it with
``signoff_17`` and a trial of the top's ECO for its first two and a half hours.

A ``make signoff`` of main at commit f1dd0e0, whose flow equals that of d34565a, was also timed
from a fresh clone with an empty build folder, on an otherwise idle machine of the same kind. It
is not a run of this folder and has no record here. It ended with 12 passed, 0 failed in
17,130 s, and every sign-off and own-check figure equalled that of ``signoff_18``.

======================================  ==========
Step                                    Wall time
======================================  ==========
partition GDS                           3,410 s
partition abstract                      97 s
top GDS (the partition's sign-off       12,063 s
beside it)
top sign-off (the simulations beside    667 s
it)
crossing report                         135 s
flat timing                             437 s
clock targets                           321 s
total                                   17,130 s
======================================  ==========

The top's ECO stage takes most of the wall time, so sharing the machine did not lengthen
``signoff_18`` much (17,222 s against 17,130 s). Plan on about 4.8 hours for a whole run of
release 2.0's flow.

Bench runs outside ``make signoff``
-----------------------------------

The mutation runs of 22 December 2026 that the test plan reports ran on commit 54d494f for the
partition and on commit 2314980 for the top. The partition's ten bench runs took 33.8 s together
and the top's 30.0 s, in the sign-off command's bench check on commit 54d494f.
