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

  // lowest position waiting for its shadow region
  logic [POSITIONS-1:0] waiting;
  logic                 any_waiting;
  logic [1:0]           first_waiting;

  // a position finished in the last clock is marked primed only at the next edge
  assign waiting = armed & ~primed & ~prime_done & ~region_busy;
  assign any_waiting = |waiting;

  always_comb begin
    first_waiting = '0;
    for (int position = POSITIONS - 1; position >= 0; position--) begin
      if (waiting[position])
        first_waiting = 2'(position);
    end
  end

  // one position at a time, 32 words in clocks free of cic writes
  logic       active;
  logic [1:0] position;
  logic [4:0] word;
  logic       abort;
  logic       write_word;

  assign abort = active && !armed[position];
  assign write_word = active && !abort && !cic_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      word <= '0;
      prime_valid <= 1'b0;
      prime_addr <= '0;
      prime_done <= '0;
    end else begin
      prime_valid <= write_word;
      prime_done <= '0;

      if (!active) begin
        active <= any_waiting;
        position <= first_waiting;
        word <= '0;
      end else if (abort) begin
        active <= 1'b0;
      end else if (write_word) begin
        prime_addr <= {position, !live_region[position], word};
        word <= word + 5'd1;
        if (word == 5'd31) begin
          active <= 1'b0;
          prime_done[position] <= 1'b1;
        end
      end
    end
  end

endmodule
