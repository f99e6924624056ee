// Allocator, the one control-heavy unit of the line
//
// Each cycle we look at the two lane heads, pick one (a late head first, else
// the earlier stamp, the immediate head on a tie), and grant it the lowest
// slot that can take its pulse, unless there was a grant in the cycle before,
// since a request needs the state-table port in two cycles. Every comparison
// with the timebase or a slot's times is made one cycle ahead and registered,
// so the decision itself is a few levels of muxes and a priority encoder.

module allocator (
  input  logic clk,
  input  logic rst_n,
  input  logic sram_rst_n,
  input  logic [23:0] time_now,
  input  logic immediate_valid,
  input  dds_pkg::request_t immediate_head,
  output logic immediate_take,
  input  logic timed_valid,
  input  dds_pkg::request_t timed_head,
  output logic timed_take,
  output logic grant_valid,
  output dds_pkg::grant_t grant,
  output logic [dds_pkg::NUM_SLOTS-1:0] slot_enable,
  output logic [15:0] late_count,
  input  logic late_count_clear
);

  import dds_pkg::*;

  // A slot's armed pulse must start by g + 12, so that it has moved to the
  // active register (at its start minus 7) when the new transfer lands in g + 5.
  localparam int ARMED_LIMIT = 12;
  localparam logic signed [23:0] WINDOW = 24'(ARM_WINDOW);
  localparam logic signed [23:0] ON_TIME_LEAD = 24'(START_DEPTH);

  // True when a - b <= 0 as a 24-bit two's-complement difference
  function automatic logic not_after(input logic [23:0] a, input logic [23:0] b);
    return $signed(a - b) <= 24'sd0;
  endfunction

  // True when a - b < 0
  function automatic logic earlier(input logic [23:0] a, input logic [23:0] b);
    return $signed(a - b) < 24'sd0;
  endfunction

  // Start plus length in cycles. The length reaches only the low nine bits,
  // so the upper bits are a choice between the start and its increment.
  function automatic logic [23:0] pulse_end_of(input logic [23:0] start, input logic [8:0] length);
    logic [9:0] low;
    low = {1'b0, start[8:0]} + {1'b0, length};
    return {low[9] ? start[23:9] + 15'd1 : start[23:9], low[8:0]};
  endfunction

  // Slot state
  logic [NUM_SLOTS-1:0][23:0] armed_start;
  logic [NUM_SLOTS-1:0][23:0] last_end;
  logic [NUM_SLOTS-1:0] busy;

  // Head flags, valid in a cycle only if the head was already there one cycle
  // before. A seen head is still valid, since a head leaves only when taken.
  logic immediate_seen;
  logic timed_seen;
  logic immediate_late_now;
  logic timed_window;
  logic timed_late_now;
  logic timed_first;
  logic timed_first_fresh;
  logic [NUM_SLOTS-1:0] free_immediate;
  logic [NUM_SLOTS-1:0] free_timed;
  logic [NUM_SLOTS-1:0] free_fresh;
  logic [NUM_SLOTS-1:0] free_late;
  logic [NUM_SLOTS-1:0] armed_clear;
  logic [23:0] time_late;
  logic [23:0] time_fresh;
  logic [14:0] fresh_upper_next;
  logic immediate_pulse_stored;
  logic timed_pulse;
  logic [23:0] end_immediate;
  logic [23:0] end_timed;
  logic [23:0] end_late_immediate;
  logic [23:0] end_late_timed;

  // Late marks, cleared when the head is taken. They keep a late head late,
  // and a timed one eligible, after its stamp reads more than 2^23 cycles ahead.
  logic immediate_late_mark;
  logic timed_late_mark;

  // Flags for the next cycle, in which the timebase reads time_now + 1
  logic [23:0] immediate_distance;
  logic [23:0] timed_distance;

  logic [8:0] immediate_length;
  logic [8:0] timed_length;
  logic [23:0] fresh_stamp;
  logic [23:0] late_stamp;

  assign immediate_distance = immediate_head.start - time_now - 24'd1;
  assign timed_distance = timed_head.start - time_now - 24'd1;
  assign immediate_length = {immediate_head.env_len, 1'b0};
  assign timed_length = {timed_head.env_len, 1'b0};
  assign fresh_stamp = time_now + 24'(ARM_WINDOW + 1);
  assign late_stamp = time_now + 24'(START_DEPTH + 1);

  // Times of the two heads, loaded only while there is a head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      immediate_late_now <= 1'b0;
      immediate_pulse_stored <= 1'b0;
      end_immediate <= '0;
      end_late_immediate <= '0;
    end else if (immediate_valid) begin
      immediate_late_now <= $signed(immediate_distance) < ON_TIME_LEAD;
      immediate_pulse_stored <= immediate_head.env_len != '0;
      end_immediate <= pulse_end_of(immediate_head.start, immediate_length);
      end_late_immediate <= pulse_end_of(late_stamp, immediate_length);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_window <= 1'b0;
      timed_late_now <= 1'b0;
      timed_first <= 1'b0;
      timed_first_fresh <= 1'b0;
      timed_pulse <= 1'b0;
      end_timed <= '0;
      end_late_timed <= '0;
    end else if (timed_valid) begin
      timed_window <= $signed(timed_distance) <= WINDOW;
      timed_late_now <= $signed(timed_distance) < ON_TIME_LEAD;
      timed_first <= earlier(timed_head.start, immediate_head.start);
      timed_first_fresh <= earlier(timed_head.start, fresh_stamp);
      timed_pulse <= timed_head.env_len != '0;
      end_timed <= pulse_end_of(timed_head.start, timed_length);
      end_late_timed <= pulse_end_of(late_stamp, timed_length);
    end
  end

  // Times that any head may need, loaded every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_late <= 24'(START_DEPTH);
      time_fresh <= 24'(ARM_WINDOW);
      fresh_upper_next <= 15'd1;
    end else begin
      time_late <= late_stamp;
      time_fresh <= fresh_stamp;
      fresh_upper_next <= fresh_stamp[23:9] + 15'd1;
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free_immediate[s] <= 1'b0;
        free_timed[s] <= 1'b0;
        free_fresh[s] <= 1'b0;
        free_late[s] <= 1'b0;
        armed_clear[s] <= 1'b0;
      end else begin
        if (immediate_valid) begin
          free_immediate[s] <= not_after(last_end[s], immediate_head.start);
        end
        if (timed_valid) begin
          free_timed[s] <= not_after(last_end[s], timed_head.start);
        end
        free_fresh[s] <= not_after(last_end[s], fresh_stamp);
        free_late[s] <= not_after(last_end[s], late_stamp);
        armed_clear[s] <= not_after(armed_start[s], time_now + 24'(ARMED_LIMIT + 1));
      end
    end
  end

  // Head qualification
  // An immediate head is always within the window, since its stamp starts
  // exactly ARM_WINDOW ahead. A fresh one comes straight from the input
  // register and is not late either.
  logic immediate_pulse;
  logic immediate_ready;
  logic timed_ready;
  logic immediate_late;
  logic timed_late;

  assign immediate_pulse = immediate_seen ? immediate_pulse_stored : (immediate_head.env_len != '0);

  assign immediate_ready = immediate_valid;
  assign timed_ready = timed_seen && (timed_window || timed_late_mark);
  assign immediate_late = immediate_seen && immediate_pulse && (immediate_late_now || immediate_late_mark);
  assign timed_late = timed_seen && timed_pulse && (timed_late_now || timed_late_mark);

  // Lane merge
  logic timed_earlier;
  logic pick_timed;
  logic pick_any;
  logic chosen_late;
  logic chosen_pulse;
  /* verilator lint_off UNUSEDSIGNAL */
  request_t chosen;
  /* verilator lint_on UNUSEDSIGNAL */

  assign timed_earlier = immediate_seen ? timed_first : timed_first_fresh;
  assign pick_timed = timed_ready && (!immediate_ready || (timed_late && !immediate_late) || ((timed_late == immediate_late) && timed_earlier));
  assign pick_any = timed_ready || immediate_ready;
  assign chosen_late = pick_timed ? timed_late : immediate_late;
  assign chosen_pulse = pick_timed ? timed_pulse : immediate_pulse;
  assign chosen = pick_timed ? timed_head : immediate_head;

  // Slot choice
  logic [NUM_SLOTS-1:0] slot_free;
  logic [NUM_SLOTS-1:0] slot_free_at_start;
  logic [SLOT_INDEX_WIDTH-1:0] slot_index;
  logic slot_found;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (chosen_late) begin
        slot_free_at_start[s] = free_late[s];
      end else if (pick_timed) begin
        slot_free_at_start[s] = free_timed[s];
      end else if (immediate_seen) begin
        slot_free_at_start[s] = free_immediate[s];
      end else begin
        slot_free_at_start[s] = free_fresh[s];
      end
      slot_free[s] = !busy[s] || (armed_clear[s] && slot_free_at_start[s]);
    end
  end

  always_comb begin
    slot_index = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        slot_index = SLOT_INDEX_WIDTH'(s);
      end
    end
  end

  assign slot_found = |slot_free;

  // Grant decision
  logic spacing_ok;
  logic take;
  logic take_pulse;
  logic [23:0] start;
  logic [23:0] pulse_end;

  assign spacing_ok = !grant_valid;
  assign take = pick_any && spacing_ok && (!chosen_pulse || slot_found);
  assign take_pulse = take && chosen_pulse;
  assign immediate_take = take && !pick_timed;
  assign timed_take = take && pick_timed;

  assign start = chosen_late ? time_late : chosen.start;

  // Only the end of a fresh immediate head is added up in the cycle itself.
  // Its start is time_fresh, whose upper increment is kept in a register so
  // that only a 9-bit sum follows the head mux.
  logic [9:0] end_fresh_low;
  logic [23:0] end_fresh;

  assign end_fresh_low = {1'b0, time_fresh[8:0]} + {1'b0, immediate_length};
  assign end_fresh = {end_fresh_low[9] ? fresh_upper_next : time_fresh[23:9], end_fresh_low[8:0]};

  always_comb begin
    if (chosen_late) begin
      pulse_end = pick_timed ? end_late_timed : end_late_immediate;
    end else if (pick_timed) begin
      pulse_end = end_timed;
    end else if (immediate_seen) begin
      pulse_end = end_immediate;
    end else begin
      pulse_end = end_fresh;
    end
  end

  // grant_valid drives the state table's pins, so it clears on a clk edge
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      grant.qubit <= chosen.qubit;
      grant.vz_step <= chosen.vz_step;
      grant.start <= start;
      grant.env_addr <= chosen.env_addr;
      grant.env_len <= chosen.env_len;
      grant.slot <= slot_index;
    end
  end

  // Head tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      immediate_seen <= 1'b0;
      timed_seen <= 1'b0;
      immediate_late_mark <= 1'b0;
      timed_late_mark <= 1'b0;
    end else begin
      immediate_seen <= immediate_valid && !immediate_take;
      timed_seen <= timed_valid && !timed_take;
      if (immediate_take) begin
        immediate_late_mark <= 1'b0;
      end else if (immediate_valid && immediate_seen) begin
        immediate_late_mark <= immediate_late_mark || (immediate_pulse && immediate_late_now);
      end
      if (timed_take) begin
        timed_late_mark <= 1'b0;
      end else if (timed_seen) begin
        timed_late_mark <= timed_late_mark || (timed_pulse && timed_late_now);
      end
    end
  end

  // Slot times and clock enables
  // A slot is released once the timebase reaches the end of its last pulse.
  // The end is compared only while the slot is busy, so the difference never
  // wraps however long the slot stays idle.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic granted_here;

    assign granted_here = take_pulse && (slot_index == SLOT_INDEX_WIDTH'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed_start[s] <= '0;
        last_end[s] <= '0;
        busy[s] <= 1'b0;
      end else begin
        if (granted_here) begin
          armed_start[s] <= start;
          last_end[s] <= pulse_end;
          busy[s] <= 1'b1;
        end else if (busy[s] && not_after(last_end[s], time_now)) begin
          busy[s] <= 1'b0;
        end

        // A busy slot ends at most 531 cycles ahead, so no difference wraps
        if (busy[s]) begin
          assert (last_end[s] - time_now < 24'd1024);
        end
      end
    end
  end

  assign slot_enable = busy;

  // Late counter
  logic late_pulse;

  assign late_pulse = take_pulse && chosen_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late_count_clear) begin
      late_count <= {15'd0, late_pulse};
    end else if (late_pulse && (late_count != '1)) begin
      late_count <= late_count + 16'd1;
    end
  end

endmodule
