.. ===========================================================================
.. r31_full_run.rst : run r31, both levels again with the divider mend
.. ===========================================================================

==========================================================================
Run r31: both levels again with the divider mend
==========================================================================

1 Purpose
=========

No layout of the top with the divider's high bit off the chains has
reached its final stage: runs r27 to r30 did not finish a top, and r30's
build folder was lost with the machine. Run r31 lays out both levels from
a clean checkout of commit b4da6bf, whose flow and design are those of
r30 (commit 02cc784; the commits between them change records alone), and
runs sign-off of both levels, ``make fourstate`` and the own checks on its
final netlists.

``make -j2 signoff SIGNOFF_JOBS_gsu_top=14`` started at 06:34 on
2027-01-01 from an empty build folder; the top's synthesis runs beside the
partition's stages, since it reads none of the partition's views.

2 Partition
===========

The partition had not finished when this record was written.

3 Top
=====

The top had not started its placement when this record was written.
