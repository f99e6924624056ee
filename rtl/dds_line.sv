// Drive line back end, top level

module dds_line (
  input  logic clk,
  input  logic rst_n,

  // Requests
  input  logic req_valid,
  output logic req_ready,
  input  logic [63:0] req_data,

  // DAC
  output logic [11:0] dac_i0,
  output logic [11:0] dac_q0,
  output logic [11:0] dac_i1,
  output logic [11:0] dac_q1,

  // AHB-Lite slave
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // Test
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  import dds_pkg::*;

  // The chains are stitched by the flow, which reconnects these pins.
  assign scan_out = '0;

  // Core reset and timebase
  logic core_rst_n;
  logic sram_rst_n;
  logic [23:0] time_request;
  logic [23:0] time_allocator;
  logic [23:0] time_registers;
  logic [NUM_SLOTS-1:0][23:0] time_slot;
  logic [NUM_BANKS-1:0] bank_parity;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n),
    .sram_rst_n(sram_rst_n)
  );

  timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .time_request(time_request),
    .time_allocator(time_allocator),
    .time_registers(time_registers),
    .time_slot(time_slot),
    .bank_parity(bank_parity)
  );

  // Request path
  logic immediate_valid;
  request_t immediate_head;
  logic immediate_take;
  logic timed_valid;
  request_t timed_head;
  logic timed_take;
  logic [8:0] timed_level;
  logic [2:0] immediate_level;
  logic grant_valid;
  grant_t grant;
  logic [NUM_SLOTS-1:0] slot_enable;
  logic [15:0] late_count;
  logic late_count_clear;
  logic [NUM_SLOTS-1:0] transfer_valid;
  transfer_t transfer;

  req_buffer u_req_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .sram_rst_n(sram_rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .time_now(time_request),
    .immediate_valid(immediate_valid),
    .immediate_head(immediate_head),
    .immediate_take(immediate_take),
    .timed_valid(timed_valid),
    .timed_head(timed_head),
    .timed_take(timed_take),
    .timed_level(timed_level),
    .immediate_level(immediate_level)
  );

  allocator u_allocator (
    .clk(clk),
    .rst_n(core_rst_n),
    .sram_rst_n(sram_rst_n),
    .time_now(time_allocator),
    .immediate_valid(immediate_valid),
    .immediate_head(immediate_head),
    .immediate_take(immediate_take),
    .timed_valid(timed_valid),
    .timed_head(timed_head),
    .timed_take(timed_take),
    .grant_valid(grant_valid),
    .grant(grant),
    .slot_enable(slot_enable),
    .late_count(late_count),
    .late_count_clear(late_count_clear)
  );

  // State table bus port
  logic state_request;
  logic state_write;
  logic [4:0] state_qubit;
  logic state_field;
  logic [23:0] state_write_data;
  logic state_done;
  logic [23:0] state_read_data;

  phase_restore u_phase_restore (
    .clk(clk),
    .rst_n(core_rst_n),
    .sram_rst_n(sram_rst_n),
    .grant_valid(grant_valid),
    .grant(grant),
    .transfer_valid(transfer_valid),
    .transfer(transfer),
    .state_request(state_request),
    .state_write(state_write),
    .state_qubit(state_qubit),
    .state_field(state_field),
    .state_write_data(state_write_data),
    .state_done(state_done),
    .state_read_data(state_read_data)
  );

  // Slots, each on its own gated clock
  logic [NUM_SLOTS-1:0] envelope_read;
  logic [NUM_SLOTS-1:0][7:0] envelope_word;
  logic [NUM_SLOTS-1:0][47:0] envelope_data;
  logic signed [NUM_SLOTS-1:0][22:0] product_i0;
  logic signed [NUM_SLOTS-1:0][22:0] product_q0;
  logic signed [NUM_SLOTS-1:0][22:0] product_i1;
  logic signed [NUM_SLOTS-1:0][22:0] product_q1;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(slot_enable[s]),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    nco_slot #(
      .INDEX(s)
    ) u_slot (
      .clk(slot_clk),
      .rst_n(core_rst_n),
      .time_now(time_slot[s]),
      .transfer_valid(transfer_valid[s]),
      .transfer(transfer),
      .envelope_read(envelope_read[s]),
      .envelope_word(envelope_word[s]),
      .envelope_data(envelope_data[s]),
      .product_i0(product_i0[s]),
      .product_q0(product_q0[s]),
      .product_i1(product_i1[s]),
      .product_q1(product_q1[s])
    );
  end

  // Envelope banks, slot 2k on even cycles and 2k+1 on odd cycles
  logic [NUM_BANKS-1:0] envelope_request;
  logic envelope_write;
  logic [8:0] envelope_address;
  logic [23:0] envelope_write_data;
  logic [NUM_BANKS-1:0] envelope_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][23:0] envelope_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    logic read_odd;
    logic [7:0] word_odd;
    logic [47:0] data_odd;

    if (2 * k + 1 < NUM_SLOTS) begin : g_odd
      assign read_odd = envelope_read[2 * k + 1];
      assign word_odd = envelope_word[2 * k + 1];
      assign envelope_data[2 * k + 1] = data_odd;
    end else begin : g_no_odd
      assign read_odd = 1'b0;
      assign word_odd = '0;
    end

    envelope_bank u_envelope_bank (
      .clk(clk),
      .rst_n(core_rst_n),
      .sram_rst_n(sram_rst_n),
      .parity(bank_parity[k]),
      .read_even(envelope_read[2 * k]),
      .word_even(envelope_word[2 * k]),
      .data_even(envelope_data[2 * k]),
      .read_odd(read_odd),
      .word_odd(word_odd),
      .data_odd(data_odd),
      .bus_request(envelope_request[k]),
      .bus_write(envelope_write),
      .bus_address(envelope_address),
      .bus_write_data(envelope_write_data),
      .bus_done(envelope_done[k]),
      .bus_read_data(envelope_read_data[k])
    );
  end

  combiner u_combiner (
    .clk(clk),
    .rst_n(core_rst_n),
    .product_i0(product_i0),
    .product_q0(product_q0),
    .product_i1(product_i1),
    .product_q1(product_q1),
    .dac_i0(dac_i0),
    .dac_q0(dac_q0),
    .dac_i1(dac_i1),
    .dac_q1(dac_q1)
  );

  // Bus
  logic access_request;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic access_done;
  logic access_error;
  logic [31:0] access_read_data;
  logic core_request;
  logic core_write;
  logic [11:0] core_address;
  logic [31:0] core_write_data;
  logic core_done;
  logic core_error;
  logic [31:0] core_read_data;

  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_read_data(access_read_data)
  );

  bus_bridge u_bus_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_read_data(access_read_data),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_done(core_done),
    .core_error(core_error),
    .core_read_data(core_read_data)
  );

  config_regs u_config_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .sram_rst_n(sram_rst_n),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_done(core_done),
    .core_error(core_error),
    .core_read_data(core_read_data),
    .state_request(state_request),
    .state_write(state_write),
    .state_qubit(state_qubit),
    .state_field(state_field),
    .state_write_data(state_write_data),
    .state_done(state_done),
    .state_read_data(state_read_data),
    .envelope_request(envelope_request),
    .envelope_write(envelope_write),
    .envelope_address(envelope_address),
    .envelope_write_data(envelope_write_data),
    .envelope_done(envelope_done),
    .envelope_read_data(envelope_read_data[0]),
    .late_count(late_count),
    .late_count_clear(late_count_clear),
    .time_now(time_registers),
    .timed_level(timed_level),
    .immediate_level(immediate_level),
    .slot_busy(slot_enable)
  );

endmodule
