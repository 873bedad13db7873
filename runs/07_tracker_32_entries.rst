Tracker at 32 entries, and its victim inputs
============================================

``TRACKER_ENTRIES`` went from 40 to 32, the lowest setting allowed, because the slice was 125,850 placed cells at 40 against the planned 116,000. The tracker then synthesized to 56,257 cells with 5,397 flops (65,906 and 6,204 at 40). The bench, the tracker's unit bench and the top's unit bench passed unchanged, and so did ``signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`` (``build/signoff/func32``).

The first placement at 32 entries was worse than at 40, not better:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS at SS
     - after clock tree
     - after global routing
   * - 12
     - 32 entries
     - -63.9 ps
     -
     -
   * - 13
     - input buffers held at the pins during global placement
     - -3.2 ps
     - -35.3 ps
     - -27.4 ps
   * - 14
     - inputs 65% and outputs 80% of the period outside
     - -0.7 ps
     - -9.2 ps
     - -50.2 ps

In run 12 every failing path started at a victim input from a bank (``vic_valid``, ``vic_slot``). The placer had pulled each input buffer to the evict slots in the middle of the tracker, so the port's own BUFx2 driver drove the whole wire:

.. code-block:: text

     823.2  823.2 ^ input external delay
     131.9  955.1 ^ vic_slot[0] (in)                 26.7 fF, 212.7 ps slew
      29.3  984.4 ^ input696/Y (BUFx12f_ASAP7_75t_SL)
   ...
   -63.9   slack (VIOLATED)

Holding the tracker's input buffers at their pins during global placement (``anchor_input_buffers`` in its settings) moved the wire behind a strong buffer. After the clock tree the same inputs missed by 35 ps again, because the evict slots' flops sit 36 ps ahead of the mean clock arrival that the budget counts from, and global routing left 27 ps. Every tracker output comes from a flop, so run 14 moved 5% of the period of its budget from the outputs to the inputs. The victim paths then passed, and the worst paths at global routing became the BIST data input to the device payload register file's write data (-50.2 ps), whose clock buffer hangs two levels above the leaves and arrives 45 ps ahead of the registers, and a response tag register to the transaction table (-13.9 ps). Hold repair at the tree added 1,662 buffers with a 15 ps margin.

The first global routing of run 13 stopped in incremental routing after setup repair (GRT-0228, a usage of 65535 on one edge). The stage now routes in full again after its repairs.
