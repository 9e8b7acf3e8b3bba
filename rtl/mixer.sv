module mixer #(
  // the engines differ only in their connections
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sample_valid,
  input  logic [15:0]      sample_i,
  input  logic [15:0]      sample_q,

  input  logic [1:0]       switch_now,
  input  logic [1:0][31:0] shadow_freq,
  input  logic [1:0][31:0] shadow_phase,
  input  logic [1:0][31:0] live_freq,

  input  logic [1:0]       desc_live,
  input  logic [1:0]       desc_first,
  input  logic [1:0]       desc_emit,
  input  logic [1:0][1:0]  desc_plan,
  input  logic [1:0][7:0]  desc_addr,

  output logic             mix_valid,
  output logic             mix_slot,
  output logic [17:0]      mix_i,
  output logic [17:0]      mix_q,
  output logic             mix_first,
  output logic             mix_emit,
  output logic [1:0]       mix_plan,
  output logic [7:0]       mix_addr,
  output logic             pipeline_busy
);

  // phase accumulators
  logic [1:0][31:0] phase;
  logic [1:0][31:0] phase_next;
  logic [1:0][31:0] shadow_next;

  for (genvar slot = 0; slot < 2; slot++) begin : g_phase
    // A position that switches starts from its shadow bank at this sample.
    // The shadow bank cannot change while it is armed, so its first step is
    // summed a clock ahead and the late switch select only picks the result.
    assign phase[slot] = switch_now[slot] ? shadow_phase[slot] : phase_next[slot];

    always_ff @(posedge clk) begin
      shadow_next[slot] <= shadow_phase[slot] + shadow_freq[slot];
    end

    always_ff @(posedge clk) begin
      if (sample_valid)
        phase_next[slot] <= switch_now[slot] ? shadow_next[slot] : phase_next[slot] + live_freq[slot];
    end
  end

  // Table lookup, folded onto the first octant. The even slot looks up in
  // the sample clock, so its two candidate phases are folded before the late
  // switch select. The odd slot looks up one clock later from a register.
  typedef struct packed {
    logic       cosine_negative;
    logic       sine_negative;
    logic       swap;
    logic [7:0] offset;
  } lookup_t;

  function automatic lookup_t fold(input logic [9:0] index);
    fold.cosine_negative = index[9] ^ index[8];
    fold.sine_negative = index[9];
    fold.swap = index[8] ^ index[7];
    fold.offset = index[7] ? 8'd0 - index[7:0] : index[7:0];
  endfunction

  lookup_t shadow_lookup;
  lookup_t next_lookup;
  lookup_t even_lookup;
  lookup_t odd_lookup;
  lookup_t lookup;

  always_ff @(posedge clk) begin
    shadow_lookup <= fold(shadow_phase[0][31:22]);
    next_lookup <= fold(phase_next[0][31:22]);
  end

  assign even_lookup = switch_now[0] ? shadow_lookup : next_lookup;

  always_ff @(posedge clk) begin
    odd_lookup <= fold(phase[1][31:22]);
  end

  assign lookup = sample_valid ? even_lookup : odd_lookup;

  logic [14:0] octant_sine;
  logic [14:0] octant_cosine;

  nco_table u_table (
    .offset(lookup.offset),
    .sine  (octant_sine),
    .cosine(octant_cosine)
  );

  // operands, the samples in radix-4 booth digits {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_digit[2] = bits[2];
  endfunction

  logic [16:0] extended_i;
  logic [16:0] extended_q;
  logic [23:0] encoded_i;
  logic [23:0] encoded_q;

  assign extended_i = {sample_i, 1'b0};
  assign extended_q = {sample_q, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_encode
    assign encoded_i[3 * digit +: 3] = booth_digit(extended_i[2 * digit +: 3]);
    assign encoded_q[3 * digit +: 3] = booth_digit(extended_q[2 * digit +: 3]);
  end

  logic        operand_valid;
  logic        operand_slot;
  logic [23:0] digits_i;
  logic [23:0] digits_q;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_slot <= 1'b0;
    end else begin
      operand_valid <= sample_valid || (operand_valid && !operand_slot);
      operand_slot <= !sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    digits_i <= encoded_i;
    digits_q <= encoded_q;
    cosine_magnitude <= lookup.swap ? octant_sine : octant_cosine;
    sine_magnitude <= lookup.swap ? octant_cosine : octant_sine;
    cosine_negative <= lookup.cosine_negative;
    sine_negative <= lookup.sine_negative;
  end

  // One partial product row, negated as its ones' complement with the
  // missing one added in a correction row. The sign bit is inverted, so that
  // no row needs sign extension, and a constant takes the inverted bits back.
  function automatic logic [16:0] booth_row(
    input logic [2:0]  digit,
    input logic [14:0] multiplicand,
    input logic        negate
  );
    logic [15:0] selected;
    logic        flip;
    selected = ({16{digit[0]}} & {1'b0, multiplicand}) | ({16{digit[1]}} & {multiplicand, 1'b0});
    flip = digit[2] ^ negate;
    booth_row = {~flip, selected ^ {16{flip}}};
  endfunction

  // -2**16 for each of the sixteen rows of the two products
  localparam logic [32:0] ROW_SIGNS = 33'(-(34'sd2 ** 17) * 34'sd21845);
  localparam int ROWS = 19;
  localparam int LEVELS = 6;

  // mi = I C + Q S and mq = Q C - I S
  for (genvar component = 0; component < 2; component++) begin : g_product
    logic [23:0] cosine_digits;
    logic [23:0] sine_digits;
    logic        sine_negate;

    assign cosine_digits = component == 0 ? digits_i : digits_q;
    assign sine_digits = component == 0 ? digits_q : digits_i;
    assign sine_negate = component == 0 ? sine_negative : !sine_negative;

    // partial products
    logic [32:0] rows [ROWS];
    logic [15:0] cosine_flips;
    logic [15:0] sine_flips;

    for (genvar digit = 0; digit < 8; digit++) begin : g_row
      assign rows[digit] = 33'(booth_row(cosine_digits[3 * digit +: 3], cosine_magnitude, cosine_negative))
                           << (2 * digit);
      assign rows[8 + digit] = 33'(booth_row(sine_digits[3 * digit +: 3], sine_magnitude, sine_negate))
                               << (2 * digit);
      assign cosine_flips[2 * digit +: 2] = {1'b0, cosine_digits[3 * digit + 2] ^ cosine_negative};
      assign sine_flips[2 * digit +: 2] = {1'b0, sine_digits[3 * digit + 2] ^ sine_negate};
    end

    assign rows[16] = 33'(cosine_flips);
    assign rows[17] = 33'(sine_flips);
    assign rows[18] = ROW_SIGNS;

    // carry-save adders, three rows into two until two are left
    logic [32:0] sum_row;
    logic [32:0] carry_row;

    always_comb begin : reduce
      logic [32:0] tree [ROWS];
      logic [32:0] first;
      logic [32:0] second;
      logic [32:0] third;
      int          count;
      for (int row = 0; row < ROWS; row++)
        tree[row] = rows[row];
      count = ROWS;
      for (int level = 0; level < LEVELS; level++) begin
        for (int group = 0; group < ROWS / 3; group++) begin
          if (group < count / 3) begin
            first = tree[3 * group];
            second = tree[3 * group + 1];
            third = tree[3 * group + 2];
            tree[2 * group] = first ^ second ^ third;
            tree[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < count % 3)
            tree[count / 3 * 2 + rest] = tree[count / 3 * 3 + rest];
        end
        count = count / 3 * 2 + count % 3;
      end
      sum_row = tree[0];
      carry_row = tree[1];
    end

    logic [32:0] product_sum;
    logic [32:0] product_carry;

    always_ff @(posedge clk) begin
      product_sum <= sum_row;
      product_carry <= carry_row;
    end

    // bit 14 is the rounding bit of rnd(x, 15)
    logic [32:0] total;
    logic [18:0] rounding;
    logic [17:0] result;

    assign total = product_sum + product_carry;

    always_ff @(posedge clk) begin
      rounding <= 19'(total >> 14);
    end

    always_ff @(posedge clk) begin
      result <= rounding[18:1] + 18'(rounding[0]);
    end
  end

  assign mix_i = g_product[0].result;
  assign mix_q = g_product[1].result;

  // valid and slot, qualified by the live flag from the product stage on
  logic product_valid;
  logic product_slot;
  logic rounding_valid;
  logic rounding_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot <= 1'b0;
      rounding_valid <= 1'b0;
      rounding_slot <= 1'b0;
      mix_valid <= 1'b0;
      mix_slot <= 1'b0;
    end else begin
      product_valid <= operand_valid && desc_live[operand_slot];
      product_slot <= operand_slot;
      rounding_valid <= product_valid;
      rounding_slot <= product_slot;
      mix_valid <= rounding_valid;
      mix_slot <= rounding_slot;
    end
  end

  // descriptor of the slot, taken while the scheduler still holds it
  logic       product_first;
  logic       product_emit;
  logic [1:0] product_plan;
  logic [7:0] product_addr;
  logic       rounding_first;
  logic       rounding_emit;
  logic [1:0] rounding_plan;
  logic [7:0] rounding_addr;

  always_ff @(posedge clk) begin
    product_first <= desc_first[operand_slot];
    product_emit <= desc_emit[operand_slot];
    product_plan <= desc_plan[operand_slot];
    product_addr <= desc_addr[operand_slot];
    rounding_first <= product_first;
    rounding_emit <= product_emit;
    rounding_plan <= product_plan;
    rounding_addr <= product_addr;
    mix_first <= rounding_first;
    mix_emit <= rounding_emit;
    mix_plan <= rounding_plan;
    mix_addr <= rounding_addr;
  end

  assign pipeline_busy = product_valid || rounding_valid || mix_valid;

endmodule
