module prime_ctrl
  import ddc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [POSITIONS-1:0] armed,
  input  logic [POSITIONS-1:0] primed,
  input  logic [POSITIONS-1:0] region_busy,
  input  logic [POSITIONS-1:0] live_region,

  input  logic                 desc_strobe,
  input  logic [POSITIONS-1:0] desc_emit,

  output logic                 prime_valid,
  output logic [7:0]           prime_addr,
  output logic [POSITIONS-1:0] prime_done
);

  // cic writes ahead, registered at c0 + 7 (even position) or c0 + 8 (odd)
  logic       emit_even;
  logic       emit_odd;
  logic [5:0] cic_ahead;
  logic       cic_next;

  assign emit_even = desc_strobe && (desc_emit[0] || desc_emit[2]);
  assign emit_odd = desc_strobe && (desc_emit[1] || desc_emit[3]);
  assign cic_next = cic_ahead[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cic_ahead <= '0;
    else
      cic_ahead <= {cic_ahead[4:1], cic_ahead[0] || emit_even, emit_odd};
  end

  // A position armed in the last clock waits one more, so it is never primed
  // in the clock of its arming. One finished in the last clock is marked
  // primed only at the next edge.
  logic [POSITIONS-1:0] armed_before;
  logic [POSITIONS-1:0] waiting;
  logic [1:0]           target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      armed_before <= '0;
    else
      armed_before <= armed;
  end

  assign waiting = armed & armed_before & ~primed & ~prime_done & ~region_busy;

  always_comb begin
    target = '0;
    for (int position = POSITIONS - 1; position >= 0; position--) begin
      if (waiting[position])
        target = 2'(position);
    end
  end

  // lowest position first, one word in each clock free of cic writes; a
  // position keeps its words while a lower one takes over
  logic [POSITIONS-1:0][4:0] word;
  logic                      write_word;

  assign write_word = |waiting && !cic_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      prime_valid <= 1'b0;
      prime_addr <= '0;
      prime_done <= '0;
    end else begin
      prime_valid <= write_word;
      prime_done <= '0;
      for (int position = 0; position < POSITIONS; position++) begin
        if (!armed[position])
          word[position] <= '0;
      end
      if (write_word) begin
        prime_addr <= {target, !live_region[target], word[target]};
        word[target] <= word[target] + 5'd1;
        if (word[target] == 5'd31)
          prime_done[target] <= 1'b1;
      end
    end
  end

endmodule
