Release 1.0: one make signoff from an empty build folder, SIGNOFF PASS
=====================================================================

Run 014 is ``make signoff THREADS=8`` in a fresh clone of commit 5377d7d with an empty build folder,
with nothing pulled into the clone while it ran. It rebuilt every stage from the RTL, wrote the hand-off
views (``make handoff``), ran the whole sign-off and then the project's own target checks, and ended
with exit status 0 after 110 minutes.

Since run 013 the ECO on the routed database (``flow/eco.tcl``) sets up placement estimates for every
net and reads the extracted SPEF over them again, so that the nets that the repair changes are timed on
estimates rather than on wire-load models, and it repairs with margins of 0.25 ns for setup and 0.06 ns
for hold (``flow/settings.mk``). The record (``runs/signoff.csv``) was then written again by
``signoff run --record`` on a clean build of commit ede0cc1, which passed the whole sign-off and the
target checks too; commit 5377d7d adds only that record. The RTL is run 013's (frozen at 0513206), and
so is every stage up to the routed database.

The flow repeats exactly at 8 threads: the synthesized netlist, the final database, the final DEF, the
hand-off LEF and both hand-off netlists are byte for byte those of the record run, every sign-off figure
in ``report.json`` is equal, and ``strmcmp`` reads the two GDS files as identical.

Sign-off
--------

Its last lines::

   PASS  ir           2 of 2 items passed, 782 s
           note: static, with ideal supplies: VSS at the 147 points of power.sources; VDD at the 147 points of power.sources
   PASS  mutants      2 of 2 items passed, 862 s
   PASS  lvs          12 of 12 items passed, 918 s
   PASS  drc          3 of 3 items passed, 1037 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dds_line: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own targets on the same database::

   PASS idle power: idle 7.688 mW is 12.29% of full load 62.534 mW in build/flow/final.odb, limit 15%
   PASS stage spread: 1.349 ns, limit 1.500 ns, in build/flow/final.odb
   PASS sample fanout: worst 21 sinks (g_slot[0].u_slot.table_index[3]_reg_clone_1), limit 24
   PASS reset x: no control output unknown in 601 samples after reset, on build/flow/handoff/dds_line.v
   PASS scan shift: 8 chains, 5161 flops, every bit arrived, on build/flow/handoff/dds_line.v
   PASS clock tree: 6 sessions, register skew at most 0.483 ns on clk (func slow) and 0.129 ns on hclk (func slow)
   PASS long run: every cycle matched the model (timebase_wrap 16778516 cycles, slot_replay 16777816 cycles) in 88 s

The ECO
-------

Before the ECO the routed database timed at -0.160 ns of setup at the slow corner (one endpoint) and
-0.003 ns of hold at the fast corner (one endpoint), with the extracted SPEF. Within the margins the repair
found 12 setup endpoints, inserted 3 buffers, resized 2 cells and swapped pins on 2, which took the
estimated setup slack to +0.256 ns; it then found 150 hold endpoints and inserted 148 hold buffers. The
ECO's log counts 158 new or resized cells in all and 312 nets to route again, and the router ended with
0 violations. The final extraction read +0.192 ns of setup and +0.057 ns of hold.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 013
     - Run 014
   * - setup WNS, slow corner (ns)
     - +0.012 (``u_timebase.allocator_count[2]`` to ``u_allocator.free_fresh[2]``)
     - +0.192 (``u_timebase.allocator_count[2]`` to ``u_allocator.free_fresh[0]``)
   * - hold WNS, fast / typical / slow (ns)
     - +0.0002 / +0.058 / +0.110
     - +0.057 / +0.099 / +0.156
   * - register clock skew, slow (ns), sign-off / ``check-clock-tree``
     - 0.48 / 0.482
     - 0.48 / 0.483
   * - port skew (ns)
     - 0.29
     - 0.29
   * - worst register clock-pin slew, typical (ps)
     - 133
     - 129
   * - power at full load, typical (mW) / of it clock / macros
     - 85.92 / 16.90 / 23.03
     - 85.96 / 16.90 / 23.03
   * - IR drop at full load, VDD / VSS
     - 0.118% / 0.134%
     - 0.118% / 0.134%
   * - idle over full load, standard cells (script / sign-off)
     - 12.29% / 12.11%
     - 12.29% / 12.11%
   * - cells placed / logic cells / registers
     - 45,976 / 36,812 / 5,025
     - 46,080 / 36,812 / 5,025
   * - hold buffers / repair buffers (``scripts/cell_breakdown.py``)
     - 695 / 3,694
     - 796 / 3,697
   * - cell area (um2) / utilization
     - 719,929 / 57.9%
     - 721,632 / 58.0%
   * - die / core (um)
     - 1572.96 x 1130.22 / 1557.60 x 1115.10
     - the same
   * - signal wire (um) / vias
     - 1,858,556 / 307,537
     - 1,859,367 / 307,909

The sign-off idle ratio comes from ``signoff run signoff/dds_line.toml -D power_from=idle_start_ns
-D power_to=idle_end_ns --only power`` on run 014's database (7.70 mW, 0.08 of it in the SRAMs), over
the standard cells' share of full-load power.

``runs/routed.png`` is this run's GDS (``flow/picture_routed.py``). The tables of pins in
``doc/pins_table.rst``, generated again from this run's hand-off LEF by ``scripts/lef_pins.py``, are
unchanged.

Hand-off views
--------------

``make handoff`` wrote ``build/flow/release/`` with the GDS, the abstract LEF, the netlist with and
without supply pins, SPEF at the slow, typical and fast corners, and Liberty and SDC for each of the two
modes at each corner, with a ``MANIFEST`` that names commit 5377d7d and gives each file's SHA-256. The
GDS's is 67b6473490dc2dec00260376af0719f52ce135ce1ebab2f53f13195056439477. The views are not committed.

IHP's extra DRC rules
---------------------

Sign-off leaves IHP's extra rules out over 10,000 cells unless ``decks.extra_rules`` is set. They were
run with ``signoff run ... --only drc -j 4`` and an output folder of their own, on a copy of the
configuration with ``extra_rules = true`` only, from a clone of commit 5377d7d whose build folder was
run 014's, so on the release GDS itself::

   PASS  drc          3 of 3 items passed, 2859 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

The GDS it read had the SHA-256 that the manifest gives.

The same configuration on the record run's GDS, which ``strmcmp`` reads as identical, passed 862 rules
in 2,248 s.

Left out by sign-off, from its notes
------------------------------------

* IHP's extra DRC rules in the run itself (run separately above).
* The kit's density rules: the flow places filler cells but draws no metal or active fill.
* The SRAMs' insides (the kit's black boxes) in DRC and LVS.
* 4 of 16,735 equivalence compare points rest on 20,000 random cycles, not a proof
  (``u_req_buffer.stage_entry[0..3][63]``).
* Glitch power: the activity comes from a run without cell delays.
* Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0 and do not compare the
  scan outputs; the scan shift target check covers the chains in the netlist.

Open
----

* Sign-off's mutant check leaves four survivors. Three are argued unobservable by reasoning only, and
  sign-off's proof left them undecided. The fourth (slot 1's ``armed_valid``) is caught by the long run
  ``slot_replay`` with the mutation applied to a copy of the RTL, but the long runs are outside sign-off's
  mutant check.
* The IR-drop figure assumes chip TopMetal2 straps of VDD and VSS every 150 um; the chip has to confirm it.
* Nested clock gates are not rebalanced: one inside slot 3 spreads that branch over 0.45 ns at the slow
  corner (``check-clock-tree``, 0.445 ns).
* The long runs take no request while the timebase is near 2^23, and ``LATE_COUNT`` saturation is not
  reached.
