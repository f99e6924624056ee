ECO without a buffer on SRAM clocks: first SIGNOFF PASS
========================================================

Run 010 took run 009's routed database (``5_3_route``, unchanged) through the ECO again with the fix
of run 009: the ECO leaves macro clock pins alone. Fill, GDS, views and the whole sign-off followed on a
copy of the result (``build/run009b``, sign-off in ``build/signoff/run009b``), with ``signoff/pending``
empty and run 009's ``runs/signoff.csv``.

The ECO log::

   5_4_routed fast setup wns 2.647 tns 0.000 hold wns -0.037 tns -0.212
   Clock pin g_bank[1].u_envelope_bank.memory_write_reg/CLK: slew 0.236 ns, buffered
   Clock pin g_bank[1].u_envelope_bank.u_sram.u_sram/A_CLK: slew 0.227 ns, a macro pin, left
   ...
   ECO: 62 new or resized cells
   6_final_func_fast fast setup wns 3.175 tns 0.000 hold wns 0.019 tns 0.000
   6_final_func_slow slow setup wns 0.188 tns 0.000 hold wns 0.110 tns 0.000

Sign-off's last lines::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS dds_line: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes say what it left out: IHP's extra DRC rules (``decks.extra_rules`` is false over 10,000
cells), the density rules (not enabled), the SRAMs' insides (the kit's black boxes), and 4 of 16,735
equivalence points that rest on 20,000 random cycles rather than a proof
(``u_req_buffer.stage_entry[*][63]``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 009
     - Run 010
   * - setup WNS, slow (ns)
     - +0.194
     - +0.188 (``u_timebase.allocator_count[2]`` to ``u_allocator.free_fresh[2]``)
   * - hold WNS, fast / typical / slow (ns)
     - -0.003 / +0.013 / +0.035
     - +0.019 / +0.063 / +0.110
   * - worst register clock-pin slew, typical (ps)
     - 126
     - 126
   * - IR drop, VDD / VSS
     - 0.054% / 0.070%
     - 0.054% / 0.070% (0.64 / 0.84 mV)
   * - cells / area (um2) / utilization
     - 45,897 / 718,831 / 57.8%
     - 45,895 / 718,816 / 57.8%
   * - power / of it clock (mW, typical)
     - 8.81 / 3.91
     - 8.80 / 3.91
   * - clock skew / port skew (ns)
     - 1.02 / 0.61
     - 1.02 / 0.61

This run was made stage by stage in the working build folder, not by one ``make signoff``; run 011
is that.
