Mneme-SQM
=========

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver, built
in IHP SG13G2 at a 175 MHz core clock. It aligns the L5 band to L1, correlates 16 satellites on
both bands in four correlator partitions, and posts flags and metrics for each satellite once per
100 ms epoch.

* `Specification <specification.rst>`_ gives the function, clocks, resets, floorplan and budgets.
* `Interface <interface.rst>`_ gives the ports, registers and result record of both levels.
* `Integration notes <integration.rst>`_ give what the chip around the block must provide.
* `Test plan <verification.rst>`_ gives the reference model, the testbench runs and the sign-off
  checks.
* `Design review <design_review.rst>`_ lists the faults found in the architecture and their fixes.
