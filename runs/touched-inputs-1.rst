touched-inputs-1
================

This run traced the question-mode failure that ended the first ``make
touched-inputs`` pass after release-8. It ran on commit 888034d, whose design
and flow are those of the release commit 2075230 with commits 69b7d72 and
b8af904 on top, in a checkout of its own with a build folder that began
empty, at four threads. The three products were built from empty (425 s),
``make touched-inputs`` ran once, and then 30 more times for each product on
the built tree. The same steps ran again with the fix below, from a build
folder emptied again (445 s).

Cause
-----

A kept stage gave its outputs the present time with one ``touch`` of the
files named as its record with other extensions, in name order. The file
system on this machine (ext4) stamps a file from a clock that ticks every
4 ms. When that one ``touch`` crossed a tick, a file named before the
database was left one tick older than the database that it is written
from, such as ``final.def`` against ``final.odb``::

    1798371196.840860482 build/tdc_partition/final.def
    1798371196.844860482 build/tdc_partition/final.odb

A normal make lets this pass, since the rule of ``final.def`` has an empty
recipe and the stream's record is newer than both files. A question-mode
make counts the empty recipe as a remade file, so it asks for the stream's
record (or the top's merge record) again and exits 1::

    Prerequisite 'build/tdc_partition/final.odb' is newer than target 'build/tdc_partition/final.def'.
    Must remake target 'build/tdc_partition/final.def'.
    Prerequisite 'build/tdc_partition/final.def' is newer than target 'build/tdc_partition/stream.inputs'.
    Must remake target 'build/tdc_partition/stream.inputs'.

Nothing in the pass mends the file, but the next pass touches it again and
almost always lands in one tick, so it passes. This is what release-8's first
and second passes showed. The revisions' ECO stages have the same hazard in
another form: their targets ``patched.def``, ``trial.def`` and ``routed.def``
are named before their records, so a crossed tick leaves the target older
than its own record.

To show every place at once, the pass also ran with a ``touch`` on the path
that took its files one at a time, 5 ms apart. It stopped the question-mode
make of each product, at ``final.def`` of both levels and at ``patched.def``
of revision 2 and of revision 3's partition.

The derivative's two synthesis records also changed on the first pass after
the fresh build, as in release-8, although b8af904 was in. Their
prerequisites still took the file names from the derivative's file list as
make started, and on a fresh build that list does not exist yet. Synthesis
ran again and gave the same netlists.

Fix
---

A kept stage now touches its ``.done`` file and then gives every output
exactly the time of that file (``touch -r``), so that one stage's files never
differ by a tick. The synthesis record of a product (``GRADE``) reads its
sources only through the stamp of its patched copy, which lists the digest
of every file of the copy, and no longer through its file list. The base
still reads its committed file lists.

A tree built before the fix finds the synthesis records of the 1.2 GHz grade
and of the derivative changed once, and synthesizes them again once.

.. list-table:: Passes before and after the fix
   :header-rows: 1

   * - pass
     - 888034d
     - 888034d with the fix
   * - first ``make touched-inputs`` on the fresh build
     - base and 1.2 GHz grade pass (39 and 20 stages kept); the derivative
       fails with both synthesis records changed (18 of 20 kept)
     - every product passes (39, 20 and 20 kept), 26.4 s
   * - 30 more passes of each product
     - 3 of 30 rounds fail in question mode (base twice, at
       ``build/tdc_partition_rev3/final.def`` and
       ``build/tdc_partition/final.def``; the derivative once, at
       ``build/tdc_top_depth4/final.def``); every stage kept
     - 0 of 30 rounds fail; every stage kept
   * - one pass with a ``touch`` that pauses 5 ms between files
     - every product fails in question mode
     - every product passes
   * - files of the build unchanged in content
     - 725 in every pass
     - 725 in every pass

With the fix, ``scripts/layout_digest.py`` found the 18 final layouts of
releases 1.3, 1.4 and 1.5 as released.

Not checked
-----------

The tree and the log of release-8 were not read, so the target that its
first pass stopped at is not known. The cause is taken to be the one above
because it is the only failure that these passes showed, and it behaves as
that pass did. The pass was not run on any other file system or clock tick.
The 1.333 GHz grade, the hand-off views (whose stage is kept the same way)
and CI were not run.

On main with the 1.333 GHz grade
--------------------------------

A pass on the development tree of commit 78939d9, with every product built,
first found the clock stage's proof run again: it was a file target that
followed the clock database's time, and a kept clock stage touches that
database. The proof now keeps its result while the record of its inputs is
that of its last pass, as a stage does. The next pass kept every stage of
the four products (40, 21, 21 and 21 stages) and left 7,520 files unchanged
in content, in 52 s, and ``make check-released-layouts`` found 18 of 18
files as released.
