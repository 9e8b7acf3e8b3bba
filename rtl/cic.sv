module cic
  import ddc_pkg::*;
#(
  // the engines differ only in their connections
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mix_valid,
  input  logic        mix_slot,
  input  logic [17:0] mix_i,
  input  logic [17:0] mix_q,
  input  logic        mix_first,
  input  logic        mix_emit,
  input  logic [1:0]  mix_plan,
  input  logic [7:0]  mix_addr,

  output logic        cic_valid,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q,
  output logic [7:0]  cic_addr,
  output logic        pipeline_busy
);

  // control
  logic       comb_run;
  logic       comb_clear;
  logic       comb_slot;
  logic [1:0] comb_plan;
  logic [7:0] comb_addr;
  logic       round_valid;
  logic [1:0] round_plan;
  logic [7:0] round_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_run <= 1'b0;
      comb_clear <= 1'b0;
      round_valid <= 1'b0;
      cic_valid <= 1'b0;
    end else begin
      comb_run <= mix_valid && mix_emit;
      comb_clear <= mix_valid && mix_first;
      round_valid <= comb_run;
      cic_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    comb_slot <= mix_slot;
    comb_plan <= mix_plan;
    comb_addr <= mix_addr;
    round_plan <= comb_plan;
    round_addr <= comb_addr;
    cic_addr <= round_addr;
  end

  assign pipeline_busy = comb_run || comb_clear || round_valid || cic_valid;

  // carry-save adder of three words
  function automatic logic [1:0][26:0] compress(
    input logic [26:0] first,
    input logic [26:0] second,
    input logic [26:0] third
  );
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // one decimator per component, each shared by the two slots of the engine
  logic [1:0][17:0] mixed;

  assign mixed = {mix_q, mix_i};

  for (genvar component = 0; component < 2; component++) begin : g_component
    logic [26:0] sample;

    assign sample = 27'($signed(mixed[component]));

    // integrators, all three from the old state so that they take one clock
    logic [1:0][26:0] integrator1;
    logic [1:0][26:0] integrator2;
    logic [1:0][26:0] integrator3;
    logic [26:0]      old1;
    logic [26:0]      old2;
    logic [26:0]      old3;
    logic [1:0][26:0] partial;
    logic [1:0][26:0] total;

    assign old1 = mix_first ? 27'd0 : integrator1[mix_slot];
    assign old2 = mix_first ? 27'd0 : integrator2[mix_slot];
    assign old3 = mix_first ? 27'd0 : integrator3[mix_slot];

    // i2 + i1 + x is shared by the second and third integrator
    assign partial = compress(old2, old1, sample);
    assign total = compress(old3, partial[0], partial[1]);

    always_ff @(posedge clk) begin
      if (mix_valid) begin
        integrator1[mix_slot] <= old1 + sample;
        integrator2[mix_slot] <= partial[0] + partial[1];
        integrator3[mix_slot] <= total[0] + total[1];
      end
    end

    // combs, all three from the delays so that they take one clock
    logic [1:0][26:0] delay1;
    logic [1:0][26:0] delay2;
    logic [1:0][26:0] delay3;
    logic [26:0]      newest;
    logic [26:0]      held1;
    logic [26:0]      held2;
    logic [26:0]      held3;
    logic [1:0][26:0] difference;
    logic [1:0][26:0] comb;
    logic [25:0]      comb3;
    logic [22:0]      comb_output;

    assign newest = integrator3[comb_slot];
    assign held1 = comb_clear ? 27'd0 : delay1[comb_slot];
    assign held2 = comb_clear ? 27'd0 : delay2[comb_slot];
    assign held3 = comb_clear ? 27'd0 : delay3[comb_slot];

    // Subtrahends enter as ones' complements. The ones they lack go into the
    // free low bit of each carry word and into the carry input of the adders.
    assign difference = compress(newest, ~held1, ~held2);
    assign comb = compress(difference[0], difference[1] | 27'd1, ~held3);
    assign comb3 = 26'(comb[0] + (comb[1] | 27'd1) + 27'd1);

    always_ff @(posedge clk) begin
      if (comb_run) begin
        delay1[comb_slot] <= newest;
        delay2[comb_slot] <= newest - held1;
        delay3[comb_slot] <= difference[0] + (difference[1] | 27'd1) + 27'd1;
      end else if (comb_clear) begin
        delay1[comb_slot] <= 27'd0;
        delay2[comb_slot] <= 27'd0;
        delay3[comb_slot] <= 27'd0;
      end
    end

    // The mixer output stays within +-46340, so c3 stays within 26 bits and
    // the rounded output within +-23170. Bit 26 and the clip of sat16 are
    // therefore left out. The three low bits are below every rounding point.
    always_ff @(posedge clk) begin
      comb_output <= 23'(comb3 >> 3);
    end

    // rnd(c3, 3 log2(D) + 1), first shifted down to the rounding bit
    logic [16:0] shifted;
    logic [16:0] rounded;
    logic [15:0] result;

    assign shifted = round_plan == PLAN_5MHZ ? comb_output[22:6]
                   : round_plan == PLAN_10MHZ ? comb_output[19:3]
                   : comb_output[16:0];

    assign rounded = shifted + 17'd1;

    always_ff @(posedge clk) begin
      result <= 16'(rounded >> 1);
    end
  end

  assign cic_i = g_component[0].result;
  assign cic_q = g_component[1].result;

endmodule
