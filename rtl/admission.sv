module admission
  import ddc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      arm_start,
  input  logic                      disarm,
  input  logic [1:0]                command_position,

  input  logic [POSITIONS-1:0]      armed,
  input  logic [POSITIONS-1:0]      switch_now,
  input  logic [POSITIONS-1:0]      live_enable,
  input  logic [POSITIONS-1:0][1:0] live_plan,
  input  logic [POSITIONS-1:0][2:0] live_dphase,
  input  logic [POSITIONS-1:0][3:0] live_rphase,
  input  logic [POSITIONS-1:0]      shadow_enable,
  input  logic [POSITIONS-1:0][1:0] shadow_plan,
  input  logic [POSITIONS-1:0][2:0] shadow_dphase,
  input  logic [POSITIONS-1:0][3:0] shadow_rphase,

  output logic                      busy,
  output logic [1:0]                check_position,
  output logic                      arm_accept,
  output logic [2:0]                arm_dphase,
  output logic [3:0]                arm_rphase,
  output logic [2:0]                result,
  output logic [1:0]                result_position
);

  localparam logic [2:0] RESULT_ACCEPTED = 3'd1;
  localparam logic [2:0] RESULT_CAPACITY = 3'd2;
  localparam logic [2:0] RESULT_PHASE = 3'd3;
  localparam logic [2:0] RESULT_WAIT = 3'd4;
  localparam logic [2:0] RESULT_ARMED = 3'd5;
  localparam logic [2:0] RESULT_DISARMED = 3'd6;

  localparam int LANES = 9;
  localparam logic [7:0] LAST_STEP = 8'(2 * FRAME_SAMPLES - 1);
  localparam logic [6:0] LAST_COUNT = 7'(FRAME_SAMPLES - 1);

  // start - (c0 + 6) at most 10
  localparam logic [4:0] WORST_ALLOWED = 5'd16;

  // the result is given exactly 2,000 clocks after the ARM write
  localparam logic [10:0] HOLD_CLOCKS = 11'd1999;

  typedef enum logic [3:0] {
    IDLE,
    WEIGH,
    SEARCH,
    RUN,
    DRAIN,
    PICK,
    NEXT,
    FINISH,
    HOLD
  } state_t;

  state_t state;

  assign busy = state != IDLE;

  // resulting set: armed positions with their armed bank, the others live
  logic [POSITIONS-1:0]      set_enable;
  logic [POSITIONS-1:0][1:0] set_plan;
  logic [POSITIONS-1:0][2:0] set_dphase;
  logic [POSITIONS-1:0][3:0] set_rphase;
  logic                      own_enable;
  logic [1:0]                own_plan;

  // an arming in the clock of a strobe is judged after the strobe
  logic [POSITIONS-1:0] armed_after;
  logic                 start_check;
  logic                 already_armed;

  assign armed_after = armed & ~switch_now;
  assign start_check = state == IDLE && arm_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_enable <= '0;
      set_plan <= '0;
      set_dphase <= '0;
      set_rphase <= '0;
      own_enable <= 1'b0;
      own_plan <= '0;
      check_position <= '0;
      already_armed <= 1'b0;
    end else if (start_check) begin
      for (int position = 0; position < POSITIONS; position++) begin
        if (armed[position]) begin
          set_enable[position] <= shadow_enable[position] && position != int'(command_position);
          set_plan[position] <= shadow_plan[position];
          set_dphase[position] <= shadow_dphase[position];
          set_rphase[position] <= shadow_rphase[position];
        end else begin
          set_enable[position] <= live_enable[position] && position != int'(command_position);
          set_plan[position] <= live_plan[position];
          set_dphase[position] <= live_dphase[position];
          set_rphase[position] <= live_rphase[position];
        end
      end
      own_enable <= shadow_enable[command_position];
      own_plan <= shadow_plan[command_position];
      check_position <= command_position;
      already_armed <= armed_after[command_position];
    end
  end

  // capacity
  logic [5:0] load;

  always_comb begin
    load = 6'(plan_weight(own_plan));
    for (int position = 0; position < POSITIONS; position++) begin
      if (set_enable[position])
        load = load + 6'(plan_weight(set_plan[position]));
    end
  end

  // decimation phase free of the other positions' emitting samples
  logic [2:0] dphase;
  logic [2:0] own_mask;
  logic [2:0] last_dphase;
  logic       phase_free;

  assign own_mask = 3'((4'd1 << plan_log2_decimation(own_plan)) - 4'd1);
  assign last_dphase = own_mask;

  always_comb begin
    phase_free = 1'b1;
    for (int position = 0; position < POSITIONS; position++) begin
      logic [2:0] common_mask;
      common_mask = own_mask & 3'((4'd1 << plan_log2_decimation(set_plan[position])) - 4'd1);
      if (set_enable[position] && ((dphase ^ set_dphase[position]) & common_mask) == '0)
        phase_free = 1'b0;
    end
  end

  // shadow run from an empty queue over two periods of raw samples
  logic [7:0] step;
  logic [6:0] count;
  logic [1:0] count_mod3;

  logic [POSITIONS-1:0]      other_emit;
  logic [POSITIONS-1:0][3:0] other_index;
  logic [POSITIONS-1:0]      other_output;
  logic                      own_emit;
  logic [3:0]                own_index;
  logic                      output_odd;
  logic [3:0]                earliest;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_other
    sample_index u_index (
      .sample_count(count),
      .enable      (set_enable[position]),
      .plan        (set_plan[position]),
      .dphase      (set_dphase[position]),
      .emit        (other_emit[position]),
      .index       (other_index[position])
    );

    assign other_output[position] = other_emit[position] && other_index[position] != set_rphase[position];
  end

  sample_index u_own_index (
    .sample_count(count),
    .enable      (1'b1),
    .plan        (own_plan),
    .dphase      (dphase),
    .emit        (own_emit),
    .index       (own_index)
  );

  // slot-aligned earliest start relative to 2n: ready at 2n + 6 (even) or 2n + 7 (odd)
  assign output_odd = own_emit ? check_position[0] : |(other_output & 4'b1010);

  always_comb begin
    case (count_mod3)
      2'd0: earliest = 4'd7;
      2'd1: earliest = 4'd8;
      default: earliest = output_odd ? 4'd9 : 4'd6;
    endcase
  end

  logic       lane_clear;
  logic       lane_step;
  logic       lane_other;
  logic       lane_own_emit;
  logic [3:0] lane_own_index;
  logic [3:0] lane_earliest;
  logic       lane_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_step <= 1'b0;
      lane_other <= 1'b0;
      lane_own_emit <= 1'b0;
      lane_own_index <= '0;
      lane_earliest <= '0;
      lane_second <= 1'b0;
    end else begin
      lane_step <= state == RUN;
      lane_other <= |other_output;
      lane_own_emit <= own_emit;
      lane_own_index <= own_index;
      lane_earliest <= earliest;
      lane_second <= step > 8'(LAST_COUNT);
    end
  end

  assign lane_clear = state == SEARCH;

  logic [LANES-1:0][4:0] worst;

  shadow_sched #(.LANES(LANES)) u_shadow (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (lane_clear),
    .step         (lane_step),
    .other_output (lane_other),
    .own_emit     (lane_own_emit),
    .own_index    (lane_own_index),
    .earliest     (lane_earliest),
    .second_period(lane_second),
    .worst        (worst)
  );

  // search, smallest figure kept, first on a tie
  logic [3:0] lane;
  logic [3:0] last_lane;
  logic [4:0] best;
  logic [2:0] best_dphase;
  logic [3:0] best_rphase;
  logic       any_free;
  logic       accepting;
  logic [2:0] verdict;
  logic [10:0] timer;

  assign last_lane = plan_decimation_ratio(own_plan) - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dphase <= '0;
      step <= '0;
      count <= '0;
      count_mod3 <= '0;
      lane <= '0;
      best <= '0;
      best_dphase <= '0;
      best_rphase <= '0;
      any_free <= 1'b0;
      accepting <= 1'b0;
      verdict <= '0;
      timer <= '0;
      result <= '0;
      result_position <= '0;
    end else begin
      if (state == IDLE)
        timer <= HOLD_CLOCKS;
      else if (timer != '0)
        timer <= timer - 11'd1;

      case (state)
        IDLE: begin
          if (arm_start) begin
            state <= WEIGH;
          end else if (disarm) begin
            result <= RESULT_DISARMED;
            result_position <= command_position;
          end
        end

        WEIGH: begin
          dphase <= '0;
          best <= '1;
          best_dphase <= '0;
          best_rphase <= '0;
          any_free <= 1'b0;
          if (already_armed) begin
            state <= HOLD;
            verdict <= RESULT_ARMED;
          end else if (!own_enable) begin
            state <= HOLD;
            verdict <= RESULT_ACCEPTED;
          end else if (load > 6'(CAPACITY)) begin
            state <= HOLD;
            verdict <= RESULT_CAPACITY;
          end else begin
            state <= SEARCH;
          end
        end

        SEARCH: begin
          step <= '0;
          count <= '0;
          count_mod3 <= '0;
          if (phase_free) begin
            state <= RUN;
            any_free <= 1'b1;
          end else begin
            state <= NEXT;
          end
        end

        RUN: begin
          step <= step + 8'd1;
          count <= (count == LAST_COUNT) ? 7'd0 : count + 7'd1;
          count_mod3 <= (count_mod3 == 2'd2) ? 2'd0 : count_mod3 + 2'd1;
          if (step == LAST_STEP)
            state <= DRAIN;
        end

        DRAIN: begin
          lane <= '0;
          state <= PICK;
        end

        PICK: begin
          if (worst[lane] < best) begin
            best <= worst[lane];
            best_dphase <= dphase;
            best_rphase <= lane;
          end
          lane <= lane + 4'd1;
          if (lane == last_lane)
            state <= NEXT;
        end

        NEXT: begin
          dphase <= dphase + 3'd1;
          accepting <= any_free && best <= WORST_ALLOWED;
          if (dphase == last_dphase)
            state <= FINISH;
          else
            state <= SEARCH;
        end

        FINISH: begin
          state <= HOLD;
          if (!any_free)
            verdict <= RESULT_PHASE;
          else if (accepting)
            verdict <= RESULT_ACCEPTED;
          else
            verdict <= RESULT_WAIT;
        end

        HOLD: begin
          if (timer == '0) begin
            state <= IDLE;
            result <= verdict;
            result_position <= check_position;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // the position is armed at the edge that ends the check
  assign arm_accept = state == HOLD && timer == '0 && verdict == RESULT_ACCEPTED;
  assign arm_dphase = best_dphase;
  assign arm_rphase = best_rphase;

endmodule
