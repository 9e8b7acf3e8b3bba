module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  // address bits 1:0 are ignored, and a transfer starts in its setup phase
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        dsp_rst_async_n,
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        dsp_ready
);

  // The apb_clk end of the crossing is also cleared by the raw dsp_clk reset,
  // so a transfer under way when that domain is reset ends with PSLVERR.
  logic crossing_rst_n;

  assign crossing_rst_n = apb_rst_n && dsp_rst_async_n;

  logic ready;
  logic acknowledge;
  logic acknowledge_seen;

  // Both synchronizers follow the dsp_clk side through an apb_clk reset. A
  // transfer right after that reset then sees the domain ready, and waits for
  // the acknowledge of a request cut by the reset to fall before it issues.
  sync_cell u_sync_ready (
    .clk  (apb_clk),
    .rst_n(dsp_rst_async_n),
    .d    (dsp_ready),
    .q    (ready)
  );

  sync_cell u_sync_ack (
    .clk  (apb_clk),
    .rst_n(dsp_rst_async_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // four-phase request, address and data held from request to acknowledge
  logic request;
  logic waiting;
  logic issue;
  logic finish;

  assign waiting = apb_psel && !apb_pready && !request;
  assign issue = waiting && ready && !acknowledge_seen;
  assign finish = request && acknowledge_seen;

  always_ff @(posedge apb_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n)
      request <= 1'b0;
    else if (issue)
      request <= 1'b1;
    else if (finish)
      request <= 1'b0;
  end

  always_ff @(posedge apb_clk) begin
    if (issue) begin
      reg_write <= apb_pwrite;
      reg_addr <= apb_paddr[11:2];
      reg_wdata <= apb_pwdata;
    end
  end

  // completion, with the response that the dsp_clk side holds until its next
  // request, or at once with PSLVERR while that domain is not ready
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else if (finish) begin
      pready_q <= 1'b1;
      pslverr_q <= reg_error;
      prdata_q <= (reg_write || reg_error) ? '0 : reg_rdata;
    end else if (waiting && !ready) begin
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end
  end

  // A dsp_clk reset in the completing cycle turns the response into PSLVERR,
  // since whatever the transfer wrote is being cleared.
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q || (pready_q && !ready);
  assign apb_prdata = ready ? prdata_q : '0;

  apb_cross_dsp u_cross (
    .clk        (dsp_clk),
    .rst_n      (dsp_rst_n),
    .request    (request),
    .acknowledge(acknowledge),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack)
  );

endmodule
