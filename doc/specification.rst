Mneme-SQM specification
=======================

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands from the RF front end, brings L5 onto the L1
time base, correlates 16 satellites on both bands in four identical correlator partitions, and
runs a measurement engine that posts flags and metrics for each satellite to the integrity
processor once per 100 ms epoch. The block is built in IHP SG13G2 with a 175 MHz core clock. All
figures in this document are for the slow corner (1.08 V, 125 C) unless stated otherwise.

Each band delivers one sample every two clk_core cycles, and the block takes each sample without
backpressure. All 16 satellites are correlated in each epoch. The ports, registers and the result
record are specified in the interface document, and what the chip around the block must provide is
in the integration notes.

Levels and units
----------------

The block has two levels. ``sqm_corr`` is the correlator partition, hardened once and placed four
times. ``sqm_top`` is the top level, with its own logic and SRAMs.

========  ==========================  ========  ====================================================
Level     Unit                        Clock     Function
========  ==========================  ========  ====================================================
sqm_top   clock and reset             clk_core  divide-by-2 and divide-by-4 dividers restarted by
                                                ``div_sync``, scan clock muxes, balance delay on
                                                clk_core, reset synchronizers with a test-mode
                                                bypass
sqm_top   sample capture              clk_smp   input registers at the west edge
sqm_top   L5 alignment                clk_core  L1 delay match, L5 fractional-delay interpolator,
                                                signed phase accumulator with skip and repeat
sqm_top   sample distribution         clk_core  one register bank above each partition, with the
                                                register that releases the partition's clk_core
                                                reset again
sqm_top   measurement engine          clk_meas  sequencer, ALU, 32x32 multiplier, divider,
                                                filter-state and code-minus-carrier (CMC) SRAMs,
                                                cross-band delay loop filter
sqm_top   register file and command   clk_meas  setting and status registers, NCO words to the
          dispatch                              partitions, thresholds to the engine
sqm_top   result port                 clk_meas  result FIFO, valid and ready, ``res_phase``
sqm_top   AHB slave                   hclk      bus state machine and the hclk half of the crossing
                                                to clk_meas, holding no setting
sqm_corr  sample input                clk_core  partition input register
sqm_corr  channel (two L1 and two     clk_core  carrier and code NCOs, code generator, tap delay
          L5)                                   line, carrier wipe-off, multicorrelator, shared by
                                                two satellites on alternate clk_core cycles
sqm_corr  dump and measurement latch  clk_core  dump register of each slot, code and carrier phase
                                                latched at the epoch mark
sqm_corr  integration (one per band)  clk_meas  dumps summed into the band's SRAM
sqm_corr  NCO load                    clk_meas  staging and shadow registers for written NCO words
                                      to
                                      clk_core
sqm_corr  read port                   clk_meas  long integrations and latched measurements for the
                                                engine
========  ==========================  ========  ====================================================

A partition has eight satellite slots, which are four satellites on an L1 and an L5 channel each.
Satellite ``4p + 2c + s`` is partition ``p``, channel ``c`` of each band and sub-slot ``s``.
Inside a partition a slot is numbered ``{band, c, s}``, with band 0 for L1 and 1 for L5.

The tap count is the package constant ``NUM_TAPS``, read by the partition and the engine and
never overridden at an instance. The plan allowed 5 to 8 taps and planned 7. It is set to 5, the
setting whose first synthesis comes nearest the plan's 18,000 cells a partition (the counts of
every setting are in the run records). The prompt tap is ``P = NUM_TAPS / 2`` in
integer division. Tap 0 is the earliest and leads the prompt by ``P`` tap spacings.

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers. The clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_en``. Dump registers, shadow registers, idle
slots and the engine are gated.

Sample path and latency
-----------------------

Samples are 4-bit two's complement values (-8 to 7). ``fe_epoch`` marks the first sample of a new
epoch and is captured with it. The capture registers at the west edge take the 17 bits on each
clk_smp rising edge, and the sample moves into clk_core in the cycle that starts at that edge.

The latency from the clk_smp edge that captures a sample to the clk_core edge that updates the
last accumulator is fixed at 10 clk_core cycles (5 clk_smp cycles, within the limit of 6). Let
``E`` be the clk_core edge that coincides with the capturing clk_smp edge. The stage listed for
cycle ``n`` below is loaded into its registers at edge ``E + n + 1``.

=====  ================================================================  ======================
Cycle  Stage                                                             Place
=====  ================================================================  ======================
0      transfer from the capture register into the L1 and L5 histories   top, west end
1      none, the interpolator window waits for the next L5 sample        top, west end
2      window sample and its difference to the next, weight and the L1   top, west end
       sample delayed by one sample, taken with the next sample
3      interpolated L5 and delayed L1                                    top, west end
4      distribution register                                             top, above each
                                                                         partition
5      partition input register, in the cycle with ``smp_valid``, and    partition, north edge
       the NCO sums of sub-slot 0, formed a cycle ahead of its step
6      carrier wipe-off and NCO and code step of sub-slot 0, NCO sums    partition
       of sub-slot 1
7      code mix and accumulate of the lower 8 bits of each tap of        partition
       sub-slot 0, wipe-off and step of sub-slot 1
8      accumulate of the upper 16 bits of sub-slot 0, code mix and       partition
       accumulate of the lower 8 bits of sub-slot 1
9      accumulate of the upper 16 bits of sub-slot 1                     partition
=====  ================================================================  ======================

The partition input register therefore takes the sample at edge ``E + 6``. The accumulators of
sub-slot 0 are complete at edge ``E + 9`` and those of sub-slot 1 at ``E + 10``. The two cycles
left under the limit are kept for stages that placement may call for. Adding one changes this table
and the receiver's calibrated group delay. The figures are read from the registers of the RTL of
commit df3057f, and no bench run measures them. The table holds between ``div_sync`` restarts. A
restart that stretches the clk_smp period after a sample delays its cycle 2 and later stages by
the stretch, because the window waits for the next sample.

A sample is presented at the partition input for two clk_core cycles, and the interface
document gives the flags that mark it.

L5 alignment
------------

The aligner delays L5 by a whole offset ``k`` and a fraction, and delays L1 by one sample, which is
the centre of the interpolator window. It steps once per sample. The state is a 32-bit phase
``phi``, the offset ``k`` (signed, -1 to +2), the active rate ``r`` (signed 32-bit) and the two
saturation flags. ``H5[j]`` is the L5 sample ``j`` samples before the newest (``j = 0``), and
``H1[j]`` likewise for L1. The window holds five L5 samples.

For each sample the outputs are formed first, per I and Q:

.. math::

   b &= 1 + k, \qquad \mu = \phi[31{:}28] \\
   L5_{\mathrm{out}} &= \left\lfloor \frac{(16 - \mu)\, H5[b] + \mu\, H5[b + 1] + 8}{16}
   \right\rfloor \\
   L1_{\mathrm{out}} &= H1[1]

The epoch flag travels with the L1 sample and leaves the aligner with ``H1[1]``.
The interpolated L5 sample lies ``k + mu/16`` samples before the L1 sample it is paired with, so
the supported cross-band delay runs from -1 to just under +3 samples.

Then the phase steps:

1. When the L1 sample being output carries the epoch flag, ``r`` takes the value of the
   ALIGN_RATE register, and this step already uses it.
2. The sum is ``(phi + r) mod 2^32`` and the carry is the unsigned carry out of
   ``phi + (r mod 2^32)``. A wrap is the carry XOR the sign of ``r``.
3. A wrap with ``r >= 0`` is an overflow and repeats a sample. ``phi`` takes the sum and ``k`` goes
   up by one. At ``k = 2`` the aligner holds instead, keeping ``phi`` and ``k``, and sets
   ALIGN_SAT_HI.
4. A wrap with ``r < 0`` is an underflow and skips a sample. ``phi`` takes the sum and ``k`` goes
   down by one. At ``k = -1`` the aligner holds and sets ALIGN_SAT_LO.
5. Without a wrap ``phi`` takes the sum.

The step is a recurrence that must close in one clk_core cycle. The rate of the step is chosen a
cycle ahead, in the cycle between two samples. The adder works a byte at a time, with the upper
bytes formed for both values of their carry in, and the next ``phi`` and ``k`` are formed for both
values of the carry into the top byte. That carry, the last to settle, only selects between them.

A skip needs one newer L5 sample than the centre, which is why L1 is delayed by one sample. A second
net skip would need a sample that has not arrived yet, and this is the reason for the lower end of
the range. The reset state is ``phi = 0``, ``k = 0``, ``r = 0`` and all history zero. At the
epoch sample, before its step, ``phi`` and ``k`` are latched into ALIGN_PHASE and ALIGN_OFFSET.

Channels
--------

Each partition has four hardware channels, two for L1 and two for L5. A channel serves its two
sub-slots on alternate clk_core cycles. Sub-slot 0 steps in the cycle after the one with
``smp_valid``, when the input register holds the sample, and sub-slot 1 steps in the cycle after
that. The NCO sums, the carrier phase for the wipe-off and the pending words of an idle slot are
taken for a sub-slot in the cycle before its step, from its state and shadow words, so that each
32-bit add has a cycle of its own. Each sub-slot accumulates the lower 8 bits of each tap in the
cycle after its step and the upper 16 bits, with the carry, in the cycle after that. You program a
slot with four NCO words, and the interface document gives their formats and when a written word
takes effect.

For each sample a running slot does the following, in this order. Here ``si`` and ``sq`` are the
slot's band sample, ``N = NUM_TAPS``, ``m`` is the tap spacing code (a spacing of ``2^-m`` chip)
and ``LEN`` is 1023 for L1 and 10230 for L5.

1. Wipe-off. With ``j = carr_phase[31:29]``, ``COS = (2, 1, -1, -2, -2, -1, 1, 2)[j]`` and
   ``SIN = (1, 2, 2, 1, -1, -2, -2, -1)[j]``, the products are ``i1 = si*COS + sq*SIN`` and
   ``q1 = sq*COS - si*SIN``, both 7-bit signed.
2. Accumulate. For each tap ``t``, with ``c_t = -1`` when tap line bit ``t`` is 1 and +1 otherwise,
   ``acc_i[t] += c_t * i1`` and ``acc_q[t] += c_t * q1``, wrapping at 24 bits.
3. Carrier NCO. ``carr_phase`` adds ``CARR_FREQ`` modulo 2^32. The 16-bit cycle count goes up by
   one when the unsigned add carries and ``CARR_FREQ >= 0``, and down by one when it does not carry
   and ``CARR_FREQ < 0``.
4. Code NCO. The 33-bit sum ``code_frac + CODE_FREQ`` gives the chip tick (its carry) and the new
   ``code_frac``. A tap tick is a chip tick or a crossing of a multiple of ``2^-m`` chip by
   ``code_frac``. A code epoch is a chip tick at ``chip = LEN - 1``.
5. Chip update. On a code epoch the chip counter returns to 0, the shift registers return to their
   initial states and the NH20 index advances modulo 20. On any other chip tick the chip counter
   counts up and the shift registers step once.
6. Tap line. On a tap tick the tap line shifts by one, tap 0 taking the code bit after this
   sample's chip update and tap ``t`` taking the old tap ``t - 1``. On L5 the code bit is the chip
   XOR the current NH20 bit, which removes the overlay.
7. Dump. On a code epoch the slot dumps (see Dumps and long integrations), and then its pending NCO
   words are applied.

A dump therefore holds all samples up to and including the one whose code step ended the code
period. ``CODE_FREQ`` must not exceed ``2^(32-m)``, so that a sample makes at most one tap tick.
Idle slots do not update, and their accumulators, tap line and NCO state hold.

Code generators
~~~~~~~~~~~~~~~

The L1 channels generate the C/A code of IS-GPS-200, *Navstar GPS Space Segment/Navigation User
Segment Interfaces*, section 3.3.2.3. The L5 channels generate the pilot code of IS-GPS-705,
*Navstar GPS Space Segment/User Segment L5 Interfaces*, section 3.3.2, with its NH20 overlay taken
off. Shift register stages are numbered from 1, a step moves stage ``i`` into ``i + 1`` and the
feedback into stage 1, and the output is the last stage. Chip bit 0 stands for +1 and bit 1 for -1
in the correlator.

========  ======  ========================================  ===================================
Register  Stages  Feedback                                  Initial state
========  ======  ========================================  ===================================
G1 (L1)   10      s3 ^ s10                                  all ones
G2 (L1)   10      s2 ^ s3 ^ s6 ^ s8 ^ s9 ^ s10              PRN initial state bits 9:0, bit 0
                                                            in stage 1
XA (L5)   13      s9 ^ s10 ^ s12 ^ s13                      all ones, and again after 8190 of
                                                            its own steps
XB (L5)   13      s1 ^ s3 ^ s4 ^ s6 ^ s7 ^ s8 ^ s12 ^ s13   PRN initial state bits 12:0, bit 0
                                                            in stage 1
========  ======  ========================================  ===================================

The L1 chip is ``G1.s10 ^ G2.s10``. The L5 chip is ``XA.s13 ^ XB.s13``, XA being short-cycled to
8190 chips while XB runs through the whole 10230-chip code. The NH20 sequence, index 0 first, is
0 0 0 0 0 1 0 0 1 1 0 1 0 1 0 0 1 1 1 0.

Epoch mark in a partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition input register takes ``smp_epoch`` with the epoch sample at edge ``E + 6``, and the
mark acts at edge ``E + 7``, the end of sub-slot 0's step cycle. At that edge:

1. Each slot latches its code measurement ``{chip[13:0], code_frac[31:14]}``, its carrier
   measurement ``{cycle count[15:0], carr_phase[31:16]}`` and its merge count, and the merge
   counter clears. The values are those before the epoch sample's step, and idle slots latch their
   held values.
2. The partition flips its current buffer. Buffer 0 is current after ``rst_n``, so buffer
   ``e mod 2`` is current after mark ``e``.
3. Idle slots of sub-slot 0 apply their pending NCO words and may start running. Idle slots of
   sub-slot 1 do the same one edge later, at ``E + 8``, the end of their own step cycle.

Each running slot then processes the epoch sample as usual, including one that has just started.
A code epoch at the epoch sample dumps into the new buffer, and one at the sample before it is
dumped into the old buffer or counted in the latched merge count.

Data bits and overlay signs would cancel a 100 ms sum of raw dumps. A dump is therefore negated
when its prompt I is negative before it is added, and the L5 channels track the pilot without its
overlay. This needs carrier-phase lock, which the code-minus-carrier measurement needs anyway.

Dumps and long integrations
---------------------------

Each slot has a dump register that holds the I and Q of each tap at 24 bits, with a busy flag and a
buffer tag. At a code epoch a free dump register is taken at the end of the cycle in which the
slot accumulates the lower 8 bits of this sample. It takes the current buffer as its tag and
becomes busy, and the accumulators restart from 0 at the next sample. Two clk_core cycles after the
take, once the upper bits of the accumulators hold this sample too, the dump register loads them
(with this sample's product), and only then is the dump offered to the integration unit. The busy
flag stays set for 255 clk_core cycles after the take and is then cleared by a counter of the
slot, not by the reader. The integration unit must have written the dump into the SRAM by then.

A code epoch that ends while the dump register is busy is not dumped. The accumulators keep
running, so its samples carry into the next integration, and the slot's merge counter goes up.
Samples come two clk_core cycles apart, so a code epoch 128 or more samples after the slot's
previous dump is dumped, and one that comes fewer than 128 samples after it is merged. This makes
merges a function of the sample stream alone. The exception is a ``div_sync`` restart in between.
It stretches one clk_smp period to at most 5 clk_core cycles, so it can turn a code epoch 127
samples after the dump (257 cycles) into a dump, but not one 126 samples after it (255 cycles). The
24-bit accumulators hold the longest merged integration. The merge counter counts merged code
epochs since the last epoch mark, saturates at 255, and is latched and cleared at the epoch mark.

The integration unit of each band takes one waiting dump at a time, the lowest slot first, and
works through taps 0 to ``N - 1`` in order. It reads the stored words of two taps and then writes
both, so each tap takes two clk_meas cycles and the dumps follow each other back to back. Each
tap's I and Q passes the dump select mux and a hold delay cell into a clk_meas register before the
adder. When the dump's prompt I is negative, the 24-bit I and Q of every tap are sign extended to
32 bits and then negated in two's complement, so -2^23 becomes +2^23. The result goes into SRAM
word ``{buffer, c, s, tap}`` of the band. If the slot's dump count for that buffer is 0 the words
are written, and otherwise they are added with a 32-bit wrap. The dump count then goes up by one.

When all four slots of a band dump at once, the last of them is written about 234 clk_core cycles
after its take at 7 taps, inside the 255 cycles of the busy flag, and sooner at 5 taps. This
includes the two cycles from the take to the load and one read from the read port that is taken as
the dumps arrive. At 8 taps it would take about 262 cycles, more than the hold, so this hold serves
at most 7 taps.

Dump counts are kept per slot and buffer, 8 bits wide and saturating at 255. A buffer's counts
clear when it becomes current. The flip reaches clk_meas at the first clk_meas edge after
``E + 7``. From the following cycle on, the partition pulses ``lti_epoch`` for one clk_meas cycle
as soon as no dump tagged with the old buffer is left unwritten. The pulse therefore comes one
clk_meas cycle after that edge at the earliest.

Marks may come 144 clk_core cycles apart, fewer than the 255 that a dump may take to be written. A
dump can therefore still be unwritten at the second flip after its take, when its buffer becomes
current again. Such a dump is dropped. From that flip on its taps are read but not written, and it
is not counted. Its dump register is released as usual. The buffer therefore holds exactly the dumps
taken while it was current. The dropped dump's epoch is abandoned anyway, because ``lti_epoch`` of
that epoch waits for the dump and the next mark comes first.

Memories
--------

===============================  ==========  =====  ==================================================
SRAM                             Placed in   Count  Contents and address
===============================  ==========  =====  ==================================================
RM_IHPSG13_1P_64x64_c2_bm_bist   partition,  8      long integrations ``{I[31:0], Q[31:0]}`` at
                                 one per            ``{buffer, c, s, tap[2:0]}``, double-buffered,
                                 band               filled by 8 taps
RM_IHPSG13_1P_256x64_c2_bm_bist  top         1      8 words of filter state for each of 32
                                                    satellite-bands, at ``{satellite[3:0], band,
                                                    word[2:0]}``
RM_IHPSG13_1P_512x32_c2_bm_bist  top, one    4      64 epochs of CMC history for the partition's 4
                                 per                satellites on 2 bands, at ``{epoch mod 64,
                                 partition          satellite[1:0], band}``
===============================  ==========  =====  ==================================================

The SRAMs are clocked by clk_meas, and each output is registered before any arithmetic. At the slow
corner the 64x64 and 256x64 SRAMs read 5.5 ns after the clock and the 512x32 SRAM reads 6.7 ns
after it. The BIST inputs are tied inactive, all bits are written (``A_BM`` all ones) and ``A_DLY``
is tied high. In test mode the wrapper blocks all accesses, and scan shift cannot write an array.

The history SRAMs stand along the whole top strip and the engine at its centre, so each history
SRAM has a request register and a read register beside it, and each end of the path gets a
clk_meas cycle of its own. A request that the engine makes in clk_meas cycle ``c`` is registered at
the end of that cycle and reaches the SRAM at the end of cycle ``c + 1``, where a write takes
effect. The read data is registered beside the SRAM at the end of cycle ``c + 2`` and is taken by
the engine at the end of cycle ``c + 3``. The read register loads only after a read, so the output
of a write never reaches the engine. Requests keep their order through these registers.

SRAM contents are not cleared by reset. The first dump into a buffer writes, and the engine keeps
its ``init`` and history-count flags in flip-flops. Stale contents are therefore never read as data.

Measurement engine
------------------

The engine takes the epoch mark from the top's sample path. The mark reaches it 2 or 4 clk_core
cycles before the partitions' input registers take ``smp_epoch``, so the engine has counted it
before the partitions flip. It crosses into clk_meas as a toggle that flips at the clk_smp edge
that captures the marked sample, so a ``div_sync`` restart can neither drop nor repeat it.
``EPOCH_COUNT`` counts these marks, and the epoch processed after mark ``e`` carries number ``e``.
The first mark after ``rst_n`` is mark 1. It reads the buffer that was current before mark ``e``.
After the mark the engine waits for ``lti_epoch`` from all four partitions, and it reads ENGINE_EN
once, when the last of the four pulses has arrived. If ENGINE_EN is 1, the engine processes
satellites 0 to 15 in order, both bands of each. If it is 0 the engine posts no record and changes
no filter state for that epoch, but writes an INVALID history entry for every satellite-band. The
history then stays one entry per epoch, and a later gradient test never reads an entry left from an
older epoch. A setting written while ENGINE_BUSY is 1 can act from any later step of that epoch,
and which satellites see it is free.

Each satellite has a read phase and a commit phase. The read phase fetches the long integrations,
measurements, filter state and history entry, and computes. The commit phase writes the filter
state and the history entry and pushes the four record words into the result FIFO. It begins only
when the FIFO has room for all four words, and once begun it completes even if an epoch mark
arrives. A mark that reaches the engine in the cycle in which a commit would begin counts as
arriving after it, so that commit completes too.

Each arithmetic step of the engine takes two clk_meas cycles. The first registers the ALU's
operands, once the values that the step waits for are there, and the second takes its result. A
fold of a distance into half a code period either side of zero is a one-cycle compare followed by
an add step, so that the compare and the add each have a cycle. The testbench's workload run prints
``FIGURE epoch_cycles 3427`` in a bench run on commit 2185752, which is the time in clk_meas cycles
from the capture of the epoch mark to the transfer of the epoch's last result word, against the
20,000 allowed. The workload run of commit b21de80 gave 2,851, before the steps took two cycles and
the history SRAMs had their registers.

The engine must finish an epoch before the next epoch mark, because the partitions then flip back
and overwrite the buffer and the latched measurements that it reads. If the next mark comes first,
including while the engine still waits for ``lti_epoch``, the epoch is abandoned:

* records already posted stand,
* the satellite in progress and all later ones post no record and change no filter state,
* their history entries for epoch ``e`` are written as INVALID (``0x8000_0000``), which counts as a
  history write,
* OVERRUN_COUNT goes up by one, saturating at 255, and later records carry it.

An epoch abandoned while the engine still waits for ``lti_epoch`` counts an overrun only if
ENGINE_EN is 1 at that time. ``res_ready`` stalls only the engine. A result bus held off for long
enough leads to an abandoned epoch.

Epoch marks must reach the engine at least 36 clk_meas cycles apart, which 72 samples between
marks give. An abandon takes up to 36 cycles from the mark that causes it to the start of the next
epoch, and a second mark in that time is not told apart from the first. EPOCH_COUNT counts both,
but the earlier epoch is never processed and writes no history entry.

Algorithm
~~~~~~~~~

For satellite ``s`` and band ``b`` (1 for L1, 5 for L5 below), ``T_t = (I_t, Q_t)`` are the long
integrations of the old buffer, ``CM`` and ``CA`` the latched code and carrier measurements as
unsigned 32-bit values, and ``DC`` the dump count of the old buffer. Each sum and difference wraps
modulo 2^32 and is read as signed unless it says otherwise. A floor division by a power of two is
an arithmetic right shift. Products are formed at 64 bits and their low 32 bits are kept after the
shift. The register names stand for their values.

Correlator shape:

.. math::

   v &= (DC \ne 0), \qquad w = v \wedge (I_P \le 0), \qquad o = v \wedge \neg w \\
   q(x) &= \mathrm{sat}_{32}\left(\mathrm{trunc}\left(\frac{4096\, x}{I_P}\right)\right) \\
   \mathit{sym} &= q(I_0 - I_{N-1}), \qquad \mathit{ratio} = q(I_0 + I_{N-1}),
   \qquad \mathit{el} = q(I_{P-1} - I_{P+1})

Here ``x`` is formed without overflow (up to 34 bits), ``trunc`` rounds toward zero and
``sat32`` clamps to the signed 32-bit range. ``sym``, ``ratio`` and ``el`` are 0 unless ``o``.

Code range in millimetres, with ``C = CODE_PERIOD`` and ``h = floor(C / 2)``:

.. math::

   R &= \left\lfloor \frac{CM \cdot \mathrm{CODE\_SCALE}_b}{2^{18}} \right\rfloor
   \operatorname{mod} 2^{32} \quad \text{(unsigned)} \\
   \mathrm{wrap}(x) &= \begin{cases} x - C & x > h \\ x + C & x < -h \\ x & \text{otherwise}
   \end{cases}

``wrap`` reads its argument as signed, ``R`` included.

Filter state per satellite and band is ``S``, ``A``, ``CMC_prev``, ``DIV`` (signed 32-bit) and
``CA_prev`` (unsigned 32-bit) in the filter-state SRAM, and the flip-flops ``init`` and ``n_h``
(0 to 64), which ``rst_n`` clears. On the first valid epoch (``v`` and not ``init``):

.. math::

   S = R, \quad A = 0, \quad \mathit{cmc} = \mathrm{wrap}(R), \quad \mathit{DIV} = 0, \quad
   CA_{\mathrm{prev}} = CA, \quad \mathit{init} = 1, \quad g = 0, \quad \mathit{hist\_ok} = 0

On a later valid epoch, with ``H_old`` the history entry read at index ``e mod 64``:

.. math::

   \Delta\varphi &= \left\lfloor \frac{(CA - CA_{\mathrm{prev}}) \cdot \lambda_b}{2^{24}}
   \right\rfloor \\
   A &\leftarrow A + \Delta\varphi, \qquad p = S + \Delta\varphi \\
   S &\leftarrow p + \left\lfloor \frac{\mathrm{wrap}(R - p)}{2^{\mathrm{SMOOTH\_SHIFT}}}
   \right\rfloor \\
   \mathit{cmc} &= \mathrm{wrap}(R - A) \\
   \mathit{DIV} &\leftarrow \mathit{DIV} + \left\lfloor \frac{\mathrm{wrap}(\mathit{cmc} -
   \mathit{CMC}_{\mathrm{prev}}) - \mathit{DIV}}{2^{\mathrm{DIV\_SHIFT}}} \right\rfloor \\
   CA_{\mathrm{prev}} &\leftarrow CA \\
   \mathit{hist\_ok} &= (n_h = 64) \wedge (H_{\mathrm{old}} \ne \mathrm{INVALID}), \qquad
   g = \mathit{hist\_ok} \;?\; \mathrm{wrap}(\mathit{cmc} - H_{\mathrm{old}}) : 0

Here ``lambda_b`` is ``LAMBDA_L1`` or ``LAMBDA_L5``. On a valid epoch ``CMC_prev`` takes ``cmc``.
When ``v`` is 0, the filter state and ``init`` are unchanged and ``g`` and ``hist_ok`` are 0. In
both cases the history entry at index ``e mod 64`` is written with ``cmc`` when ``v`` is 1 and
INVALID otherwise, and ``n_h`` becomes ``min(64, n_h + 1)``. ``cmc`` never equals INVALID.

Cross-band results, where ``init`` is the value after this epoch:

.. math::

   \mathit{xdef} &= (o_1 \wedge o_5) \;?\; \mathit{sym}_1 - \mathit{sym}_5 : 0 \\
   \mathit{IF} &= (\mathit{init}_1 \wedge \mathit{init}_5 \wedge v_1 \wedge v_5) \;?\;
   \left\lfloor \frac{\mathrm{IF\_K1} \cdot S_1 - \mathrm{IF\_K5} \cdot S_5}{2^{16}}
   \right\rfloor : 0

The flags and the four record words are given in the interface document. The ``alarm`` flag is 1
when any test of the record fails (divergence, gradient, ratio or deformation on either band), and
the sticky ALARM_SEEN bit of STATUS is set as the engine posts a record with ``alarm`` 1.
``alarm`` is formed from the flags of the same record and adds no cycle to the engine. The two
make up revision 2 of the block (0x02 in ID bits 15:8), and revision 1 has neither.

Delay loop
~~~~~~~~~~

The cross-band delay loop sums the early-minus-late difference of the two bands over the
satellites that are ``o`` on both:

.. math::

   \mathit{err} &= \sum_{s \,:\, o_1 \wedge o_5} (\mathit{el}_5 - \mathit{el}_1) \\
   \mathrm{ALIGN\_RATE} &\leftarrow \left\lfloor
   \frac{\mathrm{LOOP\_GAIN} \cdot \mathit{err}}{2^{20}} \right\rfloor

The rate follows the error, so the aligner's delay is the sum of the errors over the epochs and
the loop holds the delay where ``err`` is 0. With ``N`` samples between marks and ``err`` changing
by ``sigma`` for each sample of delay, an epoch moves the delay by ``K = LOOP_GAIN * N * sigma /
2^52`` times the error. The rate used in an epoch comes from the long integrations of two epochs
before, so the delay settles for ``0 < K < 0.83`` and fastest near ``K = 0.19``. With 16
satellites at spacing code 0, ``sigma`` is about 95,000, and at 8,200 samples between marks the
delay comes within 0.2 sample of a 1.0-sample lead within 60 marks for LOOP_GAIN from 300,000 to
3,000,000, without overshoot up to 1,000,000. A negative gain or a ``K`` above 0.83 drives the
delay to a limit of the aligner. A delay that drifts by ``d`` samples an epoch is followed with an
offset of about ``d / K``.

The update is written once, after all 16 satellites of an epoch are committed, and only when
LOOP_EN is 1. The engine reads LOOP_EN when the last satellite's commit ends. The update then
completes even if an epoch mark arrives meanwhile, and the next epoch starts after it. An abandoned
epoch makes no update. The aligner takes a loop update at the first epoch mark after the update
is written, and one written close to a mark at that mark or the next, as for a bus write.

Clocks
------

========  ========================  ======  ===========  ==================================
Clock     Source                    Period  Setup        Domain
                                    (ns)    uncertainty
                                            (ns)
========  ========================  ======  ===========  ==================================
clk_core  port, north edge centre   5.714   0.171        correlators, alignment, dividers
clk_smp   clk_core divided by 2     11.428  0.343        sample capture
clk_meas  clk_core divided by 4     22.856  0.686        dump integration, SRAMs, engine,
                                                         commands, result port
hclk      port, asynchronous        20      0.6          AHB slave
scan_clk  port                      40      1.2          scan shift only
========  ========================  ======  ===========  ==================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Hold is met at the fast
corner as well. clk_smp has one clk_core cycle high and one low, clk_meas two high and two low, and
every clk_meas rising edge coincides with a clk_smp rising edge.

The three synchronous clocks form one family. Each path among them is timed at its true ratio, so
a crossing gets one clk_core period at worst, with the capture clock's uncertainty. There are no
false paths or clock groups among them. Crossings between hclk and clk_meas pass two-flop
synchronizers and are bounded by a maximum delay of 10 ns.

One multicycle path is set, inside the partition, from the dump registers to the dump
integration's tap capture (``captured_tap`` and ``negate``), clk_core to clk_meas. A slot's dump
register loads on the clk_core edge on which its dump toggle flips, and it holds until the
integration has written the dump. The integration sees the toggle at the next clk_meas edge, issues
the tap read there and captures the tap two clk_meas edges later. Setup is therefore timed over four
clk_core periods (one clk_meas period) from the load, and hold at the default edge. An assertion in
the integration checks in every testbench run that the captured slot's register did not load in the
clk_meas period before the capture.

The clocks reach their registers in two levels. At the top, a clock unit under the clock pins
makes the three roots of the family, and a trunk of large buffers carries each of clk_core and
clk_meas to its pin on every partition. Inside each partition a tree of its own runs from each pin
to the flip-flops and SRAMs. The top's own registers hang on taps beside the ends of the trunks and
are padded to the partitions' mean arrival, so that every register of one clock is reached at
about the same time. The targets are an insertion delay of at most 5.1 ns from the clk_core pin to
every partition flip-flop and SRAM at the slow and the fast corner, dividers included, and a skew
of at most 0.6 ns within each clock over both levels and between clk_core and each divided clock
on every crossing. The budget that meets them is derived under Budgets. All clocks are timed as
propagated clocks, and figures are for the slow corner unless stated otherwise.

Clock unit
~~~~~~~~~~

The clock unit is placed in the top rows of the core, within 30 um east and west of the clk_core
pin at the centre of the north edge. clk_core first passes the root mux (``u_root_mux``, a
``sg13g2_mux2_1``), which selects scan_clk in test mode so that the dividers shift too. The root
clock at its output goes three ways:

* through two ``sg13g2_buf_4`` to the registers on the root clock, which are the divider
  registers, the root reset synchronizer and the register that takes ``div_sync`` from its port
  register (two buffers because the kit's fanout limit of 8 holds on clocks too),
* through the divider registers (``sg13g2_dfrbpq_1``) to the clk_smp and clk_meas scan muxes,
* through the balance delay (``sg13g2_dlygate4sd1_1``), which stands in for a divider register's
  clock-to-output, to the clk_core scan mux.

hclk passes a fourth scan mux. Each divider register drives only its scan mux and one
``sg13g2_buf_1`` that takes its other loads, so that its edge stays sharp. The flow then adds
``sg13g2_buf_1`` cells in front of each family mux whose output is early until the three outputs
are within 0.06 ns of one another. The generated clocks are defined on the scan mux outputs. A
register that feeds a register on the root clock is placed within 1,000 um of the unit, because
the root register captures one tree insertion delay ahead of the trees and leaves that path about
1 ns for its wire.

The divided clocks set the time at which the roots leave the unit. From the slow corner's Liberty,
the root mux takes 0.20 ns at about 15 fF, a root buffer 0.18 ns at about 20 fF, the divider
register's clock-to-output 0.32 ns at about 8 fF and the scan mux 0.24 ns into a trunk root, 0.94
ns in all and 0.96 ns from the pin. The whole sign-off run ``signoff_5`` measured the clk_core path
of ``sqm_top_route_5`` as follows, with the clk_core mux output at 0.925 ns, within the unit's
0.06 ns of that.

===========================  ============
Point on the clk_core path   Arrival (ns)
===========================  ============
root mux input               0.017
root mux output              0.272
balance delay output         0.692
clk_core scan mux output     0.925
trunk root output            1.084
===========================  ============

In shift mode every mux selects scan_clk, which enters through one ``sg13g2_buf_8`` under its pin.
The scan inputs of the three family muxes are delayed by the time that clk_core takes through the
root mux and the balance delay, and the root mux's scan input passes ``sg13g2_dlygate4sd3_1`` cells
until the registers on the root clock are clocked with the trees. The trees therefore keep in
shift mode the balance that they have in ``func``.

Trunks
~~~~~~

Each of clk_core and clk_meas runs from its scan mux to its pin on the four partitions through a
trunk of ``sg13g2_buf_16``, built as a balanced tree with a buffer at least every 1,000 um:

#. a root buffer 7.56 um under the mux, 12 um west of it for clk_core and 24 um east for
   clk_meas,
#. a stem of about 450 um south on Metal4 to the trunk's row, 15 um (clk_core) and 24 um
   (clk_meas) above the partitions' pins, with one buffer at its foot,
#. a run of about 1,970 um east and west to a tap midway between the two partitions of each half
   of the row, with a buffer at its middle and one at the tap,
#. a run of 985 um from each tap to a last buffer above each partition's pin, which drives the
   pin.

Every partition pin is thus five ``sg13g2_buf_16`` after its mux, and the two clocks take the same
path 9 um apart. The taps lie about symmetric about the clock pin, so the east and west runs
differ by twice the trunk root's offset from the taps' midpoint, a few tens of um. At about 0.5 ps
per um of Metal3 run, with the slew that it adds, that is worth a few hundredths of a nanosecond
between partitions. The flow then pads the earlier pin of each partition with
``sg13g2_buf_1`` cells in front of its last trunk buffer until the two pins are within 0.10 ns,
with placement parasitics. One pad moves a pin by about 0.19 ns (0.27 ns in the ``sg13g2_buf_1``
at 17 fF and a 0.34 ns input slew, less 0.08 ns that its sharper edge saves in the last buffer),
about the width of that window. The trunk nets are then kept from timing repair, which in
``sqm_top_route_5`` had put three buffers into the clk_core trunk, one of them a ``sg13g2_buf_1``.

Routing moves the pins again, and a balance on the global route's wires left them up to 0.43 ns
apart once extracted (``signoff_11``). The first pass of the top's ECO therefore balances all
eight pins on the extraction of the routed database: each pin more than 0.06 ns before the latest
gets ``sg13g2_buf_8`` cells between its last trunk buffer and the pin, one at a time, each
measured at the pin, and one that takes the pin more than 0.06 ns past the latest becomes a
``sg13g2_buf_16`` where that lands nearer. Both nets are a few um long and the pin's load sets
the step, 0.10 to 0.12 ns. Each later pass of the ECO reads the extraction of the database that
the pass before it wrote, so the new nets are timed as routed.

The trunk's delay is derived from the kit's resistance and capacitance per um, which the flow uses
for its own estimates: 1.543 ohm and 0.183 fF on Metal3, 0.631 ohm and 0.166 fF on Metal4, and
0.684 ohm and 0.086 fF on Metal5. Sign-off reads the slow corner at 1.12 times the nominal
capacitance, so a 985 um run on Metal3 has 1,520 ohm and 202 fF. The technology LEF gives
0.515 ohm per um on all three layers (0.103 ohm per square at the 0.20 um width) and about 0.09 fF
per um, which is the capacitance to the substrate alone. The trunk stages of ``sqm_top_route_5``
carried 250 to 500 fF and measured 0.15 to 0.37 ns, which matches the kit's Metal3 figures and not
the LEF's. A wire's delay is taken as 0.38 RC + 0.69 R C\ :sub:`load`, and a buffer's delay is
the Liberty rise delay of the slow corner (1.08 V, 125 C) at the input slew and load in the table
below, so you can recompute each stage.

=================  ===========================  =====  =====  ======  =====  =====
Buffer             Wire driven                  Load   Input  Buffer  Wire   Stage
                                                (fF)   slew   (ns)    (ns)   (ns)
                                                       (ns)
=================  ===========================  =====  =====  ======  =====  =====
root               450 um of Metal4             100    0.14   0.176   0.012  0.188
foot of the stem   2 x 984 um of Metal3         435    0.07   0.242   0.133  0.375
middle of a run    984 um of Metal3             217    0.31   0.274   0.133  0.407
tap                2 x 985 um of Metal3, two    467    0.27   0.337   0.150  0.487
                   ``sg13g2_buf_16`` at each
                   end
last buffer        20 um and the partition's    34     0.34   0.225   0.000  0.225
                   pin, about 30 fF
total                                                                        1.682
=================  ===========================  =====  =====  ======  =====  =====

The trunk takes 1.68 ns from the mux, and the pins are reached at 0.93 + 1.68 = 2.61 ns. With
every run on Metal5 the trunk would take 1.00 ns, and one run moved from Metal3 to Metal5 is about
0.2 ns faster (0.20 against 0.41 ns in the middle of a run, 0.24 against 0.49 ns at a tap). Clock
nets are routed on Metal3 to Metal5 without a fixed layer for each run, so the router's choice can
move one pin against another by that much. At the fast corner (1.32 V, -40 C), with the flow's
0.88 times the nominal capacitance, the unit takes about 0.45 ns and the trunk 0.91 ns, and the
pins are reached at about 1.36 ns.

Top's own registers
~~~~~~~~~~~~~~~~~~~

The top's own registers of clk_core and clk_meas hang on taps, one ``sg13g2_buf_16`` for each
partition and clock, placed three rows above the last trunk buffer and fed from the same 985 um
run. Each register goes to the tap nearest to it east to west, so that a tap's tree spans half a
partition's width on either side. A clock gate whose registers lie in several tap regions gets a
copy in each region, with the same enables. The registers whose outputs reach a register on the
root clock, the div_sync port register and the register whose scan output enters the restart
counter, hang instead on a clk_core tap of their own, an ``sg13g2_buf_16`` beside the unit fed
from the clk_core scan mux. The unit lies midway between two partitions' taps, so without it these
registers would hang at the far end of a long branch, reached after the partitions' flops, while
their paths into the root registers have about 1 ns. clk_smp and hclk each start from one
``sg13g2_buf_4`` under their mux. The tree builder builds below these roots, which are held in
place, with leaves of at most 8 sinks within 60 um and a buffer every 250 um.

The flow then pads each root with ``sg13g2_buf_4`` cells beside it until the mean latency of its
sinks at the slow corner is within half a buffer of the partitions' mean flop arrival, and takes
back any pad that carries it further past the target than that. That target is the mean, over the
eight partition pins, of the pin's arrival and the partition's internal latency, which is read
from the partition's timing view as the midpoint of its shortest and longest clock path and taken
as 2.4 ns at most, since the view of a partition without a tree gives several periods. hclk is padded to the same target although it is asynchronous to the family in ``func``,
because in ``shift`` every root carries scan_clk, and an unpadded hclk tree would be about 3.6 ns
early against its neighbours.

These pads are set on the placement's wires, and once routed the top's registers spread again:
in ``signoff_13`` 302 clk_core and 835 clk_meas registers of the top came before 4.47 ns, against
partition flops up to 4.99 ns. The second pass of the top's ECO works on the extracted wires. It
takes the partitions' latest flop as the latest pin arrival plus the longest clock path of the
partition's timing view, and delays each register of clk_core, clk_meas and clk_smp below the
taps that arrives more than 0.40 ns before it, to 0.25 ns before it. hclk, which reaches no
partition, takes its own latest register as the reference. A delay goes in front of the highest
buffer or clock gate whose registers are all early, or else in front of the early registers of one
net, as a chain of ``sg13g2_buf_1``: the first is measured, and the rest of the gap is counted in
steps of at least 0.08 ns. A group keeps 0.10 ns of setup slack on each path that its registers
launch and stays 0.02 ns under the reference, and hold is repaired in the same pass. The registers
on the dividers' root clock are not moved.

Partition trees
~~~~~~~~~~~~~~~

Inside the partition the tree builder starts from the two pins, which sit within 40 um of the
centre of the north edge. It forms leaves of at most 8 sinks within 60 um, places a buffer every
250 um, uses ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with a ``sg13g2_buf_8`` at the
root, and balances the levels. The flow then balances the gated branches of each tree. An early
branch gets one ``sg13g2_buf_8`` in front of its clock gate for each 0.10 ns by which its sinks'
mean leads the tree's mean, and delay buffers above late sinks are removed, for up to six rounds,
so that every gated branch comes within about one buffer's delay of the mean. Last, the pin of
clk_meas, the smaller tree, is padded with ``sg13g2_buf_4`` cells until the mean insertion delay of
clk_meas is within half a buffer of that of clk_core. A ``sg13g2_buf_4`` pad takes about 0.14 ns,
so the two means end within 0.07 ns.

The NCO load's 32 clock gates take their enables from clk_meas registers at the late end of
clk_meas's tree. Placed above their branches' root and leaf buffers, their clock pins came 0.61 to
0.79 ns before those registers (``signoff_13``), past the 0.6 ns target for a crossing. After the
tree builder each of these gates is replaced by copies at the leaves of its branch, one for each
register or pair of registers within 15 um, all on the gate's enable and scan enable, and the
branch's buffers carry the free clock. The copies' clock pins come two buffer levels later, while
their registers keep their place in the tree. A ``sg13g2_slgcp_1``, the kit's only size, keeps its
edge under the sinks' limit of 0.15 ns with one or two registers: with four or eight each register
took a buffer of its own, up to 0.4 ns late (``runs/sqm_clock_rework_3_trials.rst``).

The core is 1,935 by 960 um, so the farthest sink lies about 1,930 um of wire from the pins. About
8,000 clk_core sinks make about 1,000 leaves of 8 and ten levels of branching. With the leaf
buffers, the root and a second buffer on each of the two long upper branches (about 480 um from
the pins to the middle of the core and 484 um east or west from there), a sink lies about 14
stages below its pin. A stage of ``sg13g2_buf_8`` that drives 250 um of wire and one
``sg13g2_buf_8`` (272 ohm and 49 fF on the mean of Metal3 and Metal4, on which the flow estimates
clock wires, and 8 fF) takes 0.147 ns in the buffer at a 0.07 ns input slew and 0.007 ns in the
wire. A stage of 125 um takes 0.14 ns, and stages of the partition's tree on the placement of
``sqm_corr_route_3`` measured 0.10 to 0.14 ns. Fourteen such stages give 1.4 to 2.0 ns, and a clock
gate (``sg13g2_slgcp_1``, 0.23 to 0.28 ns at 20 to 30 fF) takes about one stage more on a gated
branch, to which the other branches are balanced. At the fast corner a stage takes about 0.07 ns
and the tree about 1.0 ns.

A trial of this tree on the placement of ``sqm_corr_route_3``, before timing repair, measured the
figures below at the slow corner. Balancing the gated branches took the skew of the earlier tree,
with a buffer every 100 um, from 0.69 to 0.35 ns in the same trial.

=========  ==========================  ============  =================================
Tree       Mean insertion delay (ns)   Skew (ns)     Earlier tree, a buffer every
                                                     100 um
=========  ==========================  ============  =================================
clk_core   1.92                        0.38          2.25 ns mean, 0.65 ns skew
clk_meas   1.95                        0.56
=========  ==========================  ============  =================================

On-chip variation on crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off derates every delay by 5%, late on the launch path and early on the capture path, and
gives back the pessimism on the part of the two clock paths that they share. clk_core and the
divided clocks share the path from the clk_core pin to the root mux output (0.27 ns at the slow
corner, about 0.10 ns at the fast one), so a crossing between them loses 5% of both clock paths
below that point, on setup and on hold. The loss is largest between the latest sinks of the two
clocks, and a crossing can launch and capture at any sinks, so the budget is taken from the
latest sinks. The mean tree latency gives 0.43 ns, which is too little, and the table under
Budgets takes 0.47 ns.

==================  ==============  ==============  ==============  ======
Case                Latest          Latest          Both paths      Loss
                    clk_core sink   clk_meas sink   below the       (ns)
                    (ns)            (ns)            split (ns)
==================  ==============  ==============  ==============  ======
budget, slow        5.0             5.0             9.46            0.47
limit, slow         5.1             5.1             9.66            0.48
``signoff_25``,     4.758           5.005           9.223           0.461
slow
budget, fast        2.4             2.4             4.60            0.23
``signoff_25``,     2.057           2.145           4.002           0.200
fast
==================  ==============  ==============  ==============  ======

The budgeted latest sink is the sum of the two insertion budgets (2.7 + 2.3 ns), and clk_meas
carries the latest divided-clock sinks. Counted without giving back the shared path, the loss in
``signoff_25`` would be 0.488 ns. The 5.1 ns insertion limit bounds the loss at 0.48 ns, and
the latest sinks of ``signoff_25`` (release 2.4) are 0.342 ns (clk_core) and 0.095 ns (clk_meas)
under that limit.

The partition's constraints cover its part of the loss by derating its trees from the pins. The
top's part is the loss on the two trunks from the root mux output to the partition's pins, and the
offset between the two pins, which the constraints add as inter-clock uncertainty. The latest pins
lie at the latest sinks less the partition's latest tree. The partition's trees of ``signoff_19``,
timed alone with the clock targets check, reach their latest sinks at 1.93 ns (clk_core) and 2.06
ns (clk_meas) at the slow corner, and at 0.80 and 0.85 ns at the fast one, once the delay of the
driving cell at their pins is taken off. The latest pins of ``signoff_18`` are thus reached at
about 2.86 and 2.84 ns at the slow corner and 1.24 and 1.25 ns at the fast one.

================================================  ===========  ===========
Top's part of a partition crossing (ns)           Slow setup   Fast hold
================================================  ===========  ===========
trunks, 5% of both pins' arrivals past the split  0.26         0.11
offset between the partition's two pins           0.02         0.01
sum                                               0.28         0.12
carried in the partition's constraints            0.35         0.20
margin                                            0.07         0.08
================================================  ===========  ===========

The constraints split their 0.35 ns into 0.10 ns of pin offset and 0.25 ns of trunk variation,
counted from the root buffers at 0.5 ns, and their 0.20 ns for hold into 0.10 ns of each. Counted
from the root mux output, the trunks take 0.01 ns more than their share at the slow corner and 0.02
ns more at the fast one, and the smaller measured offset covers both. Hold at the slow corner is
carried with the same 0.20 ns against a top's part of 0.28 ns. Flat timing, which counts the whole
loss, met hold at the slow corner with +0.140 ns in ``signoff_18``.

Divider restart
~~~~~~~~~~~~~~~

The dividers run freely from the release of the clk_core reset, without waiting for ``div_sync``.
``div_sync`` is an input on clk_core. A port register on the clk_core tree samples it, so that its
clock counts from the tree's mean arrival like every other port budget, and a register on the
root of clk_core, ahead of the balance delay like the divider registers, takes it one cycle later.
Let ``E0`` be the clk_core rising edge at which the port register first samples ``div_sync`` as 1
after it was 0. The first rising edge of both clk_smp and clk_meas after the restart comes at
clk_core edge ``E0 + 5``.

The restart only stretches. Edges up to ``E0 + 1`` follow the old phase, a high phase in progress
finishes at its normal time, and both divided clocks are then held low until ``E0 + 5``. No high or
low phase is ever shorter than nominal. The longest stretched period is 5 clk_core cycles for
clk_smp, from a rise at ``E0``, and 7 for clk_meas, from a rise at ``E0 - 2``. A rising edge of ``div_sync`` during a restart (edges ``E0 + 1`` to
``E0 + 4``) is ignored. The front end must restart its own divider by the same rule, which the
integration notes state as a requirement.

Across a restart ``res_phase`` keeps toggling on each clk_meas rising edge, so a stretched period
holds it longer. A word on ``res_data`` with ``res_valid`` high stays presented longer, and it
moves only on a clk_meas rising edge with ``res_ready`` high. No sample is lost or repeated when
the front end restarts in step, because it launches no sample during the stretch either.

Resets
------

``rst_n`` resets the synchronous family and ``hresetn`` resets hclk. Both are asserted
asynchronously and released through two-flop synchronizers. ``rst_n`` passes one synchronizer on
clk_core and a second on the root of clk_core ahead of the balance delay, which releases the
dividers, and the two release at the same edge. The synchronizers of clk_smp and clk_meas are
cleared by the released clk_core reset, so they follow it by two edges of their own clock once the
dividers run. The hclk synchronizer is cleared by ``hresetn``. In test mode each synchronizer is
bypassed to its reset input.

Each partition takes ``rst_meas_n`` from the top's clk_meas synchronizer. Its ``rst_core_n``
comes from a register in the distribution bank beside it, which the top's clk_core reset clears
and which releases one clk_core edge after it, so that the release reaches the partition's pin from
beside it and not across the strip. In test mode this register is bypassed to the top's clk_core
reset, like a synchronizer. The partition releases both resets again through a two-flop
synchronizer of its own. Its clk_core logic therefore leaves reset three clk_core edges after the
top's clk_core logic, and its clk_meas logic two clk_meas edges after the top's clk_meas logic. All
settings live in clk_meas registers under ``rst_n``. The hclk side holds only the bus state
machine.

While ``rst_n`` is asserted:

* the flip-flops of the synchronous family are cleared and the dividers are held,
* samples are dropped,
* ``res_valid``, ``nco_ready`` and ``lti_gnt`` are low,
* an AHB access in flight to the measurement side ends with ERROR, and new ones get ERROR until the
  measurement side is out of reset and has seen the hclk half clear. The clk_meas reset is brought
  into hclk as a level, which also holds the hclk half of the crossing cleared, so both halves
  restart empty.

The level is ``meas_up``, a register of the clk_meas half that the clk_meas reset clears and that
stays low after the release until the clk_meas half has seen the hclk half's level ``bus_ready``
low. The hclk half drops ``bus_ready`` with the clear of its request toggle whenever it sees
``meas_up`` low, and raises it only once it sees ``meas_up`` high again. The clk_meas half stays
cleared until it has seen ``bus_ready`` fall and rise after its own reset, so it finds the toggle
at rest, cleared after that reset, and no access from before a reset is carried out after it. This
holds whichever half leaves its reset first and however short the ``rst_n`` pulse is, because
``meas_up`` stays low until the hclk half has answered it.

After ``rst_n`` is released the registers hold their reset values, and the divided clocks run at a
phase unrelated to the front end until the next ``div_sync``. The first sample strobe comes five
clk_core edges after the top's clk_core release, and a sample needs six more edges to reach a
partition's input register, so the partitions, out of reset three edges after the release, lose no
sample. No NCO word reaches a partition before its clk_core logic is out of reset either, because
``nco_ready`` follows the later clk_meas release.

A reset of hclk alone (``hresetn``) clears only the bus state machine and the hclk half of the
crossing. The bus state machine is reset by ``hresetn`` itself, and the hclk half of the crossing
by the synchronized ``hresetn``. The interface document gives what the bus sees. The measurement
side keeps its settings and goes on correlating, processing and posting results. The hclk half's
reset clears ``bus_ready``, which stays low until the hclk half has seen the clk_meas half clear
(its ready level low), so the clk_meas half sees it low however short the ``hresetn`` pulse is and
holds its half of the crossing cleared until it has been seen high again. No register access is
performed meanwhile. After release the slave stalls any access with ``hreadyout`` low until the
crossing is clear. An access in flight when ``hresetn`` is asserted may or may not be carried
out. The request fields are loaded only as a request is sent, so a later address phase never
changes a request that the clk_meas half may still take. With each send the slave also sets
``request_tag`` to the toggle's new value, and the clk_meas half carries out a toggle change only
when it matches the tag, so the toggle cleared by the synchronized ``hresetn`` is acknowledged
without an access, whichever of it and ``bus_ready`` reaches its synchronizer first.

Modes and scan
--------------

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 by case analysis. In
``shift``, ``test_mode`` is 1, every clock root carries scan_clk, ``scan_en`` is timed as an input,
and ``rst_n`` and ``hresetn`` are held at 1.

The flip-flops form 20 scan chains. Chains 0 to 15 run through the partitions (chains
``4p`` to ``4p + 3`` through partition ``p``) and chains 16 to 19 through the top. The flow
stitches them. In test mode the output of each reset synchronizer, and of the register that
releases each partition's clk_core reset again, is bypassed to its pin reset, so scan data in
these flops never reaches a reset. A chain crosses between clock trees only through a lockup
latch, and no chain ends on the first stage of a synchronizer. At the top, the registers clocked
on the root of clk_core (the dividers, the root reset synchronizer and the divider's ``div_sync``
register) lead the clk_core tree by its insertion delay. They form a scan domain of their own,
entered from the nearest tree register and left through a lockup latch. Each latch is placed at
the register it feeds.

``scan_en`` reaches every scan flop and the partitions' ``scan_en`` pins through a buffer tree.
The flow gives each partition pin a buffer of its own and each 600 um area of the top's scan flops
one buffer, and buffers the nets below them for slew and fanout.

Floorplan
---------

The placement below is set by the data flow. The flow sizes both outlines from the cell area of each
synthesis, and the sizes in the table are those of the frozen RTL, derived under RTL freeze. They
supersede the plan's first estimates from a count of the main registers. The figures from synthesis
and placement are in the run records.

Partition
~~~~~~~~~

The partition outline, which is what the top places, is a 2:1 rectangle with its long edge east to
west, at 56% utilization of its core as placed. The main registers come to about 7,900 flip-flops
at 7 taps (2,688 in accumulators, 2,688 in dump registers, 2,048 in active and shadow NCO words,
512 in epoch latches) and about 8,900 with code generators, delay lines and pipelines. With about
10,600 other cells, 12% for the clock tree and repair, and the two SRAMs, this count gave a core of
about 1.5 mm2. Synthesis gives more cell area, and the core sized from it is 1,934.88 by 960.12 um.
The outline adds a margin of two rows north and south and 16 sites east and west for the pins, and
it is the outline that is kept at 2:1, at 1,950.24 by 975.24 um.

Both SRAMs sit on the south edge, one at each end, mirrored so that their pins face north. The
integration units sit above them, the channels in the middle and the ports on the north edge. The
SRAMs are 784.48 um wide, 1,569 um for the two, and with at least 60 um between them for their
keep-outs and the wiring from the integration units they need a core 1,630 um wide. If the core
comes out narrower, the L5 SRAM moves to the west end of the north edge with its pins facing
south, and the ports keep the rest of that edge.

Top
~~~

The four partitions stand in a row along the south edge with 20 um plain channels between them.
Above them runs the top strip, with its SRAMs along the north edge, pins facing south, and a gap of
400 um at the centre for the AHB and clock pins. The filter-state SRAM sits just west of the gap,
beside the engine, and each history SRAM sits above its partition's satellites, the middle two
beside the gap. The capture and alignment units sit at the west end, the engine and command
dispatch at the centre, the result port at the east end, and a distribution bank above each
partition. The clock unit sits next to the clock pin, and trunks run east and west along the strip
to the clock pins of each partition.

=======================  ==================  ==================================================
Size                     Value (um)          Derivation
=======================  ==================  ==================================================
partition core           1,934.88 x 960.12   outline less 7.68 um east and west and 7.56 um
                                             north and south
partition outline        1,950.24 x 975.24   height from the synthesized cell area and the
                                             SRAMs at 56% utilization, rounded to 258 rows,
                                             and width twice the height, rounded to 4,063 sites
SRAM row in a partition  1,630               2 x 784.48 plus 60 between the SRAMs
top width                7,876.32            4 x 1,950.24 plus 3 channels of 20 plus 7.68 east
                                             and west
top strip                480                 floor set by the top's horizontal wiring, above
                                             what its cells and SRAMs need at 45% utilization
top height               1,470.42            975.24 plus the strip, rounded up to 385 rows
                                             (1,455.30), plus 7.56 north and south
=======================  ==================  ==================================================

The top's SRAMs take 2,451 um of the north edge (784.48 for the 256x64 SRAM and 4 x 416.64 for the
512x32 SRAMs), which leaves the pin gap free.

Partition signals use Metal1 to Metal5, with the partition's grid on Metal5 and TopMetal1 and its
supply pins on TopMetal1. The top routes signals up to TopMetal1 and carries power on TopMetal2,
joined to the TopMetal1 straps of the partitions. The Metal4 supply pins of the SRAMs are crossed
by Metal5 straps.

Budgets
-------

=================================================================  ==========================
Item                                                               Budget
=================================================================  ==========================
insertion delay, top pin to the later pin of a partition           2.7 ns
insertion delay, partition pin to its latest flip-flop or SRAM     2.3 ns
reserve against the 5.1 ns limit                                   0.1 ns
skew between the outputs of the clock unit                         0.06 ns
skew between the two clock pins of a partition                     0.10 ns
skew between the four partitions' pins of one clock                0.15 ns
skew between the mean insertion delays of a partition's trees      0.07 ns
skew within one tree, in a partition or at the top                 0.40 ns
OCV on a crossing between clk_core and a divided clock             0.47 ns slow, 0.23 ns fast
hold delay cells on crossings                                      about 230 per partition
static IR drop of each rail                                        1.5% in the partition and
                                                                   1.5% at the top
engine time per epoch                                              12,000 clk_meas cycles
                                                                   planned, 20,000 allowed
cells                                                              18,000 per partition and
                                                                   14,000 at the top
=================================================================  ==========================

The insertion delay adds up at the slow corner as follows. The clock unit takes 0.93 ns and the
trunk 1.68 ns (Clocks, Trunks), so the pins are reached at 2.61 ns, and the budget of 2.7 ns
leaves 0.06 ns for the offset between the unit's outputs. A partition tree of about 14 stages
reaches its mean sink at about 1.9 ns and its latest sink half a tree's skew budget later, 2.1 ns.
With 0.2 ns for timing repair and routing, that gives the 2.3 ns budget. The sum is 5.0 ns, 0.1 ns
under the limit. At the fast corner the pins are reached at about 1.36 ns and the flip-flops at
about 2.4 ns, far under it.

The whole sign-off run ``signoff_5``, on ``sqm_top_route_5`` with the partition
``sqm_corr_route_3``, measured the figures below at the slow corner. That partition's trees had a
buffer every 100 um, and that top had three repair buffers in its clk_core trunk. At the fast
corner its insertion delay was about 2.2 to 2.4 ns.

=========================================  ==============  ==============
Slow corner, ``signoff_5``                 clk_core (ns)   clk_meas (ns)
=========================================  ==============  ==============
top pin to the latest partition flip-flop  5.364           5.591
top pin to partition pin                   2.57 to 2.86    2.76 to 3.05
skew within the partition tree             0.678           0.391
=========================================  ==============  ==============

From a partition pin to its latest sink took about 2.49 to 2.55 ns, and the two pins of a
partition were 0.14 to 0.43 ns apart.

Skew is the difference of the propagated clock arrivals at the launch and capture clock pins, at
each corner and without the OCV derate, which is carried in the slack. Within one clock it is the
spread of the arrivals over all its sinks at both levels.

The design misses the target within clk_core. The 11 registers on the root clock, which are the
dividers and the registers that restart and release them, the ``div_sync`` capture register, the
root reset synchronizer and a lockup latch, are reached about 0.5 ns after the pin, ahead of the
balance delay and the trunk, so that the divided clocks leave the root in step with clk_core and
their own trees can be balanced to the partitions. The tree's latest sinks are reached about
4.3 ns later. The budgets below are those of the tree's sinks, which meet the target.

Within one clock, the spread is that of the clock's pins on the four partitions plus that of the
partition tree, which is the same in every instance: 0.15 + 0.40 = 0.55 ns, 0.05 ns under the
0.6 ns target. The top's own trees have the same 0.40 ns budget and are centred on the
partitions' mean flop arrival, so their sinks fall inside that spread. On a crossing inside a
partition, with each tree spread evenly about its mean, the skew is at most the offset between the
two pins, the gap between the two trees' means and half of each tree's spread,
0.10 + 0.07 + 0.20 + 0.20 = 0.57 ns. A crossing at the top has no pin offset,
because the taps of both clocks are padded to the same target, and comes to 0.07 + 0.40 = 0.47 ns.

With placement parasitics the unit's outputs are within 0.06 ns, and the equal trunks then bring
the two pins of each partition within 0.10 ns and the pins of one clock within a few hundredths of
a nanosecond. Routing can move a pin by about 0.2 ns for each run that the router puts on Metal5
instead of Metal3 (Clocks, Trunks), and ``signoff_5`` measured 0.29 ns between the pins of one
clock. The trial tree with a buffer every 250 um meets the tree budget with clk_core (0.38 ns) but
misses it with clk_meas (0.56 ns), by 0.16 ns. On those figures the spread of clk_meas comes to
0.71 ns, 0.11 ns over the target, and the worst crossing to 0.10 + 0.07 + 0.19 + 0.28 = 0.64 ns,
0.04 ns over.

The divided clocks split from clk_core at the root mux output, 0.27 ns after the pin at the slow
corner and about 0.10 ns at the fast one. From there to a partition flip-flop, each clock's path
is its own, and sign-off derates it by 5%, late on the launch and early on the capture. Every
crossing between clk_core and a divided clock therefore loses 5% of the sum of the two unshared
latencies, on setup and on hold. At the slow corner each clock has 2.7 - 0.27 = 2.43 ns unshared
at the top and about 1.9 ns in the partition, so a crossing between the mean sinks loses
0.05 x 2 x 4.33 = 0.43 ns. Between the latest sinks, which set the budget (On-chip variation on
crossings), it loses 0.47 ns. At the fast corner it loses 0.05 x 2 x (1.26 + 1.0) = 0.23 ns.

The partition's trees take 0.19 ns of that at the slow corner and 0.10 ns at the fast one, and the
partition's constraints carry it, since they derate the trees from the pins. They also time each
crossing between the two pins with the top's share as inter-clock uncertainty, on top of the
capture clock's own: the 0.10 ns pin offset and the OCV of the two trunks below the point where
they part. That point is the root buffers' output, about 0.5 ns after the pin, and the pins are
reached at 2.64 to 2.87 ns (``signoff_13``), so each trunk has about 2.2 ns unshared and a
crossing loses 0.05 x 2.2 x 2 = 0.22 ns at the slow corner and 0.09 ns at the fast one. The
constraints carry 0.35 ns for setup (0.10 + 0.25) and 0.20 ns for hold (0.10 + 0.10). With 0.30 ns
for setup, the partition met the NCO load's gate enables by +0.137 ns on its own while the flat
hierarchy missed them by 0.189 ns (``signoff_13``). Part of that gap was the partition's own: its
clk_core pin had a ``sg13g2_buf_4`` as driving cell in front of 85 fF, which put 0.10 ns into the
partition's clk_core tree that the hierarchy does not have. The partition's trees are therefore
balanced with the clock pins driven by a ``sg13g2_buf_16``, the trunk's last buffer, as in the
hierarchy, while its constraints keep the ``sg13g2_buf_4`` that the specification sets for every
input.

Against the hold cost of the OCV, each crossing bit between clk_core and clk_meas passes a delay
cell (``sg13g2_dlygate4sd3_1``) at its narrowest point: after the dump select mux, on the NCO
staging register before its fanout, after the latched-measurement read mux, and on each enable.
The selected dump is captured in a clk_meas register before the SRAM adder, so the delay fits the
setup window of one clk_core period.

Power
~~~~~

Sign-off computes the power of each level from its final netlist and extracted parasitics, with
the activity of the testbench's workload run on that netlist. The run lasts 424.4 us in func mode
at the signed-off periods, and the power is taken over all of it at the typical corner (1.20 V,
25 C). Glitches are not counted, because the run has no cell delays. The partition's activity is
that of partition 0. The figures below are from the sign-off run ``signoff_25`` of release 2.4
(the partition's layout made in ``signoff_20``). Dynamic power is the cells' internal power and
the switching of their loads, 56.23 and 32.41 mW in a partition and 8.23 and 4.95 mW in the
top's own cells.

==========================  =================  =================
Power (mW)                  One partition      Top level
==========================  =================  =================
sequential cells            36.72              4.20
combinational cells         22.28              1.74
clock network               29.57              7.10
macros                      0.07               354.74
total                       88.65              367.79
of which leakage            0.014              0.008
==========================  =================  =================

The top's macros are its SRAMs and the four partitions, whose power the top's run takes from the
partition's own run (four times 88.65 mW, with the SRAMs' 0.15 mW), so 367.8 mW is the block's
power, or 306 mA per rail at 1.20 V. It assumes that the other partitions switch like partition 0.
The workload's epochs last 51 us and 200 us against 100 ms in operation, so the engine and the bus
are busy for a larger share of the run than they will be in use. The correlators, which take most
of the power, run all the time in both.

RTL freeze
----------

The RTL is frozen at the commit that the README names as the freeze. After the freeze an RTL change
needs a reason from a run report, a review finding or a failing test, and its commit message names
that reason.

Partition outline
~~~~~~~~~~~~~~~~~

The floorplan sizes the partition's core from the area of its standard cells after synthesis and
scan, the area of its two SRAMs, the growth that timing repair, tie cells and timing-driven
placement add to the cells (1.11), and the target utilization of 0.56:

.. math::

   A_{\mathrm{core}} = \frac{1.11\, A_{\mathrm{cells}} + A_{\mathrm{SRAM}}}{0.56}

The growth comes from placement itself. With a growth of 1.18 the partition placed at 52.5%
(run ``sqm_corr_route_1``), so the cells grew by 1.18 x 52.5 / 56, or 1.11.

The core height is ``sqrt(A_core / 2)``. The die adds two rows (7.56 um) north and south and
16 sites (7.68 um) east and west for the pins, and its height is rounded to a whole row of 3.78 um.
The die width is twice the die height, rounded to a whole site of 0.48 um, so the outline stays at
2:1. The floorplan stage of run ``sqm_corr_route_2`` (commit e9cabe8) gives the figures below.

=========================  ==========================  ===================================================
Quantity                   Value                       Derivation
=========================  ==========================  ===================================================
standard cells             840,256 um2                 floorplan stage, run ``sqm_corr_route_2``
SRAMs                      100,978 um2                 2 x 784.48 x 64.36
core area                  1,845,826 um2               (840,256 x 1.11 + 100,978) / 0.56
core height                960.68 um                   sqrt(1,845,826 / 2), before rounding
die height                 975.24 um                   960.68 + 2 x 7.56 = 975.80, rounded to 258 rows
die width                  1,950.24 um                 2 x 975.24 = 1,950.48, rounded to 4,063 sites
core box                   (7.68, 7.56) to             die less 7.68 um east and west and 7.56 um north
                           (1,942.56, 967.68)          and south
=========================  ==========================  ===================================================

The partition outline is therefore 1,950.24 by 975.24 um. Its core box is 1,934.88 by 960.12 um
(1,857,717 um2), 0.6% more than the core area because of the rounding. Detailed placement of that
run reports 55% utilization. The core is wider than the 1,628.96 um that the two band SRAMs need
side by side, so both sit on the south edge.

Top die
~~~~~~~

The top's floorplan places the four partition outlines in a row along the south edge with plain
channels of 20 um (40 um allowed), and sizes the strip above them for the top's own cells at 45%
utilization with a placement growth of 1.06, and for its SRAMs, with a floor of 480 um set by the
wiring. The partitions block every signal layer, so the strip carries all of the top's horizontal
wiring on Metal3 and Metal5. With a 260 um strip, global routing left 162,840 of overflow on
those layers. With ``A_top`` the area of the top's own standard cells after synthesis and scan,
and lengths in um and areas in um2:

.. math::

   W &= 4 \times 1950.24 + 3 \times 20 = 7860.96 \\
   A_{\mathrm{SRAM}} &= 784.48 \times 118.78 + 4 \times 416.64 \times 191.34 = 412{,}060 \\
   s &= \max\left(480, \frac{1.06\, A_{\mathrm{top}} / 0.45 + A_{\mathrm{SRAM}}}{W}\right) \\
   H &= \left\lceil \frac{975.24 + s}{3.78} \right\rceil \times 3.78

The core is ``W`` by ``H``, with ``W`` already a whole number of sites (16,377), and the die adds
7.68 um east and west and 7.56 um north and south. The floorplan stage of run ``sqm_top_route_2``
reads ``A_top`` as 330,725 um2, well under the 1,426,925 um2 at which the cells would set the
strip, so the strip is 480 um and ``H`` is 1,455.24 um rounded up to 385 rows, 1,455.30 um. The
die is 7,876.32 by 1,470.42 um (11.58 mm2), with its core box at (7.68, 7.56) to
(7,868.64, 1,462.86).
