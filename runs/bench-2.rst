bench-2
=======

The testbench was extended for the mutants that survived partition-signoff-1
and top-signoff-2, and for windows of W = 17 to 20 and the shot time's top
bit (commit 6751ebb).
The sign-off's mutation check ran again on both draws with
``signoff run signoff/<level>.toml --only mutants -j 4``, and the long runs
with ``make long-runs``. The draws did not change, since neither the RTL nor
the draw settings changed.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - now
   * - partition #9
     - ``err_wrap`` pulse without a hit (``hit_valid`` stuck at 1 in
       ``hit_valid & wrap_error``)
     - caught by ``calibration``: the wrap counters are read after the walks
       and must not count without a failed hit
   * - partition #27
     - a carry term of the count incrementer inverted
     - caught by ``long``: a W = 17 window puts all 131,072 hits in one bin,
       whose count must then carry past 2^16
   * - partition #94
     - hits taken before ``ready`` on channel 2
     - caught by ``resets``: every channel gets a hit in every cycle from
       the end of a core reset to the first strobe
   * - partition #21
     - a FIFO entry's clock-gate enable loses its reset term
     - survives. The entry keeps stale data through a reset, but an entry is
       always written before it is read and the merge pops only a non-empty
       FIFO, so no output can differ
   * - partition #109
     - the phase decoder's ``bin_valid`` loses its reset
     - survives. Only a reset pulse one cycle long at the partition would
       show it, and the top's reset path (synchronizer, south register, row
       station, partition pin register) never makes one
   * - top #91
     - the core reset synchronizer's first stage never reset
     - survives. The core domain leaves reset one ``clk`` edge earlier. The
       specification bounds that release rather than giving its exact
       cycle, so no test written from it can tell
   * - top #93
     - the APB write-data enable inverted
     - survives. It changes nothing while ``apb_pclk`` is no faster than
       ``clk``, as it is at the specified 10 ns and 0.943 ns

The reasons for #21, #109 and #93 were shown by formal checks (SBY) on the
modules concerned, from a start of zeros, in a scratch folder. Each proof
also failed once its key assumption (pops only when non-empty, no one-cycle
reset pulse, ``apb_pclk`` no faster than ``clk``) was taken away. These
proofs are not kept in the repository and were not run again.
They were written again for all four mutants, kept, and run in run
proofs-1 (:doc:`proofs-1`).

.. list-table:: Mutation check
   :header-rows: 1

   * - draw
     - before
     - after
   * - partition, general and control
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - top, general and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The extended bench found and closed gaps of its own: raw-hit fields were 0
on idle channels, wrap counters were never read after walks, ``ts_data``
was never checked to be 0 while ``ts_valid`` is 0, and random traffic held
channels 0 to 6 back after a reset, so only channel 7 of a partition ever
saw a hit before ``ready``. The 11 runs of the sign-off list take 25.1 s in
all (17.8 s before), against the limit of 40 s.

Long runs
---------

``tests/long/run.sh`` builds the bench in Verilator and runs one window of
2^W hits, one hit a cycle, on channels 0, 9, 18, 27, 36, 45, 54 and 63, each
with a bin rule of its own. Every walked centre of every bin is checked
against the model, and every row is checked across each step of the shot
time at a multiple of 131,072 cycles (bit 17 rising, and the 2^18 wrap).

.. list-table::
   :header-rows: 1

   * - run
     - hits
     - result
     - time, four in parallel
   * - ``window_17``
     - 1,057,312
     - BENCH PASS
     - 18 s
   * - ``window_18``
     - 2,106,168
     - BENCH PASS
     - 34 s
   * - ``window_19``
     - 4,203,880
     - BENCH PASS
     - 66 s
   * - ``window_20``
     - 8,399,304
     - BENCH PASS
     - 128 s

The bench build takes about 11.5 minutes on one core. The script fails on a
run that ends without BENCH PASS, on a time-out and on a crash, and was seen
to fail on an unknown test and on a 5 s time limit.

Not run: coverage of the long runs, and the long runs on a netlist.
