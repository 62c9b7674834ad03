long-fast-1
===========

The long windows at the 1.2 GHz grade's period. ``make long-runs-fast
THREADS=4`` ran on commit 9803939's development tree, with revision 3's RTL
and the clock at 0.833 ns from ``designs/tdc_top_fast.json``, beside the
release run's sign-off. Each test runs windows of W = 10 on eight channels
and then one window of 2^17 to 2^20 hits on each of them, which carries the
18-bit shot time across bit 17 in every row, and from W = 18 on across its
wrap at 2^18 cycles (218 us at 833 ps). All four passed;
the testbench took 929 s to build on the loaded machine::

    test=window_17,seed=17   PASS                                     22 s
    test=window_18,seed=18   PASS                                     46 s
    test=window_19,seed=19   PASS                                     78 s
    test=window_20,seed=20   PASS                                     155 s
    long: 4 passed, 0 failed

The reference model derives its APB reset figures from the period since
988704c, so these runs also time the APB side at 833 ps. Since 9803939
``make signoff`` runs these windows as the grade's last own check; run
release-6 ran them there again.
