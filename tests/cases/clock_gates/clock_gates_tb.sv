`timescale 1ns/1ps

module clock_gates_tb;

  localparam int GATES = 6;
  localparam int POSITIONS = 4;
  localparam int HOLD_CLOCKS = 64;

  // A dropped carrier's last sample precedes its strobe sample, whose c0 + 9
  // ends the engine's history write and c0 + 24 the MAC units' partial sums
  // (deadline c0 + 16, then eight clocks). That is 12 samples at the nominal
  // cadence. Start slots come only with samples, so the margin is counted in
  // accepted samples from the STATUS read that shows the drop, not in clocks.
  localparam int DRAIN_SAMPLES = 32;

  typedef enum int {
    NONE,
    CLOSED_RESET,
    CLOSED_DRAIN,
    OPEN,
    HELD
  } window_t;

  ddc_pool_tb bench ();

  // gated clocks: engines 0 and 1, then MAC units 0 to 3
  logic [GATES-1:0] gated;

  assign gated[0] = bench.dut.g_engine[0].u_gate.gated_clk;
  assign gated[1] = bench.dut.g_engine[1].u_gate.gated_clk;
  assign gated[2] = bench.dut.g_mac[0].u_gate.gated_clk;
  assign gated[3] = bench.dut.g_mac[1].u_gate.gated_clk;
  assign gated[4] = bench.dut.g_mac[2].u_gate.gated_clk;
  assign gated[5] = bench.dut.g_mac[3].u_gate.gated_clk;

  longint edges[GATES];

  for (genvar g = 0; g < GATES; g++) begin : g_count
    initial edges[g] = 0;
    always @(posedge gated[g]) edges[g]++;
  end

  longint clocks = 0;

  always @(posedge bench.dsp_clk) clocks++;

  // register events seen on APB: an ARM write from its setup phase, and every
  // STATUS read that completes without PSLVERR
  typedef struct {
    bit          status;
    logic [31:0] data;
  } apb_event_t;

  apb_event_t apb_events[$];

  always @(posedge bench.apb_clk) begin
    apb_event_t entry;
    if (bench.apb_psel && !bench.apb_penable && bench.apb_pwrite && bench.apb_paddr[11:2] == 10'h003) begin
      entry.status = 1'b0;
      entry.data = bench.apb_pwdata;
      apb_events.push_back(entry);
    end
    if (bench.apb_psel && bench.apb_penable && bench.apb_pready && !bench.apb_pwrite && !bench.apb_pslverr
        && bench.apb_paddr[11:2] == 10'h001) begin
      entry.status = 1'b1;
      entry.data = bench.apb_prdata;
      apb_events.push_back(entry);
    end
  end

  // what the ports say of each position
  bit reset_seen = 0;
  bit judging = 0;
  bit quiet[POSITIONS];
  bit quiet_from_reset[POSITIONS];
  int drain_left[POSITIONS];
  bit working[POSITIONS];
  bit accepted_last = 0;
  int since_release = 0;
  int samples = 0;

  function automatic void clear_positions();
    foreach (quiet[p]) begin
      quiet[p] = 0;
      quiet_from_reset[p] = 0;
      drain_left[p] = 0;
      working[p] = 0;
    end
  endfunction

  function automatic void take_event(apb_event_t entry);
    int position = int'(entry.data[1:0]);
    if (!entry.status) begin
      if (!entry.data[8]) begin
        quiet[position] = 0;
        working[position] = 0;
      end
      return;
    end

    // With no check running, a position neither live nor armed stays so until
    // its next ARM write, and one live and not armed stays live until then. A
    // check that is still running can arm a position later.
    if (entry.data[12]) return;
    for (int p = 0; p < POSITIONS; p++) begin
      bit live = entry.data[p];
      bit armed = entry.data[4 + p];
      if (!live && !armed && !quiet[p]) begin
        quiet[p] = 1;
        quiet_from_reset[p] = 0;
        drain_left[p] = DRAIN_SAMPLES;
      end
      working[p] = live && !armed;
    end
  endfunction

  function automatic window_t wanted(int gate);
    int first = gate < 2 ? 2 * gate : 0;
    int last = gate < 2 ? 2 * gate + 1 : POSITIONS - 1;
    bit all_quiet = 1;
    bit all_reset = 1;
    bit any_working = 0;
    if (!judging) return NONE;
    if (bench.scan_en) return HELD;
    for (int p = first; p <= last; p++) begin
      all_quiet &= quiet[p] && drain_left[p] == 0;
      all_reset &= quiet_from_reset[p];
      any_working |= working[p];
    end
    if (any_working) return OPEN;
    if (all_quiet) return all_reset ? CLOSED_RESET : CLOSED_DRAIN;
    return NONE;
  endfunction

  // windows
  window_t window[GATES];
  longint  window_clocks[GATES];
  longint  window_edges[GATES];
  realtime window_time[GATES];
  int      windows = 0;
  int      wrong = 0;
  longint  clocks_now = 0;
  longint  edges_now[GATES];
  realtime last_time = 0;

  initial foreach (window[g]) window[g] = NONE;

  function automatic string gate_name(int gate);
    return gate < 2 ? $sformatf("engine %0d", gate) : $sformatf("mac unit %0d", gate - 2);
  endfunction

  function automatic string window_name(window_t kind);
    case (kind)
      CLOSED_RESET: return "closed since reset";
      CLOSED_DRAIN: return "closed after drain";
      OPEN: return "open while live";
      HELD: return "held open by scan_en";
      default: return "none";
    endcase
  endfunction

  function automatic void end_window(int gate);
    longint length = clocks_now - window_clocks[gate];
    longint seen = edges_now[gate] - window_edges[gate];
    bit right = window[gate] inside {CLOSED_RESET, CLOSED_DRAIN} ? seen == 0 : seen == length;
    string verdict = "ok";
    if (window[gate] == NONE || length == 0) return;
    windows++;
    if (!right) begin
      wrong++;
      verdict = "WRONG";
    end
    $display("gate: %s | %s | %0.0f to %0.0f ns | %0d clocks | %0d edges | %s", gate_name(gate), window_name(window[gate]),
             window_time[gate], last_time, length, seen, verdict);
  endfunction

  function automatic void start_window(int gate, window_t kind);
    window[gate] = kind;
    window_clocks[gate] = clocks_now;
    window_edges[gate] = edges_now[gate];
    window_time[gate] = last_time;
  endfunction

  // scan_en high for a few clocks from the given sample after the last reset
  int scan_hold = -1;
  int hold_left = 0;

  initial void'($value$plusargs("scan_hold=%d", scan_hold));

  // Judge each clock between falling edges, 1 ns after the bench has driven
  // its inputs and the gated clocks have risen.
  always @(negedge bench.dsp_clk) begin
    bit accepted;
    #1;
    while (apb_events.size() > 0) take_event(apb_events.pop_front());

    if (!bench.dsp_rst_n) begin
      reset_seen = 1;
      judging = 0;
      clear_positions();
    end else if (reset_seen && !judging) begin
      judging = 1;
      since_release = 0;
      samples = 0;
      accepted_last = 0;
      foreach (quiet[p]) begin
        quiet[p] = 1;
        quiet_from_reset[p] = 1;
      end
    end

    // the reset synchronizer keeps the domain in reset for two more edges
    accepted = judging && since_release >= 2 && bench.rx_valid && !accepted_last;
    accepted_last = accepted;
    if (judging) since_release++;
    if (accepted) begin
      samples++;
      foreach (drain_left[p]) if (drain_left[p] > 0) drain_left[p]--;
    end

    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0) bench.scan_en = 1'b0;
    end
    if (accepted && samples - 1 == scan_hold && judging) begin
      bench.scan_en = 1'b1;
      hold_left = HOLD_CLOCKS;
    end

    clocks_now = clocks;
    foreach (edges_now[g]) edges_now[g] = edges[g];
    last_time = $realtime;
    for (int g = 0; g < GATES; g++) begin
      if (wanted(g) != window[g]) begin
        end_window(g);
        start_window(g, wanted(g));
      end
    end
  end

  final begin
    for (int g = 0; g < GATES; g++) end_window(g);
    $display("clock_gates_tb: %0d windows judged, %0d wrong", windows, wrong);
  end

endmodule
