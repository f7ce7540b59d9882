.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

======================
Nakhodka-GSU run table
======================

1 Runs
======

Every run that decided something is listed below, with the record that
describes it. Slack is at SS with ideal clocks, 5% derates and the specified
uncertainty, from the flow's own report at the stage reached. No run has
reached global routing, so overflow and DRC counts are not available, and no
hold figure exists before the clock tree. A commit marked with an asterisk
means the RTL of the working tree shortly after that commit, before the next
RTL commit.

.. table::

   ===== =========== ============ =============== ========== ============ ======= ========== ======= ===============
   Run   Level       Commit       Stage reached   WNS (ps)   TNS (ps)     Hold    Overflow   DRC     Cells, area
   ===== =========== ============ =============== ========== ============ ======= ========== ======= ===============
   r01   gsu_channel 5554df8      synthesis       n/a        n/a          n/a     n/a        n/a     18,266 to 22,418
   r02a  gsu_channel 7389f96*     detail place    -750.8     -5,993       n/a     n/a        n/a     19,604
   r02b  gsu_channel 3a96ec9      detail place    +2.0       0            n/a     n/a        n/a     21,105, 4,696 um2
   r03a  gsu_top     7389f96*     detail place    -2,325.5   -1,211,407   n/a     n/a        n/a     64,475, 10,351 um2
   r03b  gsu_top     5d4c973      detail place    -589.1     -269,178     n/a     n/a        n/a     54,104, 11,472 um2
   r03c  gsu_top     ae312d8      detail place    -606.1     -268,927     n/a     n/a        n/a     54,104
   r04   gsu_top     edeb622      bench, mutants  n/a        n/a          n/a     n/a        n/a     n/a
   ===== =========== ============ =============== ========== ============ ======= ========== ======= ===============

2 Records
=========

The records are listed below.

.. table::

   ========================= =====================================================
   Record                    Decision
   ========================= =====================================================
   r01_channel_depth.rst     ``QUEUE_DEPTH`` 26 and the partition outline
   r02_channel_place.rst     Vault port hold removed; scan swap keeps raw-clock flops
   r03_top_place.rst         Die-switch fences before repair, prefix adders on the
                             index path, link port hold removed
   r04_bench_mutants.rst     RTL fixes from the bench; tests for surviving mutants
   ========================= =====================================================
