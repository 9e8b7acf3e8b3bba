module sum_tree
  import ddc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       partial_valid,
  input  logic [MAC_UNITS-1:0][33:0] partial,
  output logic                       sum_valid,
  output logic signed [15:0]         sum_i,
  output logic signed [15:0]         sum_q
);

  // half of the last place kept by rnd(x, 15)
  localparam logic signed [34:0] HALF = 35'sd16384;

  logic               total_valid;
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;

  // pair sums, kept above the rounding point
  always_ff @(posedge clk) begin
    total_i <= 20'(($signed(partial[0]) + $signed(partial[1]) + HALF) >>> 15);
    total_q <= 20'(($signed(partial[2]) + $signed(partial[3]) + HALF) >>> 15);
  end

  // saturate
  always_ff @(posedge clk) begin
    sum_i <= sat16(28'(total_i));
    sum_q <= sat16(28'(total_q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      total_valid <= partial_valid;
      sum_valid <= total_valid;
    end
  end

endmodule
