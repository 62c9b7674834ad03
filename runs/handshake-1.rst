handshake-1
===========

This run repaired the APB handshake's crossing and built the top of every
product again with it. The partitions kept their layouts. Each top was laid
out from its product's sources with ``eco/handshake.patch`` applied last, at
four threads, into a folder of its own, and signed off with ``--record``
after a fresh run of its partition's sign-off. It ran on commit 2f9f6b0
(design and flow), with the documents of the commits after it.

Cause
-----

The answer of the core (``response_data``, ``response_error``) took the
core's synchronous reset, and the APB side takes it one ``apb_pclk`` cycle
after it has synchronized the acknowledge. A core reset in that cycle cleared
the answer under the capture. In a simulation of the released interface at
943 ps, a read of ``CONTROL`` took its answer at 205 ns. ``rst_n`` falling at
204.2 ns ended it with ``apb_pslverr`` 1 and data 0, and at 204.5 ns with
``apb_pslverr`` 0 and the register's value. Between the two, each of the 33
flip-flops settles on its own, so a read can end OKAY with a word that the
register never held. The sign-off's crossing list called the answer stable
under the acknowledge, which the reset made untrue. The held transfer
(``held_address``, ``held_write_data``, ``held_write``) took the APB reset
in the same way while the core's synchronized request was still high.

Fix
---

Both groups load only under their handshake and take no reset. The APB side
refuses a transfer once it sees the core in reset, and the core loads a new
answer only for a new request, which the APB side raises only after it has
seen the acknowledge fall. The 76 flip-flops lose their reset logic and
nothing else changes: every top's final netlist has them as plain
enable flip-flops, where revision 3's had them with a synchronous reset.

The unit bench ``apb_handshake`` (added by the patch) sweeps a 50 ns core
reset in 100 ps steps across isolated and back-to-back reads and across
writes, and a 40 ns APB reset across writes. It asserts that the answer holds
while the request and the synchronized acknowledge are both high, and that
the held transfer holds while the core's synchronized request is high::

    repaired RTL: 15432 passed, 0 failed
    released RTL: 14247 passed, 1185 failed  (make test-handshake-bench)

On the repaired RTL a read ends with ``apb_pslverr`` 1 if ``rst_n`` falls up
to 19.9 ns after the start of its setup phase and normally from 20.0 ns on,
the end of its first access cycle. A read that follows another at once moves
the edge to 30.0 ns, the end of its second access cycle. A write cut by an
APB reset reaches its register whole or not at all. On the released RTL the
errors ran on to 39.9 and 49.7 ns, always with data 0. The interface's
contention rows now state this.

Layouts
-------

Each top was laid out again from its repaired sources. The partitions' runs
were signed off again first, since each top's levels check reads its
partition's report: all four passed with the figures of their earlier runs
(for example revision 3's partition +64.8 ps setup and +4.3 ps hold, the
1.333 GHz grade's +38.7 and +6.5 ps). The tops' flow figures after the ECO,
beside those of the tops without the repair, at SS (setup) and FF (hold)::

    top                  flow setup, hold (ps)   without the repair
    1.06 GHz             +165.6, +4.7            +170.8, +4.5 (base top)
    1.2 GHz              +34.4, +7.0             +66.5, +7.3
    FIFO-depth-4         +125.4, +6.1            +152.2, +6.0
    1.333 GHz            +82.2, +7.5             +88.6, +7.3

The 1.2 GHz top's worst setup path is from the output bank to ``ts_data``,
as before. It synthesized to 10,074 cells against 9,327, and placement put
the bank's flops less close to their pins, so it lost 32 ps and took 400
SLVT cells against 161. It stays 40 ps above the target.

The first four-state check of the 1.333 GHz top's layout netlist failed::

    xprop: at 58.528 ns scan_out is 1111x1111

Its top stitching ends each chain of the top's own flops nearest its
``scan_out`` port, and chain 4 ended on ``response_data[24]``, which now
takes no reset. The stitching now moves the nearest flop with a reset to
the end of such a chain (commit 4dfdc33). Every other top's chains already
ended on flops with a reset: their stages ran again and wrote the same DEFs
and netlists, and the released layouts' check passed 16 of 16 files. Only
the 1.333 GHz top changed, and it was signed off again.

Three partition runs beside a top's sign-off ran out of memory in the
faults' bench compiles: the kernel stopped one compiler (4.3 GB) and the 1.2
GHz top's run (exit 137). Both were run again, with at most two sign-off runs
at a time.

Sign-off
--------

Every top passed the whole sign-off with ``--record``, and its rows in
``runs/signoff.csv`` are this run's. The four partitions passed again, the
derivative's on its second attempt. The sign-off's lines::

    SIGNOFF PASS tdc_top_rev3: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS tdc_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tdc_top_depth4: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS tdc_top_1333: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  crossings    9 of 9 items passed

The faults of revision 3 and of the derivative, moved onto the repaired
trees, each failed the bench as listed. Before and after, with the tops of
release-6, release-8 and grade1333-1 as before:

.. list-table::
   :header-rows: 1

   * - top
     - setup, hold (ps)
     - flat ``func`` setup, hold (ps)
     - cells synthesized, placed
     - SLVT, hold cells
     - clock buffers, skew, clock power
     - power, IR drop
   * - 1.06 GHz
     - +180.6, +4.4 to +181.1, +3.4
     - +57.9, +4.2 to +57.9, +3.4
     - 9,365, 16,867 to 9,353, 16,629
     - 116, 27 to 95, 9
     - 130, 17.1 ps, 1.52 mW to 145, 9.7 ps, 1.54 mW
     - 107.17 mW, 0.57% to 107.19 mW, 0.56%
   * - 1.2 GHz
     - +68.6, +4.9 to +44.9, +7.0
     - +46.6, +6.6 to +27.6, +6.6
     - 9,327, 16,740 to 10,074, 17,444
     - 161, 34 to 400, 72
     - 159, 23.7 ps, 1.83 mW to 107, 9.9 ps, 1.76 mW
     - 121.90 mW, 0.64% to 121.90 mW, 0.71%
   * - FIFO-depth-4
     - +170.1, +5.4 to +138.4, +3.7
     - +54.1, +4.8 to +54.1, +4.8
     - 9,367, 16,949 to 9,356, 16,845
     - 46, 337 to 96, 392
     - 101, 8.0 ps, 1.53 mW to 103, 7.8 ps, 1.55 mW
     - 104.81 mW, 0.65% to 104.83 mW, 0.68%
   * - 1.333 GHz
     - +93.3, +6.3 to +84.7, +7.0
     - +38.4, +6.5 to +38.4, +6.5
     - 9,874, 17,517 to 9,922, 17,808
     - 444, 141 to 439, 145
     - 113, 12.8 ps, 2.03 mW to 114, 9.2 ps, 2.01 mW
     - 133.78 mW, 0.82% to 133.78 mW, 0.77%

The 1.06 GHz top keeps the base's hold margins (5 ps in the flow, 4 ps in
the ECO), and its worst hold, +3.4 ps at FF, runs from ``scan_in[8]`` into
``held_write_data[17]``; the derivative's (+3.7 ps) has the same kind of
path. Both pass the +3 ps bar and are listed as the thinnest margins.
Coverage is 100% of lines and branches at every top. The mutant draws
caught 100% and 90% (93% and 85% at 1.333 GHz). Each top leaves the two
survivors that proofs-1 and proofs-2 proved harmless, and ``make
mutant-proofs-revision3_handshake`` and its two siblings proved them again
on the repaired trees (13, 10 and 13 tasks as expected). The 1.333 GHz top's
other three are the incrementer's, which its unit bench kills.

Own checks
----------

Each product's own checks passed on its repaired top: scan shift through
every chain, the four-state checks on RTL, synthesis and layout netlists,
SLVT share, flat timing in both modes at SS and FF, the final floorplan,
the partition power, the workload on both final netlists (7 cycles, spread
0, 1000 stamps per 1000 cycles, no drop) and the long windows (4 passed for
each product). Revision 3's checks ran ``unit-handshake`` and
``test-handshake-bench`` as well. ``make handoff handoff-boundary`` handed
off four products, with the models of each top within +1.7 and -1.5 ps
(1.06 GHz), +0.5 and -1.6 ps (1.2 GHz), +0.4 and -2.0 ps (derivative) and
+0.8 and -2.3 ps (1.333 GHz) of the routed blocks and no negative slack.

CI
--

``.ci/run`` on a clean clone of 104c12a with an empty home, alone on the
machine, passed 23 steps in 897 s with a peak of 17.0 GB of resident memory
(summed every 5 s). On a clean clone of 2f9f6b0, beside one top's sign-off,
it passed 23 steps in 847 s. On 804d429, whose failing case of the
handshake bench now counts only a bench that ran to its count, it passed 23
steps in 726 s alone. The longest step is revision 3's top bench with
coverage and mutants on the repaired tree.

Not run
-------

The base top and revision 2's top, whose layouts did not change, were not
signed off again; their configurations changed only in the crossing's
reason. No run used the release bars.
