module out_align (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic [3:0]  issue_tag,
  input  logic [5:0]  issue_release,
  input  logic [5:0]  clock_count,

  input  logic        sum_valid,
  input  logic [15:0] sum_i,
  input  logic [15:0] sum_q,

  output logic        cx_valid,
  output logic [3:0]  cx_tag,
  output logic [15:0] cx_i,
  output logic [15:0] cx_q
);

  // Starts are at least 3 clocks apart, and an output is released at most
  // 22 clocks after its start, so four entries in each queue are enough.
  localparam int DEPTH = 4;

  // issued outputs waiting for their sums
  logic [3:0] issue_tags [DEPTH];
  logic [5:0] issue_releases [DEPTH];
  logic [1:0] issue_write;
  logic [1:0] issue_read;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issue_tags[issue_write] <= issue_tag;
      issue_releases[issue_write] <= issue_release;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_write <= '0;
      issue_read <= '0;
    end else begin
      if (issue_valid)
        issue_write <= issue_write + 2'd1;
      if (sum_valid)
        issue_read <= issue_read + 2'd1;
    end
  end

  // finished outputs waiting for their release
  logic [3:0]  ready_tags [DEPTH];
  logic [5:0]  ready_releases [DEPTH];
  logic [15:0] ready_i [DEPTH];
  logic [15:0] ready_q [DEPTH];
  logic [1:0]  ready_write;
  logic [1:0]  ready_read;
  logic [2:0]  ready_count;
  logic [5:0]  next_count;
  logic        release_now;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      ready_tags[ready_write] <= issue_tags[issue_read];
      ready_releases[ready_write] <= issue_releases[issue_read];
      ready_i[ready_write] <= sum_i;
      ready_q[ready_write] <= sum_q;
    end
  end

  // the release value is the count after the release edge
  assign next_count = clock_count + 6'd1;
  assign release_now = ready_count != 3'd0 && ready_releases[ready_read] == next_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_write <= '0;
      ready_read <= '0;
      ready_count <= '0;
    end else begin
      if (sum_valid)
        ready_write <= ready_write + 2'd1;
      if (release_now)
        ready_read <= ready_read + 2'd1;
      ready_count <= ready_count + 3'(sum_valid) - 3'(release_now);
    end
  end

  // output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_valid <= 1'b0;
      cx_tag <= '0;
      cx_i <= '0;
      cx_q <= '0;
    end else if (release_now) begin
      cx_valid <= 1'b1;
      cx_tag <= ready_tags[ready_read];
      cx_i <= ready_i[ready_read];
      cx_q <= ready_q[ready_read];
    end else begin
      cx_valid <= 1'b0;
      cx_tag <= '0;
      cx_i <= '0;
      cx_q <= '0;
    end
  end

endmodule
