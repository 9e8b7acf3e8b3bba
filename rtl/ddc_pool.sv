module ddc_pool
  import ddc_pkg::*;
(
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic        rx_valid,
  input  logic        rx_frame,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,

  output logic        cx_valid,
  output logic [3:0]  cx_tag,
  output logic [15:0] cx_i,
  output logic [15:0] cx_q,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic dsp_reset_n;
  logic apb_reset_n;

  // scan chains are stitched after synthesis
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // reset synchronizers
  reset_sync u_dsp_reset (
    .clk        (dsp_clk),
    .rst_async_n(dsp_rst_n),
    .test_mode  (test_mode),
    .rst_n      (dsp_reset_n)
  );

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_async_n(apb_rst_n),
    .test_mode  (test_mode),
    .rst_n      (apb_reset_n)
  );

  // input port
  logic        sample_valid;
  logic        sample_frame;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [6:0]  sample_count;
  logic        cadence_error;

  rx_port u_rx_port (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .rx_valid     (rx_valid),
    .rx_frame     (rx_frame),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .sample_valid (sample_valid),
    .sample_frame (sample_frame),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_count (sample_count),
    .cadence_error(cadence_error)
  );

  // register interface
  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        dsp_ready;

  apb_regs u_apb_regs (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_reset_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .dsp_rst_async_n(dsp_rst_n),
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .dsp_ready      (dsp_ready)
  );

  // scheduler and register file
  logic [POSITIONS-1:0]       switch_now;
  logic [POSITIONS-1:0][31:0] shadow_freq;
  logic [POSITIONS-1:0][31:0] shadow_phase;
  logic [POSITIONS-1:0][31:0] live_freq;
  logic [POSITIONS-1:0]       desc_live;
  logic [POSITIONS-1:0]       desc_first;
  logic [POSITIONS-1:0]       desc_emit;
  logic [POSITIONS-1:0][1:0]  desc_plan;
  logic [POSITIONS-1:0][7:0]  desc_addr;
  logic [ENGINES-1:0]         engine_active;
  logic                       prime_valid;
  logic [7:0]                 prime_addr;
  logic                       mac_start;
  logic [7:0]                 hist_raddr_old;
  logic [7:0]                 hist_raddr_new;
  logic                       hist_ren;
  logic [7:0]                 coef_raddr_old;
  logic [7:0]                 coef_raddr_new;
  logic                       unit_active;
  logic                       coef_a_we;
  logic                       coef_a_re;
  logic [7:0]                 coef_a_addr;
  logic [15:0]                coef_a_wdata;
  logic [15:0]                coef_a_rdata;
  logic                       issue_valid;
  logic [3:0]                 issue_tag;
  logic [5:0]                 issue_release;
  logic [5:0]                 clock_count;

  sched u_sched (
    .clk           (dsp_clk),
    .rst_n         (dsp_reset_n),
    .sample_valid  (sample_valid),
    .sample_frame  (sample_frame),
    .sample_count  (sample_count),
    .cadence_error (cadence_error),
    .switch_now    (switch_now),
    .shadow_freq   (shadow_freq),
    .shadow_phase  (shadow_phase),
    .live_freq     (live_freq),
    .desc_live     (desc_live),
    .desc_first    (desc_first),
    .desc_emit     (desc_emit),
    .desc_plan     (desc_plan),
    .desc_addr     (desc_addr),
    .engine_active (engine_active),
    .prime_valid   (prime_valid),
    .prime_addr    (prime_addr),
    .mac_start     (mac_start),
    .hist_raddr_old(hist_raddr_old),
    .hist_raddr_new(hist_raddr_new),
    .hist_ren      (hist_ren),
    .coef_raddr_old(coef_raddr_old),
    .coef_raddr_new(coef_raddr_new),
    .unit_active   (unit_active),
    .coef_a_we     (coef_a_we),
    .coef_a_re     (coef_a_re),
    .coef_a_addr   (coef_a_addr),
    .coef_a_wdata  (coef_a_wdata),
    .coef_a_rdata  (coef_a_rdata),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_release (issue_release),
    .clock_count   (clock_count),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .dsp_ready     (dsp_ready)
  );

  // mixer engines and decimators
  logic [ENGINES-1:0]       cic_valid;
  logic [ENGINES-1:0][15:0] cic_i;
  logic [ENGINES-1:0][15:0] cic_q;
  logic [ENGINES-1:0][7:0]  cic_addr;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    localparam int EVEN = 2 * engine;
    localparam int ODD = 2 * engine + 1;

    logic        engine_clk;
    logic        mixer_busy;
    logic        cic_busy;
    logic        mix_valid;
    logic        mix_slot;
    logic [17:0] mix_i;
    logic [17:0] mix_q;
    logic        mix_first;
    logic        mix_emit;
    logic [1:0]  mix_plan;
    logic [7:0]  mix_addr;

    clock_gate u_gate (
      .clk      (dsp_clk),
      .enable   (engine_active[engine] | mixer_busy | cic_busy),
      .scan_en  (scan_en),
      .gated_clk(engine_clk)
    );

    mixer #(.ENGINE(engine)) u_mixer (
      .clk          (engine_clk),
      .rst_n        (dsp_reset_n),
      .sample_valid (sample_valid),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .switch_now   (switch_now[ODD:EVEN]),
      .shadow_freq  (shadow_freq[ODD:EVEN]),
      .shadow_phase (shadow_phase[ODD:EVEN]),
      .live_freq    (live_freq[ODD:EVEN]),
      .desc_live    (desc_live[ODD:EVEN]),
      .desc_first   (desc_first[ODD:EVEN]),
      .desc_emit    (desc_emit[ODD:EVEN]),
      .desc_plan    (desc_plan[ODD:EVEN]),
      .desc_addr    (desc_addr[ODD:EVEN]),
      .mix_valid    (mix_valid),
      .mix_slot     (mix_slot),
      .mix_i        (mix_i),
      .mix_q        (mix_q),
      .mix_first    (mix_first),
      .mix_emit     (mix_emit),
      .mix_plan     (mix_plan),
      .mix_addr     (mix_addr),
      .pipeline_busy(mixer_busy)
    );

    cic #(.ENGINE(engine)) u_cic (
      .clk          (engine_clk),
      .rst_n        (dsp_reset_n),
      .mix_valid    (mix_valid),
      .mix_slot     (mix_slot),
      .mix_i        (mix_i),
      .mix_q        (mix_q),
      .mix_first    (mix_first),
      .mix_emit     (mix_emit),
      .mix_plan     (mix_plan),
      .mix_addr     (mix_addr),
      .cic_valid    (cic_valid[engine]),
      .cic_i        (cic_i[engine]),
      .cic_q        (cic_q[engine]),
      .cic_addr     (cic_addr[engine]),
      .pipeline_busy(cic_busy)
    );
  end

  // history write port
  logic        hist_we;
  logic [7:0]  hist_waddr;
  logic [31:0] hist_wdata;

  hist_wr u_hist_wr (
    .cic_valid  (cic_valid),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .cic_addr   (cic_addr),
    .prime_valid(prime_valid),
    .prime_addr (prime_addr),
    .hist_we    (hist_we),
    .hist_waddr (hist_waddr),
    .hist_wdata (hist_wdata)
  );

  // mac units
  logic [MAC_UNITS-1:0]       partial_valid;
  logic [MAC_UNITS-1:0][33:0] partial;
  logic [MAC_UNITS-1:0][15:0] readback;

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_mac
    // units 0 and 2 read taps 5 to 3, units 1 and 3 taps 2 to 0
    localparam bit NEWEST = unit % 2 == 1;

    logic mac_clk;

    clock_gate u_gate (
      .clk      (dsp_clk),
      .enable   (unit_active),
      .scan_en  (scan_en),
      .gated_clk(mac_clk)
    );

    mac #(.UNIT(unit)) u_mac (
      .clk          (dsp_clk),
      .gated_clk    (mac_clk),
      .rst_n        (dsp_reset_n),
      .scan_en      (scan_en),
      .hist_we      (hist_we),
      .hist_waddr   (hist_waddr),
      .hist_wdata   (hist_wdata),
      .coef_a_we    (coef_a_we),
      .coef_a_re    (coef_a_re),
      .coef_a_addr  (coef_a_addr),
      .coef_a_wdata (coef_a_wdata),
      .coef_a_rdata (readback[unit]),
      .mac_start    (mac_start),
      .hist_ren     (hist_ren),
      .hist_raddr   (NEWEST ? hist_raddr_new : hist_raddr_old),
      .coef_raddr   (NEWEST ? coef_raddr_new : coef_raddr_old),
      .partial_valid(partial_valid[unit]),
      .partial      (partial[unit])
    );
  end

  // read-back and partial valid are taken from unit 0 alone
  logic unused_copies;
  assign coef_a_rdata = readback[0];
  assign unused_copies = ^{partial_valid[MAC_UNITS-1:1], readback[MAC_UNITS-1:1]};

  // sum and release
  logic        sum_valid;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  sum_tree u_sum_tree (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .partial_valid(partial_valid[0]),
    .partial      (partial),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q)
  );

  out_align u_out_align (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .issue_valid  (issue_valid),
    .issue_tag    (issue_tag),
    .issue_release(issue_release),
    .clock_count  (clock_count),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .cx_valid     (cx_valid),
    .cx_tag       (cx_tag),
    .cx_i         (cx_i),
    .cx_q         (cx_q)
  );

endmodule
