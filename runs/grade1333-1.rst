grade1333-1
===========

The first builds of the 1.333 GHz grade: revision 3's sources with
``eco/grade1333.patch``, at 750 ps, with the base's scripts and the
settings of ``flow/tdc_partition/1333.tcl`` and ``flow/tdc_top/1333.tcl``
(``make GRADE=1333``), on the development tree of commits 97dfb4c to
5fff01b. A partition build from synthesis to its views took about 10 minutes
on eight threads, and a top build about 15 minutes on four. The last build of
each level was signed off in a whole run with ``--record``.

The loops at 750 ps
-------------------

Revision 3's RTL, synthesized and placed at 750 ps without the patch, met
setup by 47.5 ps on the bin loop and 55.2 ps on the calibrator's center
(``sampled_count`` to ``write_center``), with ideal clocks, and its final
layout by 45.1 ps in the flow. Synthesis at 750 ps builds the increment as a
chain of AND gates behind the bypass select (an ``AO32``), nine levels deep:

.. code-block:: text

     305.2  305.2 ^ u_sram/rdata_out[1] (fakeregfile_32x46)
      27.5  332.7 ^ _11870_/Y (AO32x1_ASAP7_75t_SL)
      ...   nine AND2 to AND5 stages, all SLVT
      18.7  569.1 ^ _11993_/Y (XOR2x1_ASAP7_75t_SL)
      32.8  601.9 ^ _11994_/Y (AND2x2_ASAP7_75t_SL)
                 47.5   slack (MET)

With the patch the placed partition met setup by 55.7 ps on the bin loop and
62.6 ps on the calibrator's center, so both loops gained 8 ps before any
repair. The one-hot selection of the picked channel's exponent took out the
worst path of the first patched build after its clock tree (``walk_channel``
to ``walk_exp``, +32.3 ps). ``make GRADE=1333 grade-proof`` proves the
synthesized partition equal to revision 3's RTL in 4 s.

Hold cells off the loop
-----------------------

In the first patched build the clock stage's hold repair, with cells kept off
paths under 40 ps of setup, put two ``BUFx2`` (53 ps) on the loop's last net
into the SRAM's ``wdata_in``, for the short path from the calibrator's write
enable. The loop then had 40.6 ps after the clock stage and 35.1 ps in the
final layout. At 80 ps of ``hold_setup_margin`` the cells went onto the short
branches, and the loop kept 37 ps after routing.

The partition's clock tree
--------------------------

The base's tree settings built 229 buffers, all LVT, with 2.00 mW, within the
aims of 254 buffers, 100 SLVT and 2.34 mW. The clock stage's setup repair put
58 of the 64 clock gates on SLVT, for their enables. The sign-off read
17.7 ps of skew at SS, against 9.5 ps: the raw hits' capture flops of
channels 6 and 7 on the earliest leaves (171.7 ps) and the FIFO entries
behind the clock gates of channel 3 on the latest (191.0 ps).

The tree was balanced again in the ECO, on the routed and extracted wires,
in four ways. Each was timed by the sign-off (``--only slack,electrical,clocks``),
whose skew figure is the widest spread of the flops' clock arrivals at any
corner.

.. list-table:: Balancing the routed tree (ps; skew as the sign-off read it)
   :header-rows: 1

   * - balance
     - SS
     - TT
     - FF
     - setup, hold
   * - none
     - 17.7
     - 14.3
     - 12.5
     - +38.7, +6.4
   * - late leaves on SLVT, early ones a size down, 4 ps band (kept)
     - 10.3
     - 10.6
     - 11.9
     - +38.7, +6.5
   * - every buffer of the tree sized toward the mean at SS, two passes
     - 9.7
     - 11.0
     - 13.0
     - +37.1, +4.1
   * - the same, the SRAMs' clock pins counted too
     - 13.1
     - 14.8
     - 15.6
     - +36.4, +6.3
   * - the same, toward the means at SS and at FF
     - 11.5
     - 11.1
     - 12.6
     - +37.5, +6.4
   * - every buffer sized toward the mean at SS, three passes, and the ECO's
       repair run again with hold cells kept off 40 ps of setup
     - 10.2
     - 10.5
     - 12.7
     - +37.0, +5.6

The sizing of every buffer came nearest the aim at SS, but it moved the
earliest leaves, the raw hits' capture flops, up to 15 ps later. Their hold
at FF then fell to 1.1 ps in the ECO's own extraction, and a third pass and
a second repair left it at 1.9 ps, since the repair could not mend the raw-hit
inputs within its margin of 80 ps of setup. With that margin at 40 ps in the
ECO (under the bin loop's slack, so no cell went onto the loop) the second
repair added 135 hold cells and the flow read +7.1 ps. The flow's own
extraction then read a spread of 5.6 ps at SS, but the sign-off read 10.2 ps,
no better than the leaf balance: the sizing had fitted the flow's clock wires,
which the sign-off extracts differently. The leaf balance keeps 28 buffers on SLVT and 16
one size down, and the flow's hold at 5.3 ps. The aim of 9.5 ps at SS stays
open in ``signoff/pending``. The balance of every buffer is not kept in the
flow.

Partition sign-off
------------------

.. code-block:: text

   SIGNOFF PASS tdc_partition_1333: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=11614 die_area_um2=5163.4 cell_area_um2=2446.1 power_mw=74.391
            period_ns=0.75 setup_slack_ns=0.038659 hold_slack_ns=0.006485

The worst setup path is the bin loop of a channel, +38.7 ps, and the worst
hold +6.5 ps at FF, where the flow's own final figure was +5.3 ps. The share
of the synthesized cells is 53.2% of the base's outline. SLVT takes 2.3% of
the cells (331: 181 swapped by timing repair, 98 chosen by synthesis, 28 in
the clock tree and 24 buffers of repair), and 842 hold cells stand, 629 of
them on the raw-hit inputs, where more than 200 ps of setup remain. Leakage
is 1.059 mW and the IR drop 0.87%. Coverage is 100% of lines and branches.
The mutants scored 90% in both draws with five survivors: the FIFO entry's
clock-gate reset and a bin reset that revision 3's draws leave too, proved
harmless on the grade's tree (13 of 13 tasks), and three in the grade's
incrementer, above bit 11, which the unit bench now kills (run
grade1333-mutants).

The top
-------

The first top at 750 ps, placed with the base's settings on the patched
partition's views, met setup by 7.7 ps in the flow on the bank to the ``ts_*``
pins and by 22.4 ps on ``scan_out[6]``. Two causes stood out in the paths.
The bank's flops stood up to 116 um below the pins, which the base keeps
21.6 um clear of the north edge for the bumps, and the chains of the top's
own flops, ordered by nearest neighbour from the last partition, ended in the
bank, so the chain's wires loaded the bank's outputs and the last flop drove
320 um to its ``scan_out`` port on the south edge within half the period.
The grade's settings put the 328 bank flops on ``SDFHx1_ASAP7_75t_SL``,
keep only 2.16 um clear at the north edge, and order those chains back from
their ports, so that each ends next to its ``scan_out`` pin. The flow's
segment from the bank to the ``ts_*`` pins then rose from +26.3 ps to
+103.6 ps, and the top's worst path moved to the wrap-error counters
(+78.0 ps). No clock offset of the bank was needed.

.. code-block:: text

   SIGNOFF PASS tdc_top_1333: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=9874 die_area_um2=68846 power_mw=133.78 period_ns=0.75
            setup_slack_ns=0.093331 hold_slack_ns=0.006302

The worst hold is +6.3 ps at FF, from ``scan_in[2]`` into ``u_partition_w3``,
where the ECO's own extraction read +7.3 ps, a gap of 1.0 ps. The top has
113 clock buffers, all LVT, 12.8 ps of skew by the sign-off's figure and
2.03 mW of clock power. SLVT takes 2.5% of its own cells (444, the 328 bank
flops among them), and 141 hold cells stand, 103 of them on scan shift
between the top's flops. The IR drop is 0.82%, the power 133.78 mW with each
partition at 15.92 mW, and the top's own leakage 0.033 mW. Coverage is 100%
of lines and branches, and the mutants scored 93% and 85%. Of the five
survivors, two are revision 3's known ones at the top (the core reset
synchronizer and the APB request), and three are in the grade's incrementer
inside a partition (an input bit 18 or 11 of the bypass stuck at 1, and the
AND stuck at 1), whose variants the bin update's unit bench kills
(``bypass_right_3_1_stuck1``, ``bypass_left_1_5_stuck1`` and the
``bypass_and`` variants, run grade1333-mutants).

.. list-table:: Hold at sign-off beside the flow's last figure (ps, FF)
   :header-rows: 1

   * - level
     - flow (final stage or ECO)
     - sign-off
   * - partition
     - +5.3
     - +6.5
   * - top
     - +7.3 (ECO)
     - +6.3

Own checks
----------

``make GRADE=1333 1333-checks`` ran on these layouts in 3 min 18 s (the long
windows apart) and passed every check. Flat timing of both final levels on
the sign-off's wires met setup by 38.4 ps and hold by 6.5 ps in ``func``, and
by 4032.8 ps and 6.5 ps in ``shift``; the bank to the ``ts_*`` pins kept
100.7 ps of setup at SS and 17.6 ps of hold at FF. The workload on both final
netlists together gave 7 cycles on all 64 channels, a spread of 0, 1000
stamps per 1000 cycles and no drop. Every chain shifted its pattern, the
four-state checks passed, the floorplan checks passed on the final layouts,
the partition's power matched the top's figure within 0.03%, the grade's
proof against revision 3 passed, and the incrementer's 208 variants ended as
the bin update's unit bench requires.

Faults
------

Four faults in the grade's own logic were then listed in the partition's
configuration, and ``signoff run signoff/tdc_partition_1333.toml --only
faults`` (390 s) saw the bench fail on each, in its ``calibration`` test: the
incrementer's carry into each group one bit early, the select after the
increment inverted, the saturation mask from half the range, and the window
exponent of the channel after the picked one (a center of 5200 where a400
was expected). The whole sign-off above ran before they were listed, so its
``faults`` item had nothing to judge.
