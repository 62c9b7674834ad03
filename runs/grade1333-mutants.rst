grade1333-mutants
=================

The 1.333 GHz grade increments the 24-bit count in four groups of six bits,
each group chosen by the carry into it (``increment`` in ``bin_update``),
once on the memory's word and once on the bypassed word. The mutation draw of
the grade's partition (``signoff run signoff/tdc_partition_1333.toml``, read
from its ``mutants.csv`` and not run again) left three survivors in that
function (paths shortened, lines wrapped)::

    15,all,survived,,".../rtl/bin_update.sv:89: 'group_ones[index] & group_ones[index - 1]' stuck at 1 in
        'group_ones[index] & group_ones[index - 1]', in the logic of g_channel[0].u_channel.u_bin_update.bypass_next"
    30,all,survived,,".../rtl/bin_update.sv:89: 'group_ones[index] & group_ones[index - 1]' stuck at 0 in
        'group_ones[index] & group_ones[index - 1]', in the logic of g_channel[5].u_channel.u_bin_update.memory_next"
    105,control,survived,,".../rtl/bin_update.sv:89: g_channel[2].u_channel.u_bin_update.bypass_data[15] stuck at 1 in
        'group_ones[index] & group_ones[index - 1]', in the logic of g_channel[2].u_channel.u_bin_update.bypass_next"

The draw's ``mutated.v`` places all three at the same AND, the one that
forms ``group_ones[3]`` of bits 12 to 17 (group 2, index 3). In #15 and #30
its operand ``group_ones[2]`` is stuck at 1 and at 0, and in #105 its operand
bit 15 is stuck at 1. Each changes a count only when a carry enters bit 12,
for example 0x8FFF, which #15 increments to 0x19000. The unit testbench made
about 2,000 hits in all, so no count reached 4,095, the first that carries
into bit 12. Every run below was made in the work tree on b9d185c, with the
grade's patched tree as ``make grade1333-source`` left it.

The testbench
-------------

``tests/unit/bin_update_tb.sv`` keeps every earlier check and adds two
directed runs. Each count read back is compared with the testbench's own
model, which adds one in 24 bits.

.. list-table::
   :header-rows: 1

   * - run
     - hits
     - read path
   * - memory
     - bins 20 and 21 in turn, 2^20 hits each, then a read of each
     - the memory, because each bin's last write has landed before its
       next read
   * - bypass
     - bin 22 in every cycle, 2^20 hits, then a read at once and another
       after an idle cycle
     - the bypass for every read after the first, and the memory for the
       last read

Both runs end at 2^20, the largest count that the specification allows in
a bin (a window of 2^W hits with W at most 20, all in one bin), and cross
every carry boundary up to it, the group boundaries at 2^6, 2^12 and 2^18
among them. The field has 24 bits, but the specification defines no count
above 2^20, and the unit's read port carries count bits 20:0 only, so the
runs go no further. After 10 failures the testbench stops with its summary,
because every later count would differ too.

.. list-table::
   :header-rows: 1

   * - tree
     - before
     - after
   * - base ``rtl/`` (``tools/unit_tests.sh``)
     - 1,334 passed, 0.04 s
     - 3,147,069 passed, 0 failed, 0.5 s
   * - revision 3, a copy of its patched tree with this testbench
     - 1,334 passed
     - 3,147,069 passed, 0 failed
   * - the grade, a copy of its patched tree with this testbench
     - 1,334 passed
     - 3,147,069 passed, 0 failed

The whole set of unit benches took 1.3 s on the base.

The variants
------------

``tests/unit/grade_mutants.sh`` takes the grade's ``bin_update.sv`` from its
patched tree (``make grade1333-source``) and writes one mutated copy for each
variant into ``build/unit_1333_mutants``, beside the unit bench, its file
list and the memory model. It runs each copy with ``tools/unit_tests.sh``.
A variant is killed only when the testbench runs to its summary with
failures, and a copy that does not build or run is an error. The script
first requires the unmutated copy to pass. To change one call alone, the
mutated copy holds a second copy of the function, ``increment_mutated``,
which that call uses.

.. list-table::
   :header-rows: 1

   * - family
     - variants
     - killed before
     - killed after
   * - memory path, the AND of each group and index stuck at 0 and at 1
     - 40
     - 8
     - 32
   * - memory path, the AND's left operand (the value bit) stuck at 1
     - 20
     - 4
     - 16
   * - memory path, the AND's right operand (``group_ones[index - 1]``)
       stuck at 1
     - 20
     - 3
     - 16
   * - bypass path, the AND stuck at 0 and at 1
     - 40
     - 6
     - 32
   * - bypass path, the left operand stuck at 1 (#105's form)
     - 20
     - 2
     - 16
   * - bypass path, the right operand stuck at 1 (#15's form)
     - 20
     - 3
     - 16
   * - bypass path, ``bypass_data[k]`` stuck at 0 and at 1 at the
       incrementer's input, k = 0 to 23
     - 48
     - 25
     - 41
   * - total
     - 208
     - 51
     - 169

An operand stuck at 0 gives the same function as the AND stuck at 0, so it
has no family of its own. #30 is ``memory_and_2_3_stuck0``, #15
``bypass_right_2_3_stuck1`` and #105 ``bypass_left_2_3_stuck1``. All three
survive the earlier testbench and are killed by the new one::

    memory_and_2_3_stuck0: bin 20 read center a400 count 0, expected a400 65536
    bypass_right_2_3_stuck1: bin 22 read center b400 count 102400, expected b400 36864
    bypass_left_2_3_stuck1: bin 22 read center b400 count 98304, expected b400 32768

The script took 77 s for the 208 variants, about 0.4 s each, one simulator
at a time. With the earlier testbench, given as its third argument, it took
15 s and failed, with 118 survivors that it has no reason for.

Survivors
---------

39 variants survive. The script lists each one with its reason, and fails if
a variant survives without one or if a listed variant is killed.

.. list-table::
   :header-rows: 1

   * - variants
     - count
     - reason
   * - group 3 (bits 18 to 23), index 2 to 4, every change, both paths
     - 24
     - equivalent. ``group_ones[2]`` to ``group_ones[4]`` of the top group
       feed only result bits 21 to 23. Bits 20:0 of an increment do not
       depend on bits 23:21, and the read port carries bits 20:0, so nothing
       that the unit or the partition puts out can change.
   * - group 3, index 5, every change, both paths
     - 8
     - equivalent. ``group_ones[5]`` of the top group forms only the carry
       out of bit 23, which is dropped.
   * - ``bypass_data[21]`` to ``bypass_data[23]`` stuck at 0 and at 1
     - 6
     - equivalent, for the reason of the first row
   * - ``bypass_data[20]`` stuck at 0
     - 1
     - not reached. It changes an increment only when the bypassed count
       has bit 20 set, that is from 2^20 on, and a bin's count reaches 2^20
       only with the last hit of a window, so no window increments it
       again.

Each survivor was also compared with the unmutated function over all 2^24
inputs in the simulator, in a scratch bench that is not kept. The eight
variants at index 5 give the same result for every input. The other 24 of
group 3 differ for 2 to 62 inputs each, and the six of ``bypass_data[21]`` to
``bypass_data[23]`` for half of all inputs, always in bits 23:21 alone. The ``bypass_data[20]`` variant differs in bits 20:0 for 8,388,608
inputs, none of them below 2^20.

Not checked
-----------

* The sign-off's draw was not run again. Its survivors are judged by the
  system testbench, which is unchanged, so the draw still reports #15, #30
  and #105 as survivors. They are shown killed by the unit testbench alone.
* Counts above 2^20, and count bits 23:21 of the stored word, which no port
  shows. A testbench that read the memory model's words could see the
  stuck-at-1 variants of group 3 at index 2 to 4, but not the rest.
* The memory path's input bits (``memory_data[k]``) were not mutated. The
  logic around the function (the bypass select and the write data) was not
  mutated here either and is left to the draw.
* ``make unit-revision3`` and ``make unit-1333`` run the copy of the
  testbench inside each patched tree, so they take the new testbench only
  after the trees are made again. The rows above used copies of those trees.
