Mneme-SQM interface
===================

``sqm_top`` takes the front end's samples on its west edge, drives the result bus to the integrity
processor from its east edge, and has the AHB-Lite slave, clocks, resets and scan ports on its
north edge. Each correlator partition ``sqm_corr`` has all its pins on its north edge. You program
the block through the AHB registers and read its results as 64-bit words from the result bus.

A budget is the delay outside the level, counted from the mean clock arrival at the level's
registers, at the slow corner. For an input it gives the minimum and maximum arrival after the
launching edge. For an output it gives the time needed outside before the capturing edge, and the
minimum is 0 unless the table says otherwise.

Top ports
---------

West edge, front end
~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ========  ==========  ==================================================
Name           Dir  Width  Clock     Budget      Description
                                     (ns)
=============  ===  =====  ========  ==========  ==================================================
fe_l1_i        in   4      clk_smp   0.3 to 4.6  L1 in-phase sample, two's complement
fe_l1_q        in   4      clk_smp   0.3 to 4.6  L1 quadrature sample
fe_l5_i        in   4      clk_smp   0.3 to 4.6  L5 in-phase sample
fe_l5_q        in   4      clk_smp   0.3 to 4.6  L5 quadrature sample
fe_epoch       in   1      clk_smp   0.3 to 4.6  1 with the first sample of an epoch
div_sync       in   1      clk_core  0 to 2.9    divider restart, taken on its rising edge
=============  ===  =====  ========  ==========  ==================================================

East edge, result bus
~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ========  ==========  ==================================================
Name           Dir  Width  Clock     Budget      Description
                                     (ns)
=============  ===  =====  ========  ==========  ==================================================
res_data       out  64     clk_meas  11.4        result word at the head of the FIFO
res_valid      out  1      clk_meas  11.4        ``res_data`` holds a word
res_ready      in   1      clk_meas  0 to 11.4   the receiver takes the word
res_phase      out  1      clk_meas  11.4        toggles on every clk_meas rising edge, 0 in reset
=============  ===  =====  ========  ==========  ==================================================

North edge, AHB-Lite slave
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ========  ==========  ==================================================
Name           Dir  Width  Clock     Budget      Description
                                     (ns)
=============  ===  =====  ========  ==========  ==================================================
hsel           in   1      hclk      0 to 9      slave select
haddr          in   12     hclk      0 to 9      byte address
htrans         in   2      hclk      0 to 9      transfer type
hwrite         in   1      hclk      0 to 9      1 for a write
hsize          in   3      hclk      0 to 9      0 byte, 1 halfword, 2 word
hwdata         in   32     hclk      0 to 9      write data
hready         in   1      hclk      0 to 9      previous transfer complete on the bus
hrdata         out  32     hclk      9           read data
hreadyout      out  1      hclk      9           0 while the slave inserts wait states
hresp          out  1      hclk      9           1 for ERROR
=============  ===  =====  ========  ==========  ==================================================

North edge, clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ========  ==========  ==================================================
Name           Dir  Width  Clock     Budget      Description
                                     (ns)
=============  ===  =====  ========  ==========  ==================================================
clk_core       in   1                            core clock, 175 MHz
hclk           in   1                            bus clock, 50 MHz, asynchronous to clk_core
scan_clk       in   1                            scan shift clock, 25 MHz
rst_n          in   1                10 max      reset of the synchronous family, active low,
                                                 asserted asynchronously
hresetn        in   1                10 max      reset of hclk, active low, asserted
                                                 asynchronously
test_mode      in   1                            0 in func, 1 in shift, static
scan_en        in   1      scan_clk  0 to 12     scan enable, 0 in func
scan_in        in   20     scan_clk  0 to 12     scan chain inputs
scan_out       out  20     scan_clk  12          scan chain outputs
=============  ===  =====  ========  ==========  ==================================================

The reset pins have a bound on their delay in place of a budget, because they are asserted
asynchronously and released through synchronizers. The scan budgets hold in shift mode. In func
mode ``scan_in`` and ``scan_out`` carry no function but are timed on clk_core, ``scan_in`` with an
input budget of 0 to 0.5 ns and ``scan_out`` with an output budget of 0.5 ns. The chains of the
partitions run straight to these pins, so the budgets leave room for the wire across the strip and
the partitions' own scan budgets, as the integration notes derive.

Chains 0 to 15 run through the partitions, partition ``p`` taking ``scan_in[4p+3:4p]`` and driving
``scan_out[4p+3:4p]``. Chains 16 to 19 run through the top.

Partition ports
---------------

The partition drives each output from a register. The partition's budgets are set from the
top's placement, as the integration notes derive. The scan budgets hold in shift mode, where the
``smp_``, ``nco_`` and ``lti_`` inputs and all outputs have the same budget as the scan ports. In
func mode ``scan_in`` and ``scan_out`` are timed on clk_core, ``scan_in`` with an input budget of
0.1 to 3.4 ns and ``scan_out`` with an output budget of 3.0 ns.

=============  ===  =====  ========  ==========  ==================================================
Name           Dir  Width  Clock     Budget      Description
                                     (ns)
=============  ===  =====  ========  ==========  ==================================================
clk_core       in   1                            core clock
clk_meas       in   1                            measurement clock
rst_core_n     in   1      clk_core  0.1 to 1.2  clk_core reset, released again by the partition's
                                                 synchronizer
rst_meas_n     in   1      clk_meas  0.1 to 9.1  clk_meas reset, released again by the partition's
                                                 synchronizer
smp_l1_i       in   4      clk_core  0.1 to 1.2  aligned L1 in-phase sample
smp_l1_q       in   4      clk_core  0.1 to 1.2  aligned L1 quadrature sample
smp_l5_i       in   4      clk_core  0.1 to 1.2  aligned L5 in-phase sample
smp_l5_q       in   4      clk_core  0.1 to 1.2  aligned L5 quadrature sample
smp_valid      in   1      clk_core  0.1 to 1.2  1 in the first of the two cycles of a sample
smp_epoch      in   1      clk_core  0.1 to 1.2  1 with ``smp_valid`` for the first sample of an
                                                 epoch
nco_valid      in   1      clk_meas  0.1 to 9.1  an NCO word is offered
nco_ready      out  1      clk_meas  9.1         the partition takes the word
nco_slot       in   3      clk_meas  0.1 to 9.1  slot ``{band, c, s}``
nco_field      in   2      clk_meas  0.1 to 9.1  NCO word number
nco_data       in   32     clk_meas  0.1 to 9.1  NCO word
lti_req        in   1      clk_meas  0.1 to 9.1  read request
lti_addr       in   8      clk_meas  0.1 to 9.1  read address
lti_gnt        out  1      clk_meas  9.1         a request is taken in this cycle
lti_rvalid     out  1      clk_meas  9.1         ``lti_rdata`` holds a response
lti_rdata      out  64     clk_meas  9.1         read data
lti_epoch      out  1      clk_meas  9.1         the old buffer is complete, one cycle
test_mode      in   1                            static, blocks SRAM access when 1
scan_en        in   1      scan_clk  0 to 16     scan enable
scan_in        in   4      scan_clk  0 to 16     scan chain inputs
scan_out       out  4      scan_clk  16          scan chain outputs
=============  ===  =====  ========  ==========  ==================================================

Sample port
~~~~~~~~~~~

A sample stays on ``smp_l1_i`` to ``smp_l5_q`` for two clk_core cycles. ``smp_valid`` is 1 in the
first of them, and the input register takes the sample at the end of that cycle. The channels
serve sub-slot 0 in the next cycle and sub-slot 1 in the one after. ``smp_epoch`` is 1 together
with ``smp_valid`` for the first sample of an epoch and 0 otherwise. Nothing is forwarded while
``rst_n`` is asserted.

NCO port
~~~~~~~~

A word moves on a clk_meas edge with ``nco_valid`` and ``nco_ready`` both 1. It is loaded into a
clk_meas staging register, and the clk_core side copies it into the slot's shadow once, one or two
clk_core cycles after that edge. The copy waits one cycle when the slot's sub-slot steps in the next
cycle, because the NCO sums, the wipe-off phase and the words that an idle slot would apply in that
step are formed a cycle ahead from the shadow and its pending bits. No copy into a sub-slot 0
shadow is made at the end of the cycle with ``smp_valid``, and none into a sub-slot 1 shadow at the
end of the cycle after it. ``nco_ready`` rises one clk_meas cycle after the partition's own
clk_meas reset is released, at the third clk_meas edge after ``rst_meas_n`` rises, and it is 0 in
reset. The words and when they take effect are given under NCO words below.

Read port
~~~~~~~~~

A request is taken on a clk_meas edge with ``lti_req`` and ``lti_gnt`` both 1. ``lti_gnt`` comes
from a register and does not depend on ``lti_req`` in the same cycle. It is 1 in a cycle when
neither band had a dump waiting or in flight in the cycle before, and 0 while the partition's
clk_meas logic is in reset. Dumps therefore always come first, which keeps the time to write a
dump within the 255 clk_core cycles that the specification allows. A request may wait while dumps
drain.

A request taken in cycle ``c`` reads the SRAM at the end of cycle ``c + 1``, and its response comes
with ``lti_rvalid`` in cycle ``c + 3``. Responses come in request order and at most one per cycle.
``lti_rdata`` holds its value between responses. Latched words and dump counts are taken in cycle
``c + 2``, and when an epoch mark changes them around that cycle the response holds the old or the
new value. The order is free.

=====================================  ============================================================
lti_addr                               Word
=====================================  ============================================================
``{0, band, buffer, c, s, tap[2:0]}``  long integration ``{I[31:0], Q[31:0]}``, and for a tap at or
                                       above ``NUM_TAPS`` whatever the SRAM holds
``{1, band, 00, c, s, 0, 0}``          ``{code measurement[31:0], carrier measurement[31:0]}``
                                       latched at the last epoch mark
``{1, band, 00, c, s, 0, 1}``          ``{48'b0, merge count[7:0], dump count[7:0]}``, the merge
                                       count as latched at the last epoch mark and the dump count
                                       of the buffer that is not current
any other                              0
=====================================  ============================================================

``lti_epoch`` is a one-cycle pulse after each flip of the buffers, once all dumps of the old buffer
are written, as the specification describes under Dumps and long integrations.

Result port
-----------

A word moves on a clk_meas rising edge with ``res_valid`` and ``res_ready`` both 1. ``res_data``
and ``res_valid`` come from the head of an 8-word FIFO with no further register stage. ``res_phase``
toggles on each clk_meas rising edge and is 0 after reset, so that the receiver can find the phase
of clk_meas. ``res_valid`` is 0 while ``rst_n`` is asserted.

The engine posts one record of four words per satellite and epoch, W0 first.

====  =======  ===============================================================================
Word  Bits     Contents
====  =======  ===============================================================================
W0    63:48    epoch number ``e[15:0]``
W0    47:44    0
W0    43:40    satellite ``s``
W0    39:32    OVERRUN_COUNT
W0    31:16    0
W0    15:0     flags
W1    63:32    ``S`` of L1 after this epoch, 0 until L1 is first initialised
W1    31:0     ``S`` of L5 after this epoch, 0 until L5 is first initialised
W2    63:32    ``IF``
W2    31:0     ``xdef``
W3    63:48    ``DIV`` of L1 after this epoch's update, clamped to -32768 to 32767, 0 until L1 is
               first initialised
W3    47:32    ``DIV`` of L5 after this epoch's update, clamped likewise, 0 until L5 is first
               initialised
W3    31:16    ``g`` of L1, clamped likewise, 0 unless ``hist_ok`` on L1
W3    15:0     ``g`` of L5, clamped likewise, 0 unless ``hist_ok`` on L5
====  =======  ===============================================================================

The quantities are those of the engine's algorithm in the specification. In the flags below
``init`` means the value at the start of the epoch. A difference wraps to 32 bits, its magnitude
is taken in 33 bits, and the magnitude is compared unsigned with the threshold.

===  ==========  ==================================================================================
Bit  Flag        Set when
===  ==========  ==================================================================================
0    valid_l1    ``v`` on L1, the dump count of the old buffer is not 0
1    valid_l5    ``v`` on L5
2    weak_l1     ``w`` on L1, valid with a prompt I of 0 or less
3    weak_l5     ``w`` on L5
4    div_l1      valid on L1, ``init`` already 1, and ``|DIV|`` after this epoch's update
                 ``> DIV_THRESH``
5    div_l5      the same on L5, with ``|DIV|`` after this epoch's update
6    grad_l1     ``hist_ok`` on L1 and ``|g| > GRAD_THRESH``
7    grad_l5     the same on L5
8    ratio_l1    ``o`` on L1 and ``|ratio - RATIO_NOM_L1| > RATIO_THRESH``
9    ratio_l5    ``o`` on L5 and ``|ratio - RATIO_NOM_L5| > RATIO_THRESH``
10   deform      ``o`` on both bands and ``|sym_l1 - sym_l5| > DEF_THRESH``
11   init_l1     ``init`` already 1 on L1
12   init_l5     ``init`` already 1 on L5
13   hist_ok_l1  ``hist_ok`` on L1
14   hist_ok_l5  ``hist_ok`` on L5
15   alarm       any of bits 4 to 10 is 1 (revision 2, 0 in revision 1)
===  ==========  ==================================================================================

Registers
---------

The registers sit in clk_meas and are cleared by ``rst_n``, so the settings survive a reset of
hclk alone. Registers are 32 bits wide at byte addresses on ``haddr[11:0]``.

=================  ==============  ======  ==============  ======================================
Address            Name            Access  Reset           Contents
=================  ==============  ======  ==============  ======================================
0x000              ID              RO      0x5351_020N     see below, ``N`` = NUM_TAPS
0x004              CTRL            RW      0               see below
0x008              STATUS          RO,     0               see below
                                   W1C
0x00C              ALIGN_RATE      RW      0               signed rate of the aligner, taken at
                                                           the next epoch mark
0x010              ALIGN_PHASE     RO      0               aligner phase at the last epoch mark
0x014              ALIGN_OFFSET    RO      0               [2:0] whole offset ``k`` at the last
                                                           epoch mark, two's complement, with
                                                           bits 31:3 reading 0
0x020              SMOOTH_SHIFT    RW      7               [3:0] smoothing shift
0x024              DIV_SHIFT       RW      4               [3:0] divergence filter shift
0x028              DIV_THRESH      RW      2000            unsigned, mm per epoch
0x02C              GRAD_THRESH     RW      5000            unsigned, mm
0x030              DEF_THRESH      RW      400             unsigned
0x034              RATIO_NOM_L1    RW      4096            signed
0x038              RATIO_NOM_L5    RW      4096            signed
0x03C              RATIO_THRESH    RW      1024            unsigned
0x040              CODE_SCALE_L1   RW      293052          unsigned, mm per chip
0x044              CODE_SCALE_L5   RW      29305           unsigned, mm per chip
0x048              LAMBDA_L1       RW      48715           signed, wavelength in mm, times 2^8
0x04C              LAMBDA_L5       RW      65236           signed, wavelength in mm, times 2^8
0x050              CODE_PERIOD     RW      299792458       mm
0x054              IF_K1           RW      148150          signed, times 2^16
0x058              IF_K5           RW      82614           signed, times 2^16
0x05C              LOOP_GAIN       RW      0               signed
0x060              LTI_SEL         RW      0               [9:8] partition, [7:0] ``lti_addr``
0x064              LTI_DATA_LO     RO      0               a read fetches the word at LTI_SEL and
                                                           returns its bits 31:0
0x068              LTI_DATA_HI     RO      0               bits 63:32 of the last fetched word
0x100 to 0x2FC     NCO             WO                      NCO words, see below
=================  ==============  ======  ==============  ======================================

Reset values are decimal unless written in hex. Fields that a row does not name read 0 and ignore
writes.

=================  ===========  ======  =====================================================
Register           Bits         Access  Field
=================  ===========  ======  =====================================================
ID                 31:16        RO      0x5351
ID                 15:8         RO      0x02, the revision
ID                 7:4          RO      0
ID                 3:0          RO      NUM_TAPS
CTRL               0            RW      ENGINE_EN, the engine processes epochs
CTRL               1            RW      LOOP_EN, the delay loop sets ALIGN_RATE
STATUS             7:0          RO      OVERRUN_COUNT, abandoned epochs, sticky, saturating
                                        at 255
STATUS             8            W1C     ALIGN_SAT_LO, the aligner held at ``k = -1``
STATUS             9            W1C     ALIGN_SAT_HI, the aligner held at ``k = 2``
STATUS             10           RO      ENGINE_BUSY, 1 from the epoch mark until the epoch is
                                        committed, abandoned or skipped and its loop update
                                        written, with ENGINE_EN at 0 as well
STATUS             11           W1C     ALARM_SEEN, the engine has posted a record with
                                        ``alarm`` 1 (revision 2)
STATUS             31:16        RO      EPOCH_COUNT, epoch marks counted, wrapping
=================  ===========  ======  =====================================================

ALARM_SEEN is set at the clk_meas edge at which the engine writes the W0 of a record with
``alarm`` 1 into the result FIFO, which can be well before that word leaves on the result bus. It
stays set until ``rst_n`` or a write of 1 to bit 11, so you can poll STATUS instead of reading
every W0 for the alarm.

The register file takes a read's value on a clk_meas edge. A STATUS read whose value is taken on
the edge that sets ALARM_SEEN returns bit 11 as 0, and a read taken on any later edge returns 1.
Accesses are carried out one at a time, so a read never meets a clearing write on one edge. A
clearing write whose byte lanes leave out bits 15:8 leaves the bit as it is, and a reset of hclk
alone (``hresetn``) keeps it, because it lives in clk_meas under ``rst_n``.

Revisions
~~~~~~~~~

ID bits 15:8 tell the revisions apart. They differ at the ports and registers only as the table
gives.

========  =============  ====  ====================================================================
Revision  Releases       ID    Difference
                         15:8
========  =============  ====  ====================================================================
1         2.0            0x01  W0 bit 15 and STATUS bit 11 read 0
2         2.1 and later  0x02  W0 bit 15 is ``alarm``, and STATUS bit 11 is ALARM_SEEN
========  =============  ====  ====================================================================

Bus access
~~~~~~~~~~

An access to the registers crosses into clk_meas and returns with ``hreadyout`` low until it is
done. With at most one ``div_sync`` restart during it, an access other than a read of LTI_DATA_LO
inserts at most 11 wait states, and the first access after the release of ``hresetn`` at most 23.
These figures count two synchronizer stages each way, 10 ns on each path of the crossing, and one
clk_meas period stretched to 7 clk_core cycles. The first access after ``hresetn`` also waits for
the clear of the crossing: the bus side tells the measurement side that its half is empty at the
fifth hclk edge after the release when ``hresetn`` was low for three hclk cycles or more (at most
21 wait states), and up to 46 ns later after a shorter pulse. IDLE and BUSY transfers get a zero-wait OKAY. An
ERROR response takes the two cycles that AHB-Lite prescribes. Reads of any size return the whole
register on ``hrdata``. Byte and halfword writes to a RW register change only the byte lanes that
``haddr[1:0]`` selects, and a write with ``hsize`` of 2 or more changes the whole register. Writes
to RO registers and to unused addresses are ignored with OKAY, and unused addresses read 0.

A read of LTI_DATA_LO sends LTI_SEL to the read port of the selected partition, after all
requests that the engine has pending, and waits for the response. It returns bits 31:0 and keeps
bits 63:32 for LTI_DATA_HI. While the engine reads, such a read can wait for a long time, because
the engine always comes first. With NUM_TAPS at 5 and at most one dump of each slot meanwhile, it
waits at most 167 clk_meas cycles for the read port (13 for the dump of each of the partition's 8
slots and 7 for each of up to nine loads of the engine), and it completes at most 171 clk_meas
cycles later than a read of another register.

The NCO region accepts writes with ``hsize`` 2 alone. A write of any other size gets ERROR and is
dropped, and reads return 0. A write to ``0x100 + 0x100*band + 0x10*sat + 4*field`` (satellite 0
to 15, band 0 for L1 and 1 for L5, field 0 to 3) goes to partition ``sat[3:2]`` as slot
``{band, sat[1:0]}``. An NCO write completes on the bus only after its word has moved on the NCO
port, so the word is in the slot's shadow when ``hreadyout`` rises.

NCO words
~~~~~~~~~

=====  ===========  ============================================================================
Field  Name         Format
=====  ===========  ============================================================================
0      CARR_FREQ    signed, carrier phase step per sample in cycles times 2^32
1      CODE_FREQ    unsigned, code phase step per sample in chips times 2^32, at most 2^(32-m)
2      CODE_PHASE   ``{chip[13:0], frac[17:0]}``, loads the chip counter and ``code_frac =
                    {frac, 14'b0}``
3      CODE_SEL     see below
=====  ===========  ============================================================================

========  ==========================================================================================
CODE_SEL  Field
========  ==========================================================================================
31        enable
30:29     spacing code ``m - 1``, for a tap spacing of ``2^-m`` chip with ``m`` from 1 to 4
28:24     NH20 start index, 0 to 19, L5 slots only
23:13     0
12:0      PRN initial state, G2 in bits 9:0 on L1 and XB in bits 12:0 on L5
========  ==========================================================================================

A start index of 20 to 31 is outside the specification. The index then counts up to 31 and wraps
to 0, and the overlay bit is 0 at those values.

A write goes to the slot's shadow copy of the field and sets the field's pending bit. A second
write before the first is applied replaces it. A write that reaches the shadow at the same edge as
an application is not part of it. It stays pending and is applied at the next one.

* On a running slot all pending fields are applied at the slot's next code epoch, at the end of the
  epoch sample's step and right after that epoch's dump, and their pending bits clear.
* On an idle slot the pending fields are applied at the next epoch mark, at the edges that the
  specification gives under Epoch mark in a partition. If the applied CODE_SEL has enable 1, the
  slot starts at that sample with carrier phase, cycle count, accumulators and tap line at 0, the
  shift registers in their initial states, the NH20 index at the start index, and the chip counter
  and fraction from CODE_PHASE if it was pending and 0 otherwise. A pending CODE_PHASE loads the
  chip counter and fraction even when the slot does not start, so the measurement latched at the
  following mark shows them.
* A CODE_SEL with enable 0 applied at a code epoch lets the slot dump as usual, and then the slot
  stops. Its state holds and its clock is gated.

At a code epoch of a running slot the carrier phase and the cycle count continue, and the applied
words act as follows:

* CARR_FREQ and CODE_FREQ are used from the next sample on.
* CODE_PHASE replaces the chip counter and fraction that the epoch sample's step produced. The
  shift registers stay in the initial states that the epoch gave them, so the next code epoch comes
  when the counter reaches the end of the code, which shortens or lengthens that code period.
* CODE_SEL with enable 1 reloads the shift registers, G1 or XA with all ones and G2 or XB from the
  new PRN initial state, sets the NH20 index to the new start index, and takes its spacing from the
  next sample on. The chip that the epoch sample shifts into the tap line still comes from the old
  word (the first chip of the old code, with the old NH20 index advanced), and the chips after it
  come from the new one.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Dump integration and ``lti_`` reads on a partition's SRAM port
     - Dumps come first, and ``lti_gnt`` stays 0 while any dump waits. A read request waits.
   * - Engine requests and an LTI_DATA_LO read on the same partition's read port
     - The engine comes first. Each response goes back to whoever issued the request.
   * - An NCO word reaching the shadow at the clk_core edge at which the slot applies its words,
       at a code epoch or, on an idle slot, at the epoch mark
     - The application takes the shadow as it was, and the new word stays pending for the next
       one.
   * - An NCO word for a sub-slot that steps in the next clk_core cycle
     - The copy into the shadow waits one cycle, so the step uses the shadow that its sums were
       formed from.
   * - Two writes to one NCO field before it is applied
     - The last write wins.
   * - A code epoch while the slot's dump register is busy
     - Nothing is dumped, the epoch is merged into the next integration and the merge counter goes
       up. A code epoch is merged if and only if it comes fewer than 128 samples after the slot's
       previous dump.
   * - A code epoch at the epoch mark sample
     - The dump goes into the new buffer.
   * - A bus write of 1 to ALIGN_SAT_LO or ALIGN_SAT_HI in the clk_meas cycle in which the aligner
       sets it, or to ALARM_SEEN in the cycle in which the engine writes a W0 with ``alarm`` 1
     - The hardware set wins and the bit stays 1.
   * - A bus write to ALIGN_RATE in the clk_meas cycle of a loop update
     - The bus write wins and the loop update is lost. Byte lanes that the write does not cover
       keep their previous value.
   * - A bus write to ALIGN_RATE close to an epoch mark
     - The order is free. The aligner takes the new rate at this mark or at the next one.
   * - A bus write to CTRL.ENGINE_EN while an epoch mark is pending
     - The order is free. The engine reads ENGINE_EN once all four ``lti_epoch`` pulses of the
       epoch have arrived.
   * - An epoch mark while dumps of the old buffer still drain
     - The dumps keep their tags and go into the old buffer. ``lti_epoch`` follows the last of
       them, and the engine waits for all four partitions. A dump still unwritten at the following
       mark, when its buffer becomes current again, is dropped and not counted, and its epoch is
       abandoned.
   * - An epoch mark while the engine waits for ``lti_epoch`` or processes satellites
     - The epoch is abandoned as the specification describes. Posted records stand, later
       satellites post nothing and keep their filter state, and their history entries become
       INVALID. OVERRUN_COUNT goes up, except when the engine was still waiting with ENGINE_EN
       at 0.
   * - An epoch mark during a satellite's commit, or in the cycle in which the commit would begin
     - The commit completes and its record counts as posted. If it is the last satellite's commit,
       nothing is abandoned: no overrun is counted, and the loop update follows.
   * - An epoch mark during the loop update
     - The update completes, and the next epoch starts after it.
   * - Two epoch marks that reach the engine fewer than 36 clk_meas cycles apart
     - Outside the specification. EPOCH_COUNT counts both, and the earlier epoch is not
       processed.
   * - An ``lti_`` read of a latched word or a dump count while an epoch mark changes it
     - The order is free. The response holds the old or the new value.
   * - ``res_ready`` held low across an epoch mark
     - With the FIFO empty and ``res_ready`` low from before the epoch's first record, exactly
       two records are posted for that epoch, because the FIFO holds eight words and a commit
       waits for room for four. The rest of the epoch is abandoned.
   * - ``rst_n`` asserted during an AHB access
     - The access ends with ERROR, and all accesses get ERROR until the measurement side is out
       of reset and has seen the bus side clear its half of the crossing. No access from before
       the reset is carried out after it, however short the pulse. An access whose address phase
       ends 230 ns or more after the release of ``rst_n`` gets no ERROR.
   * - ``hresetn`` asserted during an AHB access or between accesses
     - An access in flight may or may not be carried out, and if it is, with its own address,
       size and data. No earlier access is repeated, and nothing else on the measurement side is
       disturbed. LTI_DATA_HI then holds the upper half of the cut fetch or of the fetch before
       it, which is free. After release each access waits with ``hreadyout`` low until the
       crossing is clear, and then completes normally.

While ``hresetn`` is asserted the slave drives ``hreadyout`` high and ``hresp`` OKAY and takes no
transfer. It can take a transfer in the first hclk cycle after release.
