Top to GDS with sign-off's wire capacitance
===========================================

Run ``sqm_top_route_5`` builds the top from synthesis to GDS with ``make sqm_top-gds THREADS=6``
in the build folder of ``sqm_corr_route_3``, against that partition's final abstract as routed
before its ECO. The flow is that of commit 2b1e689 up to the tree and of commits 2b1e689 to
78e5b52 from global routing on, whose changes after 2b1e689 touch only the ECO procedures. It
carries the wire capacitance of each corner (1.12 at the slow and 0.88 at the fast corner, as
sign-off reads it), delay cells in front of the top's four scan inputs, and a hold ECO at the
fast corner on the routed database.

================================================  ===========================  ===========================
Item                                              ``sqm_top_route_4``          ``sqm_top_route_5``
================================================  ===========================  ===========================
wire capacitance in the flow                      nominal                      1.12 slow, 0.88 fast
placed clk_core, ideal clocks                     +0.355 ns                    +0.295 ns
routed hold, fast, flow                           +0.047 ns                    -0.020 ns (1), then +0.032
                                                                               after the ECO
hold ECO                                          none (report only)           2 hold buffers, 4 nets
                                                                               routed again, no violation
detailed routing with antenna rounds              about 78 minutes             4,875 s
final utilization (partitions as macros)          74%                          74%
sign-off setup, func, slow                        +0.082 ns                    met
sign-off hold, func, fast                         -0.072 ns (scan_in[17])      met
sign-off hold, shift, slow                        met                          -0.070 ns (3 endpoints)
sign-off capacitance                              met                          kept_feed_5 at 337.8 fF
                                                                               (300 allowed)
================================================  ===========================  ===========================

Flow figures are from ``reports/*.corners.txt``; sign-off figures from the whole run in
``signoff_5``.

The scan inputs' delay cells took the functional hold miss at ``scan_in[17]`` away, and the ECO
repaired the one endpoint that routing left at the fast corner::

    ECO: worst hold slack -0.020 ns at fast
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: worst hold slack after repair 0.032 ns, on the wires as extracted
    ECO: routing 4 changed nets again
    Router violations: 0

Two new misses came with the larger slow-corner capacitance. A ``sg13g2_buf_1`` that feeds the
alignment's kept delay cell (``u_align.u_rate_delay.g_bit[27]``) drives its kept net, which
repair may not buffer, at 337.8 fF. The AHB read data into ``hrdata`` misses hold in shift mode
at the slow corner by 0.070 ns, which the shift pass had left at its 0.12 ns margin on the
global route's wires::

    fail hold/shift/slow_1p08V_125C: -0.069692 ns (at least 0), read_data[3]_reg/Q to hrdata[3]_reg/D;
      3 of 11089 endpoints miss

Commit f79fc20 gives the top's kept cells a ``sg13g2_buf_4`` feed and its shift pass a margin of
0.25 ns. The top built with it against the partition's abstract after its ECO
(``sqm_top_route_6``, in that build's folder) stopped in the hold stage: the shift pass found
2,789 endpoints under 0.25 ns and reached the buffer limit::

    Hold pass: shift at slow typical fast, margin 0.25 ns
    [INFO RSZ-0046] Found 2789 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2416 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The shift pass is back at the block's 0.12 ns, and the three hrdata endpoints stay open; a
margin for those paths alone, or a shift-mode pass in the routed ECO, is the next step. The
feed buffer change stands and has not been through a build yet.
