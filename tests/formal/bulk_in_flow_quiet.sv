// No header is delivered or offered, and nothing that a Bulk-IN decision reads changes, in the
// three cycles after an NRDY or ERDY is taken.
module bulk_in_flow_quiet (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   original_bulk_in_state,
  input logic [1:0]   original_bulk_in_kind,
  input logic         original_bulk_in_hdr_ready,
  input logic         original_rx_hdr_valid,
  input logic         bulk_out_hdr_valid,
  input logic         ep0_hdr_valid,
  input logic [3:0]   ring_ready_count,
  input logic         capture_open,
  input logic         status_valid,
  input logic [255:0] status_record,
  input logic         sample_reset_seen
);

  logic         flow_taken;
  logic [2:0]   quiet;
  logic [3:0]   count_last;
  logic         open_last;
  logic         valid_last;
  logic [255:0] record_last;
  logic         reset_last;

  assign flow_taken = original_bulk_in_state == 2'd1 && original_bulk_in_kind[1] && original_bulk_in_hdr_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 3'd0;
    end else begin
      quiet <= {quiet[1:0], flow_taken};
    end
  end

  always @(posedge clk) begin
    count_last  <= ring_ready_count;
    open_last   <= capture_open;
    valid_last  <= status_valid;
    record_last <= status_record;
    reset_last  <= sample_reset_seen;
  end

  always @(*) begin
    if (quiet != 3'd0) begin
      assume (!bulk_out_hdr_valid && !ep0_hdr_valid && !original_rx_hdr_valid);
      assume (ring_ready_count == count_last && capture_open == open_last);
      assume (status_valid == valid_last && status_record == record_last);
      assume (sample_reset_seen == reset_last);
    end
  end

endmodule
