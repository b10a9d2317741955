Partition power grid on Metal5 and TopMetal1
============================================

The partition's grid had Metal1 rails under TopMetal1 straps, with Metal5 straps only over the two
SRAMs, because a core-wide Metal5 grid had stopped the floorplan stage with PDN-0179. This run
looked for the cause and put Metal5 back across the core, as the floorplan asks: Metal1 rails,
Metal5 and TopMetal1 straps, the supply pins on TopMetal1, and the SRAM grid's Metal5 straps
crossing the SRAMs' Metal4 supply pins. Each variant below is the floorplan stage alone, on the
scan netlist of the partition at seven taps, about ten seconds a run.

The first variant connected the rails to the Metal5 straps, as the other layers are connected.
pdngen found the whole core above the SRAMs unconnected::

    [WARNING PDN-0178] Remaining channel (7.6800, 79.1600) - (2094.2400, 1043.5000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east to west in this kit, so a rail and a Metal5 strap never cross and
no via can join them. The rails must reach TopMetal1 (north to south) through via stacks, and
Metal5 joins TopMetal1 only. With that, 2.2 um Metal5 straps still left bands of rails unconnected,
each about 15.6 um wide and centred on a strap::

    [WARNING PDN-0178] Remaining channel (7.6800, 86.7200) - (2094.2400, 102.2800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The technology LEF asks for two cuts on any via to Metal5 wider than 1.4 um (``MINIMUMCUT 2 WIDTH
1.4``). Straps of 1.6 um failed in the same way, and straps of 1.0 and 1.2 um passed, with every
via in place. A 0.6 um strap passed the channel check but could not take the TopMetal1 via
(PDN-0110). The straps are therefore 1.2 um wide, 75.6 um apart for each net, and centred midway
between two rails, so that the via stacks of both nets pass them.

==========================================  ===========================  ===================
Grid variant                                Floorplan stage              Vias not inserted
==========================================  ===========================  ===================
Metal5 joined to Metal1, 2.2 um             PDN-0179, whole core         not reached
Metal5 joined to TopMetal1, 2.2 um          PDN-0179, band per strap     not reached
Metal5 joined to TopMetal1, 1.6 um          PDN-0179, band per strap     not reached
Metal5 joined to TopMetal1, 1.2 um          passes                       0
Metal5 joined to TopMetal1, 0.6 um          passes                       TopMetal1 vias
==========================================  ===========================  ===================

Unchecked: the static IR drop of the new grid (sign-off's ir check needs the routed partition),
and whether the Metal5 straps cost routing tracks, which only global routing shows. The cause of
the banded failure is inferred from the LEF rule and the width at which it changes; pdngen gives
no reason of its own.
