module shadow_sched #(
  parameter int LANES = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  clear,
  input  logic                  step,
  input  logic                  other_output,
  input  logic                  own_emit,
  input  logic [3:0]            own_index,
  input  logic [3:0]            earliest,
  input  logic                  second_period,

  output logic [LANES-1:0][4:0] worst
);

  // One lane per resampler phase, with times counted from 2n at step n. Five
  // bits hold the largest free time (23) that any set within capacity reaches.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] free;
    logic       has_output;
    logic [4:0] start;

    assign has_output = other_output || (own_emit && own_index != 4'(lane));
    assign start = (free > 5'(earliest)) ? free : 5'(earliest);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free <= 5'd4;
        worst[lane] <= '0;
      end else if (clear) begin
        free <= 5'd4;
        worst[lane] <= '0;
      end else if (step) begin
        if (has_output) begin
          free <= start + 5'd1;
          if (second_period && start > worst[lane])
            worst[lane] <= start;
        end else if (free > 5'd5) begin
          free <= free - 5'd2;
        end else begin
          free <= 5'd4;
        end
      end
    end
  end

endmodule
