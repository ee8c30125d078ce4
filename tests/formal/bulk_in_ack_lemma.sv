// The transmitter never takes a Bulk-IN header in the cycle in which an ACK reaches the endpoint.
module bulk_in_ack_lemma (
  input logic ack_event,
  input logic bulk_in_hdr_ready
);

  always @(*) begin
    assert (!(ack_event && bulk_in_hdr_ready));
  end

endmodule
