Register skew of the spare-cell tree, and the state drill's open gate
====================================================================

Builds of this run, each in a clone of its own with an empty build folder unless it says otherwise:

* **base**: ``make handoff THREADS=8`` of commit d7bbc6f, whose flow is that of run 020 (8ca4115).
* **t1**, **t2**, **t3**: the tree stage alone (``make build/flow/4_1_cts.odb THREADS=4``) on base's placed
  database, with the tree changes below; t3 was then taken on to the hand-off views
  (``make handoff THREADS=8``, from global routing on). Its flow is that of commit a73a2b7.

Figures named "tree stage" are nominal late arrivals of the ``clk`` registers at the slow corner in the
functional mode, on placement estimates, read after the tree stage with a scratch script that is not in
the repository. Skew figures of routed databases come from ``make check-clock-tree`` with the flow's own
extracted SPEF (``final_*.spef``) in place of sign-off's. On base, that gave 0.505 / 0.315 / 0.197 ns
(func), the figures of run 020, which used sign-off's parasitics.

What made the skew
------------------

On base's routed database the free-running registers alone spread over 0.453 ns at the slow corner.
Their earliest, ``u_req_buffer.req_ready_reg`` at 2.954 ns, hangs on a fourth-level node of the tree
builder's H-tree (``clkbuf_4_7_0_clk_regs``), 0.11 ns ahead of the earliest leaf. Its latest are the
leaves on the east side of the core (``clkbuf_leaf_58`` to ``60_clk_regs``, 3.405 ns). The gated branches
are balanced to the middle of the free-running range, so the early register pulled every gated branch
early too. Inside the branches, the registers that got a slew buffer of their own after the balance
(``clkbuf_slew_*``, 69 of them) came 0.17 ns after their neighbours, and a few registers in each slot
branch came 0.2 ns ahead of their slot's median. At the tree stage base's registers spread over 0.581 ns.

Trials at the tree stage
------------------------

Three changes, all in ``flow/cts.tcl``, ``flow/clock_balance.tcl`` and ``flow/clock_rebuild.tcl``:

#. Registers more than 0.15 ns ahead of their tree's median (the free-running tree, and each slot
   branch) get one buffer for each whole 0.1 ns step in front of their clock pin, before the balance
   (``delay_early_registers``). It delayed 17 registers: ``req_ready_reg`` by two buffers and 16 in the
   slot branches.
#. The slow-pin buffering before the balance repeats, up to three rounds, until no register clock pin
   is over the limit, so that fewer pins are left to the pass after the balance.
#. A rebuilt gated branch's leaves keep their pins within a half perimeter (``CLOCK_REBUILD_SPAN``).

.. list-table::
   :header-rows: 1

   * - Build
     - Changes
     - Register skew, tree stage (ns)
     - Rebuilt-branch buffers
     - Slow-pin buffers
   * - base
     - none
     - 0.581
     - 362
     - 69
   * - t1
     - 1, 2, 3 at 80 um
     - 0.304
     - 734
     - 20
   * - t2
     - 1, 2
     - 0.368
     - 362
     - 113
   * - t3
     - 1, 2, 3 at 160 um
     - 0.311
     - 478
     - 21

t1 was set aside for its 372 extra leaf buffers. t3 has about as many buffers in all as t2 (499 against
475) and less skew, and was taken on.

t3, routed
----------

``make check-clock-tree`` (the flow's SPEF): ``PASS clock tree: 6 sessions, register skew at most 0.336 ns
on clk (func slow)``; 0.336 / 0.222 / 0.162 ns at the slow, typical and fast corners, the same in both
modes, against release 1.0's 0.48 / 0.30 / 0.21. The spare flip-flops are no longer the latest sinks in
the shift mode. ``make check-idle-power``: PASS, idle 6.876 mW, 12.14% of full load 56.626 mW.

Sign-off (``signoff run signoff/dds_line.toml -j 6``, no record) ended ``SIGNOFF FAIL``, 27 checks passed,
on ``electrical`` alone besides the listed power goal (80.002 mW, 1.2 bound 80.2 met). Setup +0.241 ns,
hold +0.050 ns, cell area 724,940 um2. The electrical misses:

* fanout: 13 drivers over 8, the worst ``clkbuf_gated_395/X`` with 17. The span had halved a branch's
  groups without bound, so a rebuilt gate's driver got more than eight leaves. Commit 80009b5 halves
  the widest group only while the driver has fewer than eight leaves.
* capacitance: ``g_bank[1].u_envelope_bank.u_sram.u_sram/A_DOUT[46]`` 72.54 fF at the slow corner
  (limit 64), and slew: ``u_phase_restore.u_table.u_macro/A_DIN[45]`` 0.5985 ns (limit 0.5952). The routed
  ECO's ``repair_design`` ran without margins; commit 80009b5 gives it 5% of slew and 10% of
  capacitance (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``).

The state drill on base
-----------------------

The state drill's change script now ties its region's spare clock gate enable high (commit d8208e4)
instead of moving the flag's clock pin. ``make eco-metal ECO_DIR=tests/cases/eco_drill_state`` on base's
final database took ``spare_grid10_flop1``, whose gate is ``spare_allocator_clock_gate``, and changed 20
nets. A partial sign-off of the changed layout (``--only frozen,slack,clocks,sdc,constrained,exceptions,
parasitics,corners,goals``) passed ``frozen`` with the clock tree held, and slack with hold at +0.012 ns,
the base build's own figure. Its goal of at most 19 nets routed again failed at 21, and the goals on the
bench's figures had no figure, since the bench was left out of that partial run.

``make selftest-spares`` on base: the four damaged databases failed, the moved cell with ``FAIL reach:
43934 logic cells (1510 clock cells not counted), farthest 260.9 um from a cluster (_38814_)``.

A clean build of commit 80009b5 (``make handoff THREADS=8``) then gave register skew 0.311 ns at the tree
stage, as t3, and its sign-off (``-j 6``, no record) failed ``electrical`` only on the SRAM data input
``u_phase_restore.u_table.u_macro/A_DIN[45]``, 0.5987 ns against 0.5952 at the slow corner: the ECO's
``repair_design`` with its new margins fixed the fanout and capacitance misses but not that slew, which the
wire from an ``sg13g2_buf_1`` 236 um away makes. Commit 7f91b6a upsizes the driver of each slew violator
left after the ECO's repairs; in a session on t3's routed database it took ``place9627`` to ``sg13g2_buf_2``
and left no violator. Release 1.2 (run 022) is built from that commit.
