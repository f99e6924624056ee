// Two SRAMs that the memory reset check must fail: the first one's enable comes
// from an asynchronously cleared register, the second one's is not forced off
// by the memory reset register.

module bad_memory_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic [5:0] address,
  output logic [63:0] read_data_first,
  output logic [63:0] read_data_second
);

  logic memory_run;
  logic enable_cleared;
  logic enable_free;
  logic [5:0] address_held;

  always_ff @(posedge clk) begin
    memory_run <= rst_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_cleared <= 1'b0;
    end else begin
      enable_cleared <= request;
    end
  end

  always_ff @(posedge clk) begin
    enable_free <= request;
    address_held <= address;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_first (
    .A_CLK(clk), .A_MEN(enable_cleared && memory_run), .A_WEN(1'b0), .A_REN(1'b1),
    .A_ADDR(address_held), .A_DIN('0), .A_DLY(1'b1), .A_DOUT(read_data_first), .A_BM('0),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_second (
    .A_CLK(clk), .A_MEN(enable_free), .A_WEN(1'b0), .A_REN(1'b1),
    .A_ADDR(address_held), .A_DIN('0), .A_DLY(1'b1), .A_DOUT(read_data_second), .A_BM('0),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
  );

endmodule
