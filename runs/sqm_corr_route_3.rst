Partition to GDS, third pass
============================

Run ``sqm_corr_route_3`` builds the partition to GDS with ``make sqm_corr-gds THREADS=12`` in a
build folder of its own, on commit 50c666a (the stages from extraction on with commit 333277d,
whose change touches only the ECO). It answers the setup miss of ``sqm_corr_route_2`` at sign-off
(-1.290 ns, 76 endpoints).

Cause
-----

Two things stood between the flow's figures and sign-off's. Sign-off reads the partition's
extracted wires at the slow corner with 1.12 times their nominal capacitance, and at the fast
corner with 0.88 times (the capacitance unit of its parasitics files). The resistance is the same
at every corner, and for a sampled net equal to the flow's own extraction::

    flow 5_2_route.spef        *C_UNIT 1 PF      _07229_  0.1001 pF  362.3 ohm
    sign-off slow_1p08V_125C   *C_UNIT 1.12 PF   _07229_  0.1001 pF  362.3 ohm
    sign-off fast_1p32V_m40C   *C_UNIT 0.88 PF

The flow estimated and extracted at the nominal capacitance, so its repair stopped early on
long wires, and it read -0.934 ns where sign-off read -1.290 ns.

The worst path itself, from a dump register through the 64-way tap select to ``captured_tap``,
was timed over one clk_core period. The dump register holds from its load until the
integration has written the dump, and the integration captures a tap at least one clk_meas
period after the load (the specification's section on clocks gives the sequence).

Changes
-------

* Estimates (``set_layer_rc`` and ``set_wire_rc`` per corner) and extractions (a copy of the
  SPEF with the corner's capacitance unit, read per corner) take 1.12 at the slow and 0.88 at the
  fast corner. On the routed database of ``sqm_corr_route_2`` the flow then read clk_core
  -0.48 ns against sign-off's -0.419 ns.
* A multicycle path of four clk_core periods (setup) from the dump registers to ``captured_tap``
  and ``negate``, with hold at the default edge, and an assertion in the integration unit that
  the captured slot's register did not load in the clk_meas period before a capture. The
  assertion passes in every bench run of both levels; inverted, it fails in the runs merge,
  reset_bus and reset_core.

Results
-------

======================================  ===============================  ===============================
Item                                    ``sqm_corr_route_2``             ``sqm_corr_route_3``
======================================  ===============================  ===============================
utilization as placed                   55%                              56%
clk_core after the tree, slow           -0.100 ns (1)                    -0.039 ns (2)
clk_core at global route, slow          -0.243 ns, after sizing          -0.697 ns before, -0.282 ns
                                                                         after sizing (112)
clk_meas at global route, slow          -0.451 ns                        +0.031 ns
clk_core final, slow                    -0.103 ns (5), nominal C         -0.208 ns (18), 1.12 C
clk_meas final, slow                    -0.934 ns (19), nominal C        -0.119 ns (1), 1.12 C
hold final, fast                        +0.035 ns, nominal C             +0.005 ns, 0.88 C
antenna repair after detailed routing   384 nets, then 0                 348, 11, 2, 1, then 0 nets
final utilization                       60%                              61%
detailed routing with antenna rounds    3,983 s at 10 threads            3,999 s at 12 threads
======================================  ===============================  ===============================

Figures are from ``reports/*.corners.txt`` of each run. The two runs' final figures differ in
the capacitance they time with, so ``sqm_corr_route_2`` read at 1.12 would show its -1.290 ns.

The remaining misses at the slow corner are the NCO words from clk_meas into the shadow
registers (-0.208 ns, 15 endpoints), the measurement registers into ``lti_rdata`` (-0.119 ns)
and two channel registers. The clk_core tree's skew grew to 0.678 ns at the slow corner (0.432
in ``sqm_corr_route_2``)::

    6_final slow  clk_core  insertion mean 2.257 min 1.958 max 2.636 ns, skew 0.678 ns
    6_final slow  clk_meas  insertion mean 2.323 min 2.146 max 2.537 ns, skew 0.391 ns

The ECO stage of that commit repairs hold only; it found hold met and left the routed database
as it was. This layout (called ``sqm_corr_route_3`` before its ECO below) has a whole sign-off
run (``signoff_5``).

ECO on the routed partition
---------------------------

The ECO stage of commit 78e5b52 repairs setup by sizing on the extraction stage's parasitics,
read at each corner's capacitance. It ran on a copy of the routed database, in a build folder of
its own, with ``THREADS=8`` (39 minutes); final, GDS and abstract then ran by ``make`` from that
folder. Three attempts before it stopped::

    106 hold buffers padding a met hold to 0.05 ns    GRT-0116, congestion in the incremental route
    sizing alone, incremental route without           GRT-0116 with 25 changed nets
      allowing congestion
    antenna round after the first detailed route      DRT-0352, input route guides congested

The round that passed::

    ECO: worst setup slack -0.208 ns, worst hold slack 0.005 ns
    [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    ECO: worst setup slack 0.053 ns, worst hold slack 0.005 ns after repair, on the wires as extracted
    ECO: routing 25 changed nets again
    [INFO ANT-0002] Found 24 net violations.
    ECO: routing 24 nets with new diodes again
    [INFO ANT-0002] Found 0 net violations.
    Router violations: 0

The detailed route after the ECO's incremental global route took every net again from its guide
(5,802 violations in its first three rounds, then 316, 21 and 0), so the whole block's wires
moved, not only the 25 nets. The final extraction then read clk_core at -0.062 ns on one channel
register and hold at -0.000 ns at the fast corner (the flow reads these about 0.06 ns more
pessimistic than sign-off). The same extraction warns on three nets whose wire does not start at
a pin (``RCX-0114``): ``_02781_`` and ``_22310_``, whose drivers the ECO resized from
``sg13g2_inv_2`` to ``sg13g2_inv_4``, and ``net21555``, whose driver it left as it was.

A scratch round on the ECO's database unrouted the three nets and routed them again through the
same ECO procedures (3 threads, about 75 minutes with one antenna round). The detailed route ended
with no violation and no antenna net, and the extraction warned on the same three nets again::

    [WARNING RCX-0114] Net 2782 _02781_ does not start from an iterm or a bterm.
    [WARNING RCX-0114] Net 22311 _22310_ does not start from an iterm or a bterm.
    [WARNING RCX-0114] Net 59465 net21555 does not start from an iterm or a bterm.

So the router reaches these three driver pins the same way each time, and its own connectivity
check passes where sign-off's LVS finds the pin apart. The pins' geometry was not looked at yet.
The flow's final stage does not stop on this warning.
