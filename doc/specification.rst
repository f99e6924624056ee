Eosphorite-DDS line back end
============================

``dds_line`` is the digital back end of one drive line of the cryogenic qubit controller. It takes timed gate requests from the sequencer, gives each one a free NCO slot on its start cycle, and sends the sum of all active slots to the line's I/Q DAC as two complex samples per core cycle (266 MS/s). Each qubit's phase is a function of global time only (offset plus frequency times the sample index), so a qubit keeps its phase when it moves from one slot to another. The block is hardened flat in IHP SG13G2 as one level and is instanced four times on the chip. The controller around it is described in "A Scalable Cryo-CMOS Controller for the Wideband Frequency-Multiplexed Control of Spin Qubits and Transmons" (IEEE JSSC, 2020, Section II, System Architecture and Specifications), and the synthesis scheme of single-sideband I/Q drive with one NCO per tone in "Designing a DDS-Based SoC for High-Fidelity Multi-Qubit Control" (IEEE TCSI, 2020, Section III.B, Digital Signal Synthesis).

What the ports do is stated in the interface specification (``doc/interface.rst``). This document explains how the block does it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - core
     - ``clk``
     - 7.5 ns (133 MHz)
     - everything but the bus slave
   * - fabric
     - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - AHB-Lite slave and the bus side of the bridge

``rst_n`` is released by the sequencer on a ``clk`` edge that all four lines share, and its release is timed at the port like a request input (3.0 ns). It still passes two flip-flops (``reset_sync``), which now act as a fixed delay, so every line's timebase starts on the same edge. ``hresetn`` is the AHB bus reset, released on an ``hclk`` edge and timed as an AHB input (9.0 ns) with no synchronizer, so the slave can take a transfer in the first cycle after the release.

The SRAMs keep their contents through a core reset, so no reset may disturb an access. An asynchronous clear on a register that drives an SRAM pin would move the pin at a random moment, and a reset asserted within the macro's setup and hold window of a ``clk`` edge (about 0.6 ns before to 1 ns after it at the typical corner) could then write a wrong row or word. The registers in the fan-in of every SRAM pin (the state-table port in ``phase_restore`` and ``config_regs``, ``grant_valid`` in the allocator, the envelope banks' port registers and the queue's pointers and counts) therefore have no asynchronous clear. The ones that hold a state clear synchronously from ``sram_rst_n``, which ``reset_sync`` makes by taking its first flip-flop into a third one (``memory_run``) on every ``clk`` edge. Addresses and write data that a valid bit or an enable qualifies have no reset at all, so that they keep their clock gates, because Yosys's ``clockgate`` leaves a register with a synchronous reset and an enable ungated (113 flip-flops and 1.2 mW in the first build with the change). ``sram_rst_n`` falls at the first edge that samples the reset and rises together with ``core_rst_n`` at edge E+1, and it also gates every SRAM enable. The enables are thus off from the first edge after the assertion, and a register that catches the other registers' clearing on that edge can only drive a disabled macro. This holds because the clear reaches those registers' inputs later than it reaches ``memory_run``. The clear's path runs through the second reset flip-flop, the test-mode mux, the reset tree and a flip-flop's clear-to-output arc, and ``memory_run`` hangs on the first flip-flop's output. Sign-off's timing leaves clear arcs out, so ``make reset-race`` times that race on the routed database with them enabled. ``scripts/memory_reset.py`` checks the structure on the RTL and on the routed netlist.

In the ``func`` mode ``test_mode`` and ``scan_en`` are 0. In the ``shift`` mode both are 1 and both clocks run at 40 ns. Every flip-flop is a scan flip-flop. Every clock gate is ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on ``test_mode``. ``test_mode`` also bypasses the ``rst_n`` synchronizer.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - request buffer
     - ``req_buffer``
     - input register, immediate stamping, immediate lane (four entries in flip-flops, with a bypass from the input register), timed queue in the 256x64 SRAM with a staging buffer and a two-entry head
   * - allocator
     - ``allocator``
     - merges the two lanes by stamp, keeps each slot's armed start and last end on the free-running timebase, grants the lowest available slot, marks late heads, counts late pulses, drives the slot clock gates
   * - phase restore
     - ``phase_restore``
     - state-table read, forwarding of the previous offset, offset update and masked write-back, f x 2T mod 2^24, start phase, transfer to the slot, bus access to the state table in free cycles
   * - NCO slot
     - ``nco_slot`` (x NUM_SLOTS)
     - armed and active pulse registers, phase accumulator, four ``sine_table`` copies, envelope word buffer, four 12x12 multipliers
   * - envelope bank
     - ``envelope_bank`` (x 2)
     - 256x48 SRAM, reads for its two slots on alternate cycles, per-slot capture registers, bus access in free cycles
   * - combiner
     - ``combiner``
     - sum of the slots, round half up, saturation, DAC output registers
   * - timebase
     - ``timebase``
     - the counter and its copies for each unit
   * - bus
     - ``ahb_slave``, ``bus_bridge``, ``config_regs``
     - AHB-Lite slave on ``hclk``, four-phase handshake to ``clk``, address decode and registers on ``clk``
   * - wrappers
     - ``sram_256x64``, ``sram_64x64``, ``sram_256x48``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - kit macros and cells

Request pipeline
----------------

Cycle numbers below count from the allocator's grant decision in cycle g. The grant is registered at the end of g, and T is the pulse's first-sample cycle (its stamp, or g + 14 for a late pulse).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - h
     - request buffer
     - handshake, request word into the input register
   * - h+1
     - allocator
     - earliest grant decision for an immediate request (g = h+1), from the input register or the lane head
   * - g+1
     - phase restore
     - state-table read of the qubit's row
   * - g+2
     - phase restore
     - read data captured next to the SRAM
   * - g+3
     - phase restore
     - offset update (5-bit compare with the previous request, mux, 24-bit add), first multiply stage of f x 2T
   * - g+4
     - phase restore
     - masked write-back of the offset, second multiply stage and addition of the new offset
   * - g+5
     - phase restore
     - start phase, frequency, T, envelope address and length held in the transfer register, loaded into the slot's armed register at the end of the cycle
   * - T-7
     - NCO slot
     - armed pulse moves to active, phase accumulator loaded at the end of the cycle; first envelope read if T-7 is this slot's bank cycle
   * - T-6
     - NCO slot
     - p0 = accumulator, p1 = accumulator + f into the four phase-address registers; first envelope read if T-6 is this slot's bank cycle
   * - T-5
     - NCO slot
     - quarter-wave table lookup, mirror and negate
   * - T-4
     - NCO slot
     - first multiply stage, envelope samples 0 and 1 of word 0
   * - T-3
     - NCO slot
     - second multiply stage, products registered
   * - T-2
     - combiner
     - sum of the slots plus 2^10 in carry-save form, and the carry-propagate add of its low 18 bits
   * - T-1
     - combiner
     - add of the upper bits, shift, saturate, DAC output registers loaded at the end of the cycle
   * - T
     - DAC port
     - first sample pair on the port

The earliest start is therefore T = g + 14. An immediate request has its stamp 20 cycles after the cycle in which the allocator first sees it, which leaves six cycles for grant spacing and slot hand-off. The latency from the handshake to the first sample is the immediate stamp offset, 21 cycles, whatever the pipeline does in between.

The requirements ask for the worst setup slacks of the sample path's logic stages, SRAM reads aside, to lie within 1.5 ns of each other. The combiner's first stage keeps 2.8 to 3.3 ns at the slow corner wherever the placer puts the combiner, while the slots' multiply and phase stages have wide select nets that the resizer leaves on chains of small buffers when no path fails. The flow's stage balance pass therefore repairs setup once more after placement and after the tree with 2.0 ns (``STAGE_SETUP_MARGIN``) of extra setup uncertainty on the clock pins of every stage register (``flow/stage_balance.tcl``; the stages' registers are listed in ``flow/sample_stages.tcl``), so that no stage ends with less than about that much slack. ``make check-stage-spread`` measures the spread on the final database with sign-off's slow-corner parasitics.

The state table has one port. A request reads it in g+1 and writes it back in g+4. Each request needs two port cycles, so adjacent grants are never made. A grant in g+3 reads in g+4, and the write-back of the earlier request then slips to g+5. Reads are never adjacent, so one write buffer entry is enough. A request's read misses the write-back of the request granted two or three cycles before it (at most one of them exists), so its offset update forwards that request's new offset when the qubits match, and never an older one.

The bus gets the port in a cycle in which there is no read and no write-back, and only when no request on the same qubit is between its read and its write-back. The bus never delays a grant.

Envelope banks
--------------

Bank k serves slot 2k in cycles in which the timebase is even and slot 2k+1 in odd cycles. A slot reads word w of its pulse in the one cycle X of its parity with X = T + 2w - 7 or X = T + 2w - 6. The SRAM address is registered in the bank at the end of X-1, the data leaves the SRAM in X+1 and is captured at the end of X+1 into that slot's capture register next to the macro, which holds it for two cycles. Samples 0 and 1 feed the multipliers in T + 2w - 4, and samples 2 and 3 in T + 2w - 3, straight from the capture register or from a one-cycle copy in the slot when X = T + 2w - 7. A bus access uses a cycle in which the slot of that parity does not read.

NCO slot
--------

The armed register holds one pulse that is waiting to start. The allocator only grants a slot whose armed pulse starts by g + 12, so the armed register is always free, or freed in the same cycle, when the next transfer lands at the end of g + 5. The phase accumulator starts at the start phase and adds 2f each cycle. Each of the four tables (cosine and sine of p0 and p1) has its own copy of the phase-address register, so no phase register drives more than one table. The products are 0 whenever the slot plays nothing, and the slot's clock is gated only after zeros have reached its product registers.

The allocator enables a slot's clock gate from the grant to that slot until two cycles after the slot's last pulse ends. The timebase, the allocator, phase restore and the state table never stop, so the idle saving comes from the slot clocks alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Use
   * - request queue
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.5 x 118.8
     - 256 timed requests
   * - state table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - frequency and offset of 32 qubits, rows 32 to 63 unused
   * - envelope bank 0, 1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - 1024 samples each, same contents

A state-table row holds the offset in bits 23:0 and the frequency in bits 55:32. Read data arrives about 5.2 ns after the clock at the slow corner, so every SRAM output goes straight into a flip-flop placed next to the macro. BIST inputs are tied off and A_DLY is tied high.

Size
----

The plan's figure of about 32,000 placed cells was an estimate made before the RTL was written. Four slots are the fewest that sustain one 16-sample request every two cycles, because each pulse plays for eight cycles. With them the frozen RTL synthesizes to 45,303 cells, 36,812 of them logic cells without buffers and tie cells, and the routed block places 46,080 standard cells in release 1.0 (run 014) and 45,182 in release 1.1 (run 017, ``scripts/cell_breakdown.py``), whose smaller clock tree accounts for the difference. That is the block's size, and the plan's estimate is replaced by it.

By unit, synthesis with the hierarchy kept gives the following (``make size-by-unit``, the flow's synthesis steps without flattening and without the inferred clock gates, so the total is 2.8% above the flat netlist's). Each SRAM counts as one cell of its unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - one NCO slot, with its four sine tables
     - 6,086 to 6,124 (24,426 for the four)
   * - allocator
     - 7,318
   * - request buffer
     - 5,692
   * - phase restore
     - 3,709
   * - combiner
     - 2,163
   * - bus (AHB slave, bridge, configuration registers)
     - 1,349
   * - envelope banks' logic, both banks
     - 1,260
   * - timebase and its copies
     - 652
   * - reset synchronizer and slot clock gates
     - 10
   * - total
     - 46,575

On the routed databases of run 014 (release 1.0) and run 017 (release 1.1) the placed cells come from these sources (``scripts/cell_breakdown.py``, by instance name and cell type). The two releases differ in the clock tree and in what the repairs added around it.

.. list-table::
   :header-rows: 1

   * - Origin
     - Run 014
     - Run 017
   * - logic gates
     - 27,401
     - 27,401
   * - flip-flops
     - 5,025
     - 5,025
   * - buffers and inverters from synthesis
     - 4,315
     - 4,315
   * - placement and timing repair buffers
     - 3,697
     - 3,703
   * - clock tree (tree builder, balancing chains, SRAM and slew buffers)
     - 2,137
     - 1,334
   * - tie cells (every flop has a reset pin, and constants)
     - 2,123
     - 2,123
   * - hold buffers
     - 796
     - 695
   * - cloned registers and gates
     - 264
     - 264
   * - port buffers
     - 208
     - 208
   * - clock gates
     - 70
     - 70
   * - antenna diodes
     - 44
     - 44
   * - total, fillers and SRAMs aside
     - 46,080
     - 45,182

Floorplan
---------

Data flows from west to east. Requests and bus transfers enter on the west edge, the allocator and phase restore sit between the request queue and the state table in the west, the slots take the middle of the core, and the combiner sits at the middle of the east edge beside the DAC pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - request queue
     - north-west corner, flush with the core edges
     - R0
     - south, into the core
   * - state table
     - south-west corner
     - MX
     - north
   * - envelope bank 0
     - north-east corner, over slots 0 and 1
     - R0
     - south
   * - envelope bank 1
     - south-east corner, under slots 2 and 3
     - MX
     - north

The macros take 0.285 mm2 (93,199 + 50,522 + 2 x 70,864 um2). With the planned 0.55 mm2 of standard cells, 52% utilization gives a core of 1.61 mm2, which is 1.50 x 1.07 mm at 1.4:1. The two macros of each row then take 1,381 um of the 1,500 um width and leave a channel of 119 um between them, and the core keeps 833 to 888 um of height between the rows for the logic. The first synthesis replaces the cell area, and the flow derives the outline from it in the same way (``flow/floorplan.py``). Request pins take the upper half of the west edge and the AHB, clock, reset and test pins its lower half, and the 48 DAC pins sit at the middle of the east edge.

The outline is frozen with the RTL. Synthesis of the frozen RTL gives 615,557 um2 of standard cells, so with the macros the floorplan places 900,926 um2. At 52% this asks for a core of 1.733 mm2, which at 1.4:1, rounded to whole rows (3.78 um) and sites (0.48 um), is 1557.60 x 1115.10 um at 51.9%. The core margin of 7.56 um, rounded to the site and row grid, makes the die 1572.96 x 1130.22 um, or 1,777,791 um2. The specification's limits hold the die to at most 1,778,000 um2, so a run that grows the outline fails sign-off's goals.

Clock, power and timing
-----------------------

The clock enters on the west edge. Each slot has one clock gate at the top of its subtree, placed near the root and enabled by the allocator. The timebase, the allocator, phase restore and the state table never stop, because the phase of every qubit is counted from the timebase. Every other data register loads only with valid data, so synthesis gives its group a clock gate on that enable. The timebase has a separate copy for the request buffer, the allocator, the registers and each slot, kept through synthesis, and each slot's phase-address register is copied for each of its four tables, so no sample-path flip-flop drives more than 24 sinks.

Clock tree
~~~~~~~~~~

The tree builder gives ``clk`` one H-tree for the registers that never stop (483 of them, spread over the whole core) and one for the 49 clock gates, which are the four slot gates at the middle of the core and 45 gates that synthesis inferred from load enables. Each gate drives a subtree of its own: about 570 registers behind a slot gate, 6 to 132 behind an inferred one. Another 16 inferred gates sit inside the slot branches. The ``hclk`` tree is small (148 registers near the west edge, five gates).

Every ``clk`` register is meant to see the same insertion delay, whichever branch it is on. Data flows between the branches in both directions (allocator to slot, slot to combiner, timebase to everything), so an offset between branches is lost from setup on one side and from hold on the other. A gated branch is therefore hung from the free-running tree at the point that puts the arrivals of its registers inside those of the free-running registers. What remains is the spread inside the branches. The free-running tree's leaves lie up to 1.5 mm apart, and its registers spread over about 0.37 ns at the slow corner (run 012, extracted), 13% of its 2.9 ns insertion delay. The gated branches spread as much, so the skew the tree is designed to have is about 0.45 ns at the slow corner and 0.2 ns at the fast one.

The SRAM clocks are the one planned exception. The SRAM inputs need about 0.75 ns more hold at the slow corner than a flip-flop's clock-to-output gives, and the read path, the tightest path of an SRAM, gains what its clock is advanced. After the tree is built each SRAM clock pin gets a buffer of its own on the free-running tree, at a node that arrives 0.75 ns (``SRAM_CLOCK_ADVANCE``) before the median of the registers within 200 um. Sign-off's register skew leaves the SRAM pins out, and the clock tree report below lists them separately.

The tree builder balances the gated branches against the free-running tree with chains of delay buffers whose length it takes from its own delay estimates. In run 011 this left 1.02 ns of register skew at the slow corner, against the design's 0.45 ns. The slot branches arrived 0.4 ns early (2.30 to 2.73 ns against 2.72 to 3.07 ns), because their deep subtrees start from gates at the middle of the core, and ten inferred gates that hang on deep leaves came 0.25 to 0.4 ns late (up to 3.31 ns). This was a fault of the tree, not the design. The flow now times the built tree and hangs every gate that is off by more than 60 ps again (``flow/clock_balance.tcl``), from the nearest free-running node that gives the wanted arrival with a whole number of buffers. Chains that start more than 50 um from their gate begin with a stronger buffer at the node, so that the wire to the gate loads the chain and not the tree. Three rounds of correction from the timed arrivals follow, adding or removing buffers next to the gate.

The clock network was the largest part of the power that the function does not fix. In release 1.0 it drew 17.0 mW of 85.5 mW at full load and 3.9 of 7.8 mW at idle (``runs/015-power-split.rst``), because the tree builder sized 1,054 of its 1,792 cells as ``sg13g2_buf_8`` and gave each small gated net an H-tree whose last buffers drove five or six pins. Since release 1.1 the tree builder gets only ``sg13g2_buf_2`` and ``sg13g2_buf_4``, with ``sg13g2_buf_4`` leaves of up to eight registers within 80 um, trunk buffers every 150 um and no dummy loads. Every gated branch of up to 64 pins is then built again as one ``sg13g2_buf_8`` beside its gate, which keeps the weak gate off long wires, and one ``sg13g2_buf_4`` for every eight pins, grouped by cutting the pins first where they fall apart by more than 60 um along x or y (``CLOCK_REBUILD_GAP``) at a cut that keeps the fewest leaves, and otherwise by halving them along the wider side of their box (``flow/clock_rebuild.tcl``). The gap rule keeps a cluster of registers at the core's edge off a leaf whose other pins lie 300 um away, which had given the farthest of them a slow-pin buffer and put it 0.34 ns after its branch (run 023). A spare gate's branch spans its whole region with pairs of flip-flops hundreds of um apart, so it is split by count alone. The slot branches and the few larger inferred branches keep the builder's tree. Slow clock pins get their own buffer before the balance, and the balance runs a second time inside each slot branch, with the slot's own registers as the target, for the gates nested there (design review P1 to P4).

With the timed balance the branch means lay within 45 ps of each other at the slow corner (2.875 to 2.920 ns) and the register skew was 0.48 ns, against 1.02 ns before (runs 012 to 014). The tree of release 1.1 is balanced on placement estimates in the same way, but its routed free-running trunks came out 0.15 to 0.29 ns slower than the gated branches, which gave 0.574 ns of skew. The ECO therefore times the routed tree with its extracted parasitics and hangs the gates again by the same rule before its repairs (design review P5, ``runs/016-clock-tree-trials.rst``). In run 017 it corrected 41 gates, and the register skew is 0.40 ns at the slow corner. The price is a deeper tree, 0.28 ns more mean insertion delay than release 1.0 at the slow corner, and 93 chain buffers against 26. The hand-off insertion delays, nominal and without OCV derates, on run 017's final database with sign-off's extracted parasitics (func and shift are the same):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers min / mean / max (ns)
     - ``clk`` skew (ns)
     - SRAM clock pins (ns)
     - ``hclk`` registers min / mean / max (ns)
   * - slow (1.08 V, 125 C)
     - 2.949 / 3.177 / 3.350
     - 0.401
     - 2.329 to 2.947
     - 0.781 / 0.855 / 0.882
   * - typical (1.20 V, 25 C)
     - 1.794 / 1.944 / 2.043
     - 0.249
     - 1.430 to 1.788
     - 0.486 / 0.530 / 0.547
   * - fast (1.32 V, -40 C)
     - 1.164 / 1.265 / 1.341
     - 0.176
     - 0.929 to 1.153
     - 0.323 / 0.350 / 0.361

Release 1.2's spare cells brought the skew back up, to 0.505 ns at the slow corner in run 020 (0.600 ns in the shift mode, where the spare flip-flops are clocked). Run 021 traced it to three things. The tree builder hangs a few registers on upper nodes of its H-tree, and ``u_req_buffer.req_ready_reg`` arrived 0.11 ns ahead of every free-running leaf, which also pulled the middle that the gated branches are balanced to early. Registers that got a slow-pin buffer of their own after the balance arrived 0.17 ns after their neighbours. And a few registers in each slot branch came 0.2 ns ahead of the slot's median. Since release 1.2 the tree stage therefore gives every register more than 0.15 ns ahead of its tree's median (the free-running tree and each slot branch) one buffer for each whole 0.1 ns step in front of its clock pin, before the balance; repeats the slow-pin buffering until no pin is over the limit, also before the balance; and halves the widest leaf group of a rebuilt gated branch while it spans more than 160 um (``CLOCK_REBUILD_SPAN``) and its driver has fewer than eight leaves. The routed ECO, after it hangs the gates again, gives every register more than 0.15 ns ahead of its own gated branch's median the same buffers, on the extracted arrivals: a rebuilt branch that spans a region, as a spare gate's does, can have a leaf beside its driver while its other leaves lie hundreds of um away (run 024).

``make check-clock-tree`` gives the insertion delay and skew of every branch in each mode and at each corner, on the final database with sign-off's extracted parasitics, and fails when it cannot read a corner, a mode or a branch, and when a clock's register skew in either mode is over release 1.0's 0.48 / 0.30 / 0.21 ns at the slow, typical and fast corner (``CLOCK_SKEW_LIMITS``). These insertion delays are a hand-off figure, since the chip's tree has to balance the four lines against the sequencer and the DAC.

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, which are the block's supply pins. Metal5 also crosses the SRAM supply pins on Metal4. TopMetal2 belongs to the chip. Signals route on Metal2 to Metal5.

Static IR drop is judged with the supplies fed where the chip's TopMetal2 would cross the block's TopMetal1 straps. The chip's grid is not yet drawn, so the block assumes east-west TopMetal2 straps in VDD and VSS pairs, one of each net every 150 um (``CHIP_STRAP_PITCH``), VDD 75 um above the block's south edge and VSS a further 75 um up. With the TopMetal1 straps every 75.6 um for each net this gives 147 feed points per net. The points are sign-off's ``[power]`` sources, generated from the grid stage into ``signoff/power_feeds.toml`` by ``make power-feeds``; CI regenerates them and fails when the committed table differs. A coarser chip grid raises the drop, and the chip's integration has to confirm the pitch.

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV and hold at the slow and the fast corner. Setup uncertainty is 3% of each period (0.225 ns on ``clk``, 0.6 ns on ``hclk``, 1.2 ns in shift) and hold uncertainty is 50 ps. Signals between ``clk`` and ``hclk`` cross only through synchronizers or words held stable under a synchronized request, and each crossing is bounded by ``set_max_delay`` with its reason.

Spare cells
-----------

Once the chip's base masks are made, a fault found in the RTL can only be fixed in the metal layers, from cells that already sit in the layout. The block therefore carries clusters of spare cells, which the flow places after global placement (``flow/spares.py``) and keeps through every later stage. The mix follows the fixes that the control units would need. A missed or extra condition in the allocator, the request buffer, phase restore's control or the configuration registers is a term added to or taken from a gate, which a NAND, NOR, AOI or OAI gate and an inverter make. A wrong polarity or a compare bit takes an XOR or XNOR, a choice between two sources a 2:1 mux, and a bit that must be held or delayed by a cycle a flip-flop. The buffer drives a changed net that has to travel.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - In each cluster
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1`` (the design's scan flip-flop with reset)
     - 2
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_1``
     - 2
   * - ``xor``, ``xnor``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - 2
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
   * - ``aoi``, ``oai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``buf``
     - ``sg13g2_buf_1``
     - 1
   * - ``tie_high``, ``tie_low0`` to ``tie_low3``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 4
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - in the region's own cluster only

A cell is named ``spare_CLUSTER_ROLE``. Every logic input is tied, to ``tie_high`` for the second inputs of the NAND gates and the OAI gate's ``B1`` and to a ``tie_low`` for the rest, with at most seven inputs on a tie cell, below the kit's fanout limit of 8. No spare output drives anything. The logic cells and the ties are marked do-not-touch, so that the resizer and the routed ECO neither use, resize nor remove them. Because global_connect skips such cells, the spare stage joins their supplies itself. The flip-flops and the gates stay free, since the tree builder cannot reconnect a do-not-touch cell.

The clusters sit on a lattice of diamonds whose corners touch, so that every logic cell lies within 145 um (Manhattan) of a cluster's centre, against the 150 um that the targets allow, and legalization and the later buffers have the rest. The lattice is shifted for the fewest clusters over the logic. A cluster keeps 45 um from the west and east edges, where the pins are, and 15 um from every macro, 5 um more than the halo, so that legalization cannot push it into either. Each region (the timebase, the request buffer, the allocator, phase restore, each of the four slots, the combiner, each envelope bank, the configuration registers and the ``hclk`` side of the bus) gets the cluster nearest to the median of its flip-flops, named after the region, and the other clusters are named ``gridNN`` and belong to the region of their nearest flip-flop. The number of clusters therefore follows the placement; the README gives the present build's count and area against the 1.5% of release 1.1's 701,177 um2 of cells that the targets ask for.

The requirements ask for full scan, so a spare flip-flop that a fix puts to use must already be on a chain. The spare flip-flops are stitched into the chains of their clock with the other registers, with ``D`` tied low and ``RESET_B`` on their region's reset (``core_rst_n``, or ``hresetn`` on the ``hclk`` side). They are clocked through a spare clock gate whose enable is tied low and whose test enable is ``test_mode``, as for the design's own gates, so they are off in functional mode and shift with the rest. The gate's clock comes from the free-running tree and so costs power at idle. One gate for each cluster would put 60 more gate pins on the free-running tree. One gate for each region puts 13 there, and the gated branch behind it is quiet until a fix turns it on. We chose one gate for each region, in the region's own cluster. A fix that uses a spare flip-flop ties its region's gate enable high in metal, which clocks every spare flip-flop of the region, or moves the flop's clock pin to the branch that it needs.

``make check-spares`` holds the final database to these rules (amount, reach, a cluster in each region, each cluster's cells and masters, ties, free outputs, the chains, the gate of each flip-flop's region, the keep-outs) and writes the list of spares, which ``make handoff`` releases as ``dds_line_spares.tsv``.

RTL freeze
----------

The RTL is frozen at commit 0513206 ("Balance the sample-path stages"). From there on an RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``. At the freeze the testbench covered 100% of the RTL's lines and 99.76% of its branches (sign-off coverage check), and the routed outline of run 007, the first built from the frozen RTL, was 1572.96 x 1130.22 um for the die and 1557.60 x 1115.10 um for the core. The floorplan started at 51.9% utilization, and the routed block ends at 57.8% (sign-off's figure, with the clock tree, repair buffers and port buffers). Runs 008 to 017 kept that outline; run 014, release 1.0, ends at 58.0%, and run 017, release 1.1, at 56.8% with its smaller clock tree.

Metal-only ECOs
---------------

A late fix that the spare cells can absorb is made on the released layout as a metal-only ECO, so that the base masks stay as they are. The frozen RTL and flow scripts are not edited, and ``make`` still rebuilds the release database. The ECO is a change script on that database, and its RTL change is a patch that ``make`` applies to a copy of ``rtl/``. Each ECO has a folder of its own (``eco/NAME/`` for a fix that a release carries), and ``make eco-metal ECO_DIR=...`` builds it into ``build/eco/NAME/`` in these steps:

#. The patch is applied to copies of ``rtl/`` and ``design.json``, and the copy is synthesised by ``flow/synth.tcl`` unchanged. That netlist is what sign-off's equivalence check compares the changed layout with.
#. The change script runs on a copy of the release's ``final.odb``. It may only connect and disconnect pins of placed cells, spares and tie cells included. The stage compares every instance (name, master, location, orientation and status) before and after the script, and stops with a ``FAIL`` line that names the first cell added, removed, moved or resized. Filler cells and antenna diodes count like any other cell. Nothing has been routed at that point.
#. The nets whose pins changed are routed afresh in a scratch session read from the DEF, on Metal2 and Metal3 (``ECO_TOP_LAYER``). Every other net is made special there, and its wires and patches are copied shape by shape into special wires, which both routers take as fixed. Only the changed nets' new wires are copied back into the release database, one net at a time (``flow/eco_metal_splice.py``), so every other wire keeps its exact shapes. Antenna violations on the changed nets are mended with jumpers by ``repair_antennas -jumper_only``, never with a diode, and the stage fails if any remain or if the router leaves a violation.
#. ``flow/final.tcl`` and ``flow/gds.py`` then write the database, DEF, netlists, SPEF and GDS with ``BUILD`` pointing at the ECO's folder.

Three simpler ways were tried on release 1.1's database, with one gate input moved to a tie net, and are not used. With the edit made in an earlier session, ``global_route -start_incremental`` did not know the changed nets, and the detailed router stopped with DRT-0222 on a pin without a guide, after five and a half minutes of pin access over all 147,576 pins. Marking the held nets special in a session read from the database stopped the router with DRT-0300, because it kept the release's access points for pins whose access it did not compute again. Marking them special in a session read from the DEF routed in 20 seconds, but the detailed router reads no regular wire of a special net, and the new wire shorted three held nets (sign-off's LVS). With the special wires, the whole routing stage of that change took about a minute. Metal1, Via1, Metal2, Via2 and Metal3 changed, and the masks from Via3 up and the base layers did not. The wire path iterator leaves patches out, so the patches are read from the DEF as well: without them a new wire came 0.17 um short of the Metal2 spacing to a clock net's patch (sign-off's routing check on the gate drill). Keeping the old wire of a changed net was tried too. Cut at the pins that the net lost, the router stopped with unconnected pins (DRT-0206), and kept whole where a net only gained pins, it reported no violation but left six nets open (sign-off's LVS on the state drill).

A changed net that the release had routed up to Metal5 therefore loses those upper wires, and the ECO then costs the Via3 to Metal5 masks too. On the first database with spares, the next-state nets of ``late_count_clear`` and ``core_read_data[16]`` run on Metal4 and Metal5, and the ``core_write_data`` bits that the drills tap on Metal4 or Metal5, so both drills hold only TopVia1 and the layers above.

Spare cells are found by query: an instance whose name starts with ``spare_``, of the wanted master, whose outputs drive nothing but spares and scan inputs, and nearest to the cell that it will drive. The release's router has run Metal2 of other nets over many unconnected spare outputs, and those wires are held, so a spare is skipped when less than 0.5 um of its output pin is free of other nets' Metal2 and its spacing. A spare input is tied to its cluster's ``sg13g2_tielo`` or ``sg13g2_tiehi`` until a change script moves it.

A spare flip-flop sits behind its region's spare clock gate with ``GATE`` tied low, on the region's reset and on a scan chain. A fix that puts one to use ties its region gate's ``GATE`` high, to the nearest ``sg13g2_tiehi`` net, which is a metal change. The flip-flop then keeps its place on the balanced spare branch and on its chain, and the clock tree keeps its sinks, so the ECO's ``[frozen]`` table holds the clock tree. The region's other spare flip-flops are clocked too, which costs their clock pins' power; their D inputs are tied low, so they hold their reset value. On the first routed database with spares (run 018), whose spare branches had been hung on a tree measured while the spare gates loaded its root, opening the gate put the clock at one of them 10.65 ns after the edge at the slow corner. Run 019's state drill therefore moved the flag's clock pin to a leaf of the free-running tree instead, and that failed hold by 0.017 ns in the shift mode at the fast corner, because the chain path from the spare flip-flop before the flag then crossed two branches. Since run 020 the spare branches are balanced, and the drill opens the gate. The flip-flop's output net is renamed to the register's RTL name, which keeps its scan connection and lets the equivalence checks match it by name.

Sign-off's modes hold every spare flip-flop's ``Q`` at 0 in the functional mode (``signoff/spares_func.sdc``). An ECO's change stage (``flow/eco_metal.py``) writes the ECO's own copy of those constraints into its build folder without the spare flip-flops that the change uses, and ``signoff/dds_line_eco.toml`` reads that folder through the ``spares_sdc`` variable, so that a used spare is timed like any register.

Each ECO is signed off under its own name by ``signoff/dds_line_eco.toml`` with ``-D eco=NAME``, which includes the locked limits and the design's own entries (``signoff/dds_line.design.toml``: modes with the spare flip-flops' constraints, ports, macros, crossings and allowances), and holds the release's power bound. The ECO's folder adds a ``[frozen]`` table against the database copy that the ECO started from, which holds the base layers, placement, clock tree, ports, pins, pin order, outline and the masks that the change leaves alone, and its own goals. ``make eco-record`` lists the masks that changed against the release GDS (``scripts/eco_layers.py``), the nets routed again, the spares used, and slack, skew and power from both sign-off reports.
