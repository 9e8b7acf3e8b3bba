module context_banks
  import ddc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       sample_valid,
  input  logic                       sample_frame,
  input  logic [6:0]                 sample_count,

  input  logic                       bank_write,
  input  logic [1:0]                 bank_position,
  input  logic [1:0]                 bank_field,
  input  logic [31:0]                bank_wdata,

  input  logic                       arm_accept,
  input  logic [1:0]                 arm_position,
  input  logic [2:0]                 arm_dphase,
  input  logic [3:0]                 arm_rphase,
  input  logic                       disarm,
  input  logic [POSITIONS-1:0]       prime_done,

  output logic [POSITIONS-1:0]       switch_now,
  output logic [POSITIONS-1:0]       new_carrier,

  output logic [POSITIONS-1:0][31:0] shadow_freq,
  output logic [POSITIONS-1:0][31:0] shadow_phase,
  output logic [POSITIONS-1:0]       shadow_enable,
  output logic [POSITIONS-1:0][1:0]  shadow_plan,
  output logic [POSITIONS-1:0][1:0]  shadow_profile,
  output logic [POSITIONS-1:0][3:0]  shadow_tag,
  output logic [POSITIONS-1:0][2:0]  shadow_dphase,
  output logic [POSITIONS-1:0][3:0]  shadow_rphase,

  output logic [POSITIONS-1:0][31:0] live_freq,
  output logic [POSITIONS-1:0]       live_enable,
  output logic [POSITIONS-1:0][1:0]  live_plan,
  output logic [POSITIONS-1:0][1:0]  live_profile,
  output logic [POSITIONS-1:0][3:0]  live_tag,
  output logic [POSITIONS-1:0][2:0]  live_dphase,
  output logic [POSITIONS-1:0][3:0]  live_rphase,
  output logic [POSITIONS-1:0]       live_region,

  output logic [POSITIONS-1:0]       armed,
  output logic [POSITIONS-1:0]       primed,
  output logic [POSITIONS-1:0]       region_busy,
  output logic [POSITIONS-1:0]       profile_busy,

  output logic                       desc_strobe,
  output logic [POSITIONS-1:0]       desc_live,
  output logic [POSITIONS-1:0]       desc_first,
  output logic [POSITIONS-1:0]       desc_emit,
  output logic [POSITIONS-1:0][1:0]  desc_plan,
  output logic [POSITIONS-1:0][7:0]  desc_addr,
  output logic [POSITIONS-1:0]       desc_skip,
  output logic [POSITIONS-1:0][2:0]  desc_phase
);

  localparam logic [1:0] FIELD_FREQ = 2'd0;
  localparam logic [1:0] FIELD_PHASE = 2'd1;
  localparam logic [1:0] FIELD_CONFIG = 2'd2;
  localparam logic [4:0] HOLD_CLOCKS = 5'(LATENCY - 1);

  // p = (j - r - 1) mod M
  function automatic logic [2:0] polyphase(
    input logic [1:0] plan,
    input logic [3:0] index,
    input logic [3:0] rphase
  );
    if (index > rphase)
      return 3'(index - rphase - 4'd1);
    else
      return 3'(index + plan_decimation_ratio(plan) - rphase - 4'd1);
  endfunction

  // switch when every armed position is primed
  logic switch_ready;
  logic strobe;

  assign switch_ready = |armed && ((armed & primed) == armed);
  assign strobe = sample_valid && sample_frame;
  assign switch_now = (strobe && switch_ready) ? armed : '0;
  assign new_carrier = switch_now & shadow_enable;

  // banks
  logic [POSITIONS-1:0][31:0] live_phase;
  logic [POSITIONS-1:0][4:0]  word;
  logic [POSITIONS-1:0][4:0]  hold;
  logic [POSITIONS-1:0]       left_enable;
  logic [POSITIONS-1:0][1:0]  left_profile;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic write_here;
    logic arm_here;

    assign write_here = bank_write && bank_position == 2'(position);
    assign arm_here = arm_accept && arm_position == 2'(position);

    // The banks swap at the strobe, so the shadow bank takes the configuration
    // that was live. A write in that clock lands on it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_enable[position] <= 1'b0;
        shadow_plan[position] <= '0;
        shadow_profile[position] <= '0;
        shadow_tag[position] <= '0;
        shadow_dphase[position] <= '0;
        shadow_rphase[position] <= '0;
      end else if (write_here && bank_field == FIELD_CONFIG) begin
        shadow_enable[position] <= bank_wdata[0];
        shadow_plan[position] <= bank_wdata[5:4];
        shadow_profile[position] <= bank_wdata[9:8];
        shadow_tag[position] <= bank_wdata[15:12];
        if (switch_now[position]) begin
          shadow_dphase[position] <= live_dphase[position];
          shadow_rphase[position] <= live_rphase[position];
        end
      end else if (switch_now[position]) begin
        shadow_enable[position] <= live_enable[position];
        shadow_plan[position] <= live_plan[position];
        shadow_profile[position] <= live_profile[position];
        shadow_tag[position] <= live_tag[position];
        shadow_dphase[position] <= live_dphase[position];
        shadow_rphase[position] <= live_rphase[position];
      end else if (arm_here) begin
        shadow_dphase[position] <= arm_dphase;
        shadow_rphase[position] <= arm_rphase;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_freq[position] <= '0;
        shadow_phase[position] <= '0;
      end else begin
        if (write_here && bank_field == FIELD_FREQ)
          shadow_freq[position] <= bank_wdata;
        else if (switch_now[position])
          shadow_freq[position] <= live_freq[position];

        if (write_here && bank_field == FIELD_PHASE)
          shadow_phase[position] <= bank_wdata;
        else if (switch_now[position])
          shadow_phase[position] <= live_phase[position];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live_freq[position] <= '0;
        live_phase[position] <= '0;
        live_enable[position] <= 1'b0;
        live_plan[position] <= '0;
        live_profile[position] <= '0;
        live_tag[position] <= '0;
        live_dphase[position] <= '0;
        live_rphase[position] <= '0;
        live_region[position] <= 1'b0;
      end else if (switch_now[position]) begin
        live_freq[position] <= shadow_freq[position];
        live_phase[position] <= shadow_phase[position];
        live_enable[position] <= shadow_enable[position];
        live_plan[position] <= shadow_plan[position];
        live_profile[position] <= shadow_profile[position];
        live_tag[position] <= shadow_tag[position];
        live_dphase[position] <= shadow_dphase[position];
        live_rphase[position] <= shadow_rphase[position];
        live_region[position] <= !live_region[position];
      end
    end

    // arming state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed[position] <= 1'b0;
        primed[position] <= 1'b0;
      end else begin
        if (switch_now[position] || disarm)
          armed[position] <= 1'b0;
        else if (arm_here)
          armed[position] <= 1'b1;

        if (switch_now[position] || disarm)
          primed[position] <= 1'b0;
        else if (prime_done[position])
          primed[position] <= 1'b1;
      end
    end

    // region, bank and profile left at a switch stay in use for L clocks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold[position] <= '0;
        left_enable[position] <= 1'b0;
        left_profile[position] <= '0;
      end else if (switch_now[position]) begin
        hold[position] <= HOLD_CLOCKS;
        left_enable[position] <= live_enable[position];
        left_profile[position] <= live_profile[position];
      end else if (hold[position] != '0) begin
        hold[position] <= hold[position] - 5'd1;
      end
    end

    assign region_busy[position] = hold[position] != '0;

    // descriptor for the live bank and for the bank that takes over
    logic       stay_emit;
    logic       next_emit;
    logic [3:0] stay_index;
    logic [3:0] next_index;

    sample_index u_stay_index (
      .sample_count(sample_count),
      .enable      (live_enable[position]),
      .plan        (live_plan[position]),
      .dphase      (live_dphase[position]),
      .emit        (stay_emit),
      .index       (stay_index)
    );

    sample_index u_next_index (
      .sample_count(sample_count),
      .enable      (shadow_enable[position]),
      .plan        (shadow_plan[position]),
      .dphase      (shadow_dphase[position]),
      .emit        (next_emit),
      .index       (next_index)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_live[position] <= 1'b0;
        desc_first[position] <= 1'b0;
        desc_emit[position] <= 1'b0;
        desc_plan[position] <= '0;
        desc_addr[position] <= '0;
        desc_skip[position] <= 1'b0;
        desc_phase[position] <= '0;
        word[position] <= '0;
      end else if (sample_valid) begin
        desc_first[position] <= new_carrier[position];
        if (switch_now[position]) begin
          desc_live[position] <= shadow_enable[position];
          desc_emit[position] <= next_emit;
          desc_plan[position] <= shadow_plan[position];
          desc_addr[position] <= {2'(position), !live_region[position], 5'd0};
          desc_skip[position] <= next_index == shadow_rphase[position];
          desc_phase[position] <= polyphase(shadow_plan[position], next_index, shadow_rphase[position]);
          word[position] <= next_emit ? 5'd1 : 5'd0;
        end else begin
          desc_live[position] <= live_enable[position];
          desc_emit[position] <= stay_emit;
          desc_plan[position] <= live_plan[position];
          desc_addr[position] <= {2'(position), live_region[position], word[position]};
          desc_skip[position] <= stay_index == live_rphase[position];
          desc_phase[position] <= polyphase(live_plan[position], stay_index, live_rphase[position]);
          if (stay_emit)
            word[position] <= word[position] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      desc_strobe <= 1'b0;
    else
      desc_strobe <= sample_valid;
  end

  // profiles read by live, armed and recently left carriers
  always_comb begin
    profile_busy = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (live_enable[position])
        profile_busy[live_profile[position]] = 1'b1;
      if ((armed[position] || (arm_accept && arm_position == 2'(position))) && shadow_enable[position])
        profile_busy[shadow_profile[position]] = 1'b1;
      if (region_busy[position] && left_enable[position])
        profile_busy[left_profile[position]] = 1'b1;
    end
  end

endmodule
