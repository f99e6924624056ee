Runs
====

Timing at placement is estimated from placement parasitics with ideal clocks, at the slow corner for setup.
For a run that reaches the GDS, the figures are those of the final database with its extracted
parasitics, each mode and corner in its own session. Overflow is then global routing's, and DRC the
router's count of markers. Sign-off's own figures are in the run's record.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - stand-in, 13,000 cells
     - detailed placement
     - not meaningful
     - not meaningful
     - not meaningful
     - 0.10
     - not run
     - not meaningful
   * - 002
     - early RTL, 41,606 logic cells
     - detailed placement
     - -6.356
     - -3293.2
     - -0.603 / not taken
     - 0.10
     - not run
     - 672,672 at floorplan
   * - 003 plain
     - RTL copy, 36,994 logic cells
     - detailed placement
     - -0.355
     - -19.5
     - -0.612 / -0.252
     - 0.10
     - not run
     - not taken
   * - 003 timing-driven
     - same
     - detailed placement
     - +0.177
     - 0.0
     - -0.602 / -0.249
     - 0.099
     - not run
     - 665,272
   * - 004
     - same, from design.json
     - detailed placement
     - +0.177
     - 0.0
     - -0.602 / -0.249
     - 0.099
     - not run
     - 665,272
   * - 005
     - working tree at 18:55, 37,129 logic cells
     - GDS
     - +0.298
     - 0.0
     - -0.041 / -0.055
     - 0
     - 0
     - 735,474
   * - 006
     - frozen RTL, cloning on, 36,816 logic cells
     - detailed placement
     - -0.006
     - -0.006
     - -0.608 / -0.251
     - 0.10
     - not run
     - 668,213
   * - 007
     - frozen RTL (0513206), 36,812 logic cells
     - GDS, whole sign-off
     - -0.011 (sign-off)
     - -0.011 (sign-off)
     - +0.012 worst over corners (sign-off)
     - 0
     - 0 (router and kit deck)
     - 718,023
   * - 008
     - frozen RTL (0513206), clean build
     - GDS, whole sign-off
     - +0.188 (sign-off)
     - 0.0 (sign-off)
     - +0.021 worst over corners (sign-off)
     - 0
     - 0 (router and kit deck)
     - 718,738
   * - 009
     - frozen RTL (0513206), run 008 from the tree, ECO clock-pin buffers
     - GDS, whole sign-off
     - +0.194 (sign-off)
     - 0.0 (sign-off)
     - -0.003 worst over corners (sign-off)
     - 0
     - 0 (router and kit deck)
     - 718,831
   * - 010
     - frozen RTL (0513206), run 009's route, ECO without SRAM clock buffers
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.188 (sign-off)
     - 0.0 (sign-off)
     - +0.019 worst over corners (sign-off)
     - 0
     - 0 (router and kit deck)
     - 718,816
   * - 011
     - frozen RTL (0513206), one ``make signoff`` from an empty build folder
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.188 (sign-off)
     - 0.0 (sign-off)
     - +0.019 worst over corners (sign-off)
     - 0
     - 0 (router and kit deck)
     - 718,816
   * - 012
     - frozen RTL (0513206), balanced clock tree, full-load power window, one ``make signoff``
     - GDS, whole sign-off: SIGNOFF FAIL on the record only (setup moved from +0.188)
     - +0.012 (sign-off)
     - 0.0 (sign-off)
     - +0.0002 worst over corners (sign-off)
     - 0
     - 0 (router and kit deck)
     - 719,929
   * - 013
     - frozen RTL (0513206), run 012's flow, record renewed, one ``make signoff`` from an empty build folder
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.012 (sign-off)
     - 0.0 (sign-off)
     - +0.0002 worst over corners (sign-off)
     - 0
     - 0 (router and kit deck)
     - 719,929
   * - 014
     - frozen RTL (0513206), ECO on placement estimates with larger margins, release 1.0 (5377d7d), one ``make signoff`` from an empty build folder
     - GDS, whole sign-off and hand-off views: SIGNOFF PASS
     - +0.192 (sign-off)
     - 0.0 (sign-off)
     - +0.156 / +0.057 (sign-off)
     - 0
     - 0 (router and kit deck)
     - 721,632
   * - 015
     - run 014's final database, power split by group, unit and kind
     - analysis only
     - as run 014
     - as run 014
     - as run 014
     - as run 014
     - as run 014
     - 721,632
   * - 016
     - frozen RTL, clock tree trials for power (buf_2 and buf_4 tree, rebuilt gated branches, ECO correction)
     - tree stage (e1 to e12), GDS with partial sign-off (c1 and the candidate's ECO)
     - +0.216 (sign-off, last trial)
     - 0.0 (sign-off)
     - +0.156 / +0.055 (sign-off, last trial)
     - 0
     - not run
     - not taken
   * - 017
     - frozen RTL, release 1.1 (ee30cf2), one ``make signoff`` from an empty build folder
     - GDS, whole sign-off and hand-off views: SIGNOFF OPEN (power goal)
     - +0.216 (sign-off)
     - 0.0 (sign-off)
     - +0.156 / +0.055 (sign-off)
     - 0
     - 0 (router and kit deck)
     - 701,177
   * - 018
     - frozen RTL with spare clusters, builds of the spare stage (ee3e63b and before)
     - GDS with the whole sign-off on the build of ee3e63b: constrained and the power goals failed
     - +0.233 (sign-off)
     - 0.0 (sign-off)
     - +0.121 / +0.014 (sign-off)
     - 0
     - 0 (router and kit deck)
     - 731,653
   * - 019
     - frozen RTL with spare clusters, release 1.2 candidate (48319b0), clean build recorded; two ECO drills
     - GDS, whole sign-off: SIGNOFF OPEN (1.1 power goal); idle power, skew and spare reach missed; both drills SIGNOFF FAIL
     - +0.276 (sign-off)
     - 0.0 (sign-off)
     - +0.127 / +0.018 (sign-off)
     - 0
     - 0 (router and kit deck)
     - 722,536
   * - 020
     - frozen RTL with spare clusters, candidate with 4x spare chain heads (8ca4115), clean build
     - GDS, whole sign-off: SIGNOFF OPEN (1.1 power goal); register skew missed
     - +0.305 (sign-off)
     - 0.0 (sign-off)
     - +0.012 worst (sign-off)
     - 0
     - 0 (router and kit deck)
     - 722,510
   * - 021
     - frozen RTL with spare clusters, tree trials (t1 to t3) and the state drill's open gate
     - tree stage (t1, t2), GDS with the whole sign-off on t3 (a73a2b7): electrical failed
     - +0.241 (sign-off, t3)
     - 0.0 (sign-off, t3)
     - +0.050 worst (sign-off, t3)
     - 0
     - 0 (router and kit deck)
     - 724,940 (t3)
   * - 022
     - frozen RTL with spare clusters, release 1.2: clean record build of 7f91b6a, release run of e9aeb76; two ECO drills
     - GDS, whole sign-off: SIGNOFF OPEN (1.1 power goal), 28 passed; both drills passed every check run
     - +0.123 (sign-off)
     - 0.0 (sign-off)
     - +0.164 / +0.046 (sign-off)
     - 0
     - 0 (router and kit deck)
     - 724,379
   * - 023
     - memory reset (027e548): SRAM port registers without asynchronous clear, frozen outline, fixed spare clusters; two ECO drills
     - GDS, whole sign-off: SIGNOFF OPEN (1.1 power goal), 28 passed; idle power and stage spread missed
     - +0.255 (sign-off)
     - 0.0 (sign-off)
     - +0.160 / +0.055 (sign-off)
     - 0
     - 0 (router and kit deck)
     - 721,768
   * - 024
     - memory reset with release 1.2's targets met again (44ce5e6): queue pointers gated, stage balance repair, gap-aware leaf groups, macro output buffers; release-style run in a fresh clone
     - GDS, whole sign-off: SIGNOFF OPEN (1.1 power goal), 28 passed; every target check passed; extra DRC rules clean
     - +0.209 (sign-off)
     - 0.0 (sign-off)
     - +0.173 / +0.046 (sign-off)
     - 0
     - 0 (router and kit deck)
     - 726,591
