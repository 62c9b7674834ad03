release-7
=========

The first release run of release 1.5: ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of 743a9b6 with an empty HOME and an empty build folder,
on a machine of 15 cores and 47 GB. CI (``.ci/run``) was started beside it
five minutes in, to time CI beside a sign-off run.

The layouts of all nine configurations were built, and release 1.3's and
1.4's seven final layouts matched their digests, 14 of 14. The failing case
of that check failed as it should on a changed base partition DEF and on a
changed grade partition DEF. Three of the four partitions' sign-off runs
passed. Revision 3's partition failed its coverage item, because the
kernel stopped the compiler of its coverage build when memory ran out:

.. code-block:: text

   SIGNOFF PASS tdc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdc_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdc_partition_depth4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ERROR coverage     1 of 2 items passed, 1417 s
           error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus
   SIGNOFF FAIL tdc_partition_rev3 (not signed off): 30 passed; failed: coverage; not applicable: antenna, rebuilt, levels

   Out of memory: Killed process 32247 (cc1plus) total-vm:5278012kB, anon-rss:4972616kB

Four partition runs side by side and CI's two top function checks, each
compiling benches on six cores, did not fit in 47 GB. ``make signoff`` then
stopped before the tops, after 3,442 s. The run was made again without
anything beside it as release-8, on the same commit.

CI beside this run passed its 18 steps in 2,649 s (44 min 9 s), more than
twice its aim of 20 minutes. Its two top function checks took 2,068 s and
2,107 s, against about 800 s each idle.
