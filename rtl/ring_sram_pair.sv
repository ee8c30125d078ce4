// Two 1 KB blocks of the ring in one 512x32 macro: slots m and m + 4.
module ring_sram_pair (
  input  logic        sample_clk,
  input  logic        pipe_clk,
  input  logic        pipe_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  write_enable,   // bit 1 is the upper slot
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [1:0]  read_enable,
  input  logic [7:0]  read_address,
  output logic [1:0]  read_valid,
  output logic [31:0] read_data
);

  // MEMORY ENABLES
  // Both enables drop while scan_en is high so that shifting never writes the array.
  logic write_access;
  logic read_access;

  assign write_access = |write_enable & ~scan_en;
  assign read_access  = |read_enable & ~scan_en;

  // MACRO
  logic [31:0] macro_data;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (sample_clk),
    .A_MEN       (write_access),
    .A_WEN       (write_access),
    .A_REN       (1'b0),
    .A_ADDR      ({write_enable[1], write_address}),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (pipe_clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      ({read_enable[1], read_address}),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        (32'h0000_0000),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'h000),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // READ TRACKING
  // The slot that was read travels with the access, so only its valid rises.
  logic [1:0] read_pending;

  always_ff @(posedge pipe_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      read_pending <= 2'b00;
      read_valid   <= 2'b00;
    end else begin
      read_pending <= read_enable & {2{~scan_en}};
      read_valid   <= read_pending;
    end
  end

  // READ DATA REGISTER
  // The macro's output reaches its pin 6.7 ns after the read edge at the slow
  // corner, so it is captured here, at the pin face, one cycle after the read.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (pipe_clk),
    .enable      (|read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
