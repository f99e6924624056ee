Verification
============

The line is verified by a self-checking top-level testbench that drives the ports only and compares every DAC sample, every bus response and ``req_ready`` in every cycle with a cycle-exact Python reference model. Both were written from the interface specification, not from the RTL. The model's own behaviour is pinned down by unit tests worked by hand from the specification.

Reference model
---------------

``model/dds_model.py`` holds the sine table formula, the phase and product arithmetic, rounding and saturation, the two request lanes and the take rules, slots, lateness, the late counter, the state table and the bus map. ``tests/test_model.py`` has 65 unit tests (``python3 -m pytest -q tests``). One of them (``test_rounding_examples_fail_on_round_half_down``) shows that the rounding checks fail on a deliberately wrong rounding function.

Testbench
---------

``tests/cases/generate.py`` runs the model on each case's stimulus and writes the stimulus and the expected streams as ``$readmemh`` files under ``tests/cases/<run>/``. The generator refuses a case whose expected output would depend on something the specification leaves free (the timed-queue delay within its bound, or when a bus write lands). Where the specification allows two outcomes, as for a bus write that races a request on one qubit, the case carries both and the bench accepts either, but checks the row and the next pulse against the one it saw. The case files are locked with the specification's limits. Since the model counts the ``STATUS`` levels from the second cycle after a handshake to the take, as the interface specification now states, the generator writes other ``STATUS`` read masks for ``bus_protocol``, ``core_reset`` and ``late`` (one read each) than the locked copies, which stay as they are. The bench passed on both sets.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - full load: all four slots busy with 16-sample pulses at one request every two cycles, 16 layers of four simultaneous starts, then ten streams of 32 requests at alternating stamp parities; an idle window (cycles 200 to 580) and a steady load window (cycles 934 to 1368, requests arriving and all four slots playing) for power
   * - ``latency``
     - immediate latency behind far-future timed requests and in other queue states
   * - ``core_reset``
     - core reset alone in mid-traffic, a request in the first cycle ``req_ready`` is high, bus accesses around the reset
   * - ``fabric_reset``
     - fabric reset alone during held accesses, and a transfer in the first ``hclk`` cycle after the release
   * - ``bus_meets_request``
     - bus offset and frequency writes swept across a request's read and write-back on the same qubit
   * - ``late``
     - late marks, lateness found while waiting, the late counter, the kept mark across 2^23
   * - ``queue``
     - queue capacity, ``req_ready`` falling and rising, a burst at one per cycle, an overrun by 20 requests
   * - ``meet``
     - two requests on one qubit, simultaneous starts, immediate and timed requests close together, back-to-back grants to one slot
   * - ``bus_protocol``
     - AHB-Lite responses: IDLE and BUSY, wait states, the two-cycle ERROR for sub-word, unaligned and unmapped transfers, every register
   * - ``timebase``
     - timed pulses on the stated cycle after two resets, and a 524,112-cycle idle stretch that takes the timebase past 2^19 before four simultaneous starts
   * - ``mixed_1``, ``mixed_2``
     - random mixes of everything above
   * - ``timebase_wrap``
     - long run of 16,778,516 cycles: every slot idle for 2^24 - 4,600 cycles, then four simultaneous starts, two late requests whose stamps read as past (just over 2^23 ahead) and come to read as future while they wait, timed stamps straddling the wrap at 2^24, a timed pulse and immediates that play through it
   * - ``slot_replay``
     - long run of 16,777,816 cycles: slot 1 is taken again ten cycles before the timebase returns to its last start, while slot 0 plays through the wrap
   * - ``timebase_half``
     - long run of 8,389,908 cycles across 2^23, where the top bit of the timebase turns to 1. A 64-word pulse and immediates play through it, and a stream of timed pulses has stamps on both sides of it. Two late requests have stamps just over 2^23 ahead, one taken below 2^23 (its stamp in the upper half) and one above (its stamp wrapped into the lower half). Simultaneous starts, measured immediates and normal service run on both sides
   * - ``late_saturation``
     - 132,546 cycles in which 65,815 late pulses at one request every two cycles take ``LATE_COUNT`` to 65535 and 280 pulses past it. The count is read at the top while late pulses go on, cleared at the top in the cycle of a late pulse (it then reads 1 plus the later pulses), and cleared once more with no late pulse near

Each run has a watchdog and ends with ``BENCH PASS`` only when everything matched. The workload run prints the figures that the specification's goals read: ``request_interval_cycles`` 2.00, ``latency_cycles`` 21 and ``latency_spread_cycles`` 0, and the other immediate runs print 21 and 0 as well.

Long runs
---------

Four runs are kept out of the bench's sign-off runs because of their length. ``timebase_wrap`` and ``slot_replay`` cross the timebase wrap at 2^24 and ``timebase_half`` crosses 2^23, which takes half a minute to a minute each in Verilator. ``late_saturation`` takes about a second, but it has 65,819 requests. ``make check-long-run`` builds the bench from the sources in ``design.json`` with the kit's SRAM models, runs the cases side by side, at most ``TARGETS_THREADS`` (4) at a time with the rest queued, and prints ``PASS long run`` only when every case ends with ``BENCH PASS``. A mismatch, the bench's watchdog, a crash or the wall-clock limit (600 s a case) fails it. ``make signoff`` runs it with the other target checks.

The bench holds at most 8,192 requests and 131,072 checked cycles (``MAX_REQUESTS`` and ``MAX_CYCLES``), which suits the sign-off runs. Taking ``LATE_COUNT`` past 65535 needs more than 65,535 late requests, and at the sustained rate their grants alone take 131,070 cycles. ``scripts/long_run.sh`` therefore builds the long runs from a copy of ``tb/dds_line_tb.sv`` in its build folder with the two limits raised to 2^17 requests and 2^18 cycles, and stops when it cannot find the two lines to change. The bench itself is not changed. In ``make check-long-run`` on the present RTL all four cases passed side by side, ``timebase_wrap`` in 68 s, ``slot_replay`` in 66 s, ``timebase_half`` in 28 s and ``late_saturation`` in 1 s, and the whole check took 84 s with the build. Every run with a measured immediate printed ``latency_cycles`` 21 and ``latency_spread_cycles`` 0.

Most of each run across 2^24 or 2^23 is one quiet stretch, which the bench checks against zero outputs and ``req_ready`` high and which ``dac.hex`` leaves out. The generator runs the model on the cycles before and after the middle of that stretch as two runs, the second starting from the timebase that the bench has there. It refuses a case in which anything is pending or late at that point, so the second run starts from the same state as the line.

``late_saturation`` is modelled whole. Four 1020-sample immediates hold every slot while about a hundred late requests queue, so the grants of the stream follow from the slots and the grant spacing alone, and not from the timed queue's delay, which the specification leaves free. The clear in the cycle of a late pulse depends on the bench's clocks, which start at fixed phases, so a bus write reaches the allocator a fixed number of cycles after the cycle from which the bench may start it. The generator lets the bench start the clear 13 cycles before a late grant and models it as landing in that cycle or the one before, which give the same count. Landing in any other cycle fails the read after it. In the copy of the bench described above, a print of the allocator's clear showed it in timebase 131,786, a cycle with a late grant, with the count at 65535. The clear comes first in the model, the RTL and the interface specification alike, and the count read 181 (1 for that pulse and 180 after it).

``make selftest-long-run`` shows that the check fails on a copy of ``timebase_wrap`` with one sample changed in the cycle in which the timebase wraps (``BENCH FAIL ... cycle 16777216``), and on a 5 s wall-clock limit. It also applies each fault in ``tests/cases/long_run_faults`` to a copy of the RTL and requires its run to fail at the line below. Each of these faults passed every other run, the twelve bench runs and the other long runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - ``signed_compare``: the allocator compares stamps, pulse ends and the timebase as signed numbers instead of by their difference
     - ``timebase_half``
     - DAC in cycle 8,388,548 (2^23 - 60), where the 64-word pulse that plays through 2^23 starts. Its end reads as past, so its slot is released and the slot clock stops.
   * - ``late_count_wraps``: ``LATE_COUNT`` wraps from 65535 to 0
     - ``late_saturation``
     - the read at the top gives 0x000d, expected 0xffff
   * - ``clear_drops_late_pulse``: a clear in the cycle of a late pulse leaves 0
     - ``late_saturation``
     - the read after that clear gives 0x00b4, expected 0x00b5

``make selftest-long-run`` passed every step.

Coverage and mutants
--------------------

On the RTL with the memory reset, sign-off's mutant check caught 28 of 30 mutants over all modules and 17 of 20 in control logic, with one more proved equivalent (run 024). Its coverage check gave 100% of lines and 99.53% of branches. The two branches left are the test-mode arms of ``reset_sync``, which only the scan shift simulation of the netlist drives. The survivors of both draws are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``u_allocator.free_fresh`` never reset
     - The flag is read only through ``!busy || ...``, and ``busy`` resets. Nothing can be granted in the first cycle after reset, and the flag loads from reset state at the first edge.
   * - ``!state_request`` stuck at 1 in ``config_regs``' start condition
     - While ``state_request`` is high the same access holds ``core_request`` high, and the access registers change only when a new access is taken, so the extra start reloads the values already held.
   * - bit 8 of slot 3's ``pairs_left`` inverted
     - The register is only loaded with 2L-1, which is odd. Inverting the top bit adds 256 modulo 512 at every step, and an early zero would need an even count, so the count still reaches zero on the same step.
   * - ``u_allocator.immediate_pulse_stored`` never reset
     - The register is loaded in every cycle with an immediate head and read only while ``immediate_seen`` is set. That flag resets, and it is set only at an edge that loads the register too.
   * - the ``READY`` case of ``ahb_slave`` stuck at 1 in the logic of ``word_address`` (run 023's draw)
     - ``word_address`` then also loads on a transfer in the other phases. In all of them ``hreadyout`` is low, so an AHB-Lite bus holds ``hready`` low and no transfer is seen until the slave is back in ``READY``.
   * - slot 1's ``armed_valid`` stuck at 1 after it clears
     - The slot replays its old armed pulse, but only when it is granted again within a few cycles of exactly 2^24 cycles after its last start, which the bench's runs never reach. The long run ``slot_replay`` tries one such grant, ten cycles before the old start. With the mutation applied to a copy of the RTL (slot 1 only), that run fails at cycle 2^24 + 80, where slot 1 plays its old pulse again. Sign-off's mutant check does not run the long runs, so it still lists this survivor.

The arguments other than the last are reasoning only. Sign-off's proof left them undecided. The draw changes with the RTL, so release 1.2's draw had the ``config_regs`` start condition and run 023's has the ``READY`` case and ``immediate_pulse_stored``.

Not simulated
-------------

Requests are taken with every timebase bit at 1 and at 0 only in the long runs, which are outside sign-off's bench and mutant checks, and across 2^23 only in ``timebase_half``. ``LATE_COUNT`` saturation and a clear in the cycle of a late pulse are reached only in ``late_saturation``, on the bench copy with raised limits (elsewhere the largest count in a run is 250). The cycle of that clear rests on the bench's fixed clock phases. If the bus bridge's latency changes by a cycle, either the read after the clear fails or the clear lands one cycle early and ``clear_drops_late_pulse`` is no longer found, and the case must be generated again with a new delay. Scan and ``test_mode`` are exercised only by the scan shift simulation of the netlist, not by this testbench. The race of an envelope write against a pulse that plays the same word is not tested, because the specification tells software to avoid it.

The testbench has no cell or SRAM delays, and the kit's SRAM models flag a setup or hold violation without corrupting the array, so no simulation here can show a core reset that is asserted within an SRAM's setup and hold window. A structural check stands in for it. ``scripts/memory_reset.sh`` walks back from every input pin of every SRAM through the combinational logic to the registers, and fails on one with an asynchronous clear or set, and on an SRAM enable that ``u_reset_sync.memory_run`` does not reach. CI runs it on the RTL (``make check-memory-reset-rtl``) and ``make check-targets`` on the routed netlist. It fails on the RTL of release 1.2, where 28 registers with the core reset's clear drive the four SRAMs and no enable is gated, and its self-test (``make selftest-memory-reset``) fails it on ``tests/cases/memory_reset/bad_memory_reset.sv``. The check cannot see the race that the repair rests on, because the clear and ``memory_run`` both follow the reset's assertion, which static timing does not time (``doc/specification.rst``, Clocks, resets and modes).
