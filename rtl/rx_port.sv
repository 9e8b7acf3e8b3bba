module rx_port
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic        rx_frame,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,

  output logic        sample_valid,
  output logic        sample_frame,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic [6:0]  sample_count,
  output logic        cadence_error
);

  localparam logic [6:0] LAST_COUNT = 7'(FRAME_SAMPLES - 1);

  logic accept;

  // a sample in the clock right after an accepted one is dropped
  assign accept = rx_valid && !sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_frame <= 1'b0;
      cadence_error <= 1'b0;
    end else begin
      sample_valid <= accept;
      sample_frame <= accept && rx_frame;
      cadence_error <= rx_valid && sample_valid;
    end
  end

  // raw sample counter, starting from the last count so the first sample is 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= LAST_COUNT;
    else if (accept)
      sample_count <= (sample_count == LAST_COUNT) ? 7'd0 : sample_count + 7'd1;
  end

  // held until the next accepted sample, because the odd position of each
  // mixer engine takes its operands one clock after the even one
  always_ff @(posedge clk) begin
    if (accept) begin
      sample_i <= rx_i;
      sample_q <= rx_q;
    end
  end

endmodule
