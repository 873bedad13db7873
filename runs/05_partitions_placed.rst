Partitions placed at full size
==============================

Both partitions went through synthesis, the floorplan from their synthesized area, pins, grid, scan and placement with repair, on the RTL as it stood after the bank's and tracker's units had landed. The figures below are at SS for setup and FF for hold, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - die (um)
     - ``func`` and ``bist`` WNS / TNS
     - ``shift`` WNS
     - hold
     - SLVT
   * - ``dir_bank``
     - 7,837
     - 919
     - 79.5 x 79.7
     - +15.7 ps / 0
     - +2249 ps
     - +0.1 ps
     - 20.5%
   * - ``dir_tracker``
     - 65,906
     - 6,204
     - 88.7 x 175.2
     - -16.0 ps / -1837 ps
     - +2236 ps
     - -4.2 ps
     - 18.4%

The bank is a third of the planned 21,000 cells, so its outline came out at 79.5 um square, not 100 um. Its worst path is a BIST command bit from its input pin through the collar's mux to the register files' write data in the same cycle:

.. code-block:: text

   Startpoint: bist_data (input port clocked by clk)
   Endpoint: u_sram_d0/u_macro (rising edge-triggered flip-flop clocked by clk)
     823.2  823.2 v input external delay
      17.5  840.7 v bist_data (in)
      26.1  866.8 v input586/Y (BUFx2_ASAP7_75t_SL)
      23.9  890.8 v u_collar/_0624_/Y (AND2x4_ASAP7_75t_SL)
      ...
      31.1 1044.3 v place1773/Y (BUFx6f_ASAP7_75t_L)
      30.9 1075.3 v u_sram_d0/u_macro/wdata_in[53] (fakeregfile_128x64)
     -50.0 1091.0   library setup time
                     15.7   slack (MET)

The tracker is three times its planned 22,000 cells and just under the 66,000 that sign-off allows for it (1.5 times the 44,000 of its limits). Its failing paths all start at the victim inputs from the banks and end in the evict slots' fields. ``vic_valid`` and ``vic_slot`` select one of the sixteen slots and enable about 400 flops within the 353 ps that the input budget leaves:

.. code-block:: text

   Startpoint: vic_slot[4] (input port clocked by clk)
   Endpoint: u_evict_slots/line[399]$_DFFE_PP_
     823.2  823.2 ^ input external delay
      66.9  890.1 ^ vic_slot[4] (in)
      26.0  916.1 ^ input689/Y (BUFx12f_ASAP7_75t_SL)
      31.6  970.7 v u_evict_slots/_07479_/Y (OR3x1_ASAP7_75t_SL)
      29.5 1000.3 v u_evict_slots/place10743/Y (BUFx10_ASAP7_75t_SL)
      ...
      31.3 1133.7 v u_evict_slots/_11315_/Y (AO21x1_ASAP7_75t_R)
     -23.3 1117.7   library setup time
                    -16.0   slack (VIOLATED)

This is within the -59 ps allowed at this stage, but it will not close by repair alone. Registering the victim at the tracker's input before the slot write takes the decode out of the budget and costs a cycle only on the eviction path. The hold figures are before the clock tree and are repaired after it.

The tracker's global placement takes 16 to 23 minutes on four threads, most of the flow's time. The bank takes about four minutes from synthesis to placement, which keeps the CI run short.
