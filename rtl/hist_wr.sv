module hist_wr
  import ddc_pkg::*;
(
  input  logic [ENGINES-1:0]       cic_valid,
  input  logic [ENGINES-1:0][15:0] cic_i,
  input  logic [ENGINES-1:0][15:0] cic_q,
  input  logic [ENGINES-1:0][7:0]  cic_addr,
  input  logic                     prime_valid,
  input  logic [7:0]               prime_addr,

  output logic                     hist_we,
  output logic [7:0]               hist_waddr,
  output logic [31:0]              hist_wdata
);

  // The sources are or-ed, because at most one is valid in a clock. A
  // priming write carries zeros.
  always_comb begin
    hist_we = prime_valid;
    hist_waddr = {8{prime_valid}} & prime_addr;
    hist_wdata = 32'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      hist_we = hist_we | cic_valid[engine];
      hist_waddr = hist_waddr | ({8{cic_valid[engine]}} & cic_addr[engine]);
      hist_wdata = hist_wdata | ({32{cic_valid[engine]}} & {cic_i[engine], cic_q[engine]});
    end
  end

endmodule
