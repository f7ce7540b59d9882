.. ===========================================================================
.. r24a_corner_hold.rst : trial r24a, hold at each corner alone
.. ===========================================================================

==============================================
Trial r24a: hold repaired at each corner alone
==============================================

1 Reason
========

Sign-off of run r23 read hold -10.3 ps at SS from ``beat_slot[4]`` into
``vault_cmd_tag[4]``, a crossing into the partition's vault domain. The flow
repaired hold in sessions that load both corners, where the ``clk_vault``
source latency takes the fast corner's figures at SS as well, so the vault
clock stood up to 145 ps early at SS there and the miss was hidden. At the
top the link crossings were repaired at SS alone and before routing only,
and sign-off of run r20 left them at -45.3 ps at SS and -78.1 ps at FF.
Commit 75c3c19 runs the hold stage and the routed-layout ECO once for each
corner, each in a session that loads that corner alone with its own
latencies (flow chapter, section 7.1).

2 Runs
======

A clean checkout of commit 00d44fc was run with ``make -j2 signoff`` to the
partition's detailed route, and the new stages of commit 75c3c19 were then
run on its databases by their command lines, on four threads beside other
work. The placement and tree are those of 00d44fc, and the routed database
had not seen the new hold stages, so the ECO figures show the most that the
ECO had to do.

.. table::

   ================================== ============ ============ ============ ===============================
   Stage                              Setup, SS    Hold         Cells added  Note
   ================================== ============ ============ ============ ===============================
   9_cts (both corners)               -18.4 ps     -0.6 ps      n/a          as in the clean run
   9_hold (SS alone)                  -18.4 ps     +5.2 ps SS   23           23 endpoints repaired
   9_hold_fast (FF alone)             n/a          +1.3 ps FF   27           61 endpoints, RSZ-0064 within
                                                                             the 5 ps margin
   11_eco (SS alone), routed input    -27.6 ps     -12.5 ps SS  9            2 endpoints, slew on 2 nets;
                                                                             repaired to +8.0 ps, not routed
   11_eco_fast (FF alone)             +148.0 ps FF -10.4 ps FF  42           9 endpoints; routed: +2.7 ps
                                                                             FF, 0 router violations
   ================================== ============ ============ ============ ===============================

The slow ECO found the vault-domain crossing that sign-off of r23 had
found (-12.5 ps at SS on the routed layout against -10.3 ps in sign-off),
which the two-corner ECO of r23 had not seen. The fast ECO's detailed route
of every guided net took 34 minutes on four threads with a peak of 22.5 GB.
SS setup after the fast ECO was not read, because that session loads FF
alone; its 400 ps setup margin at FF keeps hold cells off paths near the SS
limit (flow chapter, section 7.1).

3 Probe of one session with two modes
=====================================

The partition's tree database was also read in one session with two
scenes, each with a mode of its own that read the functional constraints
with that corner's ``clk_vault`` latency. Each scene took its own latency
(275.9 ps in the slow mode). The port budgets, which the sign-off helper
finds from the built tree when the constraints are read, came out against an
empty arrival there, and the session read false hold misses of up to
-279.3 ps at the scan inputs. The flow therefore loads one corner a session.

4 Not run
=========

Nothing here was signed off. The top's stages were not run in this trial,
and the combined effect is judged by run r24.
