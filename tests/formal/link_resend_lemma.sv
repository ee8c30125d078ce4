// The resend offers match those of a resend flag that taking the last resend leaves on.
module link_resend_lemma (
  input logic       clk,
  input logic       rst_n,
  input logic       link_up,
  input logic       link_active,
  input logic [2:0] send_state,
  input logic       command_taken,
  input logic       resend_valid,
  input logic       new_header_ok,
  input logic       is_lbad,
  input logic       is_lgood,
  input logic       send_lrty,
  input logic       advert_wait,
  input logic       lrty_pending,
  input logic [2:0] resend_ptr,
  input logic [2:0] tx_seq,
  input logic [2:0] credit_ptr,
  input logic [2:0] credit,
  input logic [2:0] outstanding
);

  logic late_on;
  logic late_offer;
  logic late_header_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_on        <= 1'b0;
      late_offer     <= 1'b0;
      late_header_ok <= 1'b0;
    end else begin
      late_offer     <= link_up && late_on && !advert_wait && !lrty_pending && resend_ptr != tx_seq
                     && (resend_ptr != credit_ptr || credit != 3'd0);
      late_header_ok <= link_up && link_active && !late_on && !lrty_pending && outstanding != 3'd4 && credit != 3'd0;
      if (!link_up || is_lbad) begin
        late_on <= 1'b0;
      end else if ((command_taken && send_lrty) || (is_lgood && advert_wait)) begin
        late_on <= 1'b1;
      end else if (late_on && resend_ptr == tx_seq) begin
        late_on <= 1'b0;
      end
    end
  end

  // Both offers are read only at a packet boundary
  always @(*) begin
    assert (!(send_state == 3'd0 && link_up) || resend_valid == (late_offer && resend_ptr != tx_seq));
    assert (!(send_state == 3'd0 && link_up) || new_header_ok == late_header_ok);
  end

endmodule
