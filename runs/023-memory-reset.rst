Run 023: the memory reset (commit 027e548)
==========================================

A core reset asserted within an SRAM's setup and hold window could write a wrong state-table row or
envelope word. The registers that drive the macro pins had the core reset's asynchronous clear, so
the assertion moved ``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_BM`` and ``A_DIN`` at a random moment, and
sign-off's timing leaves clear arcs out. Since commit 3b61b96 those registers have no asynchronous
clear. The ones that hold a state clear from ``sram_rst_n``, a copy of the reset that
``u_reset_sync.memory_run`` takes on each ``clk`` edge, which also gates every SRAM enable. Addresses
and write data have no reset (commit 027e548), so that they keep their clock gates.

The record build was ``make handoff THREADS=8`` of 027e548's flow inputs in the working folder, in
which every stage from synthesis on was run again, then ``signoff run signoff/dds_line.toml -j 12
--record`` and ``make check-targets TARGETS_THREADS=8``. No fresh-clone ``make signoff`` of the
landed commit was run, and neither were IHP's extra DRC rules.

Checks of the repair
--------------------

``scripts/memory_reset.sh`` on the RTL of release 1.2 (commit b78f184)::

   FAIL memory reset u_phase_restore.u_table.u_macro: 16 registers in the pins' fan-in, 11 cleared asynchronously
   FAIL memory reset: 32 faults in the SRAM pins' fan-in

and on this build's routed netlist (``make check-targets``)::

   PASS memory reset: 4 SRAMs, no asynchronously cleared register in their pins' fan-in, every enable behind u_reset_sync.memory_run

``make reset-race`` times, with clear arcs enabled, how much later than ``memory_run`` the clear
reaches the 249 registers in front of the SRAMs, each against its own clock arrival::

   RACE fast: memory_run D at 0.404 ns (clock 1.476), clear at u_config_regs.state_write_data[10]_reg D at 1.099 ns (clock 1.504), 249 registers, lead 0.667 ns
   RACE slow: memory_run D at 0.962 ns (clock 3.655), clear at u_config_regs.state_write_data[18]_reg D at 2.715 ns (clock 3.646), 249 registers, lead 1.762 ns

A flip-flop's setup and hold window is about 0.1 to 0.2 ns here, so a register can catch the clear
only on an edge at which ``memory_run`` has already taken the reset. The report has no limit and is
not part of sign-off.

The zero-delay RTL with an immediate phase-only request and a reset k cycles after its take: the
step is kept for a reset in cycle g+4 or later (g+5 with a slipped write-back), against g+5 before
the repair, because the write-back at the edge that follows the assertion now completes.

Builds on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Stop
     - Cause and fix
   * - 3b61b96
     - hand-off: spare keep-outs failed
     - clusters ``bus_hclk`` and ``grid01`` moved up to 11 um onto the west pin edge in detailed placement
   * - trial
     - detailed placement (DPL-0033)
     - FIRM clusters overlapped three other clusters; clusters now keep a row's gap and are FIRM
   * - trial
     - floorplan
     - the outline followed the synthesized area, die 1,781,044 um2 over the frozen 1,778,000; the core is now fixed
   * - trial
     - routed ECO (GRT-0703)
     - setup repair on the core reset tree's flow-only recovery paths; the tree is dont-touch there
   * - 7129186
     - sign-off FAIL: lock, fanout, 1.2 power bound (80.572 mW)
     - regenerated locked bench cases; a 16-branch H-tree root; 113 port registers ungated by Yosys's ``clockgate``
   * - 027e548
     - sign-off OPEN, two target checks failed
     - below

Sign-off
--------

::

   SIGNOFF OPEN dds_line (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The one open item is release 1.1's full-load power goal (78.888 mW against 77.4), which
``signoff/pending`` lists; the release 1.2 bound of 80.2 mW passed. The mutant check caught 28 of 30
mutants and 17 of 20 in control logic, with a new draw (doc/verification.rst).

Target checks
-------------

::

   FAIL idle power: idle 7.036 mW is 12.44% of full load 56.585 mW in build/flow/final.odb, over 6.9 mW
   FAIL stage spread: spread 1.939 ns is over 1.500 ns (best 3.256, worst 1.317) in build/flow/final.odb
   PASS sample fanout: worst 21 sinks (g_slot[1].u_slot.table_index[3]_reg_clone_1), limit 24, in build/flow/final.odb
   PASS reset x: no control output unknown in 601 samples after reset, on build/flow/handoff/dds_line.v
   PASS scan shift: 8 chains, 5279 flops, every bit arrived, on build/flow/handoff/dds_line.v
   PASS clock tree: 6 sessions, register skew at most 0.498 ns on clk (func slow) and 0.096 ns on hclk (func slow)
   PASS long run: every cycle matched the model (timebase_wrap, slot_replay, timebase_half, late_saturation)
   PASS spares
   PASS memory reset: 4 SRAMs, no asynchronously cleared register in their pins' fan-in, every enable behind u_reset_sync.memory_run

Two targets that release 1.2 met are missed, and ``signoff/pending`` lists them. Idle power rose by
0.25 mW. By ``make power-split`` the idle window holds 3.306 mW in registers and 3.146 mW in the clock
network; the queue's two pointers are the only port registers that lost their clock gate, which
accounts for about 0.1 mW, and the rest is not traced. The stage spread failed because the sum stage
(slot product to ``u_combiner``) gained slack, 3.256 ns, while the multiply stage stayed at 1.317 ns;
why the sum stage gained was not traced. Register skew rose to 0.498 ns on ``clk`` at the slow
corner in func: ``u_allocator.end_late_timed[11]`` was placed at x = 30 um, 140 um from its leaf
buffer of a rebuilt gated branch, and the slew buffer that it then got puts its clock 0.34 ns after
the branch's mean. The clock-tree check passed with that figure, but it is over release 1.0's
0.48 ns that the requirements take as the bound, which the check does not compare.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.2)
     - Run 023
   * - setup WNS, slow corner (ns)
     - +0.123
     - +0.255 (``u_timebase.allocator_count[4]`` to ``u_allocator.free_late[3]``)
   * - hold WNS, fast corner (ns)
     - +0.046
     - +0.055
   * - cell area (um2) / placed spares
     - 724,379 / 1,153
     - 721,768 / 1,153 in 60 clusters, reach 130.4 um
   * - power at full load, typical (mW)
     - 79.87
     - 78.89 (SRAMs 21.96, not traced why 1.07 mW below run 022)
   * - idle standard-cell power (mW)
     - 6.785
     - 7.036 (missed)
   * - register skew, clk func slow (ns)
     - 0.325
     - 0.498
   * - stage spread (ns)
     - 1.313
     - 1.939 (missed)
   * - static IR drop VDD / VSS
     - 0.099% / 0.104%
     - 0.095% / 0.108%
   * - scan flops
     - 5,281
     - 5,279

Drills
------

Both ECO drills ran on this build, with their RTL patches refreshed for the new ``config_regs.sv``
(``make eco-test``, ``eco-metal``, ``eco-signoff``, ``eco-record``), and still apply:

.. list-table::
   :header-rows: 1

   * - Drill
     - Sign-off
     - Nets routed again
     - Spares used
     - Masks changed
     - Power
   * - ``eco_drill_gates``
     - PARTIAL (coverage, mutants left out), 28 passed
     - 13
     - 5
     - Metal1 to Metal4, Via1 to Via3
     - +0.000 mW
   * - ``eco_drill_state``
     - PARTIAL (coverage, mutants left out), 28 passed
     - 19 by sign-off, 18 by the change stage
     - 6
     - Metal1 to Metal5, Via1 to Via4
     - +0.065 mW (78.95 mW)
