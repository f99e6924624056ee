ECO with clock-pin buffers, and supplies fed at modelled TopMetal2 crossings
=============================================================================

Run 009 took run 008's flow on from the tree stage (the tree, global route and antenna stages gave
run 008's results again, the tree script having only been refactored), with two changes after
detailed routing, and ran the whole sign-off on it with ``--record`` (``build/signoff/run009``):

* the routed ECO buffers every register clock pin whose slew on the extracted wires passes
  ``ECO_CLOCK_SLEW_LIMIT`` (0.2 ns at the slow corner), with the tree stage's procedure
  (``flow/clock_pins.tcl``);
* the ECO repairs antennas in the same rounds as detailed routing (``flow/route_rounds.tcl``).

It was also the first sign-off with the supplies fed where the chip's TopMetal2 would cross the block's
TopMetal1 straps (``signoff/power_feeds.toml``, written by ``make power-feeds``).

What the ECO did
----------------

The ECO log (``5_4_eco``) read::

   5_4_routed slow setup wns -0.026 tns -0.026 hold wns 0.020 tns 0.000
   5_4_routed fast setup wns 2.647 tns 0.000 hold wns -0.037 tns -0.212
   Clock pin g_bank[1].u_envelope_bank.memory_write_reg/CLK: slew 0.236 ns, buffered
   Clock pin g_bank[1].u_envelope_bank.u_sram.u_sram/A_CLK: slew 0.227 ns, buffered
   Clock pin u_allocator.last_end[10]_reg/CLK: slew 0.221 ns, buffered
   Clock pin u_allocator.last_end[11]_reg/CLK: slew 0.215 ns, buffered
   Clock pin u_allocator.last_end[7]_reg/CLK: slew 0.210 ns, buffered
   Clock pin u_timebase.g_bank[1].parity_reg/CLK: slew 0.208 ns, buffered
   ECO: 63 new or resized cells

Its antenna rounds ended with no net over the ratio, and sign-off's antenna check passed, where run 008
had left ``envelope_read_data[9]`` at 405 against 200.

Sign-off
--------

``SIGNOFF FAIL`` with 27 checks passed. DRC, LVS, routing, antenna, grid, IR drop, electrical, gatesim,
equivalence and the function checks passed. Sign-off's lines for the two that failed::

   FAIL  slack        40 of 42 items passed
     fail hold/func/fast_1p32V_m40C: -0.003128 ns (at least 0), g_bank[1].u_envelope_bank.memory_address[1]_reg/Q
       to g_bank[1].u_envelope_bank.u_sram.u_sram/A_ADDR[1]; 1 of 10730 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.003105 ns (at least 0), (the same path)
   FAIL  clocks       16 of 18 items passed
     fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
     fail pending/slew/shift/typ_1p20V_25C: (the same)

The clock slew item itself passed: the worst register clock pin read 126.42 ps against 150 ps
(``u_combiner.output_channel[1].carry_high[4]_reg/CLK``), where run 008 read 164 ps. The check then
failed only because ``signoff/pending`` still listed the pin. Its IR line::

   PASS  ir           2 of 2 items passed
     note: static, with ideal supplies: VSS at the 147 points of power.sources; VDD at the 147 points of power.sources

Diagnosis of the hold miss
--------------------------

The path into the SRAM's address pin had its capture clock at 0.986 ns at the fast corner, one
buffer later than in run 008: the ECO had buffered the SRAM's clock pin. The repair that followed
timed the new clock net without wires (``EST-0027``, wire-load models), so it saw the SRAM clock
arrive earlier than the routed net delivers it, and the hold margin of 0.03 ns did not cover the
difference (33 ps). The SRAM clocks are planned early (design review R7), and the clock check judges
register clock pins only (5,161 of them), where the SRAM pins had passed in run 008 without the buffer.

Fix: the ECO leaves macro clock pins alone (``buffer_slow_clock_pins ... 1``); the tree stage still
buffers them on its estimate. ``signoff/pending`` loses both clock rows.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 008
     - Run 009
   * - setup WNS, slow (ns)
     - +0.188
     - +0.194
   * - hold WNS, worst corner (ns)
     - +0.021
     - -0.003
   * - worst register clock-pin slew, typical (ps)
     - 164
     - 126
   * - nets over the antenna ratio
     - 1
     - 0
   * - IR drop, worst rail
     - 0.069% (every TopMetal1 pin fed)
     - 0.070% (0.84 mV; 147 feed points a net)
   * - cells / area (um2)
     - 45,888 / 718,738
     - 45,897 / 718,831
   * - power / of it clock (mW, typical)
     - 8.79 / 3.90
     - 8.81 / 3.91

``runs/signoff.csv`` was written by this run (``--record``).
