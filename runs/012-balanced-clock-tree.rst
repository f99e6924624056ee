Balanced clock tree and full-load power: all checks pass but the record
=======================================================================

Run 012 is ``make signoff THREADS=8`` in a fresh clone of commit 3949b13 with an empty build folder. It
took 100 minutes. Against run 011 it brings three changes: the gated branches of the clock tree are
balanced from timed arrivals (``flow/clock_balance.tcl``), sign-off's power window is the workload's
load window, and the workload case has a steady load window of 434 cycles. The RTL is the frozen one
(0513206) and synthesis gives the same netlist as run 011.

Its last lines::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       22 of 23 items passed, 0 s
   SIGNOFF FAIL dds_line (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The one failed item is ``setup_slack_ns``: 0.01231, recorded as 0.18771 (within 0.15). Every other check
passed, and so did every project target (``make check-targets``). ``runs/signoff.csv`` was renewed from
this database with ``signoff run ... --only slack,power,placement,routing --record``, and run 013 repeats
the run on that commit.

Clock tree
----------

The tree builder hangs the 49 clock gates on a tree of their own and balances them against the
free-running registers with chains of delay buffers that it sizes from its own estimates. In run 011 the
slot branches came 0.4 ns early and about ten small gated branches 0.25 to 0.4 ns late, which gave
1.02 ns of register skew at the slow corner. The new step times the built tree with placement parasitics
and hangs every gate that is more than 60 ps off again, from the nearest tree node that gives the wanted
arrival with whole ``sg13g2_buf_2`` stages, then corrects the chains over three rounds. The wanted
arrival puts the middle of the branch's register arrivals at the middle of the free-running registers'.

The step was tried on run 011's placed database before the run, through global routing. Two versions were
dropped there. Removing the tree builder's delay buffers first took away the chain at the root of the
free-running tree as well, so every register came 1 ns earlier and the slot branches, which cannot start
earlier than their gates at the middle of the core, ended 0.95 ns late (1.31 ns of skew). Hanging gates
straight on upper tree nodes put long wires on buffers that drive whole subtrees (0.53 ns). The version
kept starts every chain that is over 50 um from its gate with an ``sg13g2_buf_4`` at the node. At the tree
stage it gave 0.50 ns of skew with placement parasitics, against 0.91 ns for run 011's tree.

Register arrivals, nominal, on the final database with sign-off's extracted parasitics
(``make check-clock-tree``, slow corner):

.. list-table::
   :header-rows: 1

   * - Branch (registers)
     - Run 011 min / mean / max (ns)
     - Run 012 min / mean / max (ns)
   * - ungated (483)
     - 2.715 / 2.897 / 3.067
     - 2.715 / 2.904 / 3.087
   * - inferred gates (2,244)
     - 2.668 / 2.879 / 3.313
     - 2.740 / 2.881 / 3.188
   * - slot 0 to 3 (570 to 573 each)
     - 2.297 to 2.728, means 2.451 to 2.563
     - 2.706 to 3.151, means 2.875 to 2.920
   * - all registers, skew
     - 1.016 (0.631 typical, 0.426 fast)
     - 0.482 (0.300 typical, 0.205 fast)
   * - SRAM clock pins
     - 2.150 to 2.472
     - 2.170 to 2.484

The largest spread left inside a branch is slot 3's 0.445 ns, from one nested gate whose registers lie
far apart. Nested gates are not rebalanced.

Setup and hold margins
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 011
     - Run 012
   * - setup WNS, slow (ns)
     - +0.188
     - +0.012
   * - hold WNS, fast / typical / slow (ns)
     - +0.019 / +0.063 / +0.110
     - +0.0002 / +0.058 / +0.110
   * - clock skew / port skew (ns)
     - 1.02 / 0.61
     - 0.48 / 0.29
   * - worst register clock-pin slew, typical (ps)
     - 126
     - 133

The worst setup path is the same in both runs, ``u_timebase.allocator_count[2]`` to
``u_allocator.free_fresh[2]``, between two free-running registers whose clocks are 0.345 ns apart in the
wrong direction in run 012. The routed database showed it at -0.160 ns in the flow's own extraction, and
the ECO's repair upsized two cells and reported +0.143 ns. Sign-off, on the rerouted database, finds
+0.012 ns. The ECO times its resized cells with wire-load estimates (EST-0027) and does not time the
block again after its detailed routing, so its margin of 0.1 ns is not what sign-off sees. In run 011
the same repair reported +0.199 ns and sign-off found +0.188 ns. Both margins pass, but they are thin,
and a repair round on the ECO's own extraction is the fix still to be made.

Power at full load and IR drop
------------------------------

Sign-off's power is now that of the load window (127,046 to 130,301 ns of the workload run), 3.26 us at
four playing slots with a request every two cycles.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, typical corner)
     - Run 011's database
     - Run 012
   * - power, whole load window (mW)
     - 85.71
     - 85.92
   * - of it clock / macros (mW)
     - 16.66 / 23.03
     - 16.90 / 23.03
   * - IR drop, VDD / VSS
     - 0.118% / 0.134%
     - 0.118% / 0.134%

Run 011's column is from ``--only bench,power,ir`` on its database with the new workload. The worst VSS
drop is at the output buffer ``output12702`` on the east edge and the worst VDD drop beside a slot's
clock buffer.

The project's idle-ratio script and sign-off agree on the same database:

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - Idle-ratio script
     - Sign-off
     - Difference
   * - load window
     - 62.494
     - 62.895 (85.921 less 23.026 of macros)
     - -0.6%
   * - idle window
     - 7.683
     - 7.618 (7.700 less 0.082)
     - +0.9%

The idle figure of sign-off is from a power-only run of the configuration with ``-D
power_from=idle_start_ns -D power_to=idle_end_ns``. Sign-off's two figures give an idle ratio of 12.11% (7.618 over 62.895 mW), and the script's give 12.29% (limit 15%), which is
up from 11.91% on run 011's database with the same workload, because the clock network draws 0.245 mW more at idle (3.871 against
3.626 mW in sign-off's idle-window runs): the balancing chains sit in front of the gates and toggle while
the slots are stopped. The halves of the load window (split at 128,674 ns) give 86.11 and 85.78 mW in all, 63.04 and 62.80 mW of
standard cells, 0.4% apart. Before the workload change the old window's halves were 5.8% apart in
standard cells on run 011's database (60.91 and 57.46 mW), because requests stopped arriving halfway
through it. The idle window's halves were 0.2% apart (7.361 and 7.346 mW), so it was kept at 380 cycles.

Left out or unchecked
---------------------

* IHP's extra DRC rules: sign-off leaves them out over 10,000 cells; a separate ``--only drc`` run with
  them on is recorded with run 013, whose GDS is this run's.
* The kit's density rules, the SRAMs' insides, 4 of 16,735 equivalence points on random cycles and glitch
  power, as in run 011.
