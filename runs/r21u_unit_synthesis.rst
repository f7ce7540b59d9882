.. ===========================================================================
.. r21u_unit_synthesis.rst : run record r21u, top units synthesized alone
.. ===========================================================================

==================================================
Run record r21u: cell count of the top by unit
==================================================

1 Reason
========

The plan gave the top 16,000 instances of its own, and the specification's
first ceiling was twice that. Runs r19 and r20 synthesized the top to about
55,400 cells, and the size item stayed open. The top has no sizing
parameter, so the planned size had to be either met by a smaller function or
corrected to the synthesized one. This run counts the cells of each unit to
show where they are.

2 Run
=====

``runs/probes/unit_synthesis.sh`` runs the flow's ``synth.tcl`` once for
each unit of the top as its own top level, with the top's settings and the
slow-corner Liberty of the flow. It was run from the checkout of run r20
(commit 14227d7), whose RTL is that of the synthesized size, in two
sessions with the same result. The flat synthesis of run r20 gives 55,389
cells, and its report reads:

.. code-block:: text

       55389 8.64E+03 cells
       15102  4.4E+03   DFFHQNx1_ASAP7_75t_R

The units alone give the counts below. They include the SRAM macros of each
unit and one port buffer on every unit port.

.. code-block:: text

   link_egress           16009 cells    5277 flops
   index_buffer          10913 cells    1704 flops
   staging               10095 cells    2438 flops
   steer_xbar             6215 cells    1679 flops
   address_gen            5999 cells     622 flops
   link_ingress           3996 cells    2077 flops
   dsw_pipe               1152 cells     576 flops
   pack_xbar               885 cells     304 flops
   descriptor_queue        782 cells     249 flops
   descriptor_engine       778 cells     194 flops
   config_regs              72 cells      15 flops
   clock_reset              64 cells      22 flops

3 Result
========

The units add up to 56,960 cells and 15,157 flops, 3% more cells than the
flat synthesis, which shares logic and port buffers across unit boundaries.
Three units hold two thirds of the cells: the response side's read-ahead
lines, order FIFO and 512-bit response line in ``link_egress``, the index
words with their write queues and error bits in ``index_buffer``, and the
holding registers and scatter staging in ``staging``. Each of them is sized
by the 512-bit link and the four vaults, not by a parameter, and the flops
alone (15,157) come to about the first plan's whole count.

The planned size was corrected to 56,000 cells, with the ceiling at twice
that (112,000), and the size table of the specification gives the breakdown.
``signoff run signoff/gsu_top.toml --only size`` on the synthesized netlist
of commit 6723b69, the new clock structure, read the figure below and failed
only on the pending row, which holds a miss that no longer fails:

.. code-block:: text

   fail pending/*: nothing fails under the pending row gsu_top:size: remove the row
   figures: synth_cells=55531

The row was removed.
