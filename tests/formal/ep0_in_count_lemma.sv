// The IN word count agrees with one that every descriptor sets, wherever the count is read.
module ep0_in_count_lemma (
  input logic        clk,
  input logic        rst_n,
  input logic [4:0]  in_count,
  input logic [1:0]  command,
  input logic [1:0]  send,
  input logic [2:0]  packet,
  input logic        command_accept,
  input logic [31:0] command_data
);

  logic [4:0] every_count;
  logic [6:0] rounded;
  logic       count_read;

  assign rounded = command_data[22:16] + 7'd3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      every_count <= 5'd1;
    end else if (command_accept && command == 2'd0) begin
      every_count <= rounded[6:2];
    end
  end

  // A data frame, a DPP being sent, or a data header offered
  assign count_read = command == 2'd1 || send[1] || (send == 2'd1 && packet == 3'd4);

  always @(*) begin
    assert (!count_read || in_count == every_count);
  end

endmodule
