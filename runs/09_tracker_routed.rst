Tracker routed and through its first full sign-off
==================================================

The tracker at 32 entries, with its inputs at 65% and its outputs at 80% of the period outside (record 07), went through the clock tree, global routing with repair, detailed routing and the GDS, and then ``signoff run signoff/dir_tracker.toml`` (run 14 of ``runs/runs.csv``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at FF
     - note
   * - placed
     - -0.7 ps
     - +1.0 ps
     - ideal clock
   * - clock tree
     - -9.2 ps
     - +13.6 ps
     - 1,662 hold buffers, registers at about 300 ps
   * - global routing
     - -50.2 ps
     - +10.0 ps
     - no overflow
   * - detailed routing
     - 0 violations
     -
     - 47 minutes at 8 threads, 28,555 violations after the first pass
   * - sign-off, extracted
     - -71.7 ps
     - +9.3 ps
     - 790 endpoints miss in ``func`` and ``bist``

The sign-off run failed four checks:

.. code-block:: text

   FAIL  slack        52 of 54 items passed
         setup/func/SS: -0.071712 ns, response_ttag[6]$_DFF_P_/QN to u_txn_table/vector[473]$_DFFE_PP_/D;
         790 of 10946 endpoints miss, by 20.4 ns in all
   FAIL  ir           0 of 2 items passed
         drop/VDD: 0.54071 % (at most 0.5), 3.78 mV at u_payload.u_payload_host/u_macro
   FAIL  electrical   18 of 19 items passed
         port_buffers: scan_out[7]
   FAIL  mutants      25 of 30 caught (bar 85%), with the bench as it was then

The setup miss is one logic cone: the registered response tag is decoded for all 32 entries in the ack collector and updates every entry's vector in the transaction table. After routing an INVx1 at the head of the decode drives 17 fF with a 227 ps slew, which repair at global routing had not seen. The fix is a repair stage on the routed database with extracted parasitics, or a one-hot response tag registered at the input. The drop exceeds the 0.5% share by 0.04 points at the host payload register file, the tracker's densest corner, and needs straps over the payload pair. ``scan_out[7]`` escaped the port buffers because its net already had a hold buffer, which the test for an existing buffer took for one. The mutant bar has since been met with the new bench tests (``build/signoff/h_tracker``, 26 of 30 and 17 of 20).

Routing, DRC, LVS, equivalence, gate simulation, clocks, power and every other check passed. The clock reaches the tracker's registers about 300 ps after the pin at SS, with 26 ps of skew at the port registers.
