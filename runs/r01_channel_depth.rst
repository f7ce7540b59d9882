.. ===========================================================================
.. r01_channel_depth.rst : partition size against QUEUE_DEPTH
.. ===========================================================================

===========================================
Run r01: partition size against queue depth
===========================================

The partition was synthesized with the flow's synthesis and scan swap stages at
five queue depths, with the depth overridden in a scratch folder only. The
counts are instances after the scan swap, before placement repair. The command
was ``make synth-channel`` with the override, on the RTL of commit 5554df8
(partition as first written).

.. table::

   ============= =========== ======= ================
   QUEUE_DEPTH   Instances   Flops   Cell area (um2)
   ============= =========== ======= ================
   22            18,266      8,282   3,536
   24            19,604      8,748   3,771
   25            20,197      8,984   3,873
   26            21,102      9,222   4,002
   28            22,418      9,704   4,245
   ============= =========== ======= ================

Depth 26 comes nearest the planned 21,000 instances, so the package default was
set to 26 (commit "QUEUE_DEPTH 26"). The placed run at 26 (r02) counted 21,105
instances after the scan swap.

Flops are two thirds of the cell area, because every queue entry and return
slot holds a 64-bit data word. The plan's 0.15 um2 a cell does not hold, and
the outline was re-derived as 140.94 x 67.77 um (implementation chapter,
section 3).
