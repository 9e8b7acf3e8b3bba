module apb_cross_dsp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  output logic        acknowledge,

  output logic        reg_req,
  input  logic        reg_ack
);

  logic request_seen;
  logic request_last;

  sync_cell u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // one pulse per request, the acknowledge held until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      reg_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_last <= request_seen;
      reg_req <= request_seen && !request_last;
      acknowledge <= request_seen && (acknowledge || reg_ack);
    end
  end

endmodule
