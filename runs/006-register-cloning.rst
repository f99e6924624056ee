Sample-path register cloning and scan chain tails
=================================================

Two of the project's target checks failed on the placed database of the committed RTL. The sample fanout
check found 75 flops over the specification's 24 sinks, and the four-state reset check found ``scan_out``
unknown after reset::

   FAIL sample fanout: 75 flip-flops drive more than 24 sinks, worst 70 (g_slot[0].u_slot.activate_reg)
   XCHECK unknown scan_out at 15000 ps: 000000000000000000000000xxx000xx

Both are fixed in the scan stage, which now clones registers before it stitches the chains.

Fanout of the sample path
-------------------------

Each slot's ``activate`` drives 69 loads, each ``table_index`` bit up to 48 (the four table copies), and
some ``u_timebase.allocator_count`` bits and the slot's ``take_low``, ``take_high`` and ``take_copy`` flops
from 21 to 29. Synthesis merges duplicated registers, so the flow clones them on the placed netlist instead. The
new ``flow/clone_registers.py`` runs first in ``flow/scan_stitch.py``, on the global placement. For every
flop of the slots, the combiner, the phase-restore transfer register and the timebase whose leaf loads
exceed ``CLONE_FANOUT_LIMIT`` (20), it removes the buffers and inverters on the output net, splits the
loads into groups of at most 20 by recursive bisection across their spread, and gives every group but
the nearest one a clone of the same master on the same D, clock and reset nets. A clone is named
``<register>_clone_<n>`` and is placed at the centroid of its loads. Loads that took the inverted value
get an inverter of their own group. ``repair_design`` buffers the new nets again.

The limit is 20 rather than 24 because stitching adds one sink (the next SCD pin) to every flop. The
clones are stitched like any other flop, so they are covered by the scan shift check::

   Cloned g_slot[0].u_slot.activate_reg: 69 loads in groups of 17, 18, 17, 17
   Cloned u_timebase.allocator_count[10]_reg: 28 loads in groups of 14, 14
   Sample-path registers over 20 loads: 111, clones added 136, buffers and inverters removed 500

Of the 111 registers, 81 are ``table_index`` bits, 4 are ``activate``, 12 are the take flops and 14 are
``allocator_count`` bits. 90 got one clone, 17 got two and the four ``activate`` flops got three each.

Scan chain tails
----------------

``scan_out`` bits 0, 1, 5, 6 and 7 came from chains that ended on data flops whose reset pin is tied high,
so they were unknown until the first shift. A chain now ends on a flop whose reset pin reaches
``core_rst_n``, ``rst_n`` or ``hresetn`` through buffers. The stitching keeps its serpentine order and
moves the last such flop of the chain to its end, as it already did to keep synchronizer first stages
and port flops off the end. Flops named ``u_*sync*.first`` are also refused by name.

Before and after
----------------

Both columns start from the same synthesis and global placement (4 threads). Build
``build/flow_clone/base`` runs the scan stage with cloning off and the new chain tails. The reset check
before the fix was taken on the previous placed database.

.. list-table::
   :header-rows: 1

   * - Figure (placed, func, slow)
     - Without cloning
     - With cloning
   * - flops over 24 sinks / worst
     - 76 / 70
     - 0 / 21
   * - scan shift
     - PASS, 8 chains, 5,025 flops
     - PASS, 8 chains, 5,161 flops
   * - reset check, scan_out
     - unknown (previous tails)
     - PASS, 601 samples
   * - clk setup WNS / TNS (ns)
     - -0.010 / -0.010
     - -0.006 / -0.006
   * - clk hold WNS slow / fast (ns)
     - -0.608 / -0.251
     - -0.608 / -0.251
   * - stage slack phase / table / multiply / combiner / output (ns)
     - 1.779 / 2.227 / 1.315 / 2.490 / 2.335
     - 1.377 / 2.213 / 1.441 / 2.490 / 2.335
   * - cells / cell area
     - 42,647 / 659,063 um2
     - 42,883 / 668,213 um2
   * - starting utilization (floorplan check)
     - 0.5187
     - 0.5241

Sign-off's ``structure``, ``crossings`` and ``equiv`` checks passed on the cloned database (the
equivalence with ``scan_en`` and ``test_mode`` low, as configured), and the floorplan check passed with
all eight chains.

Open points
-----------

Setup misses by 6 ps at the slow corner on the allocator's grant loop
(``u_timebase.allocator_count[2]`` to ``u_allocator.free_fresh[3]``). The same endpoint misses by 10 ps
without cloning, so the miss belongs to this global placement and not to the clones. An earlier placement
of a slightly older netlist at 8 threads had +0.177 ns on the same loop.

The phase stage lost 0.4 ns because a clone at the centroid of its loads lengthens its D net, which the
phase adder drives. The stage spread stays within 1.5 ns (1.11 ns). Placing a clone between its D driver
and its loads would win this back.

Hold repair, the clock tree, routing and the other sign-off checks were not run on this database.
