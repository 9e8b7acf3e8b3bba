module coefficient_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  input  logic [15:0] a_write_data,
  output logic [15:0] a_read_data,
  input  logic        b_read,
  input  logic [7:0]  b_address,
  output logic [15:0] b_read_data
);

  logic a_write_active;
  logic a_read_active;
  logic b_read_active;

  // memory enables held low in scan shift
  assign a_write_active = a_write & ~scan_en;
  assign a_read_active = a_read & ~scan_en;
  assign b_read_active = b_read & ~scan_en;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_write_active | a_read_active),
    .A_WEN      (a_write_active),
    .A_REN      (a_read_active),
    .A_ADDR     (a_address),
    .A_DIN      (a_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_read_data),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (16'd0),
    .A_BIST_BM  (16'd0),
    .B_CLK      (clk),
    .B_MEN      (b_read_active),
    .B_WEN      (1'b0),
    .B_REN      (b_read_active),
    .B_ADDR     (b_address),
    .B_DIN      (16'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (b_read_data),
    .B_BM       ({16{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (16'd0),
    .B_BIST_BM  (16'd0)
  );

endmodule
