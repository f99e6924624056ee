// Core reset release, two flops on clk

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out,
  output logic sram_rst_n
);

  logic first;
  logic second;
  logic memory_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Registers in front of the SRAMs take the reset on a clk edge, because an
  // asynchronous clear there would move the macro pins inside their setup and
  // hold window. This copy falls at the first edge that samples the reset, and
  // it also gates the SRAM enables, so a register that catches the core's
  // clear on that edge drives a disabled macro. It rises with the core reset.
  always_ff @(posedge clk) begin
    memory_run <= first;
  end

  // Scan drives the reset straight from the pin so that shift sees no
  // internally generated reset.
  assign rst_n_out = test_mode ? rst_n : second;
  assign sram_rst_n = test_mode ? rst_n : memory_run;

endmodule
