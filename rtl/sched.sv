module sched
  import ddc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       sample_valid,
  input  logic                       sample_frame,
  input  logic [6:0]                 sample_count,
  input  logic                       cadence_error,

  output logic [POSITIONS-1:0]       switch_now,
  output logic [POSITIONS-1:0][31:0] shadow_freq,
  output logic [POSITIONS-1:0][31:0] shadow_phase,
  output logic [POSITIONS-1:0][31:0] live_freq,
  output logic [POSITIONS-1:0]       desc_live,
  output logic [POSITIONS-1:0]       desc_first,
  output logic [POSITIONS-1:0]       desc_emit,
  output logic [POSITIONS-1:0][1:0]  desc_plan,
  output logic [POSITIONS-1:0][7:0]  desc_addr,
  output logic [ENGINES-1:0]         engine_active,

  output logic                       prime_valid,
  output logic [7:0]                 prime_addr,

  output logic                       mac_start,
  output logic [7:0]                 hist_raddr_old,
  output logic [7:0]                 hist_raddr_new,
  output logic                       hist_ren,
  output logic [7:0]                 coef_raddr_old,
  output logic [7:0]                 coef_raddr_new,
  output logic                       unit_active,

  output logic                       coef_a_we,
  output logic                       coef_a_re,
  output logic [7:0]                 coef_a_addr,
  output logic [15:0]                coef_a_wdata,
  input  logic [15:0]                coef_a_rdata,

  output logic                       issue_valid,
  output logic [3:0]                 issue_tag,
  output logic [5:0]                 issue_release,
  output logic [5:0]                 clock_count,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [11:2]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_error,
  output logic                       dsp_ready
);

  // register file
  logic                      bank_write;
  logic [1:0]                bank_position;
  logic [1:0]                bank_field;
  logic [31:0]               bank_wdata;
  logic                      arm_start;
  logic                      disarm;
  logic [1:0]                command_position;
  logic                      late;
  logic                      settling;
  logic                      check_busy;
  logic [1:0]                check_position;
  logic [2:0]                result;
  logic [1:0]                result_position;

  // banks
  logic [POSITIONS-1:0]      new_carrier;
  logic [POSITIONS-1:0]      shadow_enable;
  logic [POSITIONS-1:0][1:0] shadow_plan;
  logic [POSITIONS-1:0][1:0] shadow_profile;
  logic [POSITIONS-1:0][3:0] shadow_tag;
  logic [POSITIONS-1:0][2:0] shadow_dphase;
  logic [POSITIONS-1:0][3:0] shadow_rphase;
  logic [POSITIONS-1:0]      live_enable;
  logic [POSITIONS-1:0][1:0] live_plan;
  logic [POSITIONS-1:0][1:0] live_profile;
  logic [POSITIONS-1:0][3:0] live_tag;
  logic [POSITIONS-1:0][2:0] live_dphase;
  logic [POSITIONS-1:0][3:0] live_rphase;
  logic [POSITIONS-1:0]      live_region;
  logic [POSITIONS-1:0]      armed;
  logic [POSITIONS-1:0]      primed;
  logic [POSITIONS-1:0]      region_busy;
  logic [3:0]                profile_busy;
  logic                      desc_strobe;
  logic [POSITIONS-1:0]      desc_skip;
  logic [POSITIONS-1:0][2:0] desc_phase;

  // admission and priming
  logic                      arm_accept;
  logic [2:0]                arm_dphase;
  logic [3:0]                arm_rphase;
  logic [POSITIONS-1:0]      prime_done;
  logic                      queue_busy;

  reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .dsp_ready       (dsp_ready),
    .cadence_error   (cadence_error),
    .late            (late),
    .settling        (settling),
    .check_busy      (check_busy),
    .check_position  (check_position),
    .result          (result),
    .result_position (result_position),
    .switch_now      (switch_now),
    .armed           (armed),
    .primed          (primed),
    .profile_busy    (profile_busy),
    .shadow_freq     (shadow_freq),
    .shadow_phase    (shadow_phase),
    .shadow_enable   (shadow_enable),
    .shadow_plan     (shadow_plan),
    .shadow_profile  (shadow_profile),
    .shadow_tag      (shadow_tag),
    .shadow_dphase   (shadow_dphase),
    .shadow_rphase   (shadow_rphase),
    .live_enable     (live_enable),
    .live_plan       (live_plan),
    .live_profile    (live_profile),
    .live_tag        (live_tag),
    .live_dphase     (live_dphase),
    .live_rphase     (live_rphase),
    .bank_write      (bank_write),
    .bank_position   (bank_position),
    .bank_field      (bank_field),
    .bank_wdata      (bank_wdata),
    .arm_start       (arm_start),
    .disarm          (disarm),
    .command_position(command_position),
    .coef_a_we       (coef_a_we),
    .coef_a_re       (coef_a_re),
    .coef_a_addr     (coef_a_addr),
    .coef_a_wdata    (coef_a_wdata),
    .coef_a_rdata    (coef_a_rdata)
  );

  context_banks u_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_frame   (sample_frame),
    .sample_count   (sample_count),
    .bank_write     (bank_write),
    .bank_position  (bank_position),
    .bank_field     (bank_field),
    .bank_wdata     (bank_wdata),
    .arm_accept     (arm_accept),
    .arm_position   (check_position),
    .arm_dphase     (arm_dphase),
    .arm_rphase     (arm_rphase),
    .disarm         (disarm),
    .prime_done     (prime_done),
    .switch_now     (switch_now),
    .new_carrier    (new_carrier),
    .shadow_freq    (shadow_freq),
    .shadow_phase   (shadow_phase),
    .shadow_enable  (shadow_enable),
    .shadow_plan    (shadow_plan),
    .shadow_profile (shadow_profile),
    .shadow_tag     (shadow_tag),
    .shadow_dphase  (shadow_dphase),
    .shadow_rphase  (shadow_rphase),
    .live_freq      (live_freq),
    .live_enable    (live_enable),
    .live_plan      (live_plan),
    .live_profile   (live_profile),
    .live_tag       (live_tag),
    .live_dphase    (live_dphase),
    .live_rphase    (live_rphase),
    .live_region    (live_region),
    .armed          (armed),
    .primed         (primed),
    .region_busy    (region_busy),
    .profile_busy   (profile_busy),
    .desc_strobe    (desc_strobe),
    .desc_live      (desc_live),
    .desc_first     (desc_first),
    .desc_emit      (desc_emit),
    .desc_plan      (desc_plan),
    .desc_addr      (desc_addr),
    .desc_skip      (desc_skip),
    .desc_phase     (desc_phase)
  );

  admission u_admission (
    .clk             (clk),
    .rst_n           (rst_n),
    .arm_start       (arm_start),
    .disarm          (disarm),
    .command_position(command_position),
    .armed           (armed),
    .switch_now      (switch_now),
    .live_enable     (live_enable),
    .live_plan       (live_plan),
    .live_dphase     (live_dphase),
    .live_rphase     (live_rphase),
    .shadow_enable   (shadow_enable),
    .shadow_plan     (shadow_plan),
    .shadow_dphase   (shadow_dphase),
    .shadow_rphase   (shadow_rphase),
    .busy            (check_busy),
    .check_position  (check_position),
    .arm_accept      (arm_accept),
    .arm_dphase      (arm_dphase),
    .arm_rphase      (arm_rphase),
    .result          (result),
    .result_position (result_position)
  );

  prime_ctrl u_prime (
    .clk        (clk),
    .rst_n      (rst_n),
    .armed      (armed),
    .primed     (primed),
    .region_busy(region_busy),
    .live_region(live_region),
    .desc_strobe(desc_strobe),
    .desc_emit  (desc_emit),
    .prime_valid(prime_valid),
    .prime_addr (prime_addr),
    .prime_done (prime_done)
  );

  out_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_count  (sample_count),
    .switch_now    (switch_now),
    .new_carrier   (new_carrier),
    .desc_strobe   (desc_strobe),
    .desc_emit     (desc_emit),
    .desc_addr     (desc_addr),
    .desc_skip     (desc_skip),
    .desc_phase    (desc_phase),
    .live_profile  (live_profile),
    .live_tag      (live_tag),
    .mac_start     (mac_start),
    .hist_raddr_old(hist_raddr_old),
    .hist_raddr_new(hist_raddr_new),
    .hist_ren      (hist_ren),
    .coef_raddr_old(coef_raddr_old),
    .coef_raddr_new(coef_raddr_new),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_release (issue_release),
    .clock_count   (clock_count),
    .late          (late),
    .settling      (settling),
    .busy          (queue_busy)
  );

  // clock gate enables
  logic [POSITIONS-1:0] in_use;

  assign in_use = live_enable | armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= '0;
      unit_active <= 1'b0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++)
        engine_active[engine] <= in_use[2 * engine] || in_use[2 * engine + 1];
      unit_active <= |in_use || queue_busy;
    end
  end

endmodule
