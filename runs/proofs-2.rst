proofs-2
========

The mutant proofs of proofs-1 now run on each product's patched source tree,
not only on the base's ``rtl/``. ``tests/formal/run.sh`` takes the tree as
its second argument and defaults to the repository, so ``make mutant-proofs``
still reads ``rtl/`` and writes ``build/mutant_proofs``. The proof files name
the RTL through ``$RTL_DIR``, and each patch is applied to the tree's own
copy of its module. ``make mutant-proofs-revision3`` runs the proofs on
``build/revision3/source``, which revision 3 and the 1.2 GHz grade share,
and ``make mutant-proofs-depth4`` on ``build/depth4/source``, each into
``build/mutant_proofs_<tree>``. ``make mutant-proofs-products`` runs every
tree listed in ``MUTANT_PROOF_TREES``, and a product with a tree of its own
is added there with one line (``MUTANT_PROOF_TREES += grade1333`` for the
1.333 GHz grade, whose tree comes from its own make file).

A proof names the package values that it is written for in a ``# needs``
line of its ``.sby`` file. The FIFO proof needs ``FIFO_DEPTH`` 8, because
its invariants and the mutant's entry 6 belong to eight entries, and at four
the patched copy would have no entry 6 and would equal the original. Where
the tree's value differs, the proof is reported as not applicable with both
values, and none of its tasks runs. Where the value can't be read, the run
fails. The FIFO miter also stops at elaboration on any other depth, so it
can't pass on a tree of another depth when it is run by hand. As before, a
patch that does not apply, a time-out and an undecided or wrong ending fail
the target. A missing tree and a run in which no proof applies fail it too.

The run was made on the work tree of commit 01cb203 with these changes. Its
RTL, patches, model and testbench are those of release commit 743a9b6, and
the trees were made with ``make revision3-source depth4-source``.

Survivors of the draws
----------------------

The mutation reports of release-8 were not in the build folder, so the
draws were made again with ``signoff run signoff/<configuration>.toml --only
mutants --out build/mutants/<name>`` for revision 3's, the 1.2 GHz grade's
and the derivative's configurations. The partitions ran beside each other
and beside one top at a time, and other sign-off runs shared the machine
during the grade's draws. Every draw passed its bars::

    note: survivor 21 (all): ../../var/cache/tdc-build/revision3/source/rtl/channel_fifo.sv:59: g_channel[0].u_channel.u_bin_update.rst_n
          stuck at 1 in '~rst_n', in the logic of g_channel[2].u_channel.u_channel_fifo.g_entry[6].u_clock_gate.enable
    note: survivor 109 (control): ../../var/cache/tdc-build/revision3/source/rtl/phase_decoder.sv:63: g_channel[0].u_channel.u_bin_update.rst_n
          stuck at 1 in 'if (!rst_n) begin', in the logic of g_channel[7].u_channel.u_phase_decoder.bin_valid
    note: survivor 110 (control): ../../var/cache/tdc-build/depth4/source/rtl/phase_decoder.sv:63: g_channel[0].u_channel.u_bin_update.rst_n
          stuck at 1 in 'if (!rst_n) begin', in the logic of g_channel[7].u_channel.u_phase_decoder.bin_valid
    note: survivor 91 (control): ../../var/cache/tdc-build/depth4/source/rtl/reset_synchronizer.sv:14: u_reset_sync_core.stage_n is never reset
    note: survivor 93 (control): ../../var/cache/tdc-build/depth4/source/rtl/apb_interface.sv:146: u_apb_interface.take_request inverted as the
          condition of 'end else if (take_request) begin', in the logic of u_apb_interface.access_write_data

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - all, control
     - survivors
     - covered by
   * - ``tdc_partition_rev3``
     - 392 s
     - 96.7%, 95%
     - 21, 109
     - ``fifo_entry_reset``, ``bin_valid_reset``
   * - ``tdc_top_rev3``
     - 600 s
     - 100%, 90%
     - 91, 93
     - ``core_reset_release``, ``apb_write_data``
   * - ``tdc_partition_fast``
     - 370 s
     - 96.7%, 95%
     - 21, 109
     - ``fifo_entry_reset``, ``bin_valid_reset``
   * - ``tdc_top_fast``
     - 537 s
     - 100%, 90%
     - 91, 93
     - ``core_reset_release``, ``apb_write_data``
   * - ``tdc_partition_depth4``
     - 406 s
     - 100%, 95%
     - 110
     - ``bin_valid_reset``
   * - ``tdc_top_depth4``
     - 469 s
     - 100%, 90%
     - 91, 93
     - ``core_reset_release``, ``apb_write_data``

Revision 3 and the 1.2 GHz grade each leave four survivors, the base's four
with the numbers and changes that proofs-1 was written for. The derivative
leaves three. Its top's are 91 and 93 as in revision 3. Its partition's
survivor is numbered 110, and its change is that of 109 (line 63 of the
phase decoder, channel 7's ``bin_valid``). No FIFO mutant survives at depth
4, and mutant 21 of that draw is another change, which the bench's ``fifo``
test catches. The derivative's figures equal release-8's. Note that record-6
calls the top's reset survivor the synchronizer's second stage, whereas the
report names ``stage_n``, the first stage, as proofs-1 does. No survivor is
new, so no test or proof was added.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof, task
     - ``rtl/``
     - ``build/revision3/source``
     - ``build/depth4/source``
   * - ``fifo_entry_reset`` (21): proof, reach, ``pop_when_empty``
     - PASS 1 s, cover at step 15, FAIL 23 s at step 13
     - PASS 1 s, cover at step 15, FAIL 24 s at step 13
     - not applicable, ``FIFO_DEPTH`` is 4 and the proof is written for 8
   * - ``bin_valid_reset`` (109, 110 at depth 4): proof, reach,
       ``short_reset``
     - PASS 1 s, cover at step 4, FAIL 1 s at step 5
     - PASS 1 s, cover at step 4, FAIL 1 s at step 5
     - PASS 1 s, cover at step 4, FAIL 1 s at step 5
   * - ``core_reset_release`` (91): proof, reach, ``same_edge``,
       ``mutant_pulse``
     - PASS 0 s, cover at step 3, FAIL at step 3, FAIL at step 9
     - PASS 0 s, cover at step 3, FAIL at step 3, FAIL at step 9
     - PASS 1 s, cover at step 3, FAIL at step 3, FAIL at step 9
   * - ``apb_write_data`` (93): proof, reach, ``fast_apb_clock``
     - PASS 14 s, cover at step 26, FAIL 3 s at step 23
     - PASS 14 s, cover at step 26, FAIL 3 s at step 25
     - PASS 18 s, cover at step 26, FAIL 3 s at step 21
   * - target
     - ``make mutant-proofs``: 13 of 13 tasks as expected, 50 s
     - ``make mutant-proofs-revision3``: 13 of 13, 52 s
     - ``make mutant-proofs-depth4``: 10 of 10, one proof not applicable,
       28 s

``make mutant-proofs-products`` then ran both trees in 85 s with the same
verdicts. Every proof ended as in proofs-1. The step of the APB counterexample
moves between 21 and 25 from run to run (25 in proofs-1), because PDR does
not always find the same trace.

.. code-block:: text

   fifo_entry_reset: not applicable, FIFO_DEPTH is 4 in /work/main/build/depth4/source/rtl/tdc_pkg.sv and the proof is written for 8
   mutant proofs: 10 of 10 tasks as expected on /work/main/build/depth4/source/rtl
   mutant proofs: not applicable to this tree: fifo_entry_reset

In a scratch copy under ``build/mutant_proofs_cases`` the script failed as
it must on a time-out (1 s a task), on a syntax error in a miter, on a tree
whose decoder had one context line changed (the patch did not apply), on a
missing tree, on a depth written as an expression, without SBY on the path,
on a run without its assumption that found no counterexample and when no
proof applied. With its ``# needs`` line removed, the FIFO proof on the
depth-4 tree ended in a tool error at elaboration
(``fifo_entry_reset is written for FIFO_DEPTH 8, not 4``).

Not shown
---------

* The 1.333 GHz grade's tree was not proved. Its line is not in
  ``MUTANT_PROOF_TREES`` yet, and its draws were not made.
* No proof covers a FIFO mutant at depth 4. The derivative's draw needs
  none, but a later draw that leaves one needs a proof of its own.
* The points that proofs-1 leaves to reading the RTL were read again in the
  trees, not proved. Only ``tdc_pkg.sv`` and ``register_file.sv`` differ
  from the base in the trees. The register file refuses writes to ``ID`` and
  ``STATUS`` since revision 2, and still reads ``write_data`` only in a write
  access, which the #93 proof relies on. The merge and the reset path from
  the synchronizer to the partition are unchanged.
* The #93 proof assumes that ``apb_pclk`` is no faster than ``clk``. At the
  grade's 833 ps that still holds with a wide margin.
