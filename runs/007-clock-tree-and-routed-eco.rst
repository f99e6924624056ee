Clock tree, grid short and routed ECO
=====================================

This run rebuilt the committed RTL from synthesis to GDS with ``make all`` at 8 threads, after run 006's
register cloning, with the fixes that run 005's sign-off asked for. It took 101 minutes, on a machine that
ran a second routing job and a sign-off beside it. Synthesis gave 45,307 cells (36,816 logic cells, 5,025
flops, 70 clock gates) and the floorplan a core of 1557.60 x 1115.10 um at 51.9%.

Clock tree
----------

The tree builder moves every clock gate that is not fixed to the middle of its own sinks, so run 005's
slot gates ended inside their slots. The slot gates now go to the middle of the core, where the tree's
root branches, and are set ``FIRM`` once legal. The SRAM clock pins are taken off the net while the tree
is built. Afterwards each SRAM gets a buffer of its own on a node of the free-running tree (found from the
``clk`` pin through buffers only, so that no SRAM lands behind a clock gate) that arrives
``SRAM_CLOCK_ADVANCE`` (0.75 ns) ahead of the registers within 200 um of it.

The tree builder balances the gated branches with chains of its root buffer (``delaybuf_*``). With
``sg13g2_buf_4`` as the root buffer in place of ``sg13g2_buf_16`` those chains take a third of the area.
The choices were compared on one placement (run 005's, tree stage only, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold before repair, slow (ns)
     - Hold buffers
     - Setup WNS after repair (ns)
     - Tree cells / area (um2)
   * - run 005 (gates moved by the tool, SRAMs on the tree)
     - -0.758
     - 897
     - +0.068
     - 2,092 / 58,774
   * - gates fixed, SRAMs early, ``buf_16`` root
     - -0.326
     - 474
     - +0.044
     - 2,089 / 58,805
   * - same, ``-no_insertion_delay``
     - -2.253
     - 148, with hold left at -0.604
     - -0.138
     -
   * - gates fixed, SRAMs early, ``buf_4`` root
     - -0.369
     - 491
     - +0.037
     - 2,057 / 36,923

Five registers hang straight off an upper node of the H-tree, and their clock slew was 188 ps at the
typical corner against sign-off's 150 ps. Every clock pin whose slew at the slow corner exceeds
``CLOCK_SLEW_LIMIT`` (0.2 ns) now gets a buffer of its own beside it. In this run that was three pins::

   Clock pin g_bank[0].u_envelope_bank.memory_enable_reg/CLK: slew 0.244 ns, buffered
   Clock pin g_bank[1].u_envelope_bank.memory_enable_reg/CLK: slew 0.250 ns, buffered
   Clock pin g_bank[1].u_envelope_bank.u_sram.u_sram/A_CLK: slew 0.304 ns, buffered

The SRAMs arrived 0.56 to 0.66 ns ahead of their registers at the slow corner, except ``g_bank[1]``,
whose nearest early node was 800 um away at 0.71 ns, so it arrived 2.1 ns ahead. Sign-off passes its
setup and hold, and ``flow/cts.tcl`` now prefers nodes within one more advance of the target before the
nearer ones.

Other fixes
-----------

* ``flow/pdn.tcl``: pdngen's offset is a strap's centre line, so the Metal5 mesh straps lay 1 um off the
  midline between two rails and shorted to the Metal5 pads of the other net's rail vias. Centred, they
  clear the pads by 0.58 um. This is the one change to a stage before placement, and it makes the grid
  stage and everything after it run again.
* ``buffer_ports`` at the start of the tree stage put a buffer at 121 inputs and 87 outputs.
* Global-route repair keeps 20% of each net's capacitance free (``REPAIR_CAP_MARGIN``), which took the
  ``A_DOUT`` nets under 64 fF after routing.
* Extraction uses ``IHP_rcx_patterns.rules`` as sign-off does, and writes one SPEF for each corner with
  1.12 and 0.88 times the capacitance (``CORNER_CAPACITANCE``). ``adjust_rc`` scales the extracted values
  and not the last adjusted ones, which a first try got wrong (0.79 in place of 0.88).
* A new ECO stage (``flow/eco.tcl``) repairs setup and then hold on the routed database with those
  SPEFs, legalizes with every unchanged cell locked, removes the wires of the changed nets and routes
  again.

Routing
-------

Global routing again had no overflow (Metal2 51.3%, Metal3 47.7%, Metal4 13.4%, Metal5 9.2%), and setup
went from -0.287 to +0.008 ns with its repair. Detailed routing took 31 minutes to no marker. The real
wires broke the antenna ratio on 10 nets and then on one, and two rounds of repair cleared them (37
diodes in all). The ECO saw the routed block as sign-off does::

   5_4_routed slow setup wns -0.155 tns -0.267 hold wns 0.029 tns 0.000
   5_4_routed fast setup wns 2.717 tns 0.000 hold wns -0.037 tns -0.255
   ECO: 58 new or resized cells
   ECO: 118 nets to route again

Its routing took 10 minutes to no marker, with no antenna violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - clk setup WNS, slow (ns)
     - -0.070
     - -0.011 (one endpoint)
   * - hold WNS, slow / fast (ns)
     - -0.011 / -0.068
     - +0.108 / +0.016
   * - electrical misses
     - 1 capacitance, 95 ports without buffer
     - none
   * - overflow / router markers
     - 0 / 0
     - 0 / 0
   * - cells (fill aside) / area (um2)
     - 46,142 / 735,474
     - 45,841 / 718,023
   * - hold buffers / diodes
     - 949 / 72
     - 614 / 37
   * - clock tree cells / area (um2)
     - 2,092 / 58,774
     - 2,094 / 37,972

Timing for run 005 is sign-off's and for run 007 the flow's own final timing with the corner SPEFs,
which gave exactly sign-off's setup figure (-0.011211 ns, ``u_timebase.allocator_count[2]`` to
``u_allocator.free_fresh[2]``). That path is the allocator's grant decision, 6.8 ns of logic, and its
clocks are 0.33 ns apart.

Sign-off of this run
--------------------

``signoff run signoff/dds_line.toml -j 8 --out build/signoff/run007`` ended in ``SIGNOFF FAIL`` with 27
checks passed, among them DRC (main rules), LVS, routing, antennas, the grid, IR drop (0.068%), equivalence,
the RTL comparison, gate simulation, crossings, electrical and hold at every corner::

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.011211 ns (at least 0), u_timebase.allocator_count[2]_reg/Q to u_allocator.free_fresh[2]_reg/D; 1 of 10800 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 161.13 ps (at most 150), g_bank[1].u_envelope_bank.memory_write_reg/CLK; 1 of 5161 pins over
   FAIL  record       9 of 10 items passed

The record failed because ``runs/signoff.csv`` did not exist yet. It was then written with ``--record``
from this database. ``make check-targets`` with this run's extracted parasitics passed every own target:
idle power 12.61% of full load, stage spread 1.352 ns, 21 sinks at worst, no unknown output after reset,
and all eight chains shifting. The setup and slew misses are left for a routed ECO.

The clock pin missed because it shares an upper tree node with a ``memory_enable`` flop, and once that
flop had its own buffer the estimate at the tree stage put it under 0.2 ns. ``CLOCK_SLEW_LIMIT`` is now
0.15 ns. Running the ECO stage again with a setup margin of 0.05 ns gave +0.051 ns in the ECO's own timing
and the same -0.011 ns once the changed nets were routed again, so the next run keeps 0.1 ns of setup
margin at global route as well as in the ECO. Power fell from 10.6 to 8.8 mW with the smaller tree.
