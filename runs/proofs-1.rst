proofs-1
========

The four mutants that survive the testbench (bench-2) were proved harmless
again, with proofs that are now kept in ``tests/formal`` and run by
``make mutant-proofs``. The run was made on commit 6656ff5, whose RTL and
testbench are those of bab68ef. The changes were taken from the mutation
reports of ``signoff run signoff/<level>.toml --only mutants``, run again on
that commit (334 s for the partition, 1473 s for the top). Both draws passed
their bars and left the same four survivors::

    note: survivor 21 (all): rtl/channel_fifo.sv:59: g_channel[0].u_channel.u_bin_update.rst_n
          stuck at 1 in '~rst_n', in the logic of g_channel[2].u_channel.u_channel_fifo.g_entry[6].u_clock_gate.enable
    note: survivor 109 (control): rtl/phase_decoder.sv:63: g_channel[0].u_channel.u_bin_update.rst_n
          stuck at 1 in 'if (!rst_n) begin', in the logic of g_channel[7].u_channel.u_phase_decoder.bin_valid
    note: survivor 91 (control): rtl/reset_synchronizer.sv:14: u_reset_sync_core.stage_n is never reset
    note: survivor 93 (control): rtl/apb_interface.sv:146: u_apb_interface.take_request inverted as the
          condition of 'end else if (take_request) begin', in the logic of u_apb_interface.access_write_data

How the proofs are built
------------------------

Each proof is a miter between a module of ``rtl/`` and a copy that the
target makes at run time with ``patch`` from ``tests/formal/<proof>.patch``.
The patch renames the module and makes the report's change and nothing
else. Where the report confines the change to one register of a block
(#109 and #93) or to one entry (#21), so does the patch. The two copies start
from independent, arbitrary states with reset asserted, for as long as the
table gives. Inputs come from flip-flops on their own clock, as they do in the
design. Clock gates, asynchronous resets and the two clocks of the APB
interface are modelled with Yosys's multiclock mode, in which every clock and
asynchronous reset is a free input that may change at any step, and the
clock gate is a latch and an AND gate. A synchronizer in this model never
goes metastable.

Every proof file has three kinds of task. ``proof`` must pass. ``reach`` is a
cover that must be reached, which shows that the assumptions leave the
mutant's case open. The third kind runs without the key assumption and must
end in a counterexample. The target fails on any other ending, such as a
time-out (120 s a task) or an unknown result. In a scratch copy it was seen
to fail on a time-out, on an error of the tool, on a run without its
assumption that found no counterexample, on a patch that does not apply and
without SBY. While the proofs were written, each one also failed on a wrong
mutant (entry 6 never clocked, ``bin_valid`` set in reset, a three-stage
synchronizer).

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - property, start
     - proof
     - without the assumption
   * - partition #21, FIFO entry 6's clock-gate enable without ``~rst_n``
     - ``channel_fifo`` against its mutant, ``scan_en`` at 0. ``not_empty``
       and ``overflow`` are equal in every cycle, and ``head`` in every cycle
       that pops, which is when the merge reads it. Pops only while
       ``not_empty``. Reset in the first cycle, any reset later.
     - PASS, k-induction, 1 s. Cover: a pop of entry 6 after it held
       different data in the two copies, step 15.
     - ``pop_when_empty``: FAIL, 17 s, ``head`` differs at step 13
   * - partition #109, ``bin_valid`` without reset
     - ``hit_capture``, ``phase_decoder`` and ``timestamp_composer``
       against a chain with the mutant decoder, with the composer's data
       inputs left free. Every decoder output but ``bin_valid`` and every
       composer output are equal. Reset in the first two cycles, and no
       later reset ends after one cycle.
     - PASS, k-induction, 1 s. Cover: the mutant's ``bin_valid`` set in
       reset, step 4.
     - ``short_reset``: FAIL, 1 s, ``timestamp_valid`` differs at step 5
   * - top #91, first stage of the core reset synchronizer never reset
     - ``reset_synchronizer`` against its mutant. Both assert together, the
       original never releases first, and it releases at most one ``clk``
       edge after the mutant. The original's output, through three plain
       flip-flops, never makes a one-cycle pulse. Reset at the start.
     - PASS, PDR, 1 s. Cover: the mutant released while the original is
       not, step 3.
     - ``same_edge``: FAIL, 1 s, outputs differ at step 3.
       ``mutant_pulse``, the pulse check on the mutant: FAIL, 0 s, a
       one-cycle pulse at step 9
   * - top #93, ``access_write_data`` loaded while ``take_request`` is 0
     - ``apb_interface`` against its mutant, behind one pair of reset
       synchronizers. The APB outputs, ``reg_access``, ``reg_write`` and
       ``reg_address`` are equal in every cycle, and ``reg_write_data`` in
       every write access, which is when the register file reads it. Every
       ``apb_pclk`` period holds a ``clk`` edge. Both resets asserted up to
       the first ``apb_pclk`` edge, any reset of any length later.
     - PASS, PDR, 15 s. Cover: a write access after an APB reset that came
       during a transfer, step 26.
     - ``fast_apb_clock``: FAIL, 2 s, ``reg_write_data`` differs in a write
       access at step 25

The whole target took 42 s. A step is one clock cycle in the #109 proof,
and one change of any clock in the others.

The counterexamples show what each assumption guards:

* #21: pops while empty wrap the fill from 0 to 15 and walk the read pointer
  to entry 6, where the mutant still holds its value from before the first
  reset (0x80 against 0).
* #109: a hit is captured, then ``rst_n`` is low for one cycle. The mutant
  takes the captured hit into ``bin_valid`` during that cycle, and the
  composer pushes a timestamp that the original does not.
* #91: the reset is released at the first ``clk`` edge, the mutant
  releases at the second edge and the original at the third. When
  ``reset_in_n`` is low for less than a ``clk`` period, the mutant's output
  is low at one sampling edge only, so the partition could then see a
  one-cycle reset.
* #93: three ``apb_pclk`` edges fall between two ``clk`` edges and a
  fourth meets the next one. The core's synchronizer has already caught a
  request that an APB reset then clears, and a new write is raised at the
  ``clk`` edge where the mutant last loads ``held_write_data``. The write
  access carries 0x80000000 in the original and 0 in the mutant.

Compared with bench-2
---------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - bench-2
     - proofs-1
   * - #21, #109, #93
     - proved in a scratch folder from a start of zeros, not kept, not run
       again
     - proved from an arbitrary start with reset, kept and run by
       ``make mutant-proofs``
   * - #91
     - reason given, no proof
     - release moved by at most one edge proved, assertion unchanged
   * - #109's assumption
     - taken from the reset path's structure
     - proved for the synchronizer and the three flip-flops after it

Not shown
---------

No proof ended undecided in this run. The following rest on reading the
RTL or the specification and were not proved:

* That the merge pops only a FIFO whose ``head_valid`` is set, and reads a
  head only in the cycle that pops it (``round_robin_grant`` masks the
  requests with ``head_valid``). The #21 proof assumes it.
* That the south register, the row station's reset stage and the
  partition's pin register are plain flip-flops between the synchronizer
  and the partition, as the #91 file models them.
* That the register file reads ``write_data`` only in a write access. The
  #93 proof compares it only then.
* That the specification leaves the exact release cycle of the core reset
  free. The #91 proof shows only that the release moves by one edge at most.
  That mutant also leaves the release behind a single flip-flop, so a
  metastable first stage would reach the core. Neither this model nor the
  testbench can show that.
* At the specified clocks (10 ns and 0.943 ns) the #93 assumption holds with
  a wide margin. Its counterexample needs an ``apb_pclk`` faster than ``clk``.

Two first attempts did not decide. PDR on the #21 miter without the pointer
and entry invariants ran for 600 s without a result, so the invariants were
added and the proof moved to k-induction. Bounded model checking of the #93
miter to a depth of 60 steps, on Yices and then with ABC's bmc3, reached its
600 s limit without a counterexample on the run without the clock
assumption, where PDR finds one in 2 s, so both #93 tasks use PDR.
