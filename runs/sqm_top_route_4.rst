Top to GDS with the tree, hold and repair fixes
===============================================

Run ``sqm_top_route_4`` builds the top again from its synthesized netlist to GDS against the
partition's final abstract (``sqm_corr_route_2``), with the flow of commit ce67d65 at six
threads, in a build folder of its own outside the checkout. It takes on the misses that the
whole sign-off run of ``sqm_top_route_3`` left (``signoff_3.rst``). Its sign-off run is
``signoff_4.rst``.

Causes and fixes
----------------

* Slew up to 6.73 ns on 113 diode pins: the resizer leaves a net alone while case analysis holds
  it, so ``test_mode`` ran unbuffered from its pin across the die and collected about 80 diodes.
  Repair of slew and capacitance now lifts the functional case analysis (``scan_en`` aside)
  while it runs, and the top leaves half the limits as room for the routed wires. Buffers that
  drive ``nco_data`` to two partitions 2,000 um apart had ended at 750 fF.
* A lockup latch's clock pin at 894 ps: slow clock sinks were buffered at register pins only,
  and now latches are too (three lockup latches got a buffer).
* Port skew in shift (3.22 ns): scan_clk reached the clock unit's muxes through a single-drive
  pin buffer and a buffer 1,000 um away, and the root registers had no delay in shift mode. One
  ``buf_8`` under the pin now drives every scan input of the muxes, with delay cells on the root
  mux's (3.79 ns) and the family muxes' (0.67 ns) so that shift keeps the functional balance.
* ``div_sync`` setup (-0.081 ns): the tree register that feeds the divider's root register was
  placed 2,000 um from the clock unit by wire length; it is now moved to within 1,000 um.
* Hold at the AHB inputs (-0.146 ns func, -0.547 ns shift): hold was repaired at the fast corner
  alone on placement's estimate, with port budgets read before any wire. The hold stage now runs
  four passes, each in a session of its own on a global route (func fast, func slow, func
  typical, then shift at every corner), with the constraints read on the estimated wires. The
  passes put in 681, 1, 0 and 88 hold buffers.

Results
-------

==========================================  ========================  ========================
Item                                        ``sqm_top_route_3``       ``sqm_top_route_4``
==========================================  ========================  ========================
placed clk_core, ideal                      +0.35 ns                  +0.355 ns
global route clk_core setup, slow (flow)    -0.177 ns                 +0.014 ns
final clk_core setup, slow (flow)           +0.058 ns                 +0.037 ns
router violations, antenna nets             0, 2                      0, 0
sign-off setup, func, slow                  -0.081 ns (1)             met
sign-off hold, func                         -0.146 ns typical (23)    -0.072 ns fast (1)
sign-off hold, shift                        -0.547 ns slow (74)       met
slew and capacitance over the limits        113 and 32 pins           none
clock slew, port skew in shift              894 ps, 3.22 ns           met
detailed route stage                        83 minutes                78 minutes (6 threads)
==========================================  ========================  ========================

The one hold miss left is ``scan_in[17]`` into a band-state register's scan input at the fast
corner, which functional mode times from clk_core's mean arrival with a minimum of 0 ns.
