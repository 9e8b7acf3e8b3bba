`timescale 1ns/1ps

module reset_x_tb;
  import ddc_pkg::*;

  localparam real DSP_HALF_NS = 3.617;
  localparam real APB_HALF_NS = 10.0;
  localparam real APB_PHASE_NS = 2.713;
  localparam real RESET_NS = 60.0;
  localparam real RESET_START_NS = 1.0;
  localparam real RESET_STAGGER_NS = 27.1;
  localparam real POLL_NS = 0.1;
  localparam real TIMEOUT_NS = 20000.0;
  localparam int CHECK_CLOCKS = 700;
  localparam int SAMPLE_START_CLOCKS = 16;
  localparam int TRANSFER_LIMIT = 32;
  localparam int READY_ATTEMPTS = 40;
  localparam logic [31:0] ID_VALUE = 32'h0DDC_0104;

  logic        dsp_clk = 1'b0;
  logic        dsp_rst_n = 1'bx;
  logic        rx_valid = 1'b0;
  logic        rx_frame = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        cx_valid;
  logic [3:0]  cx_tag;
  logic [15:0] cx_i;
  logic [15:0] cx_q;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'bx;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ddc_pool dut (
    .dsp_clk,
    .dsp_rst_n,
    .rx_valid,
    .rx_frame,
    .rx_i,
    .rx_q,
    .cx_valid,
    .cx_tag,
    .cx_i,
    .cx_q,
    .apb_clk,
    .apb_rst_n,
    .apb_paddr,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // clocks
  initial forever #(DSP_HALF_NS) dsp_clk = ~dsp_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // failures in the order seen, each unknown signal once
  string failures[$];
  string unknown_seen[$];
  bit    watching = 0;
  int    unknown_count;

  task automatic fail(string text);
    failures.push_back(text);
  endtask

  task automatic unknown(string name);
    bit seen;
    unknown_count++;
    seen = 0;
    foreach (unknown_seen[i])
      if (unknown_seen[i] == name)
        seen = 1;
    if (watching && !seen) begin
      unknown_seen.push_back(name);
      fail($sformatf("%s unknown at %0.3f ns", name, $realtime));
    end
  endtask

  // The kit's memory model takes an unknown enable or address as no access,
  // and an unknown gate enable shows only on the gated clock, so these pins
  // are watched as well as the ports.
  logic [ENGINES-1:0]   gate_unknown_engine;
  logic [MAC_UNITS-1:0] gate_unknown_unit;
  logic [MAC_UNITS-1:0] history_unknown;
  logic [MAC_UNITS-1:0] coefficient_unknown;

`define GATE_UNKNOWN(cell) $isunknown({cell .GATE, cell .SCE})
`define MACRO_UNKNOWN(cell) \
    ($isunknown({cell .A_MEN, cell .A_WEN, cell .A_REN, cell .B_MEN, cell .B_WEN, cell .B_REN}) \
     || (cell .A_MEN && $isunknown(cell .A_ADDR)) \
     || (cell .B_MEN && $isunknown(cell .B_ADDR)))

`ifndef NETLIST
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_pins
    assign gate_unknown_engine[engine] = `GATE_UNKNOWN(dut.g_engine[engine].u_gate.u_clock_gate);
  end

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_unit_pins
    assign gate_unknown_unit[unit] = `GATE_UNKNOWN(dut.g_mac[unit].u_gate.u_clock_gate);
    assign history_unknown[unit] = `MACRO_UNKNOWN(dut.g_mac[unit].u_mac.u_history.u_macro);
    assign coefficient_unknown[unit] = `MACRO_UNKNOWN(dut.g_mac[unit].u_mac.u_coefficient.u_macro);
  end
`else
  // The netlist is flat and its instance names are escaped, so a generate
  // index cannot reach them and each unit is listed.
  initial
    if (ENGINES != 2 || MAC_UNITS != 4)
      fail($sformatf("the netlist pin list is for 2 engines and 4 units, not %0d and %0d", ENGINES, MAC_UNITS));

  assign gate_unknown_engine[0] = `GATE_UNKNOWN(dut.\g_engine[0].u_gate.u_clock_gate );
  assign gate_unknown_engine[1] = `GATE_UNKNOWN(dut.\g_engine[1].u_gate.u_clock_gate );

  assign gate_unknown_unit[0] = `GATE_UNKNOWN(dut.\g_mac[0].u_gate.u_clock_gate );
  assign history_unknown[0] = `MACRO_UNKNOWN(dut.\g_mac[0].u_mac.u_history.u_macro );
  assign coefficient_unknown[0] = `MACRO_UNKNOWN(dut.\g_mac[0].u_mac.u_coefficient.u_macro );

  assign gate_unknown_unit[1] = `GATE_UNKNOWN(dut.\g_mac[1].u_gate.u_clock_gate );
  assign history_unknown[1] = `MACRO_UNKNOWN(dut.\g_mac[1].u_mac.u_history.u_macro );
  assign coefficient_unknown[1] = `MACRO_UNKNOWN(dut.\g_mac[1].u_mac.u_coefficient.u_macro );

  assign gate_unknown_unit[2] = `GATE_UNKNOWN(dut.\g_mac[2].u_gate.u_clock_gate );
  assign history_unknown[2] = `MACRO_UNKNOWN(dut.\g_mac[2].u_mac.u_history.u_macro );
  assign coefficient_unknown[2] = `MACRO_UNKNOWN(dut.\g_mac[2].u_mac.u_coefficient.u_macro );

  assign gate_unknown_unit[3] = `GATE_UNKNOWN(dut.\g_mac[3].u_gate.u_clock_gate );
  assign history_unknown[3] = `MACRO_UNKNOWN(dut.\g_mac[3].u_mac.u_history.u_macro );
  assign coefficient_unknown[3] = `MACRO_UNKNOWN(dut.\g_mac[3].u_mac.u_coefficient.u_macro );
`endif

  localparam int WATCHED = 8 + ENGINES + 3 * MAC_UNITS;

  // Data outputs are checked at all times, because the interface gives them
  // as 0 without their qualifier.
  task automatic inspect();
    unknown_count = 0;
    if ($isunknown(cx_valid))
      unknown("cx_valid");
    if ($isunknown(cx_tag))
      unknown("cx_tag");
    if ($isunknown(apb_pready))
      unknown("apb_pready");
    if ($isunknown(apb_pslverr))
      unknown("apb_pslverr");
    if ($isunknown(scan_out))
      unknown("scan_out");
    if ($isunknown(cx_i))
      unknown(cx_valid === 1'b1 ? "cx_i" : "cx_i (cx_valid low)");
    if ($isunknown(cx_q))
      unknown(cx_valid === 1'b1 ? "cx_q" : "cx_q (cx_valid low)");
    if ($isunknown(apb_prdata))
      unknown(apb_pready === 1'b1 ? "apb_prdata" : "apb_prdata (apb_pready low)");
    for (int engine = 0; engine < ENGINES; engine++)
      if (gate_unknown_engine[engine])
        unknown($sformatf("clock gate of engine %0d", engine));
    for (int unit = 0; unit < MAC_UNITS; unit++) begin
      if (gate_unknown_unit[unit])
        unknown($sformatf("clock gate of unit %0d", unit));
      if (history_unknown[unit])
        unknown($sformatf("history macro control of unit %0d", unit));
      if (coefficient_unknown[unit])
        unknown($sformatf("coefficient macro control of unit %0d", unit));
    end
  endtask

  // Both resets are asserted before the first clock edge, and the order
  // comes from their lengths. An unknown reset port under running clocks lets
  // the synchronizers release the domain early, and the registers then settle
  // through untaken branches, which would hide a missing reset.
  string order;
  real   dsp_low_ns;
  real   apb_low_ns;
  bit    apb_released = 0;
  bit    dsp_released = 0;

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "together";
    if (order == "dsp_first") begin
      dsp_low_ns = RESET_NS;
      apb_low_ns = RESET_NS + RESET_STAGGER_NS;
    end else if (order == "apb_first") begin
      dsp_low_ns = RESET_NS + RESET_STAGGER_NS;
      apb_low_ns = RESET_NS;
    end else if (order == "together") begin
      dsp_low_ns = RESET_NS;
      apb_low_ns = RESET_NS;
    end else begin
      $display("reset_x %s: FAIL unknown order", order);
      $finish;
    end
  end

  initial begin
    #(RESET_START_NS);
    dsp_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(dsp_low_ns) dsp_rst_n = 1'b1;
        dsp_released = 1;
      end
      begin
        #(apb_low_ns) apb_rst_n = 1'b1;
        apb_released = 1;
      end
    join
  end

  // a start that is already known would prove nothing
  int unknown_before_reset;

  initial begin
    #(RESET_START_NS - POLL_NS / 2);
    inspect();
    unknown_before_reset = unknown_count;
    if (unknown_before_reset == 0)
      fail("nothing unknown before reset, so the start state was not unknown");
  end

  // watch from the assertion of both resets
  real watch_start_ns;
  int  polls = 0;
  int  clocks = 0;

  initial begin
    #(RESET_START_NS + POLL_NS / 2);
    watch_start_ns = $realtime;
    watching = 1;
    forever begin
      inspect();
      polls++;
      #(POLL_NS);
    end
  end

  always @(posedge dsp_clk)
    if (dsp_released && apb_released)
      clocks++;

  // samples on alternate clocks, a strobe every frame
  int sample_number = 0;

  initial begin
    wait (dsp_released);
    repeat (SAMPLE_START_CLOCKS) @(posedge dsp_clk);
    forever begin
      @(posedge dsp_clk);
      rx_valid <= 1'b1;
      rx_frame <= sample_number % FRAME_SAMPLES == 0;
      rx_i <= 16'(sample_number * 977);
      rx_q <= 16'(-sample_number * 431);
      sample_number++;
      @(posedge dsp_clk);
      rx_valid <= 1'b0;
      rx_frame <= 1'b0;
    end
  end

  // apb reads
  int reads = 0;
  int refused_early = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TRANSFER_LIMIT);
    if (apb_pready !== 1'b1)
      fail($sformatf("read of 0x%03h got no apb_pready within %0d cycles, at %0.3f ns", address, TRANSFER_LIMIT, $realtime));
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    reads++;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %s refused at %0.3f ns", name, $realtime));
    else if ($isunknown(data))
      fail($sformatf("apb_prdata unknown in the read of %s at %0.3f ns (0x%08h)", name, $realtime, data));
    else if (data !== expected)
      fail($sformatf("read of %s gave 0x%08h, not 0x%08h, at %0.3f ns", name, data, expected, $realtime));
    @(posedge apb_clk);
  endtask

  bit reads_done = 0;

  initial begin
    logic [31:0] data;
    logic        error;
    int          attempts;

    // the first access starts in the first cycle after apb_rst_n rises
    wait (apb_released);
    @(posedge apb_clk);
    attempts = 0;
    do begin
      apb_read(12'h000, data, error);
      attempts++;
      if (error === 1'b1)
        refused_early++;
      @(posedge apb_clk);
    end while (error === 1'b1 && attempts < READY_ATTEMPTS);
    if (error !== 1'b0)
      fail($sformatf("the dsp_clk domain never became ready for APB, at %0.3f ns", $realtime));
    else if (data !== ID_VALUE)
      fail($sformatf("first read of ID gave 0x%08h at %0.3f ns", data, $realtime));

    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h004, '0, "STATUS");
    expect_read(12'h008, '0, "ERROR");
    for (int position = 0; position < POSITIONS; position++) begin
      expect_read(12'h100 + 12'(16 * position), '0, $sformatf("FREQ[%0d]", position));
      expect_read(12'h104 + 12'(16 * position), '0, $sformatf("PHASE[%0d]", position));
      expect_read(12'h108 + 12'(16 * position), '0, $sformatf("CONFIG[%0d]", position));
      expect_read(12'h10C + 12'(16 * position), '0, $sformatf("LIVE[%0d]", position));
    end
    expect_read(12'h004, '0, "STATUS");
    expect_read(12'h008, '0, "ERROR");
    reads_done = 1;
  end

  // end of run
  initial begin
    wait (dsp_released && apb_released);
    while (clocks < CHECK_CLOCKS)
      @(posedge dsp_clk);
    if (!reads_done)
      fail($sformatf("reads not finished within %0d dsp_clk cycles", CHECK_CLOCKS));
    $display("reset_x %s: dsp_rst_n low %0.3f to %0.3f ns, apb_rst_n low %0.3f to %0.3f ns",
             order, RESET_START_NS, RESET_START_NS + dsp_low_ns, RESET_START_NS, RESET_START_NS + apb_low_ns);
    $display("reset_x %s: watched %0.3f to %0.3f ns in %0d polls, %0d dsp_clk cycles after release, %0d samples",
             order, watch_start_ns, $realtime, polls, clocks, sample_number);
    $display("reset_x %s: %0d of %0d watched signals unknown before reset",
             order, unknown_before_reset, WATCHED);
    $display("reset_x %s: %0d APB reads, %0d refused while the dsp_clk domain was not ready",
             order, reads, refused_early);
    foreach (failures[i])
      if (i < 20)
        $display("reset_x %s: %s", order, failures[i]);
    if (failures.size() > 0)
      $display("reset_x %s: FAIL %s", order, failures[0]);
    else
      $display("reset_x %s: pass", order);
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("reset_x %s: FAIL time-out at %0.3f ns", order, $realtime);
    $finish;
  end

endmodule
