Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, and again after the specification changed the take rules, the start depth and the reset release. Each row is a fault that was shown with a concrete failing case. The fix is in the specification, and the last column names the testbench run (``+test=NAME``) or sign-off check that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four immediate 16-sample requests two cycles apart from idle are all granted slot 0, because the slot is judged at the grant, and three pulses are lost. At the full rate with layers of four starts, lateness grows by about 14 cycles a layer.
     - high
     - The allocator keeps each slot's armed start and last end on the free-running timebase and judges the slot for the cycle in which the new pulse lands. The timed queue has a two-entry head.
     - ``workload``, ``meet``
   * - R2
     - The first request after reset never plays, because the slot's clock gate was enabled by the armed register that sits behind it.
     - high
     - The allocator enables a slot's clock from the grant until the slot has flushed.
     - ``workload``, ``latency``, ``core_reset``, ``timebase``
   * - R3
     - A bus write to a qubit's row lands between a request's read and its write-back, and the write-back then stores the old row plus the step.
     - high
     - Bus accesses to the state table wait while any request is between its read and its write-back, and the write-back writes only the offset bits.
     - ``bus_meets_request`` (offset writes swept from 14 cycles before to 10 after the grant, frequency writes every two cycles, both orders accepted and checked)
   * - R4
     - The first AHB transfer after the fabric reset is lost behind a two-flop release synchronizer.
     - high
     - ``hresetn`` is taken without a synchronizer and its release is timed as an AHB input.
     - ``fabric_reset``, and the first transfer of every run
   * - R5
     - A fabric reset during a held bus access makes the next access take the old acknowledge or read cleared registers.
     - high
     - The core side copies address and data when it takes a request and drops an access not yet made. The acknowledge synchronizer resets to 1.
     - ``fabric_reset``
   * - R6
     - A late request whose stamp later reads as more than 2^23 cycles ahead turns into a far-future request and blocks the queue.
     - medium
     - The late mark is kept once set.
     - ``late``
   * - R7
     - SRAM input hold at the slow corner is about 0.75 ns worse than a flip-flop's clock-to-output.
     - high
     - Hold is repaired at both corners, and SRAM clocks are planned early.
     - sign-off ``slack`` at both corners
   * - R8
     - Four far-future timed requests take every slot and hold an immediate request for 100,000 cycles.
     - high
     - Immediate requests have their own lane, and timed heads are taken only within ARM_WINDOW of their stamp.
     - ``latency``
   * - R9
     - Every SRAM A_DOUT net breaks the Liberty capacitance limit, which is a unit slip (6.4e-14 pF for 64 fF).
     - medium
     - The pins are listed as macro pins with that reason and held to 64 fF in the SDC.
     - sign-off ``electrical``, CI's early run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The four lines' ``rst_n`` synchronizers can release on different edges, so one line's timebase runs a cycle behind the others and its tones shift in phase after every reset.
     - high
     - ``rst_n`` is released on a ``clk`` edge common to all lines and timed at the port. The two flip-flops remain as a fixed delay.
     - ``timebase``, ``core_reset`` (timed pulses land on the stated cycle after each reset), sign-off ``slack`` (recovery and removal at ``rst_n``)
   * - S2
     - A timed request that was on time when it reached the allocator waits while immediate pulses take every slot, and is then never marked late, so it waits for ever and blocks both lanes.
     - high
     - A waiting head is tested for lateness in every cycle until it is taken. A late head uses its achievable start, not its stamp, in the slot test.
     - ``late``, ``queue``
   * - S3
     - Ten phase-only requests and a pulse that share a stamp arrive ahead of an immediate request. The pulse starts 12 cycles late, and the immediate request waits behind them.
     - medium
     - Taking is in stamp order, so virtual-Z steps keep their order. The specification states the density up to which starts are exact (four requests to a stamp, one request every two cycles sustained). A denser stream makes the later requests late, and each late pulse is counted.
     - ``meet``
   * - S4
     - Timed heads were taken 23 cycles ahead, but an immediate request reached the allocator only 19 cycles ahead, so an immediate pulse could include the step of a later-stamped timed request on its qubit.
     - medium
     - The allocator sees an immediate request in the cycle after its handshake (20 cycles ahead of its stamp), ARM_WINDOW is 20, and the start depth is 14 cycles, so requests are taken in stamp order.
     - ``meet``
   * - S5
     - One grant in flight per slot limits each slot to one pulse every 9 cycles, below the full rate.
     - medium
     - A slot can take a new grant while another is in flight, as long as its armed pulse starts before the new one lands.
     - ``workload``, ``meet``
   * - S6
     - With no logic between the AHB inputs and their flip-flops, ``hreadyout`` cannot tell an IDLE transfer (zero-wait OKAY) from a NONSEQ read (wait state).
     - medium
     - Decode logic is allowed from ``hsel``, ``htrans``, ``hready`` and the address-phase inputs into the response flip-flops. Outputs still come straight from flip-flops.

Review of the specification
---------------------------

The specification changed the take rules, so it was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Every slot ends its last pulse at 1001 and nothing arrives for 2^23 cycles. The 24-bit difference to the old end then reads negative, every slot looks busy, and the next request is late and blocks both lanes for another 63 ms.
     - high
     - Each slot has a busy flag and a pending flag, and times are compared only while a flag is set. A slot with neither is always free.
     - ``timebase_wrap`` (every slot idle for 2^24 - 4,600 cycles, then four starts on one stamp), ``slot_replay`` (slot 1 taken again 2^24 - 10 cycles after its last start)
   * - T2
     - Layers of four starts nine cycles apart: the first layer is granted at S-20 to S-14, the next one's first grant falls three cycles after the last, which was banned, and its fourth request is late.
     - medium
     - The write-back slips one cycle when it meets a read, so only adjacent grants are banned.
     - ``late`` (slots that free three cycles apart), model unit tests
   * - T3
     - A timed request sent one cycle after an immediate one, with an earlier stamp, reaches its head after the immediate one was taken, so the steps apply out of stamp order. The timed path had no stated latency.
     - medium
     - The specification states LEAD_MIN = 32 cycles, and the stamp-order promise holds for timed requests sent at least that far ahead.
     - ``meet``
   * - T4
     - Grants every four cycles leave the port idle half the time, but a bus access waited for four grant-free cycles and never got one.
     - medium
     - A bus access uses any free port cycle and waits only for requests on its own qubit.
     - ``bus_meets_request``
   * - T5
     - The first bus transfer after a core reset meets the synchronizer that tells the bus side that the core is out of reset, and its outcome was not stated.
     - medium
     - Stated: a transfer within three ``hclk`` cycles of the release can end with ERROR, and an access made but not acknowledged ends with ERROR while its write stands.
     - ``core_reset``
   * - T6
     - With only the slot clocks gated, about 46% of the clock pins still toggle when idle, which makes the 15% idle power limit depend on a figure the plan never derived.
     - medium
     - Data registers load only with valid data, so synthesis gates their clocks, and the idle ratio is measured on the final netlist.
     - idle power script on the final netlist
   * - T7
     - A second grant to a slot was judged against the slot's armed register, which the first grant had not reached yet, so the second transfer overwrote the first.
     - low
     - The allocator judges a slot by its own record of every pulse granted to it that has not started.
     - ``meet``
   * - T8
     - A write to ``LATE_COUNT`` in the cycle in which a late pulse is counted had no stated result.
     - low
     - The clear comes first, so the count reads 1.
     - model unit test ``test_late_count_clear_meets_late_pulse``. The bench clears the counter apart from a late pulse, so the RTL is not simulated in this case
   * - T9
     - An envelope write that lands in one bank but not yet the other could end with OKAY, and a later pulse could play old samples.
     - low
     - OKAY follows the write in every bank.
     - ``bus_protocol``
   * - T10
     - The cycle in which ``req_ready`` falls was not stated.
     - low
     - Stated in the interface specification, Requests.
     - ``queue``
   * - T11
     - Forwarding from "the previous request" would forward from a request five cycles back and lose a bus write that landed in between.
     - low
     - The offset update forwards only from the request granted two or three cycles earlier.
     - ``bus_meets_request``

     - ``bus_protocol``

Review of the clock tree for power
----------------------------------

Release 1.0 signed off at 85.96 mW at full load, of which 16.90 mW was the clock network, and the block sits at the 3 K stage with three more lines beside it. The power split of its final database (``runs/015-power-split.rst``) was read before any change, and the clock plan was reviewed again against it. The slot gates stay at the clock root, as the requirements take idle savings from whole slots there, and no RTL or outline changed. Row P5 was found on the first routed build and reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree builder sizes every tree buffer and every leaf as ``sg13g2_buf_8``, which draws about twice the power of ``sg13g2_buf_4``. 1,054 of the 1,792 clock cells of release 1.0 were ``sg13g2_buf_8``, and the tree buffers drew 15.5 mW at full load and 3.2 mW at idle.
     - high
     - The tree is built from ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only, with ``sg13g2_buf_4`` leaves of up to eight registers within 80 um, and buffers every 150 um on the trunks. Slow clock pins get their own buffer before the branches are balanced, so that the balance times them.
     - sign-off ``clocks`` (clock slew, skew), ``check-clock-tree``
   * - P2
     - A gated net of a few dozen registers gets an H-tree of its own whose last buffers drive five or six pins, which took 894 buffers for the 2,244 registers behind the inferred gates.
     - medium
     - Gated branches of up to 64 pins are built again as one ``sg13g2_buf_8`` beside the gate and one ``sg13g2_buf_4`` for every eight pins, grouped by halving along the wider side (``flow/clock_rebuild.tcl``). Larger branches and the slot branches keep the builder's tree.
     - sign-off ``clocks``, ``check-clock-tree``
   * - P3
     - A gate nested in slot 3's branch is not hung again, so that branch spreads over 0.45 ns at the slow corner.
     - medium
     - The branch balance runs again inside each slot branch, with the slot's own registers as the target.
     - ``check-clock-tree`` (branch spread)
   * - P4
     - The tree builder adds 410 dummy load cells to even out its leaves, which draw 0.78 mW at full load and 0.18 mW at idle.
     - low
     - Dummy loads are turned off. The branch balance corrects what they evened out.
     - sign-off ``clocks``
   * - P5
     - Found on the first routed build of the new tree. The branches are balanced on placement estimates, and the routed free-running tree, whose trunks are now ``sg13g2_buf_4``, arrives 0.15 to 0.29 ns after most gated branches, which gave 0.574 ns of register skew at the slow corner.
     - medium
     - The ECO hangs the gates again on the routed tree's extracted arrivals, by the tree stage's rule, before its timing repair.
     - sign-off ``clocks``, ``check-clock-tree``

Review of the spare cells and the metal-only ECO path
----------------------------------------------------

Release 1.2 adds spare cells to the layout and a scripted path that turns a small RTL fix into a change of the metal layers alone. The plan was reviewed before any work, from the requirements, the plan, the project as released at 1.1 and sign-off's documentation, in the same way as before. No RTL, outline or target changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A fault found by the new long runs (for example a clear of ``LATE_COUNT`` in the cycle of a late pulse that reads 0 where the interface specification says 1) would be fixed in the RTL and also sent through the metal-only path. The rebuilt base layers then hold the fix, the ECO patch no longer applies to the RTL, and the metal change is empty, so ``rtl`` and ``equiv`` prove nothing.
     - high
     - A real fault found before the 1.2 masks exist is an ordinary RTL fix, with its failing run as the reason and a run record. The two ECO trials stay deliberate drills. The new runs found no fault.
     - ``make selftest-long-run`` (each new run fails on a planted fault in a copy of the RTL); the long runs of runs 019 and 022 found no fault
   * - E2
     - A drill's sign-off includes the specification's limits, whose goals on the bench's figures (request interval, latency, spread, run to run) fail without the bench, and its record check fails without a row of its own.
     - high
     - Each drill changes behaviour that the twelve bench runs do not observe, so its sign-off runs the bench and gate simulation and leaves out only coverage and mutants. Each drill is recorded under its own name.
     - each drill's sign-off run, with its verdict (run 019: both failed, for the causes it gives; run 022 on the release layout)
   * - E3
     - With about 46 clusters at the area floor, 92 spare flip-flops outside the chains fail the scan shift check, and a fix that uses one leaves a flip-flop outside scan. Clocked from the free-running tree they add about 0.45 mW at idle, against 0.33 mW of headroom under 6.9 mW. With the clock pin tied, a fix has to hang the flop on a leaf that already drives eight sinks.
     - high
     - The spare flip-flops are on the scan chains, with D tied and reset on their region's reset, and are clocked through a spare clock gate (``sg13g2_slgcp_1``) whose enable is tied low and whose test enable is ``test_mode``. One gate serves each region, which clocks 13 gate pins at idle instead of one for every cluster.
     - ``check-scan-shift`` and ``check-idle-power`` on run 022 (6.785 mW; run 019's 6.944 mW had missed), and sign-off's idle-window power run on run 022's record build
   * - E4
     - A second goal on ``power_mw`` with a bound of 80.2 mW fails as the item ``power_mw``, which release 1.1's pending row already covers, so a build at 81 mW would end OPEN instead of FAIL.
     - medium
     - The 1.2 bound is a goal with a figure of its own (``power_release_1_2_mw``, valued ``power_mw``), and the 1.1 row keeps its key with the latest figure in its reason.
     - the goals of run 022 (the 1.2 bound passed at 79.87 mW, the 1.1 goal stayed open); run 019 before it
   * - E5
     - A record made from a build of commit X and then committed makes a new commit Y, which no recorded build used.
     - medium
     - The candidate X is built clean and recorded, and ``runs/signoff.csv`` alone is committed on top of it as the release commit Y, since no stage reads ``runs/``. The release run is made on Y.
     - run 022: the record build of 7f91b6a, the release commit e9aeb76 with ``runs/signoff.csv`` alone, and the release run's record check on it

Checked and found sound
-----------------------

Phase continuity across slots and across the timebase wrap (f x 2^25 is 0 mod 2^24), the sine table symmetry, the product width (23 bits), rounding and saturation, envelope bandwidth (one word per slot every two cycles), the SRAM read into a flip-flop at the slow corner (about 1.3 ns of slack), the floorplan fit (119 um between the macros in each row, 1.40:1 at 52%), the pin counts (about 174 west, 48 east) and the two-cycle AHB ERROR response.
