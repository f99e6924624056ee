Interface of dds_line
=====================

This is what the sequencer, the bus master and the DAC see of one drive line. Everything that a testbench needs to predict the ports cycle by cycle is stated here, and the Python reference model (``model/``) follows it bit for bit.

Ports
-----

Every output comes straight from a flip-flop. Request and DAC inputs go straight into a flip-flop. The AHB inputs ``hsel``, ``htrans``, ``hready``, ``hwrite``, ``hsize`` and ``haddr`` may pass through decode logic before the flip-flops that hold the response state, because AHB-Lite ties ``hreadyout`` in the data phase to the address phase. The 9.0 ns input budget on a 20 ns period leaves more than 10 ns for that logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - 3.0 ns
     - core reset, active low, asserted asynchronously, released on a ``clk`` edge
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - west
     - 3.0 ns
     - request valid
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - west
     - 3.0 ns
     - request ready
   * - ``req_data``
     - in
     - 64
     - ``clk``
     - west
     - 3.0 ns
     - request word
   * - ``dac_i0``, ``dac_q0``
     - out
     - 12 each
     - ``clk``
     - east
     - 3.75 ns
     - first sample of the cycle, two's complement
   * - ``dac_i1``, ``dac_q1``
     - out
     - 12 each
     - ``clk``
     - east
     - 3.75 ns
     - second sample of the cycle
   * - ``hclk``
     - in
     - 1
     -
     - west
     -
     - fabric clock, 20 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - 9.0 ns
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``haddr[11:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - west
     - 9.0 ns
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - west
     - 9.0 ns
     - AHB-Lite slave outputs
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - west
     -
     - 0 in functional mode, 1 during scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - chains 0 to 6 on ``clk``, 7 on ``hclk``
     - west
     -
     - scan chains, stitched by the flow

Budgets are the external delay on each side of the port, counted from the mean clock arrival at the block's registers. Scan ports are timed in shift mode from the mean arrival of their chain's clock at 40 ns, with 16 ns on each side, and in functional mode at 3.0 ns, where the chains hold still.

Timebase
--------

The line keeps a 24-bit cycle counter, the timebase, which starts when the core reset ends and never stops. Let E be the first rising ``clk`` edge at which ``rst_n`` is sampled high. The reset passes two flip-flops, so the rest of the core leaves reset at edge E+1, and the timebase reads k in the cycle that begins at edge E+1+k (modulo 2^24). The sequencer releases ``rst_n`` of all four lines on one ``clk`` edge and meets the 3.0 ns budget, so one stamp means the same cycle on every line after every reset. The two flip-flops are only a fixed delay here. ``test_mode`` bypasses them.

Stamps and times are compared as 24-bit two's-complement differences from the present timebase value. A stamp more than 2^23 cycles ahead therefore counts as past.

Requests
--------

A request is transferred in a cycle in which ``req_valid`` and ``req_ready`` are both high. That cycle is the handshake cycle. ``req_valid`` may fall, and ``req_data`` change, in any cycle without a handshake. ``req_ready`` is low while the core is in reset and rises in the cycle in which the timebase reads 1. It can then stay high in every cycle, so a burst can be sent at one request per cycle until the buffers fill. The sustained rate is one request every two cycles.

``req_ready`` is high in every cycle in which at most three immediate requests and at most 250 timed requests are waiting, where a request counts as waiting until two cycles after the allocator takes it. It falls early enough that no transferred request is ever lost. After two timed requests have been transferred in consecutive cycles, ``req_ready`` can also be low for one cycle at a time, never more than three cycles after a timed handshake, because the queue's single port cannot write every cycle and read as well. While timed requests arrive in consecutive cycles and the timed lane is taken at the full rate, it can be low in every second cycle for as long as the burst lasts.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``immediate``
     - 1: start 21 cycles after the handshake cycle, ``start`` is ignored
   * - 62:58
     - ``qubit``
     - 0 to 31
   * - 57:50
     - ``env_addr``
     - first envelope word (four samples a word)
   * - 49:42
     - ``env_len``
     - pulse length in words (4 to 1020 samples). 0 makes a phase-only request, which updates the offset and plays nothing
   * - 41:24
     - ``vz_step``
     - virtual-Z step, added to bits 23:6 of the qubit's phase offset
   * - 23:0
     - ``start``
     - stamp of a timed request on the timebase

An immediate request gets the stamp (timebase in the handshake cycle) + 21. Its first sample pair is on the DAC ports exactly 21 cycles after the handshake cycle, whenever a slot is free for it and the request stream keeps to the density below. For example, a handshake in the cycle in which the timebase reads 100 gives the first pair in the cycle in which it reads 121.

Playback
--------

A pulse with real start cycle T and length L words plays samples k = 0 to 4L-1. Sample pair j (samples 2j and 2j+1) is on the DAC ports in the cycle in which the timebase reads T + j, sample 2j on ``dac_i0``/``dac_q0`` and sample 2j+1 on ``dac_i1``/``dac_q1``. Envelope sample k is sample k mod 4 of word (``env_addr`` + k div 4) mod 256.

Sample k has phase p = (offset + f x (2T + k)) mod 2^24, where f is the qubit's frequency word and offset is the qubit's phase offset after this request's step. Since the phase depends only on the timebase, a qubit keeps its phase when it moves between slots and across the timebase wrap.

The cosine and sine come from a quarter-wave table of 128 entries, T[i] = round(2047 sin(pi/2 x (i + 1/2)/128)). With quadrant q = p[23:22] and index i = p[21:15]:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[i]
     - T[127-i]
   * - 1
     - T[127-i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[127-i]
   * - 3
     - -T[127-i]
     - T[i]

Each active pulse gives I = e x cos and Q = e x sin for its envelope sample e, as 12 x 12 signed products. The line adds the products of all active pulses, adds 2^10, shifts right arithmetically by 11 and saturates to -2048 to 2047. With no pulse active every DAC output is exactly 0.

Taking requests
---------------

Requests wait in two first-in, first-out lanes: timed requests in the timed queue (at least 256 entries), immediate requests in the immediate lane (four entries). The allocator looks at the head of each lane and takes at most one request in a cycle. These rules decide the cycle g in which a request is taken, and the cycle T in which its pulse starts:

#. An immediate request can be taken from the cycle after its handshake cycle, when its stamp is 20 cycles ahead. A timed head can be taken once its stamp is at most 20 cycles ahead (ARM_WINDOW = 20).
#. When both heads may be taken, a late head goes first. A head counts as late from the first cycle in which its stamp is less than 14 cycles ahead. Between two late heads, as between two on time, the earlier stamp goes first, with the immediate head on a tie.
#. Two grants are never in adjacent cycles, because each request reads and then writes the state table through its one port.
#. A pulse needs a slot, and a phase-only request needs none. Slot s can take a pulse starting at T if its last pulse ends (plays its last pair) before T, and any pulse already granted to it that has not yet started moving through the slot starts no later than g + 12. A slot with no pending or playing pulse is always free, however long it has been idle. The lowest such slot is taken. A head that finds no slot waits, and the other lane's head does not pass it.
#. A pulse starts at its stamp when it is taken at least 14 cycles ahead of it. A head that is still waiting when its stamp is less than 14 cycles ahead is marked late, and the mark is kept. A late pulse starts at T = g + 14 and uses the phase of that real start. The late counter counts it once. Phase-only requests are never late.

A timed request that finds its lane empty can be taken from the second cycle after its handshake cycle. A timed request is on time if it is sent at least 32 cycles before its stamp (LEAD_MIN), and its start is then decided by these rules alone. One sent later can be late.

Because an immediate request reaches the allocator 20 cycles ahead of its stamp, and timed heads are taken at most 20 cycles ahead, requests are taken in stamp order whenever the timed requests are sent in stamp order and at least LEAD_MIN ahead. Virtual-Z steps apply in the order in which requests are taken, so they apply in stamp order too.

Starts are exact up to a stated density. Taking starts 20 cycles before a stamp and must end 14 cycles before it, and it runs at one request every two cycles, so up to four requests (phase-only requests included) can share a stamp. For requests taken in stamp order, starts are exact while no span of stamps from a to b holds more than (b - a) div 2 + 4 requests, phase-only ones included, and each slot's pulses fit. That is the number of takes that fit into the b - a + 7 cycles from a - 20 to b - 14. A layer of four takes the place of four single requests. For example, single requests at stamps 0, 2, 4 and 6, a layer of four at 8, singles at 10 to 16 and a layer at 18 put 12 requests on stamps 8 to 18, where 9 fit, so three of the second layer are late. A denser stream makes its later requests late, and the reference model gives the exact outcome.

Bus address map
---------------

The slave takes 32-bit transfers only (``hsize`` = 2, ``haddr[1:0]`` = 0). ``htrans`` IDLE and BUSY get a zero-wait OKAY, and a transfer of another size or alignment gets the two-cycle ERROR response at once. Every other transfer to the block waits with ``hreadyout`` low until the core has made the access, then ends with OKAY, or with ERROR for an unmapped address or any access while the core is in reset. Sub-word, unaligned and unmapped transfers change nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000 + 4n, n = 0 to 511
     - ``ENVELOPE[n]``
     - RW
     - envelope sample 2n in bits 11:0, sample 2n+1 in bits 27:16
   * - 0x800 + 8q, q = 0 to 31
     - ``FREQUENCY[q]``
     - RW
     - bits 23:0: frequency word of qubit q, two's complement, in units of the sample rate over 2^24
   * - 0x804 + 8q
     - ``OFFSET[q]``
     - RW
     - bits 23:0: phase offset of qubit q, in units of a full turn over 2^24
   * - 0x900
     - ``LATE_COUNT``
     - RW
     - bits 15:0: late pulses, saturating at 65535. Any write clears it
   * - 0x904
     - ``TIMEBASE``
     - RO
     - bits 23:0: the timebase in the cycle in which the core made the access
   * - 0x908
     - ``STATUS``
     - RO
     - bits 8:0: timed requests transferred and not yet taken, bits 18:16: immediate requests transferred and not yet taken, bits 27:24: bit 24 + s is set while slot s is busy (its clock enabled)

Bits outside the listed fields read 0, and writes to them are ignored. Writes to ``TIMEBASE`` and ``STATUS`` are ignored with OKAY. ``STATUS`` counts a request from the second cycle after its handshake to the cycle in which it is taken, so an immediate request taken in the cycle after its handshake never counts. Envelope samples are written to every envelope bank, so all banks hold the same contents, and read from bank 0. Sample n (0 to 1023) of the envelope memory is sample n mod 4 of word n div 4.

Where accesses meet
-------------------

Bus and request on the state table
   The request path has priority. A bus access to the state table is made only in a cycle in which the port is free and no request on the same qubit is between its state-table read and its write-back, and the write-back writes only the offset bits. A bus write of X to the offset of qubit q therefore lands wholly before or wholly after each request's update: the offset afterwards is X + D (write first) or X (update first), for a request step D, and the request's pulse uses the offset that it saw plus D. A frequency write is used wholly or not at all by each pulse. Which comes first is free. With requests at the full rate the state table has no free cycle, so a bus access to it waits until the request stream pauses. At any lower rate it waits at most until the requests on its qubit have written back.

Bus and slots on an envelope bank
   Slot reads have priority, and a bus write lands in each bank in a free cycle of that bank. The transfer ends with OKAY once every bank holds the new samples, so it waits while both slots of some bank play. A pulse that plays a word while it is being written can see the old or the new samples, and each bank decides for itself. Software rewrites only envelope words that no pending pulse uses.

Two requests on one qubit
   Steps add up in the order in which the requests are taken. Each pulse uses the offset after its own step and after the steps of every request taken before it, however close together they are.

Simultaneous starts
   Requests that share a stamp are taken in lane order, immediate first, and each takes the lowest free slot. Up to four can share a stamp and start on it.

Late requests
   A pulse that cannot be taken 14 cycles before its stamp starts 14 cycles after it is taken, with the phase of that real start, and counts once in ``LATE_COUNT``, in the cycle in which it is taken. A request that waits long enough for its stamp to read more than 2^23 cycles ahead keeps its late mark. When a write to ``LATE_COUNT`` and a late pulse meet in one cycle, the clear comes first, so the count reads 1.

Timebase wrap
   The timebase wraps from 2^24 - 1 to 0. Stamps across the wrap compare correctly by their difference, and the phase is continuous, because f x 2^25 is 0 modulo 2^24.

Resets
------

Core reset alone (``rst_n`` low)
   Every core register clears: the queue and the lane empty, slots stop, the DAC outputs read 0 and ``req_ready`` is low from the assertion, and ``LATE_COUNT`` is 0. The registers that drive the SRAMs' pins have no asynchronous clear and take the reset by the second ``clk`` edge after the assertion, and every SRAM is disabled from the first, so that each SRAM access is made whole or not at all, wherever the assertion falls. The SRAMs keep their contents, so envelopes and state-table rows survive. A request taken five or more cycles before the reset has added its virtual-Z step to its qubit's offset, and one taken less than five cycles before it may or may not have added it. A bus access that reaches a core-side resource while the core is in reset ends with ERROR. An access that the core had not yet made when the reset came is dropped with ERROR, and one that it had made but not yet acknowledged also ends with ERROR, although its write stands. One that it had acknowledged before the reset can still end with OKAY, up to four ``hclk`` cycles after the assertion (plus the core reset's propagation delay), while the acknowledgement crosses to ``hclk``. An envelope write cut by a core reset can have reached some banks and not others, so software writes that word again after an ERROR. The bus side learns that the core has left reset through a synchronizer, so a transfer whose address phase ends less than three ``hclk`` cycles after edge E+1 can still end with ERROR. A later one is always taken. The timebase restarts at 0 as stated above, and ``req_ready`` rises in the cycle in which it reads 1, ready for a transfer.

Fabric reset alone (``hresetn`` low)
   The AHB slave returns to idle with ``hreadyout`` high, and the core keeps playing and taking requests. An access that the core had already taken completes in the core. An access that it had not taken is dropped. The first transfer after the release (in the first ``hclk`` cycle after ``hresetn`` is sampled high) is taken, and it may wait a few cycles while the bridge finishes the old handshake.

Both resets together leave every register in its reset state.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz, and each chain shifts one bit per rising edge of its clock from ``scan_in[c]`` to ``scan_out[c]``. The resets are held high. Every clock gate passes its clock when ``test_mode`` is 1.
