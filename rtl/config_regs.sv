// Address decode and registers on clk
//
// An access from the bridge is decoded in the cycle in which it arrives. Register accesses and unmapped
// addresses are answered in the next cycle. State-table and envelope accesses are passed on to phase_restore
// or the envelope banks and answered when they are done, which can take many cycles because the request path
// has priority there. An envelope write goes to every bank and is done when the last bank has made it.

module config_regs (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             sram_rst_n,
  input  logic                             core_request,
  input  logic                             core_write,
  input  logic [11:0]                      core_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                      core_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             core_done,
  output logic                             core_error,
  output logic [31:0]                      core_read_data,
  output logic                             state_request,
  output logic                             state_write,
  output logic [4:0]                       state_qubit,
  output logic                             state_field,
  output logic [23:0]                      state_write_data,
  input  logic                             state_done,
  input  logic [23:0]                      state_read_data,
  output logic [dds_pkg::NUM_BANKS-1:0]    envelope_request,
  output logic                             envelope_write,
  output logic [8:0]                       envelope_address,
  output logic [23:0]                      envelope_write_data,
  input  logic [dds_pkg::NUM_BANKS-1:0]    envelope_done,
  input  logic [23:0]                      envelope_read_data,
  input  logic [15:0]                      late_count,
  output logic                             late_count_clear,
  input  logic [23:0]                      time_now,
  input  logic [8:0]                       timed_level,
  input  logic [2:0]                       immediate_level,
  input  logic [dds_pkg::NUM_SLOTS-1:0]    slot_busy
);

  localparam logic [11:0] LATE_COUNT_ADDRESS = 12'h900;
  localparam logic [11:0] TIMEBASE_ADDRESS = 12'h904;
  localparam logic [11:0] STATUS_ADDRESS = 12'h908;

  logic aligned;
  logic envelope_select;
  logic state_select;
  logic late_count_select;
  logic timebase_select;
  logic status_select;
  logic start;
  logic [dds_pkg::NUM_BANKS-1:0] envelope_pending;
  logic envelope_finish;
  logic [31:0] status;
  logic [31:0] register_read_data;

  // Address decode
  assign aligned = core_address[1:0] == 2'b00;
  assign envelope_select = !core_address[11] && aligned;
  assign state_select = core_address[11:8] == 4'h8 && aligned;
  assign late_count_select = core_address == LATE_COUNT_ADDRESS;
  assign timebase_select = core_address == TIMEBASE_ADDRESS;
  assign status_select = core_address == STATUS_ADDRESS;

  // Register read data
  always_comb begin
    status = '0;
    status[8:0] = timed_level;
    status[18:16] = immediate_level;
    status[24 +: dds_pkg::NUM_SLOTS] = slot_busy;
  end

  always_comb begin
    register_read_data = '0;
    if (late_count_select) begin
      register_read_data[15:0] = late_count;
    end
    if (timebase_select) begin
      register_read_data[23:0] = time_now;
    end
    if (status_select) begin
      register_read_data = status;
    end
  end

  // Access sequencing
  // The bridge drops core_request at the edge that ends the core_done cycle, so core_done also blocks a
  // second start in that cycle.
  assign start = core_request && !core_done && !state_request && envelope_request == '0;
  assign envelope_pending = envelope_request & ~envelope_done;
  assign envelope_finish = envelope_request != '0 && envelope_pending == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      core_error <= 1'b0;
      core_read_data <= '0;
      envelope_request <= '0;
      envelope_write <= 1'b0;
      envelope_address <= '0;
      envelope_write_data <= '0;
      late_count_clear <= 1'b0;
    end else begin
      core_done <= 1'b0;
      late_count_clear <= 1'b0;

      if (start && envelope_select) begin
        envelope_request <= core_write ? '1 : dds_pkg::NUM_BANKS'(1);
        envelope_write <= core_write;
        envelope_address <= core_address[10:2];
        envelope_write_data <= {core_write_data[27:16], core_write_data[11:0]};
      end else if (start && !state_select) begin
        core_done <= 1'b1;
        core_error <= !(late_count_select || timebase_select || status_select);
        core_read_data <= register_read_data;
        late_count_clear <= late_count_select && core_write;
      end

      // State table
      if (state_request && state_done) begin
        core_done <= 1'b1;
        core_error <= 1'b0;
        core_read_data <= {8'b0, state_read_data};
      end

      // Envelope banks, read data from bank 0
      if (envelope_request != '0) begin
        envelope_request <= envelope_pending;
      end
      if (envelope_finish) begin
        core_done <= 1'b1;
        core_error <= 1'b0;
        core_read_data <= {4'b0, envelope_read_data[23:12], 4'b0, envelope_read_data[11:0]};
      end
    end
  end

  // State-table access
  // These registers drive the table's pins, so state_request clears on a clk
  // edge. The access itself needs no reset, since state_request qualifies it,
  // and without one its registers keep their clock gate.
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      state_request <= 1'b0;
    end else if (start && state_select) begin
      state_request <= 1'b1;
    end else if (state_request && state_done) begin
      state_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && state_select) begin
      state_write <= core_write;
      state_qubit <= core_address[7:3];
      state_field <= core_address[2];
      state_write_data <= core_write_data[23:0];
    end
  end

endmodule
