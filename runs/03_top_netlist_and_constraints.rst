Bringing up the top on the partition abstracts
==============================================

Four faults stopped the top before it placed. Each is fixed in the flow or the SDC, and the last points at the RTL.

Hierarchical synthesis of the top needs a cost for every module it keeps or flattens, and the partitions are black boxes:

.. code-block:: text

   ERROR: Missing cost information on instanced blackbox dir_bank

The top is synthesized flat (``SYNTH_HIERARCHICAL = 0``). The black box then kept the tracker's parameter, which OpenROAD's Verilog reader does not take:

.. code-block:: text

   dir_tracker #(
     .ENTRIES(32'b00000000000000000000000000101000)
   ) u_tracker (
   [ERROR STA-0171] build/dir_slice/synth/dir_slice.v line 150649, syntax error

``flow/dir_slice/canonicalize.tcl`` unsets it before synthesis. The RTL does not override it, so the value was the default.

The place stage's own ``check_setup`` then stopped the run, which is what it is there for:

.. code-block:: text

   Warning: There is 1 input port missing set_input_delay.
     test_mode

In the flow's mode ``test_mode`` is free and needs a delay. At the same time the 4 ns test pin budget, written for the 10 ns shift period, made the flow's 1176 ps mode fail by 3.25 ns at every partition's ``scan_en``. The test pins now get the whole period in the flow's mode, as in the partitions.

With those fixed, ``check_setup`` found eight endpoints with no arrival:

.. code-block:: text

   Warning: There are 8 unconstrained endpoints.
     u_tracker/rs_snoop_op[10]
     u_tracker/rs_snoop_op[11]
     ...

Only SnpData and SnpInv exist, so every bank drives ``rs_snoop_op[3:2]`` from tie cells, and its abstract has no arc on those pins. The top SDC holds the eight bank pins at 0 by case analysis, with that reason. The cleaner fix is in the RTL, either a 2-bit opcode on the partition interface or a flop behind those bits, and it has been passed on.
