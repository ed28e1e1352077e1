Sign-off of the rebuilt partition
=================================

``signoff run signoff/opb_part.toml -j 4 --record`` was run whole, in every mode, on the partition rebuilt from the
committed files at commit ``cf42db3`` (:doc:`part_rebuild`): finished database, GDS with the kit's cells and final
netlist. The pending list held the four rows of :doc:`signoff_routed`.

Result
------

It took 73 minutes, beside the top's runs::

    SIGNOFF OPEN opb_part (not signed off): 23 passed; open: ir, slack, clocks, electrical; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults, record

Routing, DRC, LVS, equivalence, the RTL comparison, structure, crossings, parasitics, corners, power, the constraint
checks, the bench and its gate simulation of every run on the final netlist (24 of 24), coverage and mutants pass. The
project's own scan shift simulation passes on the rebuilt final netlist (``python3 scripts/scan_shift.py part``: 8
chains of 591 to 592 flops, each followed its random pattern after exactly as many edges as it has flops).

The figures equal those of the first pass's whole run, as the rebuilt layout equals it:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - slack, func and mbist, setup at SS
     - -12.5 ps, ``simd_wb_grant`` to ``simd_wb_data[387]``, 46 of 11,061 endpoints, TNS -0.106 ns
     - 0
   * - slack, shift, setup at SS / TT
     - -473.4 ps / -227.9 ps, ``test_mbist`` to the macros' write data, 1,709 of 11,067 endpoints at SS
     - 0
   * - electrical, slew
     - 63 pins at SS (worst ``_21584_/A2``, 0.361 ns); 16 at FF, worst the input of ``clkbuf_leaf_14_clk_regs``
       (0.357 ns)
     - 0.32 ns
   * - ir, workload
     - 1.252% VDD at ``clkbuf_3_6_0_clk_regs`` (97.6, 148.8), 1.344% VSS
     - 0.5%
   * - clocks, port registers
     - 50.8 ps at SS (91 registers over), 58.7 at TT (258), 66.4 at FF (418), ``simd_wb_data[367]``
     - 47.2 ps

The second pass on the branch (:doc:`part_pass2_route`) meets the port-register window on routed wires and halves the
drop, but has no eco, finish or whole run yet.
