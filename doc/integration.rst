Mneme-SQM integration notes
===========================

Mneme-SQM takes one functional clock from the chip, clk_core at 175 MHz from the chip PLL, and makes
clk_smp and clk_meas from it at the top. The front end and the integrity processor work on the same
divided clocks, and the chip must keep their phases matched to those of the block. The front end
does so by restarting its own divider on ``div_sync``, and the integrity processor finds the phase
of clk_meas from ``res_phase``. The ports, budgets and registers are in the interface document.

Clocks
------

You supply three clocks at the north edge:

* clk_core, 175 MHz from the chip PLL, at the pin in the centre of the north edge,
* hclk, 50 MHz, with no phase relation to clk_core,
* scan_clk, 25 MHz, used only in scan shift.

The chip does not supply clk_smp or clk_meas. Port budgets count from the mean arrival of the
block's clock at its port registers, after an insertion delay of up to 5.1 ns from the clock pin.
The chip's clock tree must therefore place the front end's launch and the receiver's capture so
that the block's budgets hold, with that insertion delay taken into account. The specification
gives the split of the insertion delay and the skew between the levels.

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

For this to work the block and the front end must sample ``div_sync`` on the same clk_core edge,
so the chip must route it to both with matched delays and meet the block's input budget.
``div_sync`` must be low for at least one clk_core cycle before each pulse, because the restart is
taken on a rising edge. The front end launches no sample during the stretch, and after the restart
its ``n``-th clk_smp edge launches the sample that the block captures on its ``n``-th clk_smp
edge.

After each release of ``rst_n`` the dividers run at a phase unrelated to the front end, because
they do not wait for ``div_sync``. The chip must pulse ``div_sync`` after each release of
``rst_n`` and before it relies on any result.

Result bus
----------

The integrity processor sits across the die, which is why the result bus has the large output
budget. It captures ``res_data``, ``res_valid`` and ``res_phase`` on the rising edges of its
clk_meas and drives ``res_ready`` in the same clock. ``res_phase`` toggles on each clk_meas
rising edge, and the receiver uses it to find the phase of clk_meas. A div_sync restart stretches
clk_meas periods, so a receiver that counts clk_core cycles must follow ``res_phase`` again after
each restart.

The engine posts 64 words per epoch, four for each satellite. ``res_ready`` held low stalls the
engine, and an epoch that is not finished by the next epoch mark is abandoned. The receiver should
therefore keep ``res_ready`` high except for short stalls. OVERRUN_COUNT in STATUS and in each
record tells you when an epoch has been abandoned.

Resets and modes
----------------

``rst_n`` resets the synchronous family and ``hresetn`` resets the bus side. Both are active low
and can be asserted at any time without a clock. Release ``rst_n`` while clk_core runs and
``hresetn`` while hclk runs, because each release passes a synchronizer in its clock. The two
resets need no order between them, and the specification says what each does alone. While the
measurement side is in reset all AHB accesses get ERROR. Software should therefore retry after
``rst_n`` has been released for a few clk_meas cycles.

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. For scan shift set ``test_mode``
to 1, hold ``rst_n`` and ``hresetn`` at 1 and shift on scan_clk with ``scan_en`` at 1. There are
20 chains between ``scan_in`` and ``scan_out``, and the run records give their lengths. The SRAMs
are not reached by scan or BIST from the block's ports, because their BIST inputs are tied inactive
and the wrappers block all accesses in test mode.

Port budgets
------------

The top's budgets come from the specification's interfaces, and the partition's are set from the
top's placement. Both are listed in the interface document.

* The distribution bank for ``smp_`` sits directly above each partition. Clock to output and
  about 150 um of wire take 0.7 ns, and 0.5 ns more covers the skew between the trees of the two
  levels. The partition keeps about 4.3 ns of the clk_core period for its path to the input
  register.
* ``rst_core_n`` and ``rst_meas_n`` have the budgets of the samples and of the ``nco_`` ports. The
  top drives ``rst_meas_n`` from the clk_meas synchronizer of its clock unit, and ``rst_core_n``
  from a register in the distribution bank beside each partition, which releases one clk_core edge
  after the clock unit's synchronizer and so reaches the pin from beside it. Each partition
  releases both again through its own two-flop synchronizer, so each pin drives only that
  synchronizer. Inside the partition the release then has a whole cycle to reach every register.
* The command dispatch and the engine sit at the centre of the strip. The ``nco_`` and ``lti_``
  pins take the east half of each partition's north edge, so in the top die that the specification
  derives for the frozen RTL those of the east partition lie up to about 4,000 um from the centre.
  The top takes 40% of the clk_meas period for clock to output and that wire, and the partition
  keeps about 13 ns for its paths to and from registers near its north edge.
* In func mode the scan ports carry no function but are timed on clk_core. The chains of the
  partitions run straight to the top's scan pins, across up to 4,000 um of the strip from the
  farthest partition, about 2.5 ns of buffered wire. The partition takes 3.4 ns for ``scan_in``
  and 3.0 ns for ``scan_out``, and the top 0.5 ns for each, which leaves that wire inside the
  period. A first top placement with 2.0 ns and 1.5 ns at the top missed by up to 1.06 ns on
  ``scan_out``.
* The minimum of 0.1 ns on partition inputs is covered by the clock-to-output delay of the top's
  launching register. Flat timing across both levels checks the join.
* In shift mode the partition's ports get the top's 12 ns plus up to 4 ns of wire across the strip.

The pin counts are 18 on the west edge, 67 on the east edge and 133 on the north edge of the top,
and 147 on the north edge of each partition. None of them depends on ``NUM_TAPS``.

Power
-----

Because the top carries power on TopMetal2 and routes signals up to TopMetal1, chip wiring must not
cross the block. The block's static IR drop limit of 3% per rail is shared between the levels and
counted from the block's TopMetal2 supply pins. The chip's grid must deliver the supply at those
pins.

Hand-off
--------

The Makefile builds the views for chip integration: GDS, LEF, Liberty, netlist, SPEF and the SDC
of both modes. The hand-off also holds the partition abstract, the crossing report and the table
of runs.
