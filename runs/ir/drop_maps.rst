IR drop maps, partition run 15 and top f7
==========================================

Each map shows one rail of one scenario. Every square of the die (1.00 um at
the partition, 2.31 um at the top) takes the worst drop at any cell pin in
it, read from psm's voltage file, and the colour runs from zero to the
scenario's worst drop. The scale gives mV and % of the 0.63 V supply, with a
black line at the level's limit where the limit lies on the scale. Grey
squares hold no cell pin, and the worst pin is ringed. The partition's maps
outline its SRAMs, the top's its partitions. Inside a partition the top's map
shows only the load points on the crossings of the top's M7 straps with the
partition's M6 pins, which carry the partition's current at the top.

The maps come from the results of the runs in ``runs/ir_scenarios.rst``
(Partition run 15 and top f7 with the measured shift) in
``build/ir/final_r15``, drawn with
``python3 scripts/ir_scenarios.py maps --work build/ir/final_r15`` and copied
here.

.. list-table::
   :header-rows: 1

   * - Maps (VDD, VSS)
     - Database
     - Scenario and power
     - Worst drop (VDD, VSS)
   * - ``ce_part_r15_func_VDD.png``, ``ce_part_r15_func_VSS.png``
     - partition run 15, routed (0c5ba76b87a05f8d)
     - func, gate-level window, 51.3 mW
     - 1.56 mV 0.248%, 1.54 mV 0.245%
   * - ``ce_part_r15_shift_VDD.png``, ``ce_part_r15_shift_VSS.png``
     - partition run 15, routed
     - shift, gate-level load, 34.4 mW
     - 0.79 mV 0.126%, 0.67 mV 0.106%
   * - ``ce_part_r15eco_func_VDD.png``, ``ce_part_r15eco_func_VSS.png``
     - partition run 15 after its second ECO, the final database (4f098701565254bd)
     - func, gate-level window of run 15, 51.3 mW
     - 1.56 mV 0.248%, 1.54 mV 0.245%
   * - ``ce_part_r15eco_shift_VDD.png``, ``ce_part_r15eco_shift_VSS.png``
     - partition run 15 after its second ECO
     - shift, gate-level load of run 15, 34.4 mW
     - 0.79 mV 0.126%, 0.67 mV 0.106%
   * - ``ce_top_f7_func_VDD.png``, ``ce_top_f7_func_VSS.png``
     - top f7, placed (1093518aa8d2b3db)
     - func, 451.0 mW
     - 13.07 mV 2.075%, 13.64 mV 2.166%
   * - ``ce_top_f7_shift0_VDD.png``, ``ce_top_f7_shift0_VSS.png``
     - top f7, placed
     - shift, column 0 in its window, 150.5 mW
     - 19.74 mV 3.133%, 20.24 mV 3.212%
   * - ``ce_top_f7_shift1_VDD.png``, ``ce_top_f7_shift1_VSS.png``
     - top f7, placed
     - shift, column 1, 150.5 mW
     - 18.68 mV 2.965%, 20.33 mV 3.226%
   * - ``ce_top_f7_shift2_VDD.png``, ``ce_top_f7_shift2_VSS.png``
     - top f7, placed
     - shift, column 2, 150.5 mW
     - 18.68 mV 2.964%, 19.99 mV 3.173%
   * - ``ce_top_f7_shift3_VDD.png``, ``ce_top_f7_shift3_VSS.png``
     - top f7, placed
     - shift, column 3, 150.5 mW
     - 18.68 mV 2.964%, 20.20 mV 3.206%

Each PNG names its generator in a ``tEXt`` chunk (``Software``). The top's
maps come from f7's placement, which has neither scan repeaters nor a clock
tree. The shift maps at the top were drawn after the change that times the
top's shift rates to the 2.5 ns window.

.. image:: ce_top_f7_shift0_VSS.png
