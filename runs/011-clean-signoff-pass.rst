One make signoff from an empty build folder: SIGNOFF PASS
=========================================================

Run 011 is ``make signoff THREADS=8`` in a fresh clone of commit 0e090e2 with an empty build folder:
``make clean-flow``, ``make all`` from synthesis to GDS and views, ``signoff run signoff/dds_line.toml -j 8
--out build/signoff/dds_line`` and ``make check-targets``. It took 136 minutes, with other runs sharing
the machine during detailed routing.

While its flow ran, commits that touch no flow input (run records, ``runs/signoff.csv`` renewed from run
010's database, and ``signoff/pending`` emptied) were pulled into the clone, so the sign-off stage read
the files of commit 982ee4a. Every stage hash depends only on the flow's scripts, settings, constraints
and RTL, and those are the same in both commits.

A clean run from commit 1e5ff06 had been started earlier and was stopped in its ECO once run 009 showed
the hold miss from the SRAM clock buffer; it decided nothing and has no record of its own.

Same result as run 010
----------------------

The netlist, the tree database and the routed parasitics equal those of runs 009 and 010 (same
checksums, the SPEF's date line aside), and the final DEF equals run 010's, header aside: the flow
repeats exactly at 8 threads.

Sign-off
--------

Its last lines::

   PASS  slack        42 of 42 items passed, 210 s
   PASS  clocks       16 of 16 items passed, 409 s
   PASS  ir           2 of 2 items passed, 810 s
           note: static, with ideal supplies: VSS at the 147 points of power.sources; VDD at the 147 points of power.sources
   PASS  drc          3 of 3 items passed, 961 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 1028 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dds_line: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own targets on the same database::

   PASS idle power: idle 7.419 mW is 12.63% of full load 58.721 mW in build/flow/final.odb, limit 15%
   PASS stage spread: 1.227 ns, limit 1.500 ns, in build/flow/final.odb
   PASS sample fanout: worst 21 sinks (g_slot[0].u_slot.table_index[3]_reg_clone_1), limit 24
   PASS reset x: no control output unknown in 601 samples after reset, on build/flow/handoff/dds_line.v
   PASS scan shift: 8 chains, 5161 flops, every bit arrived, on build/flow/handoff/dds_line.v

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 011
   * - setup WNS, slow corner (ns)
     - +0.188 (``u_timebase.allocator_count[2]`` to ``u_allocator.free_fresh[2]``)
   * - hold WNS, fast / typical / slow (ns)
     - +0.019 / +0.063 / +0.110
   * - worst register clock-pin slew, typical (ps)
     - 126
   * - clock skew / port skew (ns)
     - 1.02 / 0.61
   * - IR drop, VDD / VSS
     - 0.054% / 0.070%
   * - power / of it clock (mW, typical, workload)
     - 8.80 / 3.91
   * - cells placed / logic cells / registers
     - 45,895 / 36,812 / 5,025
   * - cell area (um2) / utilization
     - 718,816 / 57.8%
   * - die / core (um)
     - 1572.96 x 1130.22 / 1557.60 x 1115.10
   * - signal wire (um) / vias
     - 1,853,183 / 307,243

``runs/routed.png`` is this run's GDS (``flow/picture_routed.py``).

IHP's extra DRC rules
---------------------

Sign-off leaves IHP's extra rules out over 10,000 cells unless ``decks.extra_rules`` is set. They were
run separately with ``signoff run ... --only drc`` on a copy of the configuration with
``extra_rules = true``, on run 010's GDS, which KLayout's LayoutDiff reads as identical to run 011's
(``build/signoff/extra009b``)::

   PASS  drc          3 of 3 items passed, 7530 s
   deck pass ran 862 KLayout rules

Left out by sign-off, from its notes
------------------------------------

* IHP's extra DRC rules in the run itself (run separately above, 2 hours 5 minutes).
* The kit's density rules: the flow places filler cells but draws no metal or active fill.
* The SRAMs' insides (the kit's black boxes) in DRC and LVS.
* 4 of 16,735 equivalence compare points rest on 20,000 random cycles, not a proof
  (``u_req_buffer.stage_entry[0..3][63]``).
* Glitch power: the activity comes from a run without cell delays.
