module sample_index
  import ddc_pkg::*;
(
  input  logic [6:0] sample_count,
  input  logic       enable,
  input  logic [1:0] plan,
  input  logic [2:0] dphase,
  output logic       emit,
  output logic [3:0] index
);

  // k mod D = d
  logic [2:0] mask;

  assign mask = 3'((4'd1 << plan_log2_decimation(plan)) - 4'd1);
  assign emit = enable && ((sample_count[2:0] ^ dphase) & mask) == '0;

  // j mod M with j = floor(k / D)
  always_comb begin
    case (plan)
      PLAN_20MHZ: index = 4'(sample_count[6:1] % 6'd9);
      PLAN_15MHZ: index = 4'(sample_count[6:1] % 6'd3);
      PLAN_10MHZ: index = 4'(sample_count[6:2] % 5'd9);
      PLAN_5MHZ: index = 4'(sample_count[6:3]);
    endcase
  end

endmodule
