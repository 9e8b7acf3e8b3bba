module mac #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hist_we,
  input  logic [7:0]  hist_waddr,
  input  logic [31:0] hist_wdata,

  input  logic        coef_a_we,
  input  logic        coef_a_re,
  input  logic [7:0]  coef_a_addr,
  input  logic [15:0] coef_a_wdata,
  output logic [15:0] coef_a_rdata,

  input  logic        mac_start,
  input  logic        hist_ren,
  input  logic [7:0]  hist_raddr,
  input  logic [7:0]  coef_raddr,

  output logic        partial_valid,
  output logic signed [33:0] partial
);

  // units 0 and 1 take I, units 2 and 3 take Q
  localparam bit IN_PHASE = UNIT < 2;

  logic [31:0] history_word;
  logic [15:0] coefficient_word;
  logic [15:0] readback_word;

  history_ram u_history (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (hist_we),
    .write_address(hist_waddr),
    .write_data   (hist_wdata),
    .read_enable  (hist_ren),
    .read_address (hist_raddr),
    .read_data    (history_word)
  );

  // only unit 0 serves the coefficient read-back
  coefficient_ram u_coefficient (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_write     (coef_a_we),
    .a_read      (coef_a_re && UNIT == 0),
    .a_address   (coef_a_addr),
    .a_write_data(coef_a_wdata),
    .a_read_data (readback_word),
    .b_read      (hist_ren),
    .b_address   (coef_raddr),
    .b_read_data (coefficient_word)
  );

  // capture at the ram pins
  logic signed [15:0] sample_capture;
  logic signed [15:0] coefficient_capture;

  always_ff @(posedge clk) begin
    sample_capture <= IN_PHASE ? history_word[31:16] : history_word[15:0];
    coefficient_capture <= coefficient_word;
  end

  // The read-back is captured here as well, because the register file sits
  // far south of the stack and samples it one clock later.
  always_ff @(posedge clk) begin
    coef_a_rdata <= readback_word;
  end

  // operand transport
  logic signed [15:0] sample_operand;
  logic signed [15:0] coefficient_operand;

  always_ff @(posedge gated_clk) begin
    sample_operand <= sample_capture;
    coefficient_operand <= coefficient_capture;
  end

  // multiply, upper and lower coefficient byte apart
  logic signed [23:0] product_upper;
  logic signed [23:0] product_lower;
  logic signed [31:0] product;

  always_ff @(posedge gated_clk) begin
    product_upper <= sample_operand * $signed(coefficient_operand[15:8]);
    product_lower <= sample_operand * $signed({1'b0, coefficient_operand[7:0]});
  end

  always_ff @(posedge gated_clk) begin
    product <= (32'(product_upper) <<< 8) + 32'(product_lower);
  end

  // start pipeline
  logic [8:1] start_delay;
  logic       first_product;
  logic       product_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      start_delay <= '0;
    else
      start_delay <= {start_delay[7:1], mac_start};
  end

  assign first_product = start_delay[5];
  assign product_valid = |start_delay[7:5];
  assign partial_valid = start_delay[8];

  // accumulate three products
  always_ff @(posedge gated_clk) begin
    if (product_valid)
      partial <= (first_product ? 34'sd0 : partial) + 34'(product);
  end

endmodule
