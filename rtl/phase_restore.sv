// Phase restore: state-table access, offset update and start phase
//
// A granted request reads its qubit's row in g+1, and the row is captured next
// to the SRAM in g+2. In g+3 we add the virtual-Z step to the offset, taking
// the new offset of the request granted two or three cycles earlier instead of
// the stale row when both are on the same qubit, and reduce the Booth rows of
// f x 2T to a sum and a carry word. The new offset is written back in g+4, or
// in g+5 when the next request reads in g+4, and the start phase is summed
// into the transfer register, which the slot loads at the end of g+5.

module phase_restore (
  input  logic clk,
  input  logic rst_n,
  input  logic sram_rst_n,
  input  logic grant_valid,
  input  dds_pkg::grant_t grant,
  output logic [dds_pkg::NUM_SLOTS-1:0] transfer_valid,
  output dds_pkg::transfer_t transfer,
  input  logic state_request,
  input  logic state_write,
  input  logic [4:0] state_qubit,
  input  logic state_field,
  input  logic [23:0] state_write_data,
  output logic state_done,
  output logic [23:0] state_read_data
);

  import dds_pkg::*;

  // Row layout
  localparam logic [63:0] OFFSET_MASK = 64'h0000_0000_ffff_ffff;
  localparam logic [63:0] FREQUENCY_MASK = 64'hffff_ffff_0000_0000;

  // Request pipeline, stage k holds the request granted in g during g + k
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  grant_t stage_2;
  grant_t stage_3;
  /* verilator lint_off UNUSEDSIGNAL */
  grant_t stage_4;
  /* verilator lint_on UNUSEDSIGNAL */

  // The valid bits and bus_held drive the table's pins, so they clear on a
  // clk edge.
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_2 <= grant_valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  // The write-back slot, the write buffer and the forwarding below all rely
  // on grants never being adjacent.
  always_ff @(posedge clk) begin
    if (sram_rst_n) begin
      assert (!(grant_valid && valid_2));
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      stage_2 <= grant;
    end
    if (valid_2) begin
      stage_3 <= stage_2;
    end
    if (valid_3) begin
      stage_4 <= stage_3;
    end
  end

  // New offset and its qubit
  // They hold from g+4 until the next update, which lands at the end of g+5
  // at the earliest and not before g+6 after a grant in g+3. They are also
  // the write buffer of a slipped write-back and the forwarding source.
  logic [23:0] new_offset;
  logic [4:0] new_qubit;

  // Port schedule
  // The write-back of the request granted five cycles ago has slipped when
  // one was granted two cycles ago, since that one read in the g+4 slot.
  logic write_slipped;
  logic write_back;
  logic port_busy;

  assign write_slipped = valid_5 && valid_2;
  assign write_back = (valid_4 && !grant_valid) || write_slipped;
  assign port_busy = grant_valid || valid_4 || write_slipped;

  // Bus access
  // The bus takes a free port cycle, but not while a request on its qubit is
  // between its read and its write-back. In a free cycle that can only be a
  // request granted two or three cycles ago. An access is made once per
  // request, and the next one waits until the request has fallen.
  logic qubit_in_flight;
  logic bus_go;
  logic bus_held;
  logic bus_1;
  logic bus_field_1;
  logic bus_field_2;

  assign qubit_in_flight = (valid_2 && stage_2.qubit == state_qubit) || (valid_3 && stage_3.qubit == state_qubit);
  assign bus_go = state_request && !bus_held && !port_busy && !qubit_in_flight;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      bus_held <= 1'b0;
    end else begin
      bus_held <= bus_go || (bus_held && state_request);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_1 <= 1'b0;
      state_done <= 1'b0;
    end else begin
      bus_1 <= bus_go;
      state_done <= bus_1;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_go) begin
      bus_field_1 <= state_field;
    end
    if (bus_1) begin
      bus_field_2 <= bus_field_1;
    end
  end

  // State table port
  logic table_enable;
  logic table_write;
  logic [5:0] table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_enable = (port_busy || bus_go) && sram_rst_n;
  assign table_write = write_back || (bus_go && state_write);

  always_comb begin
    if (grant_valid) begin
      table_address = {1'b0, grant.qubit};
    end else if (write_back) begin
      table_address = {1'b0, new_qubit};
    end else begin
      table_address = {1'b0, state_qubit};
    end
  end

  always_comb begin
    if (write_back) begin
      table_write_data = {40'd0, new_offset};
      table_write_mask = OFFSET_MASK;
    end else begin
      table_write_data = {8'd0, state_write_data, 8'd0, state_write_data};
      table_write_mask = state_field ? OFFSET_MASK : FREQUENCY_MASK;
    end
  end

  sram_64x64 u_table (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .write_mask(table_write_mask),
    .read_data(table_read_data)
  );

  // Row capture, straight from the macro in the cycle after each read
  logic [23:0] row_offset;
  logic [23:0] row_frequency;

  always_ff @(posedge clk) begin
    if (valid_2 || bus_1) begin
      row_offset <= table_read_data[23:0];
      row_frequency <= table_read_data[55:32];
    end
  end

  assign state_read_data = bus_field_2 ? row_offset : row_frequency;

  // Offset update, g+3
  // This is a one-cycle loop. The read in g+1 missed the write-back of the
  // request granted in g-2 or g-3, whichever exists, so its new offset is
  // taken from the buffer. Anything older has already reached the table.
  logic forward;
  logic [23:0] offset_base;

  assign forward = (valid_5 || valid_6) && (new_qubit == stage_3.qubit);
  assign offset_base = forward ? new_offset : row_offset;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      new_offset <= offset_base + {stage_3.vz_step, 6'd0};
      new_qubit <= stage_3.qubit;
    end
  end

  // Booth digits of 2T, g+2
  // Radix-4 digit k of 2T is -2 to 2, from bits 2k+1, 2k and 2k-1 of 2T.
  // The product is taken modulo 2^24, so 2T may be read as signed.
  logic [24:0] multiplier;
  logic [11:0] digit_one;
  logic [11:0] digit_two;
  logic [11:0] digit_negative;

  assign multiplier = {stage_2.start[22:0], 2'b00};

  always_ff @(posedge clk) begin
    if (valid_2) begin
      for (int k = 0; k < 12; k++) begin
        digit_one[k] <= multiplier[2 * k + 1] ^ multiplier[2 * k];
        digit_two[k] <= (multiplier[2 * k + 2] && !multiplier[2 * k + 1] && !multiplier[2 * k]) || (!multiplier[2 * k + 2] && multiplier[2 * k + 1] && multiplier[2 * k]);
        digit_negative[k] <= multiplier[2 * k + 2];
      end
    end
  end

  // Booth rows of f x 2T, g+3
  // A negative row is inverted here, and its +1 goes into one extra row.
  logic [12:0][23:0] row;

  always_comb begin
    row[12] = '0;
    for (int k = 0; k < 12; k++) begin
      row[k] = (digit_two[k] ? {row_frequency[22:0], 1'b0} : (digit_one[k] ? row_frequency : 24'd0)) ^ {24{digit_negative[k]}};
      row[k] = row[k] << (2 * k);
      row[12][2 * k] = digit_negative[k];
    end
  end

  // Carry-save reduction, g+3
  // Thirteen rows become a sum and a carry word in five full-adder levels.
  // The carry out of bit 23 is dropped, because the phase is modulo 2^24.
  function automatic logic [1:0][23:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [1:0][23:0] result;
    result[0] = a ^ b ^ c;
    result[1] = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
    return result;
  endfunction

  logic [3:0][1:0][23:0] level_1;
  logic [2:0][1:0][23:0] level_2;
  logic [1:0][1:0][23:0] level_3;
  logic [1:0][23:0] level_4;
  logic [1:0][23:0] level_5;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level_1[k] = compress(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end
    level_2[0] = compress(level_1[0][0], level_1[0][1], level_1[1][0]);
    level_2[1] = compress(level_1[1][1], level_1[2][0], level_1[2][1]);
    level_2[2] = compress(level_1[3][0], level_1[3][1], row[12]);
    level_3[0] = compress(level_2[0][0], level_2[0][1], level_2[1][0]);
    level_3[1] = compress(level_2[1][1], level_2[2][0], level_2[2][1]);
    level_4 = compress(level_3[0][0], level_3[0][1], level_3[1][0]);
    level_5 = compress(level_4[0], level_4[1], level_3[1][1]);
  end

  logic [23:0] frequency_4;
  logic [23:0] product_sum;
  logic [23:0] product_carry;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      frequency_4 <= row_frequency;
      product_sum <= level_5[0];
      product_carry <= level_5[1];
    end
  end

  // Start phase and transfer, g+4
  logic [23:0] start_phase;

  assign start_phase = new_offset + product_sum + product_carry;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      transfer.start_phase <= start_phase;
      transfer.frequency <= frequency_4;
      transfer.start <= stage_4.start;
      transfer.env_addr <= stage_4.env_addr;
      transfer.env_len <= stage_4.env_len;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        transfer_valid[s] <= valid_4 && (stage_4.env_len != '0) && (stage_4.slot == SLOT_INDEX_WIDTH'(s));
      end
    end
  end

endmodule
