ECO to revision 2 on release 2.0's top
======================================

The late change to revision 2 (specification, Late change to revision 2) adds W0 flag 15
``alarm``, STATUS bit 11 ``ALARM_SEEN`` and ID revision 0x02. ``make sqm_top_eco-gds`` ran it on
the signed-off top database of the release 2.0 rebuild ``signoff_19`` (``build/sqm_top/6_final.odb``)
at four threads, from commit ae8e731, on 24 December 2026 from 06:01. The
patched copy, its synthesis and the change session took 1,658 s, the GDS 9 s.

Change and cones
----------------

The ECO's synthesis of the patched RTL has 14,991 instances against release 2.0's 15,084. The
cone finder compares the two synthesized netlists register by register and finds:

- eleven changed register inputs: ``read_data[8]``, ``read_data[9]`` and ``read_data[11]`` of the
  command block, and bit 15 of the eight result FIFO entries;
- one new register, ``u_regfile.alarm_seen_flag_reg``;
- one removed register, ``u_engine.flags[15]_reg``, which held W0 bit 15 at 0 in release 2.0 and
  has no load once the bit carries the alarm.

It wrote the new functions over 17 existing nets with 15 new logic cells: the OR of the seven
flags and the new W0 bit-15 mux drive one new net to the eight FIFO entries, and
``read_data[8]``, ``[9]`` and ``[11]`` are each set or cleared on their old D nets by a gate of
two or three existing literals. The patch was checked in memory on 65,536 random patterns, and the
final netlist against the ECO's synthesis on 8,588 inputs (``ECO CHECK PASS``); the sign-off
command's equivalence proof is the judge.

::

    eco_cones: 11 inputs changed, 1 new registers, 1 removed
    eco_cones: patch: 15 new cells (0 inverters for complemented nets, 3 inputs set or cleared
      on their old nets), 1 new registers, 17 database nets reused, 11 inputs reconnected,
      1 registers removed
    ECO clock: u_regfile.alarm_seen_flag_reg on clock_sink_net_2215969 (1 sinks before),
      arrival 4.626 ns, 0.017 ns from the mean
    ECO scan: u_regfile.alarm_seen_flag_reg between def_thresh\[19\]_reg and
      align_rate_next\[14\]_reg, 0.0 um more chain, enable from net17019

Placement, clock and scan
-------------------------

Every start cell was locked. The new cells went into free sites, with 287 filler cells taken out
or put back around them, and the six gates and buffers that the change left without a load were
removed with the register. The new register takes its clock from a leaf net of the clk_meas tree
that drove one register, at 4.626 ns against a mean of 4.609 ns over the 31 registers that it
reads and feeds. Its chain link is the one that passes nearest: between ``def_thresh[19]`` and
``align_rate_next[14]`` in chain 17, both on clk_meas, so no lockup latch is needed. The removed
register's place in chain 19 is closed through its hold delay cell. The top's chains therefore
hold 876, 878, 877 and 876 registers, against 876, 877, 877 and 877 in release 2.0. The plan
put the register in chain 16 so that all four would hold 877. The script takes the nearest link
instead, and the longest load stays at the partitions' 2,105 registers, so the shift time does
not change. Review row E8 stays open on this point.

The leaf chosen is a net of the top's register delay chains, which carries one register and no
clock gate. Review row E1 asked for the existing buffered route of ``rec_data[15]`` to be kept.
The ECO drove a new net from the engine to the result port instead, and the local repair put nine
``sg13g2_buf_4`` repeaters on it, while the old mux and its buffer were removed.

Timing repair and routing
-------------------------

The local repair opened 28 cells and 16 nets. The incremental router routed the 61 changed nets
with every other wire held, released 73 held neighbours after three trials and routed 134 nets in
284 s with no violation. One antenna violation was repaired with two diodes and a second route of
one net. At the ECO's endpoints the worst slacks after extraction were setup +8.959 ns at the
slow corner and hold +0.099 ns at the fast corner in both modes, so no repair pass changed
anything. Clock pin slew at the typical corner stays at 0.121 ns.

Before and after
----------------

==============================  ====================  ====================
Figure                          Release 2.0           Revision 2 (ECO)
                                (``signoff_19``)
==============================  ====================  ====================
cells added / removed           \-                    27 / 7
cells resized / moved           \-                    0 / 0
nets routed again               \-                    127
top chains (registers)          876, 877, 877, 877    876, 878, 877, 876
clock pin slew, typical         0.121 ns              0.121 ns
sign-off setup / hold           +0.082 / +0.047 ns    +0.082 / +0.045 ns
power                           382.50 mW             382.50 mW
DRC, LVS                        pass                  pass
frozen items                    \-                    7 of 7 (ports, pins, pin order,
                                                      outline, placement, clock tree, and
                                                      no unused exception)
flat timing, func slow setup    +0.044 ns             +0.044 ns
flat timing, func fast hold     +0.030 ns             +0.028 ns
flat timing, shift hold         +0.041 / +0.032 ns    +0.043 / +0.031 ns
skew within clk_smp, slow       0.435 ns              0.452 ns
crossing report                 21,436 rows met       21,436 rows met
==============================  ====================  ====================

Sign-off
--------

``signoff run signoff/sqm_top_eco.toml -j 8 --record`` gave **SIGNOFF PASS sqm_top-eco: 31
passed** in 814 s, equivalence against the ECO's synthesis, the bench on the RTL and gate level,
coverage, mutants, DRC, LVS, ``frozen`` and ``goals`` among them. The sign-off command counts 25
cells added (the two antenna diodes apart), 7 removed, none resized or moved and 134 nets
rerouted, within the goals of 40, 5 and 160 that the configuration set from the trial on the
routed database. Its first run failed ``frozen`` alone, because ``FILLER_*`` under ``except``
matched no change (fillers count as none); the entry was removed and the six swept cells named.

::

    FAIL  frozen       6 of 7 items passed, 176 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    SIGNOFF PASS sqm_top-eco: 31 passed; not applicable: rebuilt, faults, record

The own checks on the ECO's top (``TOP_LEVEL=sqm_top_eco``) passed: divider phase on the RTL and
the final netlist (212 s), scan shift through all 20 chains with the new lengths (165 s),
four-state reset (58 s), crossing report (183 s), clock targets (376 s) and flat timing in all
four sessions (475 s). The
hand-off of revision 2 (``make handoff TOP_LEVEL=sqm_top_eco HANDOFF_RUN=sqm_top_eco_1``) wrote 87
files, and ``make check-handoff`` read them back with 179 of 179 checks passed, the partition's
files with checksums equal to release 2.0's hand-off.

What was not done
-----------------

These steps ran one by one from their make targets on the build of ``signoff_19``, not as one
``make signoff`` from a clean checkout, so the wall time of the whole release run of release 2.1
is not measured. The ECO took the nearest chain link and kept no existing route of
``rec_data[15]``, against the plan (review rows E1 and E8). The change in the skew within clk_smp
(0.435 to 0.452 ns) comes from held clock nets that the router released, and was not traced
further.

The routed layout of the ECO's top is ``runs/sqm_top_eco_1_routed.png``, written by
``flow/stages/picture.tcl`` from ``build/sqm_top_eco/6_final.def`` (the ``pictures-routed``
target names the two levels of release 2.0 alone, so it was run by hand with
``BLOCK=sqm_top_eco``).
