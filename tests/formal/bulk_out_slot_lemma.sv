// Slot 1's address agrees with one loaded whenever the word index is 2, wherever it is drained.
module bulk_out_slot_lemma (
  input logic        clk,
  input logic [4:0]  word_index,
  input logic [31:0] rx_dpp_data,
  input logic        cfg_wr_valid,
  input logic [2:0]  drain_index,
  input logic [7:0]  slot_address
);

  logic [7:0] every_address;

  always @(posedge clk) begin
    if (word_index == 5'd2) begin
      every_address <= rx_dpp_data[7:0];
    end
  end

  always @(*) begin
    assert (!(cfg_wr_valid && drain_index == 3'd1) || slot_address == every_address);
  end

endmodule
