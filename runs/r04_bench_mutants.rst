.. ===========================================================================
.. r04_bench_mutants.rst : testbench and mutant runs
.. ===========================================================================

=================================
Run r04: testbench and mutants
=================================

1 First full bench
==================

The first build of the whole RTL against the testbench failed every run.
The failures were RTL bugs: a skid FIFO in ``steer_xbar`` overflowed, every
configuration beat was dropped as a count-0 header, a scatter line was read
only after the previous one was released (23.00 GB/s), a third vault reset
register let a beat out one edge past the window, and a scatter whose
response record had gone out before a link reset waited for lines that the
reset had emptied. After the fixes all twelve runs passed (commit 7389f96).

.. table::

   ============== ========= =========
   Figure         Before    After
   ============== ========= =========
   gather_gbps    32.00     32.00
   scatter_gbps   23.00     32.00
   gather64_gbps  9.15      14.23
   ============== ========= =========

2 Mutants
=========

``signoff run signoff/gsu_top.toml --only lock,design,bench,coverage,mutants``
ran on a clean clone of commit 4d07301. Coverage passed, and mutants passed
their bars with six survivors. Three of them were caught after the testbench
gained a divided clock phase check, random data on idle buses and bunched
index returns. The run on the testbench of commit edeb622 reported:

.. code-block:: text

   PASS  mutants      all: 27 of 30 caught, control: 20 of 20 caught
   survivor 9:  steer_xbar credit bit 0 inverted in 'credit[p] != 0'
   survivor 14: link_ingress beat captured without link_req_valid
   survivor 24: write clock of index regfile 0 inverted

The three survivors are described in the verification chapter with the
reason that no test at the ports reaches them. The whole run took 7 minutes
26 seconds on 15 cores.
