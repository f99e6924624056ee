// An envelope bank serves two slots from one SRAM, the even slot in even
// cycles and the odd slot in odd cycles. A slot's request is registered at the
// end of the cycle before its access, and the word is captured into that
// slot's data register at the end of the cycle after it, where it stays until
// the slot's next read. Bus accesses take cycles that the slot does not use.
module envelope_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic sram_rst_n,
  input  logic parity,
  input  logic read_even,
  input  logic [7:0] word_even,
  output logic [47:0] data_even,
  input  logic read_odd,
  input  logic [7:0] word_odd,
  output logic [47:0] data_odd,
  input  logic bus_request,
  input  logic bus_write,
  input  logic [8:0] bus_address,
  input  logic [23:0] bus_write_data,
  output logic bus_done,
  output logic [23:0] bus_read_data
);

  // Choice of the next cycle's access
  // parity is bit 0 of the timebase in this cycle, so the access registered
  // now belongs to the slot of the opposite parity.
  logic next_even;
  logic slot_read;
  logic [7:0] slot_word;
  logic bus_pending;
  logic bus_take;

  assign next_even = parity;
  assign slot_read = next_even ? read_even : read_odd;
  assign slot_word = next_even ? word_even : word_odd;
  assign bus_take = bus_request && !bus_pending && !slot_read;

  // SRAM inputs
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [23:0] write_data;
  logic upper_half;
  logic [47:0] memory_data;

  // These registers drive the SRAM's pins, so the enables clear on a clk edge.
  // The address and data need no reset, since memory_enable qualifies them,
  // and without one they keep their clock gates.
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= slot_read || bus_take;
      memory_write <= bus_take && bus_write;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_read)
      memory_address <= slot_word;
    else if (bus_take)
      memory_address <= bus_address[8:1];
  end

  always_ff @(posedge clk) begin
    if (bus_take) begin
      write_data <= bus_write_data;
      upper_half <= bus_address[0];
    end
  end

  sram_256x48 u_sram (
    .clk(clk),
    .enable(memory_enable && sram_rst_n),
    .write(memory_write),
    .address(memory_address),
    .write_data({write_data, write_data}),
    .write_mask({{24{upper_half}}, {24{!upper_half}}}),
    .read_data(memory_data)
  );

  // Access tracking, one stage for the SRAM cycle and one for the data
  logic access_even;
  logic access_odd;
  logic access_bus;
  logic capture_even;
  logic capture_odd;
  logic capture_bus;
  logic capture_bus_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_even <= 1'b0;
      access_odd <= 1'b0;
      access_bus <= 1'b0;
      capture_even <= 1'b0;
      capture_odd <= 1'b0;
      capture_bus <= 1'b0;
      capture_bus_read <= 1'b0;
    end else begin
      access_even <= next_even && read_even;
      access_odd <= !next_even && read_odd;
      access_bus <= bus_take;
      capture_even <= access_even;
      capture_odd <= access_odd;
      capture_bus <= access_bus;
      capture_bus_read <= access_bus && !memory_write;
    end
  end

  // Capture registers next to the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_even <= '0;
      data_odd <= '0;
      bus_read_data <= '0;
    end else begin
      if (capture_even)
        data_even <= memory_data;
      if (capture_odd)
        data_odd <= memory_data;
      if (capture_bus_read)
        bus_read_data <= upper_half ? memory_data[47:24] : memory_data[23:0];
    end
  end

  // Bus handshake
  // The request stays high until done, so a new access is taken only from the
  // cycle after bus_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      bus_pending <= bus_take || (bus_pending && !bus_done);
      bus_done <= capture_bus;
    end
  end

endmodule
