Mneme-SQM test plan
===================

The block is checked against a bit-accurate reference model in Python, written from the
specification before the RTL. A self-checking testbench drives ``sqm_top`` at its pins from cases
that the model generates, and compares each result word and each long integration read back
over the bus with the model's. The partitions are tested where they stand, through the top's
testbench. This document plans the tests and marks none of them as passed. The results are in the
run records.

Reference model and cases
-------------------------

The model in ``model/`` computes the block's results from the specification, sample by sample
for the aligner and the partitions and epoch by epoch for the engine. You generate the cases with::

   python3 model/gen_cases.py

It writes one folder per case under ``tests/cases/``, which is committed with the generator. A case
holds the sample stream with its epoch flags, a list of events placed at sample indices (bus reads
and writes, long-integration reads, changes of ``res_ready``, ``div_sync`` pulses and resets), the
expected result words in order and the expected long-integration words. The model's documentation
gives the file formats.

The cases use synthetic satellites with chosen PRNs, code delays, Doppler, data bits and a
cross-band delay. Each epoch is only as long as the engine's work and the bus operations in it
need, from about 2,500 to 17,500 samples, and the code rates are the fastest that each tap spacing
allows (``CODE_FREQ`` up to 2^31 with ``m = 1``). An L1 slot then ends a code period every 2,046
samples, so it dumps in every epoch. An L5 code period takes 20,460 samples and spans several
epochs, so a case places each L5 code epoch in the epoch that needs it by the slot's start chip.
Because the engine's work per epoch does not depend on the epoch length, the short epochs still
measure its time.

The model takes the engine's time after a mark as 2,900 samples and 150 more for each
satellite-band with a dump in the epoch, 13% or more above the workload's measured 2,510 and 136.
It takes an AHB access as 30 samples and a long-integration read as 110, above the 21 and 93
measured. The generator keeps every bus operation that the engine or a mark could disturb clear of
them by these figures.

Testbench
---------

The testbench in ``tb/`` models the front end independently of the RTL, including a divider that
restarts on ``div_sync`` by the rule of the specification. It launches sample ``n`` at the clk_core
falling edge after the front end's ``n``-th clk_smp rising edge from the start of the stream
(2.857 ns later, inside the input delay of 0.3 to 4.6 ns) and holds ``fe_*`` at 0 before it.
Launching on an edge that the design sees anyway saves the simulator a time step per sample. Each run asserts ``rst_n`` and ``hresetn``, releases them, pulses ``div_sync`` and then starts
the stream. A run is chosen with ``+test=NAME``, checks each word on ``res_data`` and each
long-integration read against the case, fails on a missing or extra word, and ends with
``BENCH PASS`` or ``BENCH FAIL``. The three transfers of a long-integration read run back to
back, each address phase in the data phase before it, so the slave must take an address in the
cycle that ends the previous transfer. A watchdog ends a run that hangs.

The runs must take less than 40 s together in Verilator. The sign-off command's bench check on
commit 2185752 timed the nine runs of that time at 34.2 s in all (33.0 s in the partition's check
of the same bench), built at ``-O1`` as it builds them and run four at a time on a machine shared
with other jobs, against 72.7 s for the cases before them. The runs simulate 2.27 ms in all. With
``cmc_wrap`` in the top's list and the scan-capture run (``+case=merge +scan_capture``) in the
partition's, the bench checks on commit 54d494f timed 30.0 s for the top's ten runs and 33.8 s
for the partition's ten.

The loop run is longer than the others, because a delay loop that settles in a few epochs still
needs about eight epochs of 8,200 samples with all 32 satellite-bands running to show it. On the
RTL of the repaired top and partition, the sign-off command's bench checks timed it at 9.1 s, the
top's twelve runs at 41.6 s in all, 1.6 s over the 40 s aimed at, and the partition's eleven runs
at 31.5 s, of which ``late_dump`` took 1.6 s. In the whole run ``signoff_23``, on a machine
shared with the top's layout, the bench checks timed the top's twelve runs at 42.9 s and the
partition's eleven at 42.1 s, both over the aim. In ``signoff_25`` (release 2.4), with op 34
in ``reset_core``, they timed the top's runs at 44.1 s and the partition's at 42.8 s, each beside
the other level's work, both over the aim.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16

   * - Run
     - Samples
     - Simulated
     - Run time
   * - workload
     - 36,661
     - 424 us
     - 6.2 s
   * - backpressure
     - 31,668
     - 398 us
     - 6.0 s
   * - reset_core
     - 28,860
     - 335 us
     - 5.1 s
   * - loop
     - 79,784
     - 988 us
     - 9.1 s
   * - merge
     - 17,920
     - 212 us
     - 3.9 s
   * - align
     - 16,660
     - 223 us
     - 3.3 s
   * - data_bits
     - 17,120
     - 201 us
     - 3.0 s
   * - reset_bus
     - 6,958
     - 104 us
     - 1.3 s
   * - registers
     - 6,900
     - 108 us
     - 1.3 s

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Stimulus
     - Checks
   * - workload
     - 16 satellites on both bands over three epochs, ENGINE_EN set and ``res_ready`` high. The
       two full epochs (4,501 and 17,500 samples) span one L5 code period and a little more, and
       every slot ends a code period in each. Each L1 slot has each tap spacing in some partition,
       and some run at half the tap rate. Four L1 slots and the L5 slot of satellite 4 drift from
       their carrier, and L5 dumps of every integration unit are negated with Q words of both
       signs
     - all records against the model, every long integration of two epochs read over the bus,
       the three figures below, and the activity for power
   * - reset_core
     - ``rst_n`` alone asserted in mid-traffic, with ``div_sync`` raised during the reset and held
       high across its release, then an AHB read in the first hclk cycle after release. At the
       end of the case, short ``rst_n`` pulses after a completed write (op 34 of the case
       format): ``rst_n`` low for ten clk_core cycles with the crossing idle and a ``div_sync``
       restart, then eight tries, each a word write of ``0xEE0C_5C84`` to DIV_THRESH, a pulse of
       ``rst_n`` 0.335 ns wide with ``hresetn`` high, a ``div_sync`` restart and a word read of
       DIV_THRESH 1.2 us after the pulse. Each pulse falls after an hclk rising edge that comes
       0.8 to 2.8 ns before a clk_core rising edge, and 0.40 to 0.75 ns (by try) before that
       clk_core edge, so that the clk_meas half leaves its reset early, before the hclk half has
       cleared its request toggle
     - the read ends with ERROR, or after wait states with OKAY and the reset value, and never
       hangs or returns stale data. ``res_valid`` is low in reset, the partitions' latched
       measurement and count words read back at their reset values before the next epoch mark,
       and the records after it match the model, which applies the reset at that sample. The
       first ``res_phase`` toggle after the release comes 5 + 4n clk_core edges after the restart
       edge, which is the second edge after the first one that sees ``rst_n`` high. Each write
       of op 34 ends with OKAY, and each read with OKAY and 2000, the reset value: a write from
       before a pulse that is carried out after it fails the run. Before the crossing held each
       half's level until the other half had cleared (commit 2c44453), try 0 read back
       ``0xEE0C_5C84`` (commit eb2660a); the other seven tries passed there too, since the
       window in which the clk_meas half takes the stale toggle is narrow. The sign-off run
       ``signoff_25`` (release 2.4) passed the case on the mended RTL and on its top's final
       netlists.
   * - reset_bus
     - ``hresetn`` alone asserted in mid-traffic with a write in flight, then an AHB read in the
       first hclk cycle after release
     - the read completes after wait states with the right data, the written register holds its
       old or its new value, and the records show that the measurement side ran on with its
       settings
   * - backpressure
     - ``res_ready`` low from before an epoch's first record until after the next epoch mark, then
       ENGINE_EN cleared for 62 short epochs and set again for one more. Each short mark keeps 150
       samples clear of the code epochs before it, so the partitions report it at once.
     - exactly two records for that epoch, OVERRUN_COUNT in STATUS and in later records, and the
       later records against the model, which holds the INVALID history entries and the untouched
       filter state. The last epoch reads the history of the overrun epoch 64 epochs before: valid
       for the satellite posted before the overrun (``hist_ok_l1`` and its gradient), INVALID for
       the others
   * - merge
     - a CODE_PHASE write that moves a code epoch to just after a dump, L1 and L5 slots started
       on their last chip in partitions 0 and 3, an L1 slot of partition 3 moved to a code
       epoch on the sample before an epoch mark, and an L5 slot at half the tap rate stopped at
       its code epoch in the next epoch
     - merge and dump counts and long integrations read over the bus, and the records, against the
       model. The slots started on their last chip must dump at their first sample, and the dump
       that drains across the mark must be counted in the old buffer.
   * - align
     - ALIGN_RATE changed at each epoch mark: a positive rate through several wraps up to the hold
       at ``k = 2``, a negative rate through several wraps down to the hold at ``k = -1``, then a
       rate of -21
     - ALIGN_PHASE and ALIGN_OFFSET at each epoch mark, ALIGN_SAT_HI and ALIGN_SAT_LO and their
       clearing by W1C, no false wrap at the rate of -21, the L5 long integrations of the
       satellite that ends a code period in each epoch, and the records
   * - data_bits
     - L1 data-bit transitions inside an epoch, the NH20 overlay on L5, three L5 slots at
       quarter-chip spacing, slots of every channel programmed while idle and started one epoch
       late, and ``div_sync`` pulses in mid-stream at each of the four clk_core phases of clk_meas
     - long integrations read over the bus and the records against the model, no sample lost or
       repeated across a restart, ``res_phase`` toggling on each clk_meas edge with no period
       under four clk_core cycles, and each result word moved once
   * - loop
     - All 16 satellites on both bands at ``CODE_FREQ`` 2^31 with spacing code 0, the L5 signal
       leading L1 by 1.0 sample, ALIGN_RATE 0, LOOP_GAIN 1,000,000, CTRL 3 and ``res_ready``
       high. Every slot starts on a whole code period, and each L5 slot repeats the first 1,023
       chips of its code, held by a CODE_PHASE write between each two of its code epochs, so that
       every slot dumps four times in each epoch. The second mark comes 1,023 samples after the
       first and the next ten every 8,200 samples, half a code period away from the code epochs
     - ALIGN_OFFSET and ALIGN_PHASE latched at each mark, ALIGN_RATE before each mark, and the
       records against the model. The generator requires the model's delay (ALIGN_OFFSET +
       ALIGN_PHASE / 2^32) at the last three marks to lie within 0.2 sample of 1.0. It reads
       0.00 at the first three marks after the start and then 0.24, 0.48, 0.70, 0.82, 0.89, 0.93
       and 0.96
   * - registers
     - all registers and the NCO region, by word, halfword and byte, and IDLE and BUSY transfers.
       With one L1 slot running, LTI_SEL is set to its dump counts and LTI_DATA_LO read, then set
       to its latched measurements and LTI_DATA_LO read at 0x065 and 0x067 by byte and at 0x066
       by halfword, each followed by LTI_DATA_HI. Then, with both saturation flags set and
       ALIGN_RATE at 0, 16 tries each write LTI_SEL with ``0xFFFF_FFFF`` and start a read of CTRL
       that a pulse of ``hresetn`` cuts (op 33 of the case format). ``hresetn`` falls 2 to 15 ns
       after the hclk edge that follows the read's address phase, drawn at random, is low at the
       next edge and rises 1 ns after it, and a word write of 0 to STATUS is driven at once. Try
       ``i`` places that first edge in eighth ``i mod 8`` of the clk_meas period
     - reset values, byte lanes, W1C, writes to RO registers and unused addresses ignored, unused
       addresses reading 0, narrow NCO writes getting ERROR and NCO reads returning 0. Each narrow
       read of LTI_DATA_LO must fetch and return bits 31:0 of the measurement word, take as long
       as a read port request needs, and leave bits 63:32 in LTI_DATA_HI, where a read that
       fetches nothing leaves the upper half of the dump count word. After each try the write of
       0 must end with OKAY and STATUS must still show both flags, and CTRL and LTI_SEL must read
       as last written. A register file that takes the address of the write with the data of the
       write before the pulse clears both flags
   * - cmc_wrap
     - CODE_SCALE_L1 of 1 and CODE_PERIOD of 1,023, so that the L1 code period is 1,023 mm, and
       four L1 satellites whose carrier range moves by 2.1 to 2.85 code periods in an epoch,
       each starting in the upper half of the period
     - the records against the model, in particular DIV_l1 of the second epoch, where the
       code-minus-carrier fold wraps

Every run also times each bus transfer: a read of LTI_DATA_LO must take at least three clk_meas
cycles longer than the run's shortest register access, less one hclk cycle, since the read port
answers three cycles after it takes the request.

Figures
~~~~~~~

The workload run prints three figures as ``FIGURE NAME VALUE`` lines, and the sign-off
configuration holds each against its goal.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Measured as
     - Goal
   * - epoch_cycles
     - the largest number of clk_meas cycles (counted by ``res_phase``), over the full epochs of
       the run, from the capture of the epoch mark that ends an epoch to the transfer of that
       epoch's last result word
     - at most 20,000
   * - sample_period_cycles
     - the longest gap in clk_core cycles between two samples in a row that the block takes on
       either band, counted at the front end's launch edges and valid only when all records
       match the model, since a lost or repeated sample changes the results. A restart by
       ``div_sync`` pauses the front end too and is left out.
     - at most 2
   * - satellites_correlated
     - the smallest number, over the full epochs of the run, of satellites whose record has both
       valid_l1 and valid_l5 set
     - at least 16

What the testbench does not force
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the pins the testbench can't place a bus write on a chosen clk_meas cycle, because the
crossing from hclk sets the timing. The same-cycle rules for the W1C bits and ALIGN_RATE, and an
NCO word that reaches the shadow in the cycle of a code epoch, are therefore not forced by a
directed run. The cases must keep bus writes clear of those cycles, so that the model's result
does not depend on them.

The runs have no wire or cell delays. When ``hresetn`` clears the hclk half of the crossing, the
bus side's level ``bus_ready`` and a request toggle that the reset clears therefore reach the
clk_meas synchronizers in the order of the RTL's zero-delay events. A layout in which the cleared
toggle arrives first, where ``request_tag`` must keep the measurement side from taking it as a new
request, is not simulated.

No run pulses ``hresetn`` for less than about two hclk cycles: the bench releases it 1 ns after an
hclk edge, as a register on hclk would, so the synchronized reset stays low for two hclk edges or
more. That the clk_meas half still sees a shorter reset of the hclk half, because ``bus_ready``
stays low until the hclk half has seen the clk_meas half clear, rests on the RTL's structure and
is not shown by a bench run.

Revision 2 cases
----------------

The ``alarm`` flag in W0 bit 15 and ALARM_SEEN in STATUS bit 11 make up revision 2, whose ID reads
``0x5351_020N``. In every run the ID read after reset must be ``0x5351_020N``, and bit 15 of every
W0 that the bench takes must equal the OR of its bits 4 to 10, whatever the model expects. The two
runs below test the flag and the bit. They are cases of the bench like the others, made by the
generator and listed with the top's runs.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Checks
   * - alarm
     - Satellite 0 on L1 alone with its code rate 50,000 off its carrier, satellite 5 on L5 alone
       at half the tap rate with CODE_PHASE writes that end its code periods in epochs 2, 3 and
       66, satellite 6 on L5 alone with one code epoch in epoch 4, and satellite 10 on both bands
       with its first L5 code epoch in epoch 5. Before each epoch DIV_THRESH, GRAD_THRESH,
       RATIO_THRESH and DEF_THRESH are written with ``0xFFFF_FFFF``, except the one under test,
       which is 0: none for epoch 2, DIV_THRESH for 3, RATIO_THRESH for 4, DEF_THRESH for 5 and
       GRAD_THRESH for 66. Epochs 6 to 65 are short and run with ENGINE_EN at 0, so that epoch 66
       reads the history of epoch 2. STATUS is read after each epoch's work. After epoch 3 it is
       written with 0, with a byte write of lane 0 and with a byte write of bit 11 in lane 1. After
       epoch 4 ``hresetn`` alone is pulsed with a read in flight, after epoch 5 bit 11 is written
       by a word write, and after epoch 66 ``rst_n`` alone is pulsed while the slots run. Each
       reset is followed by a STATUS read in the first hclk cycle after its release.
     - The records against the model. The generator requires flags 4 to 10 of these records to be
       exactly: none in epoch 2 (satellites 0, 5 and 10) and for satellite 0 in epoch 5,
       ``div_l1`` alone (0) and ``div_l5`` alone (5) in epoch 3, ``ratio_l1`` (0) and
       ``ratio_l5`` (6) in epoch 4, ``deform`` (10) in epoch 5, and ``grad_l1`` (0) and
       ``grad_l5`` (5) in epoch 66. The bench itself requires a W0 with each of the seven alone and
       one with a valid band and none of them. ALARM_SEEN reads 0 after epoch 2 and 1 after epoch
       3, stays 1 after the write of 0 and the lane 0 write and reads 0 after the lane 1 write. It
       reads 1 after epoch 4 and in the first cycle after ``hresetn``, 0 after the word write and
       through the epochs with the engine off, and 1 after epoch 66. The read in the first cycle
       after ``rst_n`` ends with ERROR or returns 0, and the next one returns 0.
   * - alarm_seen
     - Satellite 2 on L1 alone, RATIO_THRESH at 0 and the other thresholds at ``0xFFFF_FFFF``, so
       that the third record of each epoch has ``ratio_l1`` and ``alarm`` and the other fifteen
       have no alarm. In each of eight epochs ``res_ready`` is low from 300 samples before the
       mark. The first two records fill the FIFO, and the engine waits with the third for room.
       880 samples after the mark the bench starts a STATUS access at a fixed place against
       clk_meas and raises ``res_ready`` on a chosen clk_meas edge (the trial below). After the
       engine's work STATUS is read, then written with bit 11 and read again.
     - The records against the model, and the trials below. After every trial read STATUS must
       show ALARM_SEEN set, and after the write with bit 11 it must show it clear.

Each trial of ``alarm_seen`` starts its access 480 ns after an hclk rising edge that comes 8.0 to
10.857 ns after a clk_meas rising edge, which is the same place after the 21st clk_meas edge from
there. The lead counts clk_meas edges from that edge to the first edge that sees ``res_ready``
high, from -12 to 12. The W0 is then written into the FIFO a fixed number of edges after the
release, and the access reaches the register file on a fixed edge, so the lead sets the distance
between the two. A read returns ALARM_SEEN as it was before the edge of the access. The first
trials read STATUS and halve the leads not yet known until two neighbouring leads read 1 and 0.
At the second of them the access meets the post on one edge. The next three trials write 1 to bit
11 at that lead, where the set must win and ALARM_SEEN must read 1 afterwards, at one lead less,
where the write comes an edge after the post and it must read 0, and at one lead more, where the
write comes an edge before and it must read 1. A trial left over reads again and must agree. The
run fails when the reads do not place the post inside the leads or fewer than three writes are
made.

The search holds the writes to the edge of the post only if a read and a write that start at the
same place against clk_meas reach the register on the same edge, the read returning the value from
before it. The interface does not state this. The revision 2 RTL meets it, and a register file
that read one edge later would fail the run although its set still won. The run also needs the
engine to wait for room before the release. On the revision 2 RTL the engine waited from about 314
clk_meas cycles after each mark, and the release came at least 148 cycles later (read with a probe
in a copy of the bench, which is not part of it).

The figures below come from the sign-off command on the sources of commit bf0df26, with a
configuration of revision 2's function checks that includes the top's limits and keeps the top's
settings. All 12 runs passed (bench, 17 of 17 items), 30.7 s of simulation in all on a machine
shared with a release build. The runs ``alarm`` and ``alarm_seen`` simulate 486 and 488 us (42,018
and 42,221 samples) and took 4.3 and 4.1 s. Mutants: 28 of 30 caught over all modules and 20 of 20
in control logic, with the survivors ``sqm_corr_read_port`` and ``sqm_engine_divider`` of the table
above and no mutant on the lines that revision 2 adds. Coverage: 99.04% of lines and 97.89% of
branches, with no point missed in the three files that carry revision 2 (``sqm_engine``,
``sqm_regfile`` and ``sqm_top``). The same bench on
release 2.0's RTL failed all 12 runs on the ID, and ``alarm`` and ``alarm_seen`` also on every
alarmed W0, on ALARM_SEEN reading 0 and on the trials. Twelve faults put into a copy of the
revision 2 RTL by hand (each source left out of ``alarm``, ALARM_SEEN set by every word of an
alarmed record, kept in reset, cleared by bit 10, never cleared, and cleared when a set meets the
write) each failed ``alarm`` or ``alarm_seen``.

Marks at the least spacing
--------------------------

A buffer holds exactly the dumps taken while it was current, and a dump still unwritten when its
buffer becomes current again is dropped. The ``late_dump`` run tests this at the least mark spacing
that the specification allows. It stands in the partition's list of runs (``designs/sqm_corr.json``),
because the dump integration is the partition's, and the top's list already holds the twelve runs
that the sign-off command allows. At the top the partition is simulated as RTL, so the partition's
own bench check and its gate-level runs are the ones that see its netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Stimulus
     - Checks
   * - late_dump
     - All 32 slots start at mark 1 with ``CODE_FREQ`` 2^31 and spacing code 0, on the chip and
       fraction that end every code period on the sample before mark 2, 1,700 samples later. Mark
       3 comes 72 samples (144 clk_core cycles) after mark 2 and mark 4 2,600 samples after mark
       3. CODE_PHASE writes end each L5 slot's next period between marks 3 and 4, where every L1
       slot ends one too. ENGINE_EN is 0 until after mark 3. The last dump that each integration
       unit serves at mark 2 (sub-slot 1 of channel 1) is still unwritten when mark 3 makes its
       buffer current again.
     - The records of epoch 4 against the model, every long integration of partition 0 in the
       buffer left by mark 4, and the dump counts of partition 0 and of channel 1, sub-slot 1 of
       every partition, which must be 1. A dump written into the buffer after its clear shows as
       a count of 2 and as long integrations and records that hold the dump of mark 2 as well.

Sign-off
--------

The ``signoff`` command judges each level from its configuration in ``signoff/``::

   signoff run signoff/sqm_corr.toml
   signoff run signoff/sqm_top.toml

It runs the testbench on the RTL, and on the synthesized and the final netlists from several
starting states. It measures line and branch coverage of the RTL over all runs, and it draws mutants
over all modules and over the control logic, which the runs must catch. A surviving mutant
is answered with a better test, and a coverage exclusion carries its reason. CI runs the following
on each landing, with mutants from the first landing whose testbench passes and coverage from RTL
freeze on::

   signoff run signoff/sqm_top.toml --only lock,design,bench

``make signoff`` rebuilds all levels from a clean checkout and runs the command and the scripts
below.

Project scripts
~~~~~~~~~~~~~~~

The project plans its own scripts for what the command does not cover. Until a script exists and
passes, its target stays on the pending list with its figure.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Script
     - Checks
   * - scan shift simulation
     - In shift mode, a flush through each of the 20 chains, with patterns that put 0 in each
       synchronizer flop, arrives intact at ``scan_out`` and asserts no reset.
   * - four-state reset simulation
     - In Icarus, from unknown state, no control output of the top (``res_valid``, ``res_phase``,
       ``hreadyout``, ``hresp``) is unknown after reset.
   * - crossing report
     - Each endpoint between clk_core, clk_smp and clk_meas on the routed design, with its slack at
       both corners and the skew between launch and capture flops, is within target.
   * - divider-phase simulation
     - On the RTL and on the final netlist, with ``div_sync`` in each of the four divider states,
       the first rising edges of clk_smp and clk_meas come at ``E0 + 5``, the phase to clk_core
       stays fixed afterwards, and no high or low phase is shorter than nominal.
   * - flat timing
     - The final netlists and parasitics of both levels, linked flat, meet setup and hold in both
       modes at both corners. Each multicycle path of the partition's constraints is applied to
       every partition instance, and any other exception there stops the script (a false path
       added to a copy of the constraints stopped it).
   * - floorplan and scan targets
     - In CI, the placed design and the flow's settings keep the utilization, keep-outs, pin sides,
       macro orientation, scan chains and routing layers of the specification.
   * - clock targets
     - Insertion delay from the top's clock pin to each partition flop and SRAM, and each part of
       the skew budget, are within the specification's budgets.
   * - integration figures
     - Not a check. It measures the figures of the integration notes in a build folder that it
       only reads: outline, pins, supply pins, macros, keep-outs and routed layers from each
       level's final database and DEF, and the rest from the sign-off reports, the own checks'
       results and the hand-off manifest. It stops on a missing input or section and on a line
       it cannot parse (a copy of the partition's sign-off report cut to half its length stopped
       it, and so did a scan chain report cut inside its third line and a clock targets report
       cut inside its row of the skew within clk_meas).

Mutants that no test can reach
------------------------------

The mutants below survive every run, and no stimulus at the pins can show them within the time
budget of the runs. Each entry gives what the mutant changes and why nothing downstream reaches an
output. Mutants that act only while ``test_mode`` is 1 in the reset bypass of ``sqm_reset_sync``
are left to the scan shift simulation. The SRAM access block of the memory wrappers is tested in
test mode by the partition's run ``case=merge,scan_capture``, as listed further below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``sqm_engine_divider``: ``overflow`` never loaded (``start`` stuck at 1 in its logic)
     - ``overflow`` is set when the upper part of the scaled dividend is not below the divisor. The
       first iteration subtracts the same divisor from twice that part, so the first quotient bit,
       which ends in ``quotient[31]``, is then always 1. The saturation checks on ``quotient[31]``
       give the same result as ``overflow`` in both signs, including a negative quotient of
       exactly ``32'h8000_0000``. The divisor is the prompt register, which loads only in the
       load steps before the band's division starts. The one exception is a division still
       running when its epoch is abandoned, whose prompt the next epoch's loads can change, but
       the next band's ``BAND_START`` restarts the divider, and all three results are written
       again before anything reads them. The mutant is therefore equivalent at every port in
       every state that the top can reach.
   * - ``sqm_sram_512x32``: ``A_REN`` held high (``~we`` stuck at 1, or ``we`` stuck at 0 inside
       it) for a history memory
     - A write then also drives the written word onto ``A_DOUT``. The read register beside each
       history SRAM loads only in the cycle after a read access, and the next read replaces the
       word at ``A_DOUT``, so the written word never reaches the engine. The engine takes history
       data only in ``LOAD_3``, from the read that it requested in ``LOAD_0``.
   * - ``sqm_corr_read_port``: ``request_valid`` stuck at 1, at the top level
     - The partition then reads its SRAM at the last requested address on every idle cycle and
       holds ``lti_rvalid`` high with the data of that address. Tap reads and writes of the
       integration units keep their priority, and their captures never wait for the SRAM output,
       so the extra reads change nothing there. ``lti_gnt`` does not depend on ``request_valid``,
       so every request is taken in the same cycle as without the mutant. The lti mux takes a
       partition's response only in the cycle that its own pipeline marks three cycles after an
       accepted request, when the data is the same as without the mutant. ``lti_rvalid`` and
       ``lti_rdata`` of a partition are not pins of ``sqm_top``, so the mutant is equivalent at
       every port of the top in every state that it can reach.
   * - ``sqm_corr_integration``: ``read_valid`` stuck at 1 as the load condition of
       ``capture_slot`` (or of ``capture_tap`` or ``capture_tag``)
     - The register then copies its read register (``read_slot``, ``read_tap`` or ``read_tag``)
       on every clk_meas edge, not only on edges with ``read_valid`` high. The capture registers
       drive nothing but the tap select into ``u_hold_tap`` and the registers ``write_slot``,
       ``write_tap``, ``write_tag``, ``captured_tap`` and ``negate``, which load only on edges
       with ``capture_valid`` high. ``capture_valid`` resets to 0 and otherwise takes
       ``read_valid``, so it is high only after an edge at which ``read_valid`` was high and the
       reset was released, and at that edge both versions load the read register. The capture
       register therefore holds the same value in every cycle in which anything takes it, all
       other registers follow the same sequence, and the mutant is equivalent at every port from
       every start state. The two versions differ only in a cycle with ``capture_valid`` low
       after an issue edge during a ``rst_meas_n`` pulse, where the read registers load while the
       reset holds ``read_valid`` at 0. The sign-off's proof cuts instances out and watches
       their input pins as outputs, among them the delay cells of ``u_hold_tap`` that the capture
       registers select for, so it tells the two versions apart within four cycles of its start.
   * - ``sqm_corr_nco_load``: ``accept`` inverted as the load condition of ``stage_data``
     - The staging register then loads ``nco_data`` on every cycle but the accepting one.
       ``nco_data`` is the command unit's captured access data, which is set two cycles before the
       transfer and changes again only after the acknowledge has crossed to hclk and a new request
       has crossed back. The clk_core side writes the shadow word within a few clk_core cycles of the
       toggle, so it always takes the word of the current transfer.
   * - ``sqm_corr_correlator``: ``high_run`` stuck at 1 in the enable of a bank's upper clock gate
     - The upper bits of an idle sub-slot's bank then go on adding while the slot does not run. An
       idle slot never dumps, and it leaves idle only through a start, whose step selects no bank
       and so begins both halves of every tap from zero. The changed bits are never read.

Seven survivors of earlier runs are now caught, by the stimulus and checks listed below. The top's
mutants run on commit 2185752 caught the first three. The mutation run of 22 December 2026 at the
top level caught the next two. It caught 28 of the 30 mutants drawn over all modules (93%, against
at least 85%, with one more set aside as a change of a RAM's idle pins) and all 20 in control
logic (100%, against at least 70%). Its two survivors are the divider and read port mutants above.
The cmc_wrap case runs as an extra bench of the top's sign-off configuration, which the release
bars leave out, so the design's own bench alone catches 27 of the 30 (90%). The partition's
mutation run of the same day, with the same testbench, caught 28 of 30 (93%) and 18 of 20 (90%).
A later partition run on the sources of commit fbd477e, with the test-mode check added as the
run ``case=merge,scan_capture``, caught the SRAM mutant of the table and 29 of 30 (97%) and 18 of
20 (90%) in all. Its survivors are the integration, nco_load and correlator mutants above.

On the release 2.2 layout (runs ``signoff_20`` and ``signoff_21``) the partition caught 29 of 30
and 18 of 20, with the integration, nco_load and correlator survivors above, and the top caught
28 of 30 and 19 of 20. The top's survivors are the divider and read port mutants above and a new
one in control logic, ``propagate_in[16]`` stuck at 1 in a prefix level of the fraction adder of
``u_corr1``'s channel 2 (``sqm_corr_prefix_level``). The workload run catches it with the
drifting L5 slot of the last row below. The catch was shown in simulation with the mutant applied
by hand to a copy of the RTL, where the run failed on six words of satellite 4 and passed without
the mutant. The sign-off command's mutants check, run alone on the sources of commit 43fd662, then
caught it in the same run and caught 28 of 30 and 20 of 20 in all, with the divider and read port
survivors above. The whole sign-off run ``signoff_23`` (release 2.3) repeated this at the top,
28 of 30 and 20 of 20 with ``case=workload`` catching the mutant. On the mended AHB crossing the
sign-off command draws other mutants of the top, and in ``signoff_25`` (release 2.4) the top
caught 28 of 30 and 20 of 20 with the divider and read port survivors above (#21 and #20), and
the partition 29 of 30 and 18 of 20 with the integration, nco_load and correlator survivors
above.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Mutant
     - Run
     - Stimulus
   * - ``sqm_reset_sync``: ``first_stage`` stuck at 1 in ``u_clock_reset.u_core_reset``
     - reset_core
     - ``div_sync`` held high across the release of ``rst_n``. The port register then takes it
       one edge early, and the first ``res_phase`` toggle leaves the restart grid.
   * - ``sqm_corr_prefix_level``: ``propagate_out[15]`` stuck at 1 in the first level of a code
       NCO adder
     - workload
     - L1 slots in the first channel of three partitions whose code rates drift from their
       carrier by 20,000 to 50,000, so that bits 14 and 15 of ``CODE_FREQ`` are not both 1 and a
       carry into bit 14 must stop there.
   * - ``sqm_engine``: enable of a history memory's request inverted (clock gate of the request
       register and the access)
     - backpressure
     - The memory then takes the writes of the other partitions at the same address and none of
       its own. The last epoch reads entries written 64 epochs before, where partition 3's
       running satellite has a valid entry and partition 2's idle one an INVALID entry. The
       epoch before it reads the INVALID entries of the abandoned epoch, which are written in a
       burst, so an inverted load enable of the request register alone, which puts a burst at
       one address, shows there.
   * - ``sqm_engine_datapath``: ``wrap_above`` and ``wrap_below`` loaded on every step but
       ``CMC_COMPARE`` (the compare of that step inverted)
     - cmc_wrap
     - CODE_SCALE_L1 of 1 and CODE_PERIOD of 1,023 make the L1 code period 1,023 mm, and four L1
       satellites in four partitions have carriers that move their carrier range by 2.1 to 2.85
       code periods in each 3,600-sample epoch. The code range latched at the first epoch's mark
       lies in the upper half of the code period (chips 600 to 1,010), so the first
       code-minus-carrier is folded. After one fold, the second epoch's code-minus-carrier and its
       divergence step still lie outside half a code period. The mutant's fold takes the
       decision of the code error before it, which is 0 in the first epoch, so the first
       code-minus-carrier stays unfolded, and each satellite's DIV_l1 in the second epoch's
       record comes out 63 or 64 lower (a code period over 2^DIV_SHIFT).
   * - ``sqm_command``: ``window_req`` left high after the grant of a window read
     - registers
     - The testbench times each transfer from the hclk edge that takes its address to the edge
       that ends its data phase. A read of LTI_DATA_LO can send its request to the read port
       only after the access has crossed, and the response comes three clk_meas cycles after the
       request is taken. Such a read must therefore last at least three clk_meas cycles longer
       than the shortest register access of the run, less one hclk cycle for the sampling of the
       acknowledge on hclk. In that day's bench runs the shortest register access took 160 ns
       and the shortest read of LTI_DATA_LO 240 ns. With ``window_req`` left high, every later
       read takes the response to a request sent before it and ends after 180 or 200 ns, under
       the 208.6 ns allowed. Repeated on the other runs, the mutant fails every one but
       reset_bus, whose two reads of LTI_DATA_LO have an ``hresetn`` pulse between them.
   * - ``sqm_sram_64x64``: ``test_mode`` stuck at 0 in ``~test_mode``, the access enable of
       partition 0's L5 SRAM
     - merge, scan_capture (partition)
     - The mutant lets the SRAM be accessed in test mode. The sign-off's mutant check does not
       hold ``test_mode`` at 0: its proof leaves the pin free, as only ``scan_en`` is held for
       inserted scan logic, and its runs take the level that the testbench drives. After the
       merge case, the run pulses ``rst_n`` so that no slot dumps, and reads two different words
       of each SRAM that the case read (both bands of partition 0). It then raises
       ``test_mode`` with ``scan_en`` at 0, as in a capture cycle, runs scan_clk at 25 MHz and
       lets hclk follow it, so that the bus tasks run on the clock that every root then takes.
       A read of the first word in test mode must return the second, because the blocked SRAM
       keeps its last read on ``A_DOUT``. With the mutant the SRAM is read and the first word
       comes back. The design's assertions are off in test mode, because they hold the clock
       ratios of func mode. The run stands in the partition's list of runs alone, because the
       top's design file gives scan_clk no period, and the bench check fails a clock without one
       that a run toggles.
   * - ``sqm_corr_prefix_level``: ``propagate_in[16]`` stuck at 1 in the propagate term of bits
       17 and 16, in the first level of the fraction adder of ``u_corr1``'s channel 2
     - workload
     - Satellite 4 on L5, which the first L5 channel of partition 1 serves, has its code rate
       90,000 below its carrier's. ``CODE_FREQ`` is then ``0x7FFE_9731``, with bit 16 at 0 and
       bit 17 at 1, and within a few samples the code NCO steps with bits 17 and 16 of
       ``code_frac`` at 0 and a carry into bit 16. The mutant passes that carry on into bit 18,
       so ``code_frac`` gains 2^18. The code measurement latched at the second mark and read
       over the bus then differs from the model, and so do ``S_l5`` and W2 of the satellite's
       records in both full epochs and the flags of its record in the second.
