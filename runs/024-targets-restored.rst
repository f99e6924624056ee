Run 024: the memory reset with release 1.2's targets met again (commit 44ce5e6)
===============================================================================

Run 023 laid out the memory reset and missed three of the targets that release 1.2 met: the
sample-path stage spread (1.939 ns against 1.5), idle standard-cell power (7.036 mW against 6.9) and
register skew on ``clk`` (0.498 / 0.303 ns at the slow and typical corners, against release 1.0's
0.48 / 0.30). This run traces each miss, mends it in the RTL or the flow with the memory reset kept,
and judges the result with one ``make signoff THREADS=8`` in a fresh clone of commit 44ce5e6 with an
empty build folder, as release 1.2 was judged.

The record of the figures (``runs/signoff.csv``) was then renewed by ``signoff run
signoff/dds_line.toml --record`` on the fresh clone's own build, and IHP's extra DRC rules ran on its
GDS. The commit that lands adds that record and the documents to 44ce5e6; no stage reads them.

Causes
------

Stage spread
   The combiner's sum stage is no different in the RTL or at synthesis: with cells only and no wires,
   synthesis gave the sum stage 3.876 ns of slack in run 023 and 3.892 in release 1.2, and the spread
   was 0.66 and 0.77 ns. At placement the stages read 1.17 (multiply) to 3.19 ns (sum) in run 023 and
   1.38 (phase) to 2.77 ns in release 1.2 (release 1.2's commit e9aeb76, rebuilt here to the tree stage): both
   ends moved by a few tenths, as placement does, and release 1.2 had only 0.11 ns left below the
   limit. The weak end is the slots' multiply and phase stages, which lose 2.5 ns to wires and
   buffers against 0.6 ns for the sum stage. Run 023's worst multiply path, from
   ``take_high_reg`` into ``sum_word[38]``, ran through a NAND3 driving 54 fF and then a chain of four
   ``sg13g2_buf_1`` (``place9428`` to ``place9431``), 1.5 ns in all, which repair left because the path
   had 1.3 ns of slack.

Idle power
   Run 023's idle window held 0.25 mW more than release 1.2's, by ``make power-split``: 0.154 mW in
   the clock tree's buffers and 0.099 mW in the registers' clock pins. In synthesis 17 more registers
   ran on the free clock: the queue's 16 pointer flip-flops, whose synchronous clear had priority over
   their enables (Yosys maps that to ``$_SDFFE_``, which its ``clockgate`` pass leaves ungated), and
   ``memory_run``. In the tree, the builder's latency balancing put 101 delay buffers (``delaybuf_``) on
   ``clk`` against 76 in release 1.2, 0.6 mW at idle, because slot 0's branch came out one level
   deeper (path depth 6 to 7 against 5 to 6) and every other branch was delayed to match it. The
   builder's ``-delay_buffer_derate`` did not change the count, and taking the delay buffers out after
   the gated branches were rebuilt left 1.1 ns of register skew at the tree stage (the slot branches
   late, the free-running registers early), so neither is in the flow. This run's placement gives all four slot branches a depth of 5 to 6 and 76
   delay buffers; the count stays the builder's, which is listed as a weakness in the README.

Register skew
   ``u_allocator.end_late_timed[11]`` sat at x = 31 um with three more registers of its gate, while
   the gate's rebuilt branch grouped its 57 pins by halving them along the wider side: those four
   shared a leaf at x = 169 um with four registers at x = 226 to 319 um, and the farthest then got a
   slow-pin buffer of its own, one stage more than its branch.

Mends
-----

* RTL (4561eaf): each queue pointer loads when it moves or while ``sram_rst_n`` is low and loads 0
  in reset, which Yosys maps to ``$_SDFFCE_`` and gates. The clear stays synchronous, so
  ``check-memory-reset`` holds.
* Flow, stage balance (4470ea9): after setup repair at placement and after the tree, every stage
  register's capture clock gets 2.0 ns more setup uncertainty (``STAGE_SETUP_MARGIN``) for one more
  repair pass, with recovery checks off while it stands (``flow/stage_balance.tcl``). At the tree
  stage the stages then read 2.02 to 3.02 ns.
* Flow, clock tree: a rebuilt gated branch is cut first at the widest gap over 60 um that keeps the
  fewest leaves (``CLOCK_REBUILD_GAP``, 4470ea9), except a spare gate's branch, which spans its
  region and is split by count alone (44ce5e6). The routed ECO gives registers more than 0.15 ns
  ahead of their gated branch's median buffers of their own, on extracted arrivals (057314c).
* Flow, routed ECO: a macro output net over 90% of 64 fF gets a buffer at its pin, since
  ``repair_design`` leaves such nets (4470ea9).
* ``make check-clock-tree`` fails where a clock's register skew is over 0.48 / 0.30 / 0.21 ns at the
  slow, typical and fast corner, in either mode (faa7592). On run 023's database it fails at the slow
  and typical corners::

     FAIL clock tree: register skew over its limit (ns): func_slow clk 0.498 > 0.48 func_typ clk 0.303 > 0.30 shift_slow clk 0.498 > 0.48 shift_typ clk 0.303 > 0.30

Builds on the way
-----------------

Each was ``make handoff THREADS=8`` in the working folder, from the stage that its change touched,
then sign-off (``-j 12``) and ``make check-targets``.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off
     - Target checks
     - Cause and fix
   * - 4561eaf with the stage balance and the gap rule
     - FAIL electrical: ``g_bank[1]`` ``A_DOUT[37]`` drives 64.33 fF (limit 64); setup +0.107, hold +0.047 ns
     - idle 6.832 mW, spread 1.177 ns, skew func 0.402 / 0.258 / 0.156; shift 0.539 / 0.395 / 0.299 ns failed
     - ``repair_design`` does not buffer a macro output net; two spare flip-flops beside the slot 0 region's gate on a leaf of their own. Macro outputs buffered at the pin, and early registers of gated branches delayed at the tree and in the ECO
   * - 4470ea9
     - OPEN (1.1 power goal), 29 passed; setup +0.131, hold +0.040 ns
     - idle 6.864 mW, spread 1.137 ns, skew func 0.409 / 0.263 / 0.160; shift 0.655 / 0.357 / 0.242 ns failed
     - on placement estimates the tree stage gave the spare pair eight buffers, 0.36 ns too many once routed; the pass now runs in the ECO alone
   * - 057314c
     - OPEN (1.1 power goal), 28 passed, record written; setup +0.054, hold +0.031 ns
     - idle 6.836 mW, spread 1.177 ns, skew func 0.401 / 0.257 / 0.156; shift 0.401 / 0.298 / 0.230 ns, failed at the fast corner
     - the gap rule cut the spare branches; they are split by count alone again
   * - 44ce5e6, fresh clone
     - below
     - below
     - below

The release-style run
---------------------

``make signoff THREADS=8`` of commit 44ce5e6 in a fresh clone (``git clone`` of the working
repository) with no build folder ran from 19:32 to 20:13, 41 minutes, and ended with exit status 0.
Its sign-off ended::

   SIGNOFF OPEN dds_line (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The one open item is release 1.1's full-load power goal, 78.95 mW against 77.4, which
``signoff/pending`` lists; the release 1.2 bound of 80.2 mW passed. The record check passed against
run 023's record. Setup +0.209 ns at the slow corner (``u_allocator.time_late[0]`` to
``u_allocator.free_fresh[3]``), hold +0.046 ns at the fast corner (a scan input of
``u_allocator.fresh_upper_next[12]``) and +0.173 ns at the slow one, clock-pin slew 109 ps, static IR
drop 0.088% on VDD and 0.089% on VSS, cell area 726,591 um2 with 47,008 placed cells. The mutant check
caught 28 of 30 mutants and 17 of 20 in control logic, with the five survivors that
doc/verification.rst argues, and coverage was 100% of lines and 99.53% of branches.

Its target checks, all passed::

   PASS idle power: idle 6.850 mW is 12.09% of full load 56.648 mW in build/flow/final.odb, limits 15% and 6.9 mW
   PASS stage spread: 1.114 ns, limit 1.500 ns, in build/flow/final.odb
   PASS sample fanout: worst 21 sinks (g_slot[0].u_slot.table_index[24]_reg_clone_1), limit 24, in build/flow/final.odb
   PASS reset x: no control output unknown in 601 samples after reset, on build/flow/handoff/dds_line.v
   PASS scan shift: 8 chains, 5278 flops, every bit arrived, on build/flow/handoff/dds_line.v
   PASS clock tree: 6 sessions, register skew at most 0.375 ns on clk (func slow) and 0.118 ns on hclk (shift slow), limits slow=0.48 typ=0.30 fast=0.21
   PASS long run: every cycle matched the model (timebase_wrap, slot_replay, timebase_half, late_saturation)
   PASS spares
   PASS memory reset: 4 SRAMs, no asynchronously cleared register in their pins' fan-in, every enable behind u_reset_sync.memory_run

Stage slacks at the slow corner: phase 2.063, table 2.464, multiply 1.998, product 2.499, sum 3.112
and output 2.717 ns. Register skew on ``clk`` at the slow, typical and fast corners: 0.375 / 0.242 /
0.145 ns in func and 0.375 / 0.242 / 0.177 ns in shift.

On the same build, afterwards:

* ``signoff run signoff/dds_line.toml -j 6 --record`` renewed ``runs/signoff.csv`` (``SIGNOFF OPEN``,
  27 passed, the record check not applicable since it wrote the record).
* IHP's extra DRC rules, in ``signoff run --only drc -j 3`` with ``decks.extra_rules`` set (a scratch
  copy of the configuration with that one key, not committed), on the run's GDS (sha256
  dc148dbf...2748), 18 minutes::

     PASS  drc          3 of 3 items passed, 1076 s

  with 862 KLayout rules run and no marker. The SRAMs are the kit's black boxes, and density was not
  checked.
* Sign-off's idle window (``-D power_from=idle_start_ns -D power_to=idle_end_ns --only power``):
  6.855 mW in all.
* ``make power-split``: the idle window holds 3.214 mW in the registers (2.718 mW of it their clock
  pins) and 3.047 mW in the clock network, 2.080 mW of that in the tree buffers with 1,259 cells,
  against run 023's 3.306, 2.817, 3.146 and 2.238 mW. The SRAMs take 21.85 mW at load.
* ``make reset-race``: the clear reaches the 249 registers in front of the SRAMs 0.811 ns after
  ``memory_run`` at the fast corner and 2.144 ns after it at the slow one.
* ``make picture-routed`` wrote ``runs/routed.png``.
* ``make selftest-clock-tree`` passed, its new case failing the check at a 0.05 ns slow-corner limit::

     FAIL clock tree: register skew over its limit (ns): func_slow clk 0.375 > 0.05 func_slow hclk 0.109 > 0.05

* CI (``.ci/run`` in a fresh clone of commit 47c1182, empty ``HOME``): 10 passed, 0 failed.

The ECO drills were not run on this layout. Their RTL patches apply to the present RTL, and they last
ran at commit 5c370a1 on run 023's layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.2)
     - Run 023
     - Run 024
   * - setup WNS, slow corner (ns)
     - +0.123
     - +0.255
     - +0.209
   * - hold WNS, fast corner (ns)
     - +0.046
     - +0.055
     - +0.046
   * - power at full load, typical (mW)
     - 79.87
     - 78.89
     - 78.95
   * - idle standard-cell power (mW)
     - 6.785
     - 7.036
     - 6.850
   * - stage spread (ns)
     - 1.313
     - 1.939
     - 1.114
   * - register skew, clk func slow / typical / fast (ns)
     - 0.325 / 0.197 / 0.136
     - 0.498 / 0.303 / 0.192
     - 0.375 / 0.242 / 0.145
   * - cell area (um2) / spare clusters
     - 724,379 / 60
     - 721,768 / 60
     - 726,591 / 58
   * - scan flops
     - 5,281
     - 5,279
     - 5,278

The spare lattice's phase follows the placement, so this run has 58 clusters, two fewer than run
023, with 16,397 um2 and a reach of 130.4 um. Full-load power is 0.06 mW above run 023's.
