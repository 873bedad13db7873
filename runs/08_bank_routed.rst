Bank routed and through its first full sign-off
===============================================

The bank went through the new stages: clock tree, global routing with repair, detailed routing with fill, and the GDS. The figures are from ``signoff run signoff/dir_bank.toml`` on that database (run 15 of ``runs/runs.csv``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at FF
     - note
   * - placed
     - +15.7 ps
     - +0.1 ps
     - ideal clock
   * - clock tree
     - +10.1 ps
     - +15.0 ps
     - 160 hold buffers
   * - global routing
     - +7.4 ps
     - +10.0 ps
     - no overflow
   * - detailed routing
     - 0 violations
     -
     - 10.5 minutes at 4 threads
   * - sign-off, extracted
     - +6.6 ps
     - +10.3 ps
     - every mode at SS, TT and FF

Two clock-tree choices mattered. Left to itself, the tree builder put the register files on a macro tree that clocked them 150 ps apart from the registers. Hanging all sixteen clock pins on the one leaf nearest to them instead gave that leaf 216 fF and a 550 ps slew, and hold repair then ran out of buffers (2,079 inserted, 231 ps still missing at ``raddr``). Each register file now has its own BUFx6f beside its clock pins, fed two levels above the nearest leaf, which put the register files within about 25 ps of the registers at SS.

The budgets first gave a partition input a minimum delay of 0, so every input that reaches a register file pin in the same cycle needed about 60 ps of hold buffers, which the setup side of the same path could not spare (-71 ps after the tree). Inputs now arrive no earlier than 30 ps after the mean clock, since they come from flops.

The first full run passed every layout, timing, DRC, LVS and IR check, and failed the bench checks that depend on the run list:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed       (0.393%, 2.75 mV)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      18 of 20 items passed
   FAIL  mutants      1 of 2 items passed      (20 of 30 caught)
   FAIL  record       runs/signoff.csv has no row for dir_bank

An earlier run of this database also failed ``structure`` and ``electrical``: the scan ports had no buffer, and the first fix moved each port to a new net whose name then clashed with the port in the netlist. Both were fixed before the run above.

The partition benches ran only the workload, so the bank's own mutants and coverage were judged on one run. They now run the whole list of the top's bench, which gained tests for the bank's survivors and two more stuck-bit runs. The BIST fault runs failed on the netlists because the register file model looked for ``u_bank2.u_sram_d1`` in its instance path, which sign-off's gate simulation spells ``u_bank2.u_u_sram_d1.u_macro``. The model now takes a ``*`` in that name. With both changes, on commit 54c9d22:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drop of 0.393% is within the bank's 0.5% share.
