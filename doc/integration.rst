Mneme-SQM integration notes
===========================

Mneme-SQM is delivered as one hard macro, ``sqm_top``, which holds four instances of the
correlator partition ``sqm_corr`` along its south edge, a strip of its own logic and five SRAMs
above them. You place and connect ``sqm_top`` alone. The partition's views come with the hand-off
so that you can time, check and extract through the hierarchy.

The block takes one functional clock from the chip, clk_core at 175 MHz from the chip PLL, and
makes clk_smp and clk_meas from it. The front end and the integrity processor work on the same
divided clocks, so the chip must keep their phases matched to those of the block. The front end
does so by restarting its own divider on ``div_sync``, and the integrity processor finds the phase
of clk_meas from ``res_phase``. The ports and registers are specified in the interface document.

Figures below are at the slow corner (1.08 V, 125 C) unless stated otherwise, and each names its
run. They describe release 2.4, which one run signs off. Run ``signoff_25`` is ``make signoff`` of
commit 945dfd2, and both levels give SIGNOFF PASS in it. The run found up to date the stages whose
inputs were unchanged in content: the partition's whole build, which ``signoff_20`` had made from
commit e34caaa, the top's stages from synthesis to placement, which ``signoff_24`` had made from
the same RTL and flow, and the top's clock tree, hold and global route stages, made from the
files of commit 945dfd2 just before the run. It ran the top's detailed route, ECO, clock, fix,
final and GDS stages, then the sign-off command at both levels and every one of the project's own
checks. No ``make signoff`` of this commit from an empty build folder has been run. ``make
measure-integration MEASURE_RUN=signoff_25`` measured the figures below in that build folder,
from the final databases, the sign-off reports, the results of the project's own checks and the
hand-off manifest. Figures of the partition's layout that the run took over unchanged name
``signoff_20``. Every own check passes except the clock targets, because the skew within clk_core
exceeds 0.6 ns by design (see Clocks).

Outline and pins
----------------

The outline is 7,876.32 by 1,470.42 um (11.58 mm2), with the core box at (7.68, 7.56) to
(7,868.64, 1,462.86). The specification derives it under RTL freeze, Top die. The block is built
and signed off in R0. You can also place it mirrored (MX, MY or R180), which keeps each pin layer
in its preferred direction, but never rotate it by 90 degrees. Its west and east pins are on
Metal3 and its north pins on Metal4, each in its preferred direction, and its supply straps run
east to west on TopMetal2. A mirror also swaps the edges named below.

=====  ======  =====  ====================================================  ==========================
Edge   Layer   Pins   Ports                                                 Position in R0 (um)
=====  ======  =====  ====================================================  ==========================
west   Metal3  18     ``fe_l1_i``, ``fe_l1_q``, ``fe_l5_i``, ``fe_l5_q``,   y 984.48 to 1,020.18
                      ``fe_epoch``, ``div_sync``
east   Metal3  67     ``res_data``, ``res_valid``, ``res_ready``,           y 984.48 to 1,123.08
                      ``res_phase``
north  Metal4  133    clocks, resets, ``test_mode``, scan and the AHB-Lite  x 3,738.72 to 4,137.12
                      slave
south          0      none
=====  ======  =====  ====================================================  ==========================

The west and east pins sit just above the partitions, at the foot of the strip. The north pins
lie in the 400 um gap between the SRAMs at the centre of the edge, with the three clock pins in
the middle of it: clk_core at x 3,935.52, hclk at 3,937.92 and scan_clk at 3,940.32. The gap between
the SRAMs measures 400.16 um. The outline, pin counts and positions (pin centres) are from the final
database of the top in ``signoff_25``. None of the pin counts depends on ``NUM_TAPS``.

Clocks
------

You supply three clocks at the north edge. The chip does not supply clk_smp or clk_meas.

=========  ======  ====================================================================
Pin        Period  Source and use
           (ns)
=========  ======  ====================================================================
clk_core   5.714   chip PLL, 175 MHz, correlators and alignment, and the dividers that
                   make clk_smp (divided by 2) and clk_meas (divided by 4)
hclk       20      AHB fabric, 50 MHz, with no phase relation to clk_core
scan_clk   40      25 MHz, scan shift only
=========  ======  ====================================================================

Every port budget counts from the mean arrival of its clock at the top's own registers, not from
the clock pin. The table gives that mean arrival, measured as the constraints measure it, with the
latest register and the skew within each clock as delivered. The arrivals of clk_smp and clk_meas
count from the clk_core pin, dividers included.

=========  ============================  ===============  ===============
Clock      Mean arrival at the top's     Latest register  Skew within the
           registers, slow / typical /   or SRAM, slow /  clock, slow /
           fast (ns)                     fast (ns)        fast (ns)
=========  ============================  ===============  ===============
clk_core   4.361 / 2.787 / 1.904         4.758 / 2.057    4.285 / 1.867
clk_smp    4.664 / 2.902 / 1.935         4.738 / 2.082    0.112 / 0.175
clk_meas   4.766 / 3.013 / 2.013         5.005 / 2.145    0.529 / 0.261
hclk       4.954 / 3.043 / 2.018         5.161 / 2.090    0.337 / 0.086
scan_clk   4.780 (slow, shift mode)
=========  ============================  ===============  ===============

The mean arrivals are those that the block's constraints took in the top's sign-off run of
``signoff_25``, on its final netlist and parasitics. The latest registers and the skews come from
``make check-clock-targets`` in the same run. The latest clk_smp sink is a scan lockup latch.

The skew of clk_core counts every sink, among them the 11 registers on the dividers' clock root
(the two divider registers, the ``div_sync`` and restart registers, the root reset synchronizer
and one lockup latch). These are reached at 0.474 to 0.507 ns (0.190 to 0.205 ns fast). They
lead the tree by its insertion delay, because the clock unit is built that way, while the tree's
own sinks spread 0.389 ns (0.161 ns fast).

The specification allows 5.1 ns from the clock pin to any partition register or SRAM and 0.6 ns
of skew within a clock. The partitions' registers and SRAMs are reached in up to 4.758 ns
(clk_core) and 4.829 ns (clk_meas), 2.057 and 2.063 ns fast, so the insertion delay is met. The
skew within clk_core misses 0.6 ns at both corners by design, because of the root registers above,
and the clock-targets check fails on it alone. The skews within clk_smp, clk_meas and hclk are
within 0.6 ns at both corners, and so is the skew on every crossing between clk_core and a
divided clock, flat through the hierarchy: 0.462 ns at most at the slow corner (clk_meas) and
0.159 ns at the fast corner (``signoff_25``). The skew within clk_meas meets the limit with
0.071 ns to spare at the slow corner, where the top's own clk_meas registers are reached last.
The top's clock stage after the ECO brings them within the limit. It takes delay buffers out of
their clock paths or moves tree nodes one level up.

Balance your clock tree so that each of the block's clock pins is reached earlier, by the mean
arrival in the table, than the registers that exchange data with the block on that clock. For the
front end, whose clk_smp comes from its own divider, count the clk_smp arrival from the chip's
clk_core at the block's pin. Your tree then sees each clock pin of the block as a sink with that
insertion delay. A difference that you leave is lost from hold at the block's inputs and from
setup at its outputs, or the other way round if your side comes late.

Port budgets
------------

A budget is the delay outside the block, counted from the mean arrival above at the slow corner.
For an input it gives the minimum and the maximum arrival at the pin after the launching edge, and
for an output the time needed outside before the capturing edge. The interface document gives
every port. The budgets come from the specification's interfaces and hold with 5% OCV in the
block.

==================================  ========  ============  ===========  =========================
Ports                               Clock     Input (ns)    Output (ns)  Remark
==================================  ========  ============  ===========  =========================
``fe_*``                            clk_smp   0.3 to 4.6                 front end, west
``div_sync``                        clk_core  0 to 2.9                   front end, west
``res_data``, ``res_valid``,        clk_meas                11.4         integrity processor
``res_phase``                                                            across the die, east
``res_ready``                       clk_meas  0 to 11.4                  east
``hsel``, ``haddr``, ``htrans``,    hclk      0 to 9                     AHB-Lite, north
``hwrite``, ``hsize``, ``hwdata``,
``hready``
``hrdata``, ``hreadyout``,          hclk                    9            AHB-Lite, north
``hresp``
``scan_en``, ``scan_in``            scan_clk  0 to 12                    shift mode
``scan_out``                        scan_clk                12           shift mode
==================================  ========  ============  ===========  =========================

In shift mode every other port that switches is timed against scan_clk with the same 12 ns. In
func mode ``scan_in`` and ``scan_out`` carry no function but are timed on clk_core with 0.5 ns,
and ``scan_en`` and ``test_mode`` are held at 0. The reset pins have no budget. The block bounds
the path from each of them to its registers at 10 ns.

Divider restart and the front end
---------------------------------

The block samples ``div_sync`` on clk_core and restarts its dividers from the edge ``E0`` at which
it first sees ``div_sync`` as 1 after 0. The front end's divider must restart by the same rule:

* its edges up to ``E0 + 1`` keep the old schedule,
* its clk_smp has its first rising edge after the restart at clk_core edge ``E0 + 5``,
* a high phase in progress at ``E0 + 1`` finishes at its normal time, and the clock is then held
  low until ``E0 + 5``,
* a rising edge of ``div_sync`` at edges ``E0 + 1`` to ``E0 + 4`` is ignored,
* no high or low phase is shorter than nominal.

The block and the front end must sample ``div_sync`` on the same clk_core edge, so route it to
both with matched delays and within the block's input budget. ``div_sync`` must be low for at
least one clk_core cycle before each pulse, because the restart is taken on a rising edge. The
front end launches no sample during the stretch, and after the restart its ``n``-th clk_smp edge
launches the sample that the block captures on its ``n``-th clk_smp edge. The longest stretched
period is 5 clk_core cycles for clk_smp and 7 for clk_meas.

After each release of ``rst_n`` the dividers run at a phase unrelated to the front end, because
they do not wait for ``div_sync``. Pulse ``div_sync`` after each release of ``rst_n`` and before
you rely on any result.

The divider-phase simulation checks this rule on the final netlists with their clock trees. On
the netlists of ``signoff_25`` it passed with 71 restarts taken from all four divider states (20,
27, 9 and 15 from states 0 to 3) and with 10 rising edges of ``div_sync`` during a restart
ignored. Of the 71 restarts, 64 ran to ``E0 + 5``, each with the first rising edge of clk_smp and
clk_meas there. Each of the other 7 was followed by a new restart on edge ``E0 + 5`` itself, as in
the run of pulses five edges apart. The longest periods seen were 5 clk_core cycles of clk_smp and
7 of clk_meas.

Result bus
----------

The integrity processor sits across the die, which is why the result bus has the large output
budget. It captures ``res_data``, ``res_valid`` and ``res_phase`` on the rising edges of its
clk_meas and drives ``res_ready`` in the same clock. ``res_phase`` toggles on each clk_meas
rising edge, and the receiver uses it to find the phase of clk_meas. A ``div_sync`` restart
stretches clk_meas periods, so a receiver that counts clk_core cycles must follow ``res_phase``
again after each restart.

The engine posts 64 words per epoch, four for each satellite. ``res_ready`` held low stalls the
engine, and an epoch that is not finished by the next epoch mark is abandoned. Keep ``res_ready``
high except for short stalls. OVERRUN_COUNT in STATUS and in each record tells you when an epoch
has been abandoned.

Resets
------

Both resets are active low and can be asserted at any time without a clock. They need no order
between them. The specification gives in full what each does alone.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Reset
     - Release
     - What it does alone
   * - ``rst_n``
     - while clk_core runs, at any time. It passes a two-flop synchronizer in each clock of the
       family.
     - Clears the synchronous family with every setting, holds the dividers, drops samples and
       holds ``res_valid`` low. AHB accesses end with ERROR until the measurement side is out of
       reset and has seen the bus side clear its half of the crossing. After the release the
       divided clocks run at an unrelated phase until the next ``div_sync``.
   * - ``hresetn``
     - synchronously to hclk, as AHB-Lite requires, because the bus state machine takes it
       directly
     - Clears the bus state machine and the hclk half of the crossing to clk_meas. The
       measurement side keeps its settings and goes on posting results. While it is asserted the
       slave drives ``hreadyout`` high and ``hresp`` OKAY. After the release each access waits
       with ``hreadyout`` low until the crossing is clear, and a write in flight at the assertion
       may or may not have taken effect.

Launch the release of ``hresetn`` from a register on hclk and bring it to the pin within the 9 ns
input budget of the bus. With the block's 10 ns bound inside, that fits the 20 ns hclk period. The
slave can take a transfer in the first hclk cycle after the release.

The release of ``rst_n`` reaches the measurement side of the bus slave after seven clk_core
edges, three more if a ``div_sync`` restart falls in between. That side raises its ready level
only once it has seen the bus side's level low, and takes accesses only once the bus side's level
is high again, two synchronizer stages each way (specification, Resets). An access whose address
phase ends 230 ns or more after the release therefore gets no ERROR (interface document, Where
requests meet), and software should wait that long before it retries an access that got ERROR.
No access from before the reset is carried out after it, however short the ``rst_n`` pulse.

Test
----

The block has two modes, func and scan shift. Hold ``test_mode`` and ``scan_en`` at 0 in func.
For scan, set ``test_mode`` to 1 and hold ``rst_n`` and ``hresetn`` at 1. In test mode the clock
muxes give every clock root scan_clk, so clk_core and hclk clock nothing, and each reset
synchronizer is bypassed to its pin reset, so scan data never reaches a reset. Shift with
``scan_en`` at 1. A capture cycle with ``scan_en`` at 0 is clocked by scan_clk as well, and the
shift constraints time it at 25 MHz. No at-speed capture is constrained.

There are 20 chains from ``scan_in`` to ``scan_out``. Each chain crosses between clock trees only
through a lockup latch. The lengths are those that the flow stitched at each level in
``signoff_20``, and the scan shift simulation of ``signoff_25`` traced the same chains through the
final netlists.

======================  ===================  ====================  ==============
Chains                  Through              Registers per chain   Lockup latches
======================  ===================  ====================  ==============
``4p`` to ``4p + 3``    partition ``p``      2,107                 1, in ``4p + 3``
16 to 19                the top              881, 882, 881, 882    3, 0, 2, 0
======================  ===================  ====================  ==============

A load of the longest chains takes 2,107 scan_clk cycles, 84.3 us at 25 MHz. The scan shift
simulation on the final netlists of ``signoff_25`` shifted 21,118 cycles of patterns through all 20
chains, among them a phase with 0 in every synchronizer flop, and every bit came out at
``scan_out`` as expected.

SRAMs
-----

The block holds 13 single-port SRAMs of the kit: eight ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (two in
each partition), one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and four
``RM_IHPSG13_1P_512x32_c2_bm_bist`` in the strip (final databases of ``signoff_25``, the
partition's from ``signoff_20``). Their test pins are tied inside the wrappers and are not brought
out. In the final databases that ``signoff_25`` signed off, every pin below that is tied is
driven by a tie cell of its value at both levels, and ``A_MEN`` by logic:

===========================================  ==========  ========================================
SRAM pins                                    Tied to     Reason
===========================================  ==========  ========================================
``A_BIST_EN``, ``A_BIST_CLK``,               0           BIST port inactive
``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN``, ``A_BIST_BM``
``A_BM``                                     all ones    every bit is written
``A_DLY``                                    1           as the kit recommends
``A_MEN``                                    the access  blocked while ``test_mode`` is 1, so
                                             enable      that scan shift never writes an array
===========================================  ==========  ========================================

The chip therefore cannot test the SRAMs through BIST or scan. The only access from outside is a
functional read of the long integrations in the partitions' SRAMs through LTI_SEL and
LTI_DATA_LO. The filter-state and history SRAMs cannot be read from the bus.

Supplies and keep-outs
----------------------

The block has one supply, VDD and VSS at 1.2 V nominal, with no level shifters, isolation or
power switches. Its pins are the TopMetal2 straps of the top's grid, 2.2 um wide, running east to
west from x 7.68 to 7,868.64 um (final database of ``signoff_25``):

=====  =====  =====================================================
Net    Pins   Centre lines in R0 (um)
=====  =====  =====================================================
VDD    19     y 58.96 to 1,419.76, every 75.6
VSS    20     y 21.16 to 1,457.56, every 75.6
=====  =====  =====================================================

In the strip the top has TopMetal1 straps at a 75.6 um pitch over Metal1 rails, and it joins the
partitions' TopMetal1 supply pins and the SRAMs' Metal4 pins (through Metal5 straps) to this grid.
The partitions carry their own grid on Metal5 and TopMetal1. TopMetal2 is the kit's top metal,
so your grid reaches the straps on TopMetal2 from the west and east ends, across the 7.68 um
margin.

The specification allows a static IR drop of 3% per rail for the block, 1.5% in each partition
and 1.5% in the top, counted from the TopMetal2 pins. None of it is left for the chip. The drop of
your grid up to those pins is your own and comes on top. Sign-off measured the following at
the power of the workload (the specification gives it under Budgets, Power):

===========  ====================  ===============  ==========================================
Level        Worst drop            Limit            Note
===========  ====================  ===============  ==========================================
partition    0.116% (1.39 mV) on   1.5%             from its 25 VDD and 26 VSS TopMetal1 pins,
             VSS, 0.114%                            ``signoff_25``
             (1.37 mV) on VDD
top          0.180% (2.16 mV) on   1.5%             with each partition taken as a load of
             VDD, 0.153%                            88.6 mW, its own sign-off power,
             (1.84 mV) on VSS                       ``signoff_25``
===========  ====================  ===============  ==========================================

Sign-off takes every pin shape as an ideal supply along its whole length. Fed only at their two
ends, the TopMetal2 straps alone would drop about 104 mV (8.7%) on VDD at the centre of the block,
and 99 mV on VSS. That estimate, which ``make measure-integration`` makes, takes the kit's
0.0145 ohm per square, 2.2 um straps 7,861 um long, 19 of them for VDD and 20 for VSS, and the
306 mA per rail of the block's sign-off power in ``signoff_25`` (367.8 mW), spread evenly along
each strap. It leaves out the narrower layers below. The top's
figure is therefore not a bound on what the block sees, and the grid is an open item.

The block uses every layer up to TopMetal2, so keep your wires, cells and pads off it. The only
connections are the signal pins at its edges and the supply straps at its ends. The GDS holds no
metal fill, and density was checked at neither level, so your fill run must cover the block's
area and be checked with it. Inside the block the SRAMs keep cells 5 um away, 12 um on their pin
side, and the channels between the partitions hold no cells. In the final layouts of
``signoff_25`` (the partition's from ``signoff_20``) the nearest cell lies 5.18 um from an SRAM,
and 12.78 um on a pin side.

The partitions inside
---------------------

The four partitions ``u_corr0`` to ``u_corr3`` sit in R0 on the south edge of the core at
y 7.56 um and at x 7.68, 1,978.08, 3,948.48 and 5,918.40 um. The channels between them are 20.16,
20.16 and 19.68 um wide, because each origin is snapped to the 0.48 um site grid. Each outline is
1,950.24 by 975.24 um. All 147 of its pins are on its north edge on Metal4, facing the strip. Its
signals use Metal1 to Metal5, and its supply pins are 25 VDD and 26 VSS TopMetal1 straps running
north to south. The positions and channels are from the top's final database of ``signoff_25``, and
the partition's outline, pins and layers from its final database of ``signoff_20``, which
``signoff_25`` took over unchanged.

The partition's budgets, in the interface document, were set from the top's placement. The
distances and delays below are those of that derivation and were not measured again:

* The distribution bank for ``smp_`` sits directly above each partition. Clock to output and
  about 150 um of wire take 0.7 ns, and 0.5 ns more covers the skew between the trees of the two
  levels, which gives 1.2 ns. The partition keeps about 4.3 ns of the clk_core period for its
  path to the input register.
* ``rst_core_n`` and ``rst_meas_n`` have the budgets of the samples and of the ``nco_`` ports.
  The top drives ``rst_meas_n`` from the clk_meas synchronizer of its clock unit, and
  ``rst_core_n`` from a register in the distribution bank beside each partition, which releases
  one clk_core edge after the clock unit's synchronizer and so reaches the pin from beside it.
  Each partition releases both again through its own two-flop synchronizer.
* The ``nco_`` and ``lti_`` pins lie just east of the centre of each partition's north edge, so
  those of the east partition are about 3,000 to 3,300 um from the command dispatch and the engine
  at the centre of the strip. The top takes 9.1 ns, 40% of the clk_meas period, for clock to
  output and that wire, and the partition keeps about 13 ns for its own paths.
* The partitions' chains run straight to the top's scan pins, across up to about 4,000 um of the
  strip, about 2.5 ns of buffered wire. In func mode the partition takes 3.4 ns for ``scan_in``
  and 3.0 ns for ``scan_out`` and the top 0.5 ns for each, so each of the partition's budgets
  covers that wire and the top's budget.
* The partition's constraints let its data inputs change at the mean clock arrival itself
  (minimum 0 ns), so that hold repaired in func mode also holds in shift mode, and the two resets
  keep 0.1 ns. In shift mode every partition port gets the top's 12 ns plus up to
  4 ns of wire across the strip.

The top is timed with the partition's Liberty view, which gives each clock pin's insertion delay
as ``min_clock_tree_path`` and ``max_clock_tree_path``. The partition's constraints took the mean
arrival at its registers as 1.921 ns for clk_core and 1.813 ns for clk_meas at the slow corner
(0.763 and 0.738 ns fast), in the partition's sign-off of ``signoff_25``. These count the
``sg13g2_buf_4`` that the constraints put in front of each clock pin. From the pin itself the
abstract of ``signoff_20`` gives 1.720 and 1.783 ns (0.701 and 0.728 ns fast), over 7,863 clk_core
and 566 clk_meas registers. Because the abstract hides the
crossings inside the partition, the project also times both levels flat and lists every crossing
between clk_core, clk_smp and clk_meas in the crossing report, and you should do the same when
you time the chip through the hierarchy.

Hand-off
--------

``make handoff HANDOFF_RUN=NAME`` builds the views into ``build/handoff`` from the final
databases, sign-off runs and check results already in the build folder, and names the hand-off
after the run.
It runs none of the flow or the checks and fails on any input that is missing. ``make
check-handoff`` then reads each view back with the tool that takes it.

=================================  =========================================================
Item                               Contents
=================================  =========================================================
GDS                                the top, with the partitions, SRAMs and cells merged in,
                                   and the partition alone
LEF                                outline, pins and obstructions of the top and of the
                                   partition
Liberty                            both levels at the slow, typical and fast corners, each in
                                   func and in shift mode
Verilog netlists                   both levels with supply pins, for LVS, and without, for
                                   simulation and timing
SPEF                               both levels at each corner, with the wire capacitance that
                                   sign-off uses there (1.12 times nominal at slow, 1.0 at
                                   typical and 0.88 at fast)
SDC                                both levels, func and shift, as written, and as sign-off
                                   resolved them at each corner, with the port budgets'
                                   reference registers written out, which read without the
                                   sign-off command's procedures
crossing report                    every endpoint between clk_core, clk_smp and clk_meas with
                                   its slack at both corners and the skew between its launch
                                   and capture registers
divider-phase result               the simulation of the final netlists with their clock trees
runs table                         every run with its stage, slack, hold, overflow, DRC count
                                   and area
manifest                           the run and commit that made each file, and its sha256
=================================  =========================================================

Take the views of one hand-off together. The manifest tells you which layouts they come from, and
the top's views hold only with the partition's views of the same hand-off.

``make handoff HANDOFF_RUN=signoff_25`` wrote 87 files from the build folder of ``signoff_25``,
and ``make check-handoff`` read them back with 172 checks passed. The manifest names commit
945dfd2 in a tree without uncommitted changes (``clean``). It records the checkout that ran the
hand-off scripts, which here is the commit of the run itself. The top's final layout and the
sign-off results of both levels that the hand-off holds were made by ``signoff_25`` from commit
945dfd2. The partition's layout is the one that ``signoff_20`` built from commit e34caaa and
``signoff_25`` took over unchanged.

Sign-off state
--------------

Both levels give SIGNOFF PASS in ``signoff_25``, the partition with 29 checks and the top with 30,
each in func and shift mode at the slow, typical and fast corners, with no check left out. The
partition is timed alone and the top with the partition's Liberty view. The worst setup slack is
+0.072 ns in the partition and +0.192 ns in the top (slow corner), and the worst hold slack
+0.047 ns and +0.033 ns (fast corner). The project's own checks time the two levels together and
hold skew to the specification's 0.6 ns. In ``signoff_25`` they pass except the clock targets:

=======================  ============================================  ============================
Check                    Slow corner                                   Fast corner
=======================  ============================================  ============================
flat timing, func mode   setup +0.153 ns, hold +0.145 ns               setup +1.366 ns, hold
                                                                       +0.033 ns
flat timing, shift mode  hold +0.183 ns                                hold +0.033 ns
crossing report          21,506 rows met in 6 sessions, both corners
clock targets (failed)   skew within clk_core 4.285 ns (missed),       skew within clk_core
                         within clk_meas 0.529 ns, flat crossing       1.867 ns (missed), crossing
                         skew 0.462 ns, insertion 4.829 ns             skew 0.159 ns, insertion
                                                                       2.063 ns
simulations, floorplan   divider phase, scan shift, four-state reset
                         and floorplan checks passed
=======================  ============================================  ============================

These items matter when you integrate the block now:

* Flat timing of the block keeps +0.153 ns of setup at the slow corner and +0.033 ns of hold at
  the fast corner in func mode. Both ends of each path inside the block are clocked from one of
  its clock pins, so your clock tree does not change these margins.
* The skew within clk_core misses the specification's 0.6 ns by design, and the skew within
  clk_meas meets it by a small margin, as described under Clocks.
* The top's DRC did not run the kit's extra rule decks, which sign-off leaves out for a design of
  over 10,000 cells, and density was checked at neither level. The top's antenna check does not
  cover the partitions' inputs, since the partition's LEF gives no gate area. The sign-off reports
  of ``signoff_25`` note each of these.
* The IR drop of both levels takes the supply pins as ideal along their whole length, as
  described under Supplies and keep-outs.

Release 2.4
-----------

Release 2.4 is revision 2 of the block, with the ``alarm`` flag in W0 bit 15, ALARM_SEEN in
STATUS bit 11 and 0x02 in ID bits 15:8. Both levels are laid out from this RTL. It supersedes
release 2.3 (run ``signoff_23``), whose AHB crossing could carry out the last bus access again
after a short ``rst_n`` pulse, and which needed ``rst_n`` pulses of at least 100 ns. The
registers and ports are unchanged, and an access waits longer after a reset, as given under
Resets.
