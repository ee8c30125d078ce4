// The link's receive side as the specification lets the endpoints see it.
module link_dpp_byte_count (
  input logic        clk,
  input logic        rst_n,
  input logic        rx_hdr_valid,
  input logic [95:0] rx_hdr,
  input logic        rx_dpp_start,
  input logic        rx_dpp_valid,
  input logic        rx_dpp_end,
  input logic        rx_dpp_good,
  input logic        rx_dpp_abort
);

  logic        dpp_open;
  logic        in_dpp;
  logic [15:0] header_length;
  logic [15:0] dpp_length;
  logic [10:0] words;
  logic [10:0] counted;
  logic [16:0] rounded;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dpp_open      <= 1'b0;
      header_length <= 16'd0;
      dpp_length    <= 16'd0;
      words         <= 11'd0;
    end else begin
      dpp_open <= in_dpp && !rx_dpp_end && !rx_dpp_abort;
      if (rx_hdr_valid) begin
        header_length <= rx_hdr[63:48];
      end
      if (rx_dpp_start) begin
        dpp_length <= header_length;
      end
      if (rx_dpp_start || !words[10]) begin
        words <= counted;
      end
    end
  end

  // Payload words from DPPSTART through DPPEND, this cycle's included
  assign in_dpp  = dpp_open || rx_dpp_start;
  assign counted = (rx_dpp_start ? 11'd0 : words) + 11'(rx_dpp_valid);
  assign rounded = 17'(rx_dpp_start ? header_length : dpp_length) + 17'd3;

  always @(*) begin
    assume (!(rx_hdr_valid && in_dpp));
    assume (!(rx_dpp_start && dpp_open));
    assume (in_dpp || !rx_dpp_valid);
    assume (dpp_open || !(rx_dpp_end || rx_dpp_abort));
    if (rx_dpp_end && rx_dpp_good) begin
      assume (15'(counted) == rounded[16:2]);
    end
  end

endmodule
