Clean build through sign-off
============================

This was the first ``make signoff``: the build folder removed, ``make all`` from synthesis to GDS and
views, ``signoff run ... --out build/signoff/dds_line`` and then ``make check-targets``, 120 minutes in
all at 8 threads. It ran on the committed RTL and the working tree's flow, which differed from run 007
in four settings and one choice:

* ``CLOCK_SLEW_LIMIT`` 0.15 ns in place of 0.2 ns, so the tree stage buffered 15 clock pins (3 before);
* 0.1 ns of setup margin in the repair at global route (``REPAIR_SETUP_MARGIN``) and in the ECO
  (``ECO_SETUP_MARGIN``, 0.05 ns before);
* an SRAM joins the tree at a node within one more advance of its target before a nearer, earlier one.

Synthesis, placement and the tree came out as in run 007. The margin at global route paid off: the
routed block read -0.026 ns of setup where run 007 read -0.155 ns, and after the ECO it had +0.188 ns::

   5_1_grt slow setup wns 0.168 tns 0.000 hold wns 0.122 tns 0.000
   5_4_routed slow setup wns -0.026 tns -0.026 hold wns 0.020 tns 0.000
   5_4_routed fast setup wns 2.647 tns 0.000 hold wns -0.037 tns -0.212
   ECO: 55 new or resized cells
   6_final_func_slow slow setup wns 0.188 tns 0.000 hold wns 0.110 tns 0.000
   6_final_func_fast fast setup wns 3.175 tns 0.000 hold wns 0.021 tns 0.000

Sign-off
--------

Sign-off matched the flow's timing (setup +0.1882 ns, hold +0.0205 ns) and ended in ``SIGNOFF FAIL`` with
26 checks passed. DRC, LVS, routing, electrical, the grid and IR drop (0.069%) passed, and so did every
own target:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - idle power
     - 15% of full load
     - 12.62% (7.41 of 58.71 mW)
   * - sample-path stage spread
     - 1.5 ns
     - 1.229 ns
   * - sample-path fanout
     - 24 sinks
     - 21
   * - control outputs after reset
     - none unknown
     - none in 601 samples
   * - scan shift
     - every chain
     - 8 chains, 5,161 flops

What failed:

* antenna: ``envelope_read_data[9]`` at a ratio of 405 against 200 on Metal2. The ECO's routing broke
  the rule on that net, and the ECO stage ran one round of repair where detailed routing runs three.
  Both stages now share the rounds (``flow/route_rounds.tcl``).
* clocks (open): ``g_bank[1].u_envelope_bank.memory_write_reg/CLK`` at 164 ps against 150 ps at the
  typical corner. The tree stage judges slew on estimated wires, and on run 007's extracted ones the
  same pin had 0.233 ns at the slow corner where the estimate had put it under 0.15 ns. The ECO stage
  now also buffers every clock pin over ``ECO_CLOCK_SLEW_LIMIT`` (0.2 ns at the slow corner with the
  routed wires, about 140 ps at the typical one), using the tree stage's procedure
  (``flow/clock_pins.tcl``).
* slack: setup passes, and the check fails only because ``signoff/pending`` still lists it.
* record: ``runs/signoff.csv`` holds run 007's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - setup WNS, slow (ns, sign-off)
     - -0.011
     - +0.188
   * - hold WNS, worst corner (ns, sign-off)
     - +0.012
     - +0.021
   * - clock pins over 150 ps (typical)
     - 1
     - 1
   * - nets over the antenna ratio
     - 0
     - 1
   * - cells (fill aside) / area (um2)
     - 45,841 / 718,023
     - 45,888 / 718,738
   * - hold buffers / diodes
     - 614 / 37
     - 650 / 33
   * - power / of it clock (mW)
     - 8.78 / 3.89
     - 8.79 / 3.90
   * - clock skew / port skew (ns)
     - 0.90 / 0.46
     - 1.02 / 0.61

The power figures are sign-off's, at the typical corner.
