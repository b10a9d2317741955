Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in it and who
had only the requirements and the architecture. They worked concrete cases through it and reported
the faults that they could show, each with its failing case, and the architecture was changed for
each of them (R1 to R10). Rows C1 to C4 are further cases found while the specification was
settled, and their fixes are part of it.

The last column names the test or run that covers a row and its state. A passed bench run passed
under the sign-off command's bench check. An open row waits for a run that does not exist yet.
Results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - R1
     - An AHB write is mid-handshake when ``rst_n`` falls. The clk_meas half of the crossing clears
       and the hclk half does not. Either ``hreadyout`` stays low for ever or a stale request is
       carried out after release. With ``hresetn`` alone, settings kept in hclk were lost.
     - serious
     - All settings live in clk_meas under ``rst_n`` and hclk keeps only the bus state machine.
       The clk_meas reset crosses into hclk as a level, and while it is asserted accesses end with
       ERROR and the hclk half is held cleared. The level (``meas_up``) stays low after the
       release until the clk_meas half has seen the hclk half answer it (``bus_ready`` low), and
       that half stays cleared until ``bus_ready`` rises again, so a stale request is never
       taken after a short ``rst_n`` pulse. The dividers run from reset release.
     - passed: bench runs reset_core and reset_bus; reset_core's short ``rst_n`` pulses after a
       completed write (op 34) fail on the RTL of commit eb2660a and pass from commit 2c44453,
       on the RTL and on the final netlists of the top of run ``signoff_25`` (release 2.4)
   * - R2
     - In shift, the second stage of the clk_core reset synchronizer loads scan data, and a 0011
       flush asserts ``rst_core_n`` every other cycle and clears chains 0 to 15.
     - serious
     - Each reset synchronizer output, and the register that releases each partition's clk_core
       reset again, is bypassed to its pin reset in test mode, and ``rst_n`` and ``hresetn`` are
       held at 1 in shift.
     - passed on the final netlists of both levels (run records sqm_corr_route_2 and
       sqm_top_route_2): scan shift simulation through all 20 chains with 0 in each synchronizer
       flop and in the partitions' reset release registers
   * - R3
     - ``res_ready`` held low stalls the engine past the next epoch mark. The partitions flip back
       and overwrite the buffer and the latched phases, and epoch n is computed from a mix of
       epochs n, n+1 and n+2.
     - serious
     - The engine abandons an unfinished epoch at the next mark, taken no later than the
       partitions flip. Posted records stand, and the next records carry a sticky overrun count.
     - passed: bench run backpressure
   * - R4
     - A divide-by-4 counter restarted to 0 from state 2 gives a 17.1 ns clk_meas period, and from
       other states 11.4 ns. The result bus misses by 0.66 ns and ``res_phase`` slips.
     - serious
     - The restart only stretches, and the first rising edge comes at a fixed offset after
       ``div_sync``, which C4 settles.
     - passed: bench run data_bits, and the divider-phase simulation on the RTL and on the final
       netlists of both levels with their clock trees (sqm_top_route_2), first edges at E0 + 5
   * - R5
     - A code-phase write of 1022.8 chips puts the next C/A epoch 34 clk_core cycles after a dump
       that needs up to 224 cycles to drain. The second dump overwrites the first or is lost.
     - serious
     - A dump register is busy for 255 clk_core cycles after it is taken, so a code epoch fewer than
       128 samples after the slot's previous dump is merged into the next integration and
       counted.
     - passed: bench run merge, and the gate-level runs of both levels' final netlists in their
       whole sign-off runs (run record of the second sign-off runs)
   * - R6
     - A rate of -21 LSB per cycle from a phase of 0x8000_0000 carries on each cycle, so L5 slips
       a sample in each sample period, and the one real wrap gives no carry.
     - serious
     - The rate is signed, a wrap is the carry XOR the rate's sign, the accumulator steps once per
       sample, and L1 is delayed by the window centre.
     - passed: bench run align
   * - R7
     - L1 data bits alternating over an epoch sum to zero signal, and the NH20 overlay leaves 0.2
       of the L5 pilot.
     - serious
     - A dump is negated when its prompt I is negative, and the L5 code generator removes the
       overlay.
     - passed: bench run data_bits
   * - R8
     - The clk_core and clk_meas trees share about 0.15 ns, and 5% OCV takes 0.47 ns (slow) and
       0.22 ns (fast). A staging flop into a mux into a shadow flop has 0.23 ns and 0.06 ns of
       hold slack before skew.
     - serious
     - A delay cell on each crossing bit at its narrowest point, about 230 a partition, and the
       selected dump captured in clk_meas before the adder. Skew is reported without the derate.
     - partly passed: the partition meets hold at every corner in both modes in its whole
       sign-off runs, and the top meets functional hold (the delay cells at its own scan inputs and
       its hold ECO answered -0.072 ns at ``scan_in[17]``, run ``sqm_top_route_5``). open: the
       top's shift-mode hold on three AHB read-data endpoints (-0.070 ns, slow), and the crossing
       report's figures, in the README
   * - R9
     - The register list comes to 7,936 flops at seven taps and about 8,900 in all, against 7,400
       stated. The 1,670 um core was too narrow and the top row too short.
     - minor
     - Recounted to about 1.5 mm2 of core (1,740 by 870 um) in a 2:1 outline. ``NUM_TAPS`` and
       the outline are fixed from the first synthesis.
     - done: the first synthesis counted 39,349 to 48,253 cells at five to eight taps, and
       ``NUM_TAPS`` is 5 (run record of the tap count)
   * - R10
     - The 512x32 SRAM reads 6.4 to 6.7 ns after the clock at the slow corner, against 5.3 ns
       stated.
     - minor
     - The read time of each SRAM is stated, and each SRAM output is registered before
       arithmetic.
     - partly passed: the top meets setup at the slow corner (run ``sqm_top_route_5``), and the
       partition's SRAM outputs meet their load. open: the partition misses setup by 0.146 ns on
       the NCO words into the shadow registers (``sqm_corr_route_3``), paths that are not SRAM
       reads; its ECO repairs them by sizing and left three nets open
   * - C1
     - A reset of hclk alone leaves the two halves of the AHB crossing out of step. The clk_meas
       half still holds a request that the cleared hclk half no longer knows.
     - serious
     - The hclk half's reset enters clk_meas as a held level (``bus_ready``, low until the
       clk_meas half is seen clear) that clears that half. Accesses after release stall until the
       clear is acknowledged, and a write in flight may or may not take effect.
     - passed: bench run reset_bus
   * - C2
     - An epoch abandoned in the middle of a satellite leaves its filter state, history and record
       half written.
     - serious
     - A satellite commits as a whole, beginning only when its inputs are held in the engine and
       the FIFO has room for the whole record. History entries of unprocessed satellites are
       written INVALID.
     - passed: bench run backpressure, whose last two epochs read back the history written 64
       epochs earlier, INVALID entries included
   * - C3
     - A second net skip in the L5 alignment needs a sample that has not arrived.
     - serious
     - The offset ``k`` runs from -1 to +2 in a window of five samples within the latency. At
       either end the aligner holds and sets a saturation flag.
     - passed: bench run align
   * - C4
     - The offset of the ``div_sync`` restart was not tied to the front end's divider, so the two
       could come out of a restart at different phases.
     - serious
     - The offset is fixed at five clk_core cycles from the edge that samples ``div_sync``. The
       front end must restart its divider the same way, which the integration notes require, and
       the testbench models the front end's divider independently.
     - passed: bench run data_bits and the divider-phase simulation on the RTL and on the final
       netlists

Clock distribution
------------------

The clock distribution of the specification's section on clocks was rewritten once sign-off run
``signoff_5`` had missed the insertion and skew targets, and that plan was reviewed in the same
way, by a reviewer with only the requirements and the specification. Rows K1 to K10 are its
findings. Their fixes are open unless the last column says otherwise, and the figures are the
reviewer's, worked from the plan and from ``signoff_5``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - K1
     - The partition pins are balanced on placement's wires only, and nothing holds the four pins
       of one clock together. A trunk run that the router puts on Metal5 instead of Metal3 is
       about 0.2 ns faster, which takes the spread within one clock to 0.60 ns and a crossing to
       0.67 ns. ``signoff_5`` showed 0.29 ns between pins of one clock and 0.14 to 0.43 ns between
       a partition's two pins.
     - serious
     - Route the trunks on fixed layers (Metal4 stem, Metal5 runs), which also takes the trunk
       from about 1.68 to 1.00 ns, and balance all pins of a clock on the extracted wires after
       routing.
     - partly fixed: the trees are built and measured at the slow corner alone (a tree stage
       with two corners read the divided clocks 0.4 ns early), both trunks carry equal buffer
       counts, and the pins are balanced after global routing to a spread of 0.055 ns. Once
       extracted they spread from 2.66 to 3.09 ns, a partition's two pins up to 0.426 ns apart
       (``signoff_11``), and 2.74 to 3.17 ns in ``signoff_12``. On branch ``clock-rework`` the
       top's ECO balances all eight pins on the extracted wires with measured ``sg13g2_buf_8``
       cells on the pins' own nets: 2.663 to 2.738 ns, each pair within 0.075 ns
       (``signoff_14``, clock targets check), and in ``signoff_16`` the partitions' two trees
       came within 0.046 ns of each other at every partition. passed in ``signoff_18`` (release
       2.0), on the main line: clock targets check
   * - K2
     - The plan's own trial figures miss 0.6 ns (clk_meas spread 0.71 ns, worst crossing
       0.64 ns). Branches balanced to within one ``sg13g2_buf_8`` (0.15 ns) of the mean may sit
       0.29 ns apart, and only clk_meas can be padded although it may come out the later tree.
       The SRAM clock pins at the far corners are the latest clk_meas sinks.
     - serious
     - Balance on the earliest and latest sinks with finer steps, pad either pin, and give the
       SRAM clock pins a branch of their own.
     - open; clock targets check. Tried in ``signoff_12``: the SRAMs' clock buffers at their
       pins and early sinks trimmed took the partition's clk_meas tree from 0.441 to 0.280 ns,
       but not its clk_core tree or its crossing skew (0.790 ns), and the rework was reverted
       with the top's part. On branch ``clock-rework`` the NCO load's clock gates moved to the
       leaves took the partition's trees to 0.286 ns (clk_core) and 0.276 ns (clk_meas) and its
       crossing skew to 0.497 ns (``signoff_14``), and 0.360 ns in ``signoff_16``; the skew
       within clk_meas over both levels (0.710 ns there) now runs from a history SRAM's clock pin
       of the top to a datapath register of the top. passed in ``signoff_18`` (release 2.0):
       skew within clk_meas 0.448 ns over both levels, the partition's crossing skew 0.360 ns,
       clock targets check
   * - K3
     - The partition's constraints, the top and the flat timing disagree on every crossing
       between clk_core and a divided clock. The partition carries the 0.10 ns pin offset but not
       the top's share of the OCV (0.24 ns slow, 0.13 ns fast), so flat timing asks about 0.24 ns
       more on setup and hold than the partition's own sign-off.
     - serious
     - Carry the top's share in the partition's constraints as source latency ranges or inter-clock
       uncertainty, and size the crossing delay cells against the flat figure.
     - open; flat timing and crossing report. Tried in ``signoff_12`` as inter-clock
       uncertainty (setup 0.30 ns and hold 0.20 ns over each clock's own): the partition signed
       off with it (setup +0.137 ns) and the flat dump toggle path met setup (+0.055 ns); reverted
       with the rest of that run's rework, whose top failed sign-off. On branch ``clock-rework``
       at 0.35 ns for setup the flat hierarchy missed three crossings into ``lti_rdata`` by
       0.024 ns (``signoff_14``). The clock pins' ``sg13g2_buf_4``, which the specification
       sets and which puts 0.10 ns into the partition's clk_core tree that the hierarchy does not
       have, stays in the constraints, and the trees are balanced with ``sg13g2_buf_16`` drivers
       instead; built in ``signoff_15``, whose partition failed setup on another path, and in
       ``signoff_16``, whose partition signed off and whose crossing report met all 21,436 rows
       in its six sessions, flat included. passed in ``signoff_18`` (release 2.0): crossing
       report 21,436 rows in six sessions and flat timing in both modes at both corners
   * - K4
     - clk_meas insertion has 0.03 ns of margin on the plan's numbers, and one overshooting pin
       pad or an asymmetric tree spread takes it past 5.1 ns.
     - major
     - Metal5 trunks (K1) and a budget taken from measured latest sinks, not mean plus half the
       skew.
     - passed: insertion 5.040 ns (clk_core) and 5.083 ns (clk_meas) at the slow corner, clock
       targets check in ``signoff_9``
   * - K5
     - A pin pad step (about 0.19 ns) is as wide as its window of 0.10 ns, so a pair 0.11 ns apart
       ends 0.08 ns the other way, and pairs on either side of the window end 0.19 ns apart.
     - major
     - Correct the common offset between the clocks once at the clock unit, use finer pad cells
       and a window of at least one step, and state each pad cell's step.
     - partly fixed: the pin balance after global routing uses ``sg13g2_buf_1`` (0.18 ns a step)
       in a window of 0.10 ns around a held target, and ended within 0.055 ns in ``signoff_9``;
       on branch ``clock-rework`` the routed balance measures each ``sg13g2_buf_8`` (0.10 to
       0.12 ns) at the pin in a window of 0.06 ns (``signoff_14``); passed in ``signoff_18`` (release 2.0),
       on the main line
   * - K6
     - The 0.43 ns OCV figure uses the mean tree latency. At the budgeted latest sinks it is
       0.47 ns, and 0.52 ns with the latencies of ``signoff_5``.
     - major
     - Budget OCV from the latest sinks and carry that figure into K3 and K4.
     - passed: the specification's section on clocks takes the loss from the latest sinks,
       0.47 ns at the budgeted sinks and 0.48 ns at the 5.1 ns limit, and 0.457 ns (slow) and
       0.197 ns (fast) at the latest sinks of ``signoff_18``. K3: the partition's constraints
       carry 0.35 ns for setup and 0.20 ns for hold against a top's part of 0.28 and 0.12 ns,
       0.07 and 0.08 ns of margin (latest pins of ``signoff_18``, partition trees of
       ``signoff_19``). K4: the latest sinks lie 0.312 ns (clk_core) and 0.208 ns (clk_meas)
       under the limit. Hold at the slow corner is carried with 0.20 against 0.28 ns and is left
       to flat timing, met with +0.140 ns in ``signoff_18``. The table under Budgets still gives
       the mean figure of 0.43 ns
   * - K7
     - The registers on the clk_core root (dividers, root reset synchronizer, ``div_sync``
       register) are clocked about 4 ns before the tree. The ``div_sync`` port register feeds one
       of them, so a real clk_core path carries about 4 ns of skew against a 0.6 ns target that
       names no exception. The route of ``div_sync`` from the west edge to the clock unit is not
       derived either.
     - major
     - State the root registers' skew with its written reason, time that path explicitly, and
       derive the ``div_sync`` route.
     - open; setup and hold of the path pass at sign-off (``signoff_5``, ``signoff_17``). Flat
       timing misses setup on ``div_sync`` by 0.132 ns in ``signoff_17``: the top's sign-off counts
       its port budget from the mean of the top's registers, which the root registers pull early,
       and a fast-corner hold cell costs 0.946 ns at the slow corner on the 3.3 mm route from the
       west edge. Branch ``clock-rework`` times the ports in the ECO against the mean over both
       levels too and trims port-path hold cells (commits a2e7ffd, d34565a): +0.044 ns flat in a
       trial on the flow's parasitics (``runs/sqm_eco_ports_5_trials.rst``). passed: flat setup
       +0.044 ns on the clk_core paths, flat timing check in ``signoff_18`` (release 2.0)
   * - K8
     - The top's own registers are centred on a partition latency capped at 2.4 ns, while the
       partition trees are now built to about 1.9 ns, and two taps each within half a buffer of
       the target can end 0.14 ns apart.
     - minor
     - Cap at the budgeted mean and correct the top's within-clock figure to 0.54 ns.
     - passed in ``signoff_18`` (release 2.0). On branch ``clock-rework`` the top's ECO delays its early
       registers on the extracted wires to 0.25 ns before the partitions' latest flop: skew within
       clk_core 0.330 ns, but clk_meas 0.642 ns, whose latest sinks are the top's own result
       port registers (``signoff_14``). With each clock's latest sink over both levels as the
       reference, one late register of the top set it for the whole clock (``signoff_15``). In
       ``signoff_16`` one delay buffer shared by three registers 390 um apart failed the top's
       clock slew at sign-off (211 ps against 150); groups on one net are now split within
       60 um, and the top's clock slew passes in ``signoff_17`` (commit 18c8674, on the main line
       since its merge), whose skew within clk_meas is 0.706 ns (a chain of delay buffers sized
       by a step measured without wires put one register at 5.113 ns). Branch ``clock-rework``
       caps each chain at its room and runs the registers pass twice (commit a2e7ffd): 0.448 ns
       in a trial on the layout of ``signoff_16`` (``runs/sqm_eco_ports_5_trials.rst``). passed:
       skew within clk_meas 0.448 ns and within clk_core 0.499 ns at the slow corner, clock
       targets check in ``signoff_18`` (release 2.0)
   * - K9
     - The stretched periods after a restart may be shorter than stated: worked from edge
       ``E0 + 2``, 5 clk_core cycles for clk_smp and 7 for clk_meas, not 6 and 8.
     - minor
     - The RTL gives 5 and 7, from a last rise at ``E0`` for clk_smp and at ``E0 - 2`` for
       clk_meas. The specification states 5 and 7, and the divider-phase simulation fails when the
       longest period of either clock differs from it.
     - passed: divider-phase simulation on the RTL, 72 restarts from all four divider states,
       longest periods 5 and 7 (netlist not run)
   * - K10
     - The floorplan table still gives the plan's first estimates (1,755 x 870 um core, 7,150 um
       top, 260 um strip), which no longer fit the trunk geometry.
     - minor
     - Replace the table with the outlines derived under RTL freeze: partition 1,950.24 x
       975.24 um, top 7,876.32 x 1,470.42 um with a 480 um strip and 20 um channels.
     - passed: specification built with docutils, figures checked against the RTL freeze
       derivation and the top's setup

Late change to revision 2
-------------------------

The plan of the late change (specification, Late change to revision 2) was reviewed before the
ECO was built, by a reviewer who had no part in it and who had only the requirements, the change
and that section. Rows E1 to E9 are its findings, and the section states each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - E1
     - The FIFO's eight bit-15 D pins sit at the end of a buffered route from the record mux. No
       database net carries the new function, so a cone copied back from the D pins ends on the
       D pins themselves, the old mux and the repeaters lose their loads and are swept, and one
       unbuffered net is left across the strip.
     - serious
     - Patch where the old and new functions part: one new driver on the first net of the
       route, buffers taken as wires when matching, and no repeater of a kept route removed.
     - not followed: the ECO drives a new bit-15 net with nine repeaters of its own and removed
       the old mux and its buffer (``runs/sqm_top_eco_1.rst``); electrical and slack pass in the
       ECO's sign-off (``sqm_top_eco_1``). open on the plan's point
   * - E2
     - A database net is reused only if the fresh synthesis happens to have a net of the same
       function. Synthesis can fold the new terms into the bit-15 select and the read decode, so
       whole cones could be copied, several times the 15 cells, and limits set "from the cone
       sizes" bound nothing. Hold cells and the nets that gain a load were not counted.
     - moderate
     - Write the new function over existing database nets, and set the limits as numbers: about
       15 logic cells, up to 10 delay cells, about 20 rerouted nets.
     - passed: 25 cells added, 0 resized, 134 nets rerouted against goals of 40, 5 and 160, set
       before the ECO ran on the signed-off database (sign-off of ``sqm_top_eco_1``)
   * - E3
     - Only the D cone is copied, so the new flip-flop's reset and scan enable pins are left
       open: STATUS bit 11 is unknown after ``rst_n`` and chain 16 cannot shift. What a reset of
       hclk alone does to ``ALARM_SEEN`` was not stated.
     - serious
     - Reset pin on the net of the other status flags, scan enable on the chain neighbours' net;
       ``rst_n`` clears the bit and a reset of hclk alone keeps it.
     - passed: bench case alarm (``rst_n`` clears the bit, ``hresetn`` alone keeps it) on the RTL
       and, in gatesim, the final netlist, and the scan shift simulation on the ECO's netlist
       (``sqm_top_eco_1``). The four-state simulation checks control outputs only, so it does
       not cover this register's reset
   * - E4
     - The leaf nearest the status flags may sit below a clock gate. A W0 with an alarm posted
       while that gate is off gives the new flip-flop no edge, and the alarm is lost. No fallback
       was given for leaves already at the fanout limit.
     - serious
     - A leaf with no clock gate on its path from the clk_meas root and with room under the
       fanout limit; a farther leaf with hold repair if none nearby has room.
     - passed: the leaf is a net of the top's register delay chains with one register and no
       clock gate, 0.017 ns from the mean of the registers the flip-flop reads and feeds;
       gatesim passes on the final netlist (``sqm_top_eco_1``)
   * - E5
     - Hold was repaired only on paths into the new flip-flop. It also launches into its chain
       neighbour and into ``read_data[11]``, and a leaf 0.2 ns earlier than the capturing one
       gives about -0.14 ns at the fast corner on endpoints that nothing repairs.
     - moderate
     - Check hold at the fast corner in both modes and setup at the slow corner on every endpoint
       in the fan-out of a changed net, of the new flip-flop and of the chosen leaf.
     - passed: ECO endpoints hold +0.099 ns fast in both modes; sign-off slack of the ECO and
       flat timing in all four sessions (``sqm_top_eco_1``)
   * - E6
     - A set term without the FIFO push sets the bit on every edge while the word counter rests
       at 0 with the last record's flags, so it can never be cleared.
     - moderate
     - Set on the push of word 0 with ``alarm`` 1, the push that opens the entry's clock gate.
     - passed: bench cases alarm and alarm_seen on the RTL and the final netlist
       (``sqm_top_eco_1``)
   * - E7
     - What a read returns when it meets a set or a clear on one edge was not stated.
     - minor
     - State both outcomes in the interface document and test a read on the set edge and on the
       next one.
     - passed: interface document (Registers), bench case alarm_seen (``sqm_top_eco_1``)
   * - E8
     - Joining an 877-register chain gives chains of 878 and 876 and lengthens every load.
     - minor
     - Join chain 16 (876 registers), so that all four top chains hold 877; state the new length
       wherever it is stated.
     - not followed: the new flip-flop took the nearest link, in chain 17 (878), and chain 19
       lost the removed register (876); the longest load stays at 2,105. Scan shift simulation
       passes (``sqm_top_eco_1``). open on the plan's point
   * - E9
     - Removed gates leave gaps in the rows, and rerouted long nets get no antenna repair.
     - moderate
     - Fill every empty site again, check antennas on the changed nets and repair them before
       the final route.
     - passed: 287 fillers taken out or put back, one antenna repaired with two diodes; DRC and
       antenna pass in the ECO's sign-off (``sqm_top_eco_1``)
