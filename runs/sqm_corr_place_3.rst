Partition placement with a delay target for ABC
===============================================

The placed partition of ``sqm_corr_place_2`` misses clk_core by 0.86 ns, and its worst paths run
through 32-bit NCO adders that synthesis maps as a ripple of NAND gates about 40 deep. Run
``sqm_corr_place_3`` tried a different ABC script in ``flow/stages/synth.tcl``, on the RTL of
commit f769211 with ``NUM_TAPS`` 5::

    +strash;dch,-f;map,-D,4171;buffer,-p;upsize,-D,4171;dnsize,-D,4171;stime,-p

in place of ``+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c``, with the delay target
at 73% of the clk_core period. Before placement the path into ``look_phase[30]`` fell from 43 cells
to 26, half of them buffers, so the adder kept a prefix tree. After placement and repair the
result was worse::

    3_2_repair_design clock clk_core   setup WNS  -2.554 TNS  -3604.27 failing  3771
    final |      13 |    1655 |      274 |      0 |   820 |    +0.9% |   -1.291 |  ...  | g_channel\[2\].u_channel.look_phase\[27\]_reg/D
    3_place clock clk_core   setup WNS  -1.316 TNS   -686.99 failing  1838

=============  ===================  ===================
Figure         sqm_corr_place_2     sqm_corr_place_3
=============  ===================  ===================
cells          39,349               43,043
clk_core WNS   -0.857 ns            -1.316 ns
clk_core TNS   -293.2 ns (1,125)    -687.0 ns (1,838)
clk_meas WNS   +0.274 ns            -0.061 ns
=============  ===================  ===================

ABC's own buffers and sizes, chosen with its constant load model, left repair a worse start than
the unbuffered netlist, and the shorter adder did not make up for it. The script was put back, and
the top was not placed with it. The run left unexplored a delay target without ABC's buffering
(``map -D`` alone), which is the next thing to try, together with the RTL changes that the
previous record lists.
