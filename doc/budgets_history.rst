Rebudget history
----------------

The partitions started with 70% of the period outside an input, 75% outside an output, and 0 ps as the earliest input. Four changes to those budgets are on record, each made after a run that missed.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - runs and record
     - commit
   * - In the flow's own mode, ``scan_en`` and ``test_mode`` get the whole period instead of the partition budget.
     - At 823 ps outside, ``scan_en`` had 353 ps to reach 6,200 scan enable pins of the tracker, and repair started at 5,475 of them. The tracker's placed WNS went from -29.7 ps to -4.2 ps, on successive versions of its RTL.
     - runs 03 and 04, record 02
     - in the SDCs from d464061, recorded in ec6b6c0
   * - The earliest input of both partitions moves from 0 to 30 ps after the mean clock arrival.
     - With 0 ps, every partition input that reaches a register file pin in the same cycle needed about 60 ps of hold buffers, which the setup side of the same path could not spare (-71 ps after the clock tree).
     - run 15, record 08
     - 9345c41
   * - The tracker's inputs go from 70% to 65% outside and its outputs from 75% to 80%.
     - The victim inputs fan out to all sixteen evict slots, whose flops sit 36 ps ahead of the mean clock arrival. They missed by 35.3 ps after the clock tree and 27.4 ps after global routing in run 13. Every tracker output comes from a flop, so 5% of the period moved from the outputs to the inputs.
     - runs 13 and 14, record 07
     - 2796b5a
   * - The earliest input of both partitions moves from 30 ps back to 0 ps after the mean clock arrival.
     - Flat timing of run 24 at FF: a bank's result or victim reached the tracker 5.4 ps after the tracker's mean clock arrival (the banks' registers were clocked up to 17 ps before the tracker's, and the path from a bank's clock to the tracker's pin took 22 ps), a lookup reached bank 0 at 22.4 ps, and in ``shift`` an input of bank 2 arrived at 16.7 ps at SS. On the routed run 24 partitions at FF, an earliest input of -10 ps on the tracker's result and victim inputs and on the bank's lookup inputs failed hold at 245 tracker and 116 bank endpoints, by up to 26.2 and 18.9 ps, and each of them had at least 181 ps (tracker) and 135 ps (bank) of setup slack at FF, so the hold buffers that 0 ps asks for fit on the setup side, unlike run 15's.
     - run 24, record 12; checked on run 24's routed partitions by a timing query outside make
     - the commit that follows 1cceccf
   * - In ``func`` and ``bist`` a bank's lookup inputs go from 70% to 35% outside and its BIST inputs to 50%; ``shift`` keeps 70%. The tracker's lookup outputs keep 80% outside.
     - Release 1.1 gates the register files' clocks, and the lookup and BIST inputs reach the gates' enables in the same cycle. A gate's clock leads the register file's by the gate's delay, and the gate checks its enable with about 70 ps of setup at SS, so in the trial bank of run 27 a lookup at 70% missed its gate by 107 ps before repair. In run 26's flat timing at SS the lookups reached the banks at most 225 ps after the bank's mean arrival and the BIST commands at most 469 ps, and the tracker's lookup register drove its outputs at most 216 ps after the tracker's mean, inside its 235 ps.
     - runs 26 and 27, record 14
     - b0ef727
   * - In ``func`` and ``bist`` the tracker's BIST inputs go from 65% to 50% outside; ``shift`` keeps 65%.
     - They reach the payload register files' clock gates in the same cycle, and missed by up to 13 ps at the tree in run 28. In run 26's flat timing at SS they reached the tracker at most 387 ps after its mean arrival.
     - runs 26 and 28, record 14
     - the commit that follows 6ad5d62

From 2796b5a to run 24 no SDC changed, and flat timing measured the budgets three times. In run 18 (record 10) the late side held everywhere but one tracker output (0.8 ps), and the tracker's earliest input missed by 110.1 ps at SS in ``func``. In run 21 (record 11) the tracker's registers were clocked 64 ps after the top's at SS, which fails the tracker's earliest input budget and hold from bank 2 into the tracker at FF. Neither run changed a budget. Run 24 (record 12), with the feeds sized from the measured insertion, gave the misses that the fourth change answers.
