record-4
========

The sign-off record of revision 3's two configurations, which had none.
``signoff run signoff/tdc_partition_rev3.toml --record`` and then
``signoff run signoff/tdc_top_rev3.toml --record`` ran on the development
build of commit 30c8c09, whose layouts the release run rebuilt byte for
byte. Each wrote its rows of ``runs/signoff.csv``, committed in 087abdf.
The base configurations' rows stand from record-3: the base top's power
moves from 108.37 to 107.17 mW with the partitions counted at 12.77 mW
(-1.1%), inside the record's 2%.

::

    signoff run signoff/tdc_partition_rev3.toml --record
    PASS  frozen       14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdc_partition_rev3: 30 passed; not applicable: antenna, rebuilt, levels, record
    (1,081 s)

    signoff run signoff/tdc_top_rev3.toml --record
    PASS  frozen       16 of 16 items passed, 79 s
    PASS  slack        42 of 42 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 993 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 406 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdc_top_rev3: 31 passed; not applicable: antenna, rebuilt, record
    (1,403 s)

The partition's figures equal the base's but for the change's wires:
setup +64.8 ps, hold +4.3 ps (+4.6 in the base), 59.49 mW, 0.59% drop,
``nets_rerouted`` 59. The top's: setup +180.6 ps, hold +4.4 ps, 107.17 mW,
0.57% drop, ``nets_rerouted`` 9. A CI run of 75fe6f0 ran beside them.
