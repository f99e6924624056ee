One make signoff from an empty build folder: SIGNOFF PASS
=========================================================

Run 013 is ``make signoff THREADS=8`` in a fresh clone of commit d4098f1 with an empty build folder,
with nothing pulled into the clone while it ran. It took 103 minutes, with IHP's extra DRC rules
running beside it on run 012's GDS. The commit differs from run 012's only in ``runs/signoff.csv``,
renewed from run 012's database, and in ``doc/verification.rst``.

The flow repeats exactly at 8 threads: the netlist, the tree, global-route and routed databases, the final
database and the final DEF are byte for byte those of run 012, and KLayout's LayoutDiff reads the two
GDS files as identical (they differ only in the header's date).

Sign-off
--------

Its last lines::

   PASS  slack        42 of 42 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 375 s
   PASS  power        4 of 4 items passed, 484 s
           note: activity is counted from 127046 to 130301 ns of the run's 134441
   PASS  ir           2 of 2 items passed, 669 s
   PASS  lvs          12 of 12 items passed, 746 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dds_line: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own targets on the same database::

   PASS idle power: idle 7.683 mW is 12.29% of full load 62.494 mW in build/flow/final.odb, limit 15%
   PASS stage spread: 1.349 ns, limit 1.500 ns, in build/flow/final.odb
   PASS sample fanout: worst 21 sinks (g_slot[0].u_slot.table_index[3]_reg_clone_1), limit 24
   PASS reset x: no control output unknown in 601 samples after reset, on build/flow/handoff/dds_line.v
   PASS scan shift: 8 chains, 5161 flops, every bit arrived, on build/flow/handoff/dds_line.v
   PASS clock tree: 6 sessions, register skew at most 0.482 ns on clk (func slow) and 0.129 ns on hclk (func slow)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 011
     - Run 013
   * - setup WNS, slow corner (ns)
     - +0.188
     - +0.012 (``u_timebase.allocator_count[2]`` to ``u_allocator.free_fresh[2]``)
   * - hold WNS, fast / typical / slow (ns)
     - +0.019 / +0.063 / +0.110
     - +0.0002 / +0.058 / +0.110
   * - register clock skew, slow (ns), sign-off / ``check-clock-tree``
     - 1.02 / 1.016
     - 0.48 / 0.482
   * - port skew (ns)
     - 0.61
     - 0.29
   * - worst register clock-pin slew, typical (ps)
     - 126
     - 133
   * - power at full load, typical (mW) / of it clock / macros
     - 85.71 / 16.66 / 23.03 (new window on run 011's database)
     - 85.92 / 16.90 / 23.03
   * - IR drop at full load, VDD / VSS
     - 0.118% / 0.134%
     - 0.118% / 0.134%
   * - idle over full load, standard cells (script / sign-off)
     - 11.91% / 11.73% (same workload)
     - 12.29% / 12.11%
   * - cells placed / logic cells / registers
     - 45,895 / 36,812 / 5,025
     - 45,976 / 36,812 / 5,025
   * - cell area (um2) / utilization
     - 718,816 / 57.8%
     - 719,929 / 57.9%
   * - die / core (um)
     - 1572.96 x 1130.22 / 1557.60 x 1115.10
     - the same
   * - signal wire (um) / vias
     - 1,853,183 / 307,243
     - 1,858,556 / 307,537

Run 011's power, IR and idle figures in this table are from its database with the workload and window
of this run (``--only bench,power,ir`` and the idle-ratio script), not from run 011 itself, whose power
was the average over the whole workload run (8.80 mW).

The clock tree check of this run is the version of commit d4098f1. The later version, which also fails
when a register clock pin is not reached from the clock ports, was run on run 012's identical database
and passed in all six sessions.

``runs/routed.png`` is this run's GDS (``flow/picture_routed.py``).

IHP's extra DRC rules
---------------------

Sign-off leaves IHP's extra rules out over 10,000 cells unless ``decks.extra_rules`` is set. They were
run with ``signoff run ... --only drc`` on a copy of the configuration with ``extra_rules = true``, on
run 012's GDS, which LayoutDiff reads as identical to this run's (``extra012``)::

   PASS  drc          3 of 3 items passed, 6734 s
   deck: ran 862 KLayout rules

Left out by sign-off, from its notes
------------------------------------

* IHP's extra DRC rules in the run itself (run separately above).
* The kit's density rules: the flow places filler cells but draws no metal or active fill.
* The SRAMs' insides (the kit's black boxes) in DRC and LVS.
* 4 of 16,735 equivalence compare points rest on 20,000 random cycles, not a proof
  (``u_req_buffer.stage_entry[0..3][63]``).
* Glitch power: the activity comes from a run without cell delays.

Weaknesses
----------

* Setup (+0.012 ns) and fast-corner hold (+0.0002 ns) pass with little margin. The ECO repairs with
  wire-load estimates on the nets it changes and does not time the block again after its detailed
  routing (run 012's record).
* Nested clock gates are not rebalanced: one inside slot 3 spreads that branch over 0.45 ns at the slow
  corner.
