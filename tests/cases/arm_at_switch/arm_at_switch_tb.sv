`timescale 1ns/1ps

module arm_at_switch_tb;

  localparam int POSITIONS = 4;
  localparam int NEAR_CLOCKS = 24;

  ddc_pool_tb bench ();

  // admission inputs in the scheduler
  logic                 arm_start;
  logic [1:0]           position;
  logic [POSITIONS-1:0] switch_now;
  logic [POSITIONS-1:0] shadow_enable;

  assign arm_start = bench.dut.u_sched.u_admission.arm_start;
  assign position = bench.dut.u_sched.u_admission.command_position;
  assign switch_now = bench.dut.u_sched.u_admission.switch_now;
  assign shadow_enable = bench.dut.u_sched.u_admission.shadow_enable;

  longint clocks = 0;
  int     arms = 0;
  int     meets = 0;
  longint last_arm[POSITIONS];
  longint last_switch[POSITIONS];

  initial begin
    foreach (last_arm[p]) begin
      last_arm[p] = -1000;
      last_switch[p] = -1000;
    end
  end

  // Values are read as the edge finds them, before its own updates. An ARM
  // within NEAR_CLOCKS of a switch of its position is printed with its offset,
  // negative when it executes ahead of the strobe.
  always @(posedge bench.dsp_clk) begin
    clocks++;
    if (arm_start) begin
      arms++;
      last_arm[position] = clocks;
      if (switch_now[position]) begin
        string made_live;
        made_live = shadow_enable[position] ? "a carrier" : "an empty position";
        meets++;
        $display("meet: clock %0d (%0.3f ns), ARM of position %0d, the strobe makes %s live", clocks, $realtime, position,
                 made_live);
      end else if (clocks - last_switch[position] <= NEAR_CLOCKS) begin
        $display("near: clock %0d, ARM of position %0d, offset %0d", clocks, position, clocks - last_switch[position]);
      end
    end
    for (int p = 0; p < POSITIONS; p++) begin
      if (switch_now[p]) begin
        last_switch[p] = clocks;
        if (last_arm[p] != clocks && clocks - last_arm[p] <= NEAR_CLOCKS)
          $display("near: clock %0d, ARM of position %0d, offset %0d", last_arm[p], p, last_arm[p] - clocks);
      end
    end
  end

  final $display("arm_at_switch_tb: %0d ARM starts, %0d in the clock of a strobe that switches their position", arms, meets);

endmodule
