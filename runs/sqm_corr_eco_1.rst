Partition setup repair on the routed database (stopped)
=======================================================

Run ``sqm_corr_eco_1`` tried to repair the partition's routed setup misses of ``sqm_corr_route_2``
(sign-off: -1.290 ns, 76 endpoints; the flow's own extraction: -0.934 ns) in the ECO stage, on a
copy of that build, with the flow of commit ff5e8af. The ECO stage now reads the parasitics that an
extraction stage of its own writes: extracting in the ECO session itself dropped the router's
patches, which is how the earlier hold round had ended in DRT-1010.

Cause of the misses
-------------------

The worst path runs from ``dump_data[1754]_reg`` through the 64-way tap select to
``captured_tap[26]_reg``, one clk_core period into clk_meas. Single-drive gates drive long routed
wires on it::

    2  189.5874  1.1944  1.1477  20.5833 ^ dump_data[1754]_reg/Q (sg13g2_sdfrbpq_1)
    1  117.2884  1.5931  1.4861  23.3309 v _34007_/Y (sg13g2_nand3_1)
    1   71.0171  0.5644  0.7710  24.1019 ^ _34008_/Y (sg13g2_nand2b_2)

The same holds on the NCO load's crossing into the shadow registers, where two ``buf_1``
fanout cells each drive about 200 fF (-0.419 ns).

Rounds
------

==========================================  ===============================  ===============================
Item                                        sizing round                     buffering round
==========================================  ===============================  ===============================
buffers at slow drivers                     none                             272 (slew over 0.5 ns on paths
                                                                             within 0.45 ns of failing)
resized cells, repair buffers, hold         405, 11, 22                      381, 11, 23
flow slack after repair, clk_meas, slow     -0.816 ns                        not readable in the session
unchanged cells during legalization         free                             locked, new cells a site apart
detailed route of 1,130 changed nets        clean in 26 minutes              stopped with DRT-1231
antenna nets after routing                  49                               not reached
==========================================  ===============================  ===============================

Sizing alone gained 0.12 ns and left 49 nets over the antenna ratio, each repair round another
detailed route of the whole block; it was stopped. repair_timing could not buffer on the
extracted wires (RSZ-0075, makeBufferedNet failed), so a buffer was put at each slow driver by
``insert_buffer``. Its gain cannot be read in the same session, because the extracted parasitics
stay with the driver's net and the buffer's new net has none. The detailed route of that round
stopped in six attempts on pins without an access point, one to four each time, for example::

    [ERROR DRT-1231] Pin dump_data\[441\]_reg/SCD does not have access point
    [ERROR DRT-1231] Pin _34793_/A2 does not have access point
    [ERROR DRT-1231] Pin place18374/X does not have access point

Unrouting those pins' nets let the next attempt pass them, and it stopped on others. Clearing
the stored access points of the moved and resized cells did not change the first attempt's
pins. The round was stopped, and the partition's ECO stage repairs hold only, as before. The
misses stand in the pending list with the figures of ``sqm_corr_route_2``. Routing every net
again from the ECO's global routes, or a second pass of the global-route stage with a margin for
these wires, is left open.
