`timescale 1ns/1ps

module ddc_pool_tb;

  localparam int LATENCY = 28;
  localparam int INITIAL_RESET_CLOCKS = 12;
  localparam int SETTLE_CLOCKS = 24;
  localparam int SYNC_CLOCKS = 2;
  localparam int TAIL_CLOCKS = 40;
  localparam int END_CLOCKS = 200;
  localparam int MISSING_SLACK = 8;
  localparam int TRANSFER_LIMIT = 64;
  localparam int POLL_LIMIT = 4000;
  localparam int APB_LIMIT = 6000;
  localparam int PERIOD_CLOCKS = 36;
  localparam real CLOCK_MHZ = 138.24;

  logic        dsp_clk = 1'b0;
  logic        dsp_rst_n = 1'b1;
  logic        rx_valid = 1'b0;
  logic        rx_frame = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        cx_valid;
  logic [3:0]  cx_tag;
  logic [15:0] cx_i;
  logic [15:0] cx_q;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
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

  // reporting

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("note %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic abort(string text);
    fail(text);
    $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endtask

  // With +test_mode=1 the reset synchronizers pass their ports straight through,
  // and the pool must otherwise work as in functional use.
  initial begin
    int value;
    if ($value$plusargs("test_mode=%d", value)) test_mode = value[0];
  end

  // With +records every checked output and every strobe sample is printed as a
  // 'record' line, for the add and drop report.
  bit records = 0;

  initial records = $test$plusargs("records");

  // clocks

  real dsp_half_ns = 3.617;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) dsp_half_ns = period / 2.0;
    forever #(dsp_half_ns) dsp_clk = ~dsp_clk;
  end

  // At exactly 20 ns the two clocks repeat one phase pattern, so some distances
  // in dsp_clk cycles between the effects of two APB transfers never occur. A run
  // with +apb_period_ns a little off lets the phase drift, as between free-running
  // clocks. Its apb_clk edges can then meet a dsp_clk edge, so a run with resets
  // keeps 20 ns.
  real apb_half_ns = 10.0;

  // apb_clk edges sit 1 ps off the dsp_clk grid, so a reset applied at a dsp_clk edge never meets an apb_clk edge
  initial begin
    real period;
    if ($value$plusargs("apb_period_ns=%f", period)) apb_half_ns = period / 2.0;
    #0.001;
    forever #(apb_half_ns) apb_clk = ~apb_clk;
  end

  // scenario
  //
  // The scenario is NAME.scn, one command a line, '#' starting a comment, numbers
  // decimal or 0x hex. Sample indices count presented samples from 0 after the
  // last dsp_clk reset, dropped ones included, and a line refers to the segment
  // of samples that it is written in (a dsp_reset line ends a segment).
  //
  //   seed S                  sample source seed, first line, nonzero
  //   level A                 samples shifted right arithmetically by A
  //   idle_noise              idle clocks carry random rx_i, rx_q and rx_frame
  //   frame N                 sample N carries rx_frame
  //   frames FIRST STEP COUNT strobes at FIRST, FIRST+STEP, ...
  //   gap N                   one extra idle clock after sample N
  //   double N                rx_valid also in the clock after sample N; that
  //                           sample is N+1, is dropped, and the next follows
  //                           two clocks after it
  //   at N                    the commands below start at the first apb_clk
  //                           falling edge after sample N is captured
  //   at reset                the commands below start at the first apb_clk
  //                           falling edge after every reset above has ended
  //   write ADDR DATA         PSLVERR low
  //   write_any ADDR DATA     as write, for a transfer that a reset is placed to
  //                           meet, whose outcome the model does not fix
  //   write_err ADDR DATA     PSLVERR high
  //   write_notready ADDR DATA
  //                           PSLVERR high in the first access cycle
  //   read ADDR DATA [MASK]   PSLVERR low and PRDATA & MASK equal to DATA
  //   read_err ADDR           PSLVERR high
  //   read_notready ADDR      PSLVERR high in the first access cycle
  //   read_either ADDR MASK A B
  //                           PSLVERR low and PRDATA & MASK equal to A or B
  //   poll ADDR MASK VALUE    reads until PRDATA & MASK equals VALUE, at most
  //                           4,000 dsp_clk cycles
  //   coefs PROFILE SEED      the 64 words of a profile from xorshift32
  //   dsp_reset N CYCLES      dsp_rst_n low for CYCLES dsp_clk periods
  //   apb_reset N CYCLES      apb_rst_n low for CYCLES apb_clk periods
  //   measure N PERIODS       aggregate output rate over PERIODS periods of
  //                           36 clocks, from the output time of sample N
  //   end N                   samples 0 to N-1 in the last segment
  //
  // Commands of one 'at' run in order, and the groups run in the order written.
  // A group that cannot start within two apb_clk cycles of its sample, or within
  // one of its reset, fails the run, since its timing is then not what the
  // scenario meant. Both resets start half a dsp_clk period after the edge that
  // follows the capture of sample N, so an output presented at that edge is cut
  // and one presented at the capture edge is not. Write apb_reset ahead of
  // dsp_reset where both take the same sample. After a dsp_clk reset, sample 0
  // follows 24 idle clocks, and the source goes on from where it stopped. The
  // first two of those clocks carry rx_valid with junk, which must be ignored,
  // except in test mode.
  //
  // A transfer that a dsp_clk reset meets must end with PSLVERR, and one that
  // an apb_clk reset meets is given up, whatever its command expected. The
  // first access cycle is counted only once the slave has left its own reset,
  // two apb_clk edges after apb_rst_n rises.

  typedef enum int {
    WRITE,
    WRITE_ERR,
    WRITE_NOTREADY,
    READ,
    READ_ERR,
    READ_NOTREADY,
    READ_EITHER,
    POLL,
    COEFS
  } operation_t;

  typedef struct {
    operation_t  operation;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] other;
    int          line;
  } command_t;

  typedef struct {
    bit after_reset;
    int segment;
    int sample;
    int resets_before;
    int first;
    int count;
    int line;
  } group_t;

  typedef struct {
    int segment;
    int sample;
    int cycles;
  } reset_t;

  typedef struct {
    int segment;
    int sample;
    int tag;
    int i;
    int q;
  } output_t;

  string       scenario;
  logic [31:0] seed;
  int          level = 0;
  bit          idle_noise = 0;
  int          segment_length[$];
  int          segment_reset[$];
  reset_t      apb_resets[$];
  group_t      groups[$];
  command_t    commands[$];
  bit          frames[longint];
  bit          gaps[longint];
  bit          doubles[longint];
  int          measure_segment = -1;
  int          measure_sample;
  int          measure_periods;
  output_t     expected[$];
  int          resets_total = 0;

  function automatic longint key(int segment, int sample);
    return longint'(segment) * 64'd1000000000 + longint'(sample);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic void split(string text, ref string words[$]);
    string word = "";
    words.delete();
    for (int n = 0; n < text.len(); n++) begin
      byte c = text.getc(n);
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic bit to_number(string text, output longint value);
    int start = 0;
    int base = 10;
    bit negative = 0;
    value = 0;
    if (text.len() > 0 && text.getc(0) == "-") begin
      negative = 1;
      start = 1;
    end
    if (text.len() > start + 2 && text.getc(start) == "0" && (text.getc(start + 1) == "x" || text.getc(start + 1) == "X")) begin
      base = 16;
      start += 2;
    end
    if (start >= text.len()) return 0;
    for (int n = start; n < text.len(); n++) begin
      byte c = text.getc(n);
      int digit;
      if (c >= "0" && c <= "9") digit = c - "0";
      else if (base == 16 && c >= "a" && c <= "f") digit = c - "a" + 10;
      else if (base == 16 && c >= "A" && c <= "F") digit = c - "A" + 10;
      else return 0;
      value = value * base + digit;
    end
    if (negative) value = -value;
    return 1;
  endfunction

  task automatic numbers(string words[$], int first, int count, int line, output longint values[4]);
    if (words.size() != first + count) abort($sformatf("%s.scn:%0d: '%s' takes %0d numbers", scenario, line, words[0], count));
    for (int n = 0; n < count; n++) begin
      if (!to_number(words[first + n], values[n])) abort($sformatf("%s.scn:%0d: '%s' is not a number", scenario, line, words[first + n]));
    end
  endtask

  task automatic add_command(operation_t operation, string words[$], int line, int group);
    command_t command;
    longint values[4];
    if (group < 0) abort($sformatf("%s.scn:%0d: '%s' comes before any 'at'", scenario, line, words[0]));
    command.operation = operation;
    command.line = line;
    command.data = 32'h0;
    command.mask = 32'hffffffff;
    command.other = 32'h0;
    case (operation)
      WRITE, WRITE_ERR, WRITE_NOTREADY: begin
        numbers(words, 1, 2, line, values);
        command.data = values[1][31:0];
      end
      READ: begin
        numbers(words, 1, words.size() == 3 ? 2 : 3, line, values);
        command.data = values[1][31:0];
        if (words.size() == 4) command.mask = values[2][31:0];
      end
      READ_ERR, READ_NOTREADY: numbers(words, 1, 1, line, values);
      READ_EITHER: begin
        numbers(words, 1, 4, line, values);
        command.mask = values[1][31:0];
        command.data = values[2][31:0];
        command.other = values[3][31:0];
      end
      POLL: begin
        numbers(words, 1, 3, line, values);
        command.mask = values[1][31:0];
        command.data = values[2][31:0];
      end
      COEFS: begin
        numbers(words, 1, 2, line, values);
        command.data = values[1][31:0];
        if (values[0] > 3) abort($sformatf("%s.scn:%0d: there are four profiles", scenario, line));
      end
      default: ;
    endcase
    command.address = values[0][31:0];
    commands.push_back(command);
    groups[group].count++;
  endtask

  task automatic read_scenario();
    int file;
    int line = 0;
    int segment = 0;
    int group = -1;
    bit ended = 0;
    bit seeded = 0;
    string text;
    string words[$];
    longint values[4];
    file = $fopen({scenario, ".scn"}, "r");
    if (file == 0) abort($sformatf("cannot open %s.scn", scenario));
    segment_length.push_back(-1);
    segment_reset.push_back(0);
    while ($fgets(text, file)) begin
      line++;
      split(text, words);
      if (words.size() == 0) continue;
      if (ended) abort($sformatf("%s.scn:%0d: nothing may follow 'end'", scenario, line));
      if (!seeded && words[0] != "seed") abort($sformatf("%s.scn:%0d: 'seed' must come first", scenario, line));
      case (words[0])
        "seed": begin
          numbers(words, 1, 1, line, values);
          seed = values[0][31:0];
          seeded = 1;
          if (seed == 0) abort($sformatf("%s.scn:%0d: the seed must be nonzero", scenario, line));
        end
        "level": begin
          numbers(words, 1, 1, line, values);
          level = int'(values[0]);
        end
        "idle_noise": idle_noise = 1;
        "frame": begin
          numbers(words, 1, 1, line, values);
          frames[key(segment, int'(values[0]))] = 1;
        end
        "frames": begin
          numbers(words, 1, 3, line, values);
          for (longint n = 0; n < values[2]; n++) frames[key(segment, int'(values[0] + n * values[1]))] = 1;
        end
        "gap": begin
          numbers(words, 1, 1, line, values);
          gaps[key(segment, int'(values[0]))] = 1;
        end
        "double": begin
          numbers(words, 1, 1, line, values);
          doubles[key(segment, int'(values[0]))] = 1;
        end
        "at": begin
          group_t entry;
          entry.after_reset = (words.size() == 2 && words[1] == "reset");
          entry.segment = segment;
          entry.sample = 0;
          if (!entry.after_reset) begin
            numbers(words, 1, 1, line, values);
            entry.sample = int'(values[0]);
          end else if (resets_total == 0) begin
            abort($sformatf("%s.scn:%0d: 'at reset' follows no reset", scenario, line));
          end
          entry.resets_before = resets_total;
          entry.first = commands.size();
          entry.count = 0;
          entry.line = line;
          if (groups.size() > 0 && !entry.after_reset && !groups[$].after_reset && groups[$].segment == segment && groups[$].sample > entry.sample)
            abort($sformatf("%s.scn:%0d: 'at' lines must follow the order of their samples", scenario, line));
          groups.push_back(entry);
          group = groups.size() - 1;
        end
        "write", "write_any": add_command(WRITE, words, line, group);
        "write_err": add_command(WRITE_ERR, words, line, group);
        "write_notready": add_command(WRITE_NOTREADY, words, line, group);
        "read": add_command(READ, words, line, group);
        "read_err": add_command(READ_ERR, words, line, group);
        "read_notready": add_command(READ_NOTREADY, words, line, group);
        "read_either": add_command(READ_EITHER, words, line, group);
        "poll": add_command(POLL, words, line, group);
        "coefs": add_command(COEFS, words, line, group);
        "dsp_reset": begin
          numbers(words, 1, 2, line, values);
          if (apb_resets.size() > 0 && apb_resets[$].segment == segment && apb_resets[$].sample > values[0])
            abort($sformatf("%s.scn:%0d: resets must follow the order of their samples", scenario, line));
          segment_length[segment] = int'(values[0]) + 1;
          segment_reset[segment] = int'(values[1]);
          segment++;
          segment_length.push_back(-1);
          segment_reset.push_back(0);
          resets_total++;
        end
        "apb_reset": begin
          reset_t entry;
          numbers(words, 1, 2, line, values);
          entry.segment = segment;
          entry.sample = int'(values[0]);
          entry.cycles = int'(values[1]);
          if (apb_resets.size() > 0 && apb_resets[$].segment == segment && apb_resets[$].sample > entry.sample)
            abort($sformatf("%s.scn:%0d: resets must follow the order of their samples", scenario, line));
          apb_resets.push_back(entry);
          resets_total++;
        end
        "measure": begin
          numbers(words, 1, 2, line, values);
          measure_segment = segment;
          measure_sample = int'(values[0]);
          measure_periods = int'(values[1]);
        end
        "end": begin
          numbers(words, 1, 1, line, values);
          segment_length[segment] = int'(values[0]);
          ended = 1;
        end
        default: abort($sformatf("%s.scn:%0d: unknown command '%s'", scenario, line, words[0]));
      endcase
    end
    $fclose(file);
    if (!ended) abort($sformatf("%s.scn has no 'end'", scenario));

    // every anchor must lie inside its segment
    foreach (groups[g]) begin
      if (!groups[g].after_reset && groups[g].sample >= segment_length[groups[g].segment])
        abort($sformatf("%s.scn:%0d: sample %0d is never presented", scenario, groups[g].line, groups[g].sample));
    end
    foreach (apb_resets[r]) begin
      if (apb_resets[r].sample >= segment_length[apb_resets[r].segment])
        abort($sformatf("%s.scn: apb_reset at sample %0d is never reached", scenario, apb_resets[r].sample));
    end
    if (measure_segment >= 0 && measure_sample >= segment_length[measure_segment])
      abort($sformatf("%s.scn: measure at sample %0d is never reached", scenario, measure_sample));
  endtask

  task automatic read_expected();
    int file;
    int line = 0;
    int segment = 0;
    bit ended = 0;
    string text;
    string words[$];
    longint values[4];
    file = $fopen({scenario, ".exp"}, "r");
    if (file == 0) abort($sformatf("cannot open %s.exp", scenario));
    while ($fgets(text, file)) begin
      line++;
      split(text, words);
      if (words.size() == 0) continue;
      if (ended) abort($sformatf("%s.exp:%0d: nothing may follow 'end'", scenario, line));
      if (words[0] == "reset") begin
        segment++;
      end else if (words[0] == "end") begin
        ended = 1;
      end else if (words[0] == "status") begin
        continue;
      end else begin
        output_t entry;
        for (int n = 0; n < 4; n++) begin
          if (words.size() != 4 || !to_number(words[n], values[n])) abort($sformatf("%s.exp:%0d: expected 'SAMPLE TAG I Q'", scenario, line));
        end
        entry.segment = segment;
        entry.sample = int'(values[0]);
        entry.tag = int'(values[1]);
        entry.i = int'(values[2]);
        entry.q = int'(values[3]);
        expected.push_back(entry);
      end
    end
    $fclose(file);
    if (!ended) abort($sformatf("%s.exp has no 'end'", scenario));
    if (segment != segment_length.size() - 1)
      abort($sformatf("%s.exp has %0d reset lines, the scenario %0d dsp_clk resets", scenario, segment, segment_length.size() - 1));
  endtask

  // state shared by the two sides

  bit       checking = 0;
  bit       loaded = 0;
  longint   edge_count = 0;
  int       segment_now = 0;
  int       presented = 0;
  longint   capture_edge[];
  realtime  capture_time[];
  int       releases = 0;
  realtime  release_time[$];
  bit       apb_done = 0;

  int       next_expected = 0;
  int       checked = 0;
  int       latency_max = 0;
  int       measured = 0;
  bit       measure_done = 0;

  int       transfers = 0;
  int       transfer_cycle = 0;
  bit       apb_cut = 0;
  int       apb_cut_cycle = 0;
  bit       dsp_hit = 0;
  int       dsp_hit_cycle = 0;
  bit [15:0] dsp_cycles_met = '0;
  bit [15:0] apb_cycles_met = '0;

  // outputs

  task automatic match_output(longint presented_at);
    output_t entry;
    int latency;
    if (next_expected >= expected.size() || expected[next_expected].segment != segment_now) begin
      fail($sformatf("unexpected output tag %0d I %0d Q %0d at edge %0d", cx_tag, $signed(cx_i), $signed(cx_q), presented_at));
      return;
    end
    entry = expected[next_expected];
    if (entry.sample >= presented) begin
      fail($sformatf("unexpected output tag %0d I %0d Q %0d at edge %0d, before sample %0d of the next expected one", cx_tag, $signed(cx_i),
                     $signed(cx_q), presented_at, entry.sample));
      return;
    end
    latency = int'(presented_at - capture_edge[entry.sample]);
    if (latency < LATENCY) begin
      fail($sformatf("unexpected output tag %0d I %0d Q %0d at edge %0d, %0d clocks before the one expected for sample %0d", cx_tag,
                     $signed(cx_i), $signed(cx_q), presented_at, LATENCY - latency, entry.sample));
      return;
    end
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("output of sample %0d at edge %0d, %0d clocks after its capture, expected %0d", entry.sample, presented_at, latency, LATENCY));
    if (int'(cx_tag) != entry.tag || int'($signed(cx_i)) != entry.i || int'($signed(cx_q)) != entry.q)
      fail($sformatf("output of sample %0d: tag %0d I %0d Q %0d, expected tag %0d I %0d Q %0d", entry.sample, cx_tag, $signed(cx_i),
                     $signed(cx_q), entry.tag, entry.i, entry.q));
    if (records)
      $display("record output %0d %0d %0d %0d %0d %0d %0d %0d", segment_now, entry.sample, presented_at, latency, cx_tag, $signed(cx_i),
               $signed(cx_q), int'(cx_tag) == entry.tag && int'($signed(cx_i)) == entry.i && int'($signed(cx_q)) == entry.q);
    checked++;
    next_expected++;
  endtask

  function automatic void check_missing(longint presented_at);
    while (next_expected < expected.size() && expected[next_expected].segment == segment_now && expected[next_expected].sample < presented
           && capture_edge[expected[next_expected].sample] + LATENCY + MISSING_SLACK < presented_at) begin
      fail($sformatf("no output for sample %0d (tag %0d I %0d Q %0d) at edge %0d", expected[next_expected].sample, expected[next_expected].tag,
                     expected[next_expected].i, expected[next_expected].q, capture_edge[expected[next_expected].sample] + LATENCY));
      next_expected++;
    end
  endfunction

  function automatic void flush_segment(string why);
    while (next_expected < expected.size() && expected[next_expected].segment == segment_now) begin
      fail($sformatf("no output for sample %0d (tag %0d I %0d Q %0d) %s", expected[next_expected].sample, expected[next_expected].tag,
                     expected[next_expected].i, expected[next_expected].q, why));
      next_expected++;
    end
  endfunction

  realtime  measure_from;
  realtime  measure_to;

  function automatic void count_output(longint presented_at);
    longint start;
    if (segment_now != measure_segment || presented <= measure_sample) return;
    start = capture_edge[measure_sample] + LATENCY;
    if (presented_at == start) measure_from = $realtime;
    if (presented_at >= start && presented_at < start + PERIOD_CLOCKS * measure_periods && cx_valid) measured++;
    if (presented_at == start + PERIOD_CLOCKS * measure_periods - 1) begin
      measure_done = 1;
      measure_to = $realtime;
    end
  endfunction

  // dsp_clk side

  logic [31:0] source;
  logic [31:0] noise = 32'h2545f491;
  logic [15:0] hold_i = '0;
  logic [15:0] hold_q = '0;

  // drive at a falling edge, then observe the outputs as the rising edge finds them
  task automatic dsp_clock(bit valid, bit frame, logic [15:0] i, logic [15:0] q, int index);
    rx_valid = valid;
    rx_frame = frame;
    rx_i = i;
    rx_q = q;
    @(posedge dsp_clk);
    edge_count++;
    if (index >= 0) begin
      capture_edge[index] = edge_count;
      capture_time[index] = $realtime;
      presented = index + 1;
    end
    if (checking) begin
      count_output(edge_count - 1);
      if (cx_valid) match_output(edge_count - 1);
      check_missing(edge_count - 1);
    end
    @(negedge dsp_clk);
    apply_apb_resets();
  endtask

  task automatic idle_clock();
    if (idle_noise) begin
      noise = xorshift(noise);
      dsp_clock(1'b0, noise[7], noise[31:16], noise[15:0], -1);
    end else begin
      dsp_clock(1'b0, 1'b0, hold_i, hold_q, -1);
    end
  endtask

  // samples presented while the domain is in reset must be ignored
  task automatic reset_clock(bit valid);
    noise = xorshift(noise);
    dsp_clock(valid, noise[3], noise[31:16], noise[15:0], -1);
  endtask

  task automatic sample_clock(int index);
    source = xorshift(source);
    hold_i = 16'($signed(source[31:16]) >>> level);
    hold_q = 16'($signed(source[15:0]) >>> level);
    dsp_clock(1'b1, frames.exists(key(segment_now, index)), hold_i, hold_q, index);
    if (records && frames.exists(key(segment_now, index))) $display("record strobe %0d %0d %0d", segment_now, index, capture_edge[index]);
  endtask

  task automatic release_apb(int cycles);
    #(2.0 * apb_half_ns * cycles);
    apb_rst_n = 1'b1;
    release_time.push_back($realtime);
    releases++;
    note("apb_rst_n released");
  endtask

  task automatic apply_apb_resets();
    foreach (apb_resets[r]) begin
      if (apb_resets[r].segment == segment_now && apb_resets[r].sample < presented
          && capture_edge[apb_resets[r].sample] + 1 == edge_count) begin
        int cycles = apb_resets[r].cycles;
        apb_rst_n = 1'b0;
        note($sformatf("apb_rst_n low for %0d cycles after sample %0d", cycles, apb_resets[r].sample));
        fork
          release_apb(cycles);
        join_none
      end
    end
  endtask

  task automatic start_segment();
    int length = segment_length[segment_now] + 2;
    capture_edge = new[length];
    capture_time = new[length];
    presented = 0;
  endtask

  task automatic play_segment();
    int length = segment_length[segment_now];
    int index = 0;

    // The synchronizer holds the domain in reset up to the second edge after the
    // release, so samples at those edges must still be ignored.
    if (!test_mode) begin
      repeat (SYNC_CLOCKS) reset_clock(1'b1);
      repeat (SETTLE_CLOCKS - SYNC_CLOCKS) idle_clock();
    end else begin
      repeat (SETTLE_CLOCKS) idle_clock();
    end
    while (index < length) begin
      sample_clock(index);
      if (index < length - 1 && doubles.exists(key(segment_now, index))) begin
        index++;
        sample_clock(index);
      end
      idle_clock();
      if (gaps.exists(key(segment_now, index))) idle_clock();
      index++;
    end
  endtask

  task automatic dsp_reset(int cycles);
    dsp_rst_n = 1'b0;
    note($sformatf("dsp_rst_n low for %0d cycles after sample %0d", cycles, presented - 1));
    flush_segment("before the dsp_clk reset");
    segment_now++;
    start_segment();
    for (int n = 0; n < cycles; n++) reset_clock(n[0] == 1'b0);
    dsp_rst_n = 1'b1;
    release_time.push_back($realtime);
    releases++;
    note("dsp_rst_n released");
  endtask

  initial begin : dsp_side
    int tail = 0;
    if (!$value$plusargs("scenario=%s", scenario)) abort("no +scenario=PATH given");
    read_scenario();
    read_expected();
    source = seed;
    loaded = 1;
    $display("scenario %s: %0d segments, %0d command groups, %0d outputs to check", scenario, segment_length.size(), groups.size(),
             expected.size());

    // initial reset, with a falling edge so that asynchronous resets act at once
    #1;
    dsp_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    @(negedge dsp_clk);
    for (int n = 0; n < INITIAL_RESET_CLOCKS; n++) begin
      if (n == INITIAL_RESET_CLOCKS / 2) checking = 1;
      reset_clock(n[0] == 1'b0);
    end
    dsp_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    start_segment();

    for (int segment = 0; segment < segment_length.size(); segment++) begin
      play_segment();
      if (segment + 1 < segment_length.size()) dsp_reset(segment_reset[segment]);
    end

    // let the last outputs and transfers come out
    while (tail < END_CLOCKS && !(tail >= TAIL_CLOCKS && next_expected >= expected.size()) || !apb_done) begin
      idle_clock();
      tail++;
      if (tail > APB_LIMIT) abort("watchdog: the register transfers did not finish");
    end
    flush_segment("by the end of the run");
    finish_run();
  end

  task automatic finish_run();
    if (measure_segment >= 0) begin
      if (!measure_done) fail("the run ended before its measurement window");
      $display("measured %0d outputs in %0d periods of %0d clocks", measured, measure_periods, PERIOD_CLOCKS);
      $display("FIGURE aggregate_msps %0.2f", measured * CLOCK_MHZ / (PERIOD_CLOCKS * measure_periods));
      $display("FIGURE steady_from_ns %0.0f", measure_from);
      $display("FIGURE steady_to_ns %0.0f", measure_to);
    end
    $display("checked %0d outputs and %0d transfers", checked, transfers);
    if (dsp_cycles_met != 0) $display("dsp_rst_n fell in transfer cycles %b (cycle 0 rightmost, the setup phase)", dsp_cycles_met);
    if (apb_cycles_met != 0) $display("apb_rst_n fell in transfer cycles %b (cycle 0 rightmost, the setup phase)", apb_cycles_met);
    $display("FIGURE latency_clocks %0d", latency_max);
    if (failures == 0 && (checked > 0 || expected.size() == 0)) begin
      $display("BENCH PASS");
    end else begin
      if (failures == 0) fail("no output was checked");
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  endtask

  // apb_clk side

  // with PSEL low the bus already carries the next command, so a transfer cut by
  // a reset that the slave still executes shows whether it kept its own address
  int command_now = -1;

  task automatic present_next(int next);
    logic [31:0] address = 32'h0;
    logic [31:0] data = 32'h0;
    bit          write = 1'b0;
    if (next < commands.size()) begin
      command_t command = commands[next];
      case (command.operation)
        WRITE, WRITE_ERR, WRITE_NOTREADY: begin
          address = command.address;
          data = command.data;
          write = 1'b1;
        end
        COEFS: begin
          logic [31:0] x = xorshift(command.data);
          address = 32'h400 + 4 * (command.address * 64);
          data = {16'h0, 16'($signed(x[15:0]) >>> 2)};
          write = 1'b1;
        end
        default: address = command.address;
      endcase
    end
    apb_paddr = address[11:0];
    apb_pwrite = write;
    apb_pwdata = data;
  endtask

  // the master shares apb_rst_n, so it abandons a transfer the moment the reset arrives
  always @(negedge apb_rst_n) begin
    if (apb_psel) begin
      apb_cut = 1;
      apb_cut_cycle = transfer_cycle;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    present_next(command_now + 1);
  end

  always @(negedge dsp_rst_n) begin
    dsp_hit = 1;
    dsp_hit_cycle = transfer_cycle;
  end

  // the slave leaves its own reset two apb_clk edges after the release
  int apb_edges_up = 0;
  bit apb_settled;

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_edges_up <= 0;
    else if (apb_edges_up < 2) apb_edges_up <= apb_edges_up + 1;
  end

  assign apb_settled = apb_edges_up >= 2;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          cut;
    bit          in_reset;
    bit          hit;
    int          cycles;
  } result_t;

  function automatic string describe(bit write, logic [31:0] address);
    return $sformatf("%s 0x%03h", write ? "write" : "read", address);
  endfunction

  // starts and ends at a falling edge of apb_clk, with apb_psel still high at the end
  task automatic transfer(bit write, logic [31:0] address, logic [31:0] data, output result_t result);
    result = '{default: 0};
    while (!apb_rst_n) @(negedge apb_clk);
    transfers++;
    apb_cut = 0;
    dsp_hit = !dsp_rst_n;
    dsp_hit_cycle = -1;
    transfer_cycle = 0;
    apb_paddr = address[11:0];
    apb_pwrite = write;
    apb_pwdata = write ? data : 32'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    result.in_reset = !dsp_rst_n && apb_settled;
    @(negedge apb_clk);
    result.cut = apb_cut;
    if (!result.cut) begin
      apb_penable = 1'b1;
      forever begin
        transfer_cycle++;
        @(posedge apb_clk);
        if (apb_cut) begin
          result.cut = 1;
          break;
        end
        if (apb_pready) begin
          result.data = apb_prdata;
          result.error = apb_pslverr;
          result.cycles = transfer_cycle;
          result.hit = dsp_hit;
          break;
        end
        if (transfer_cycle >= TRANSFER_LIMIT) abort($sformatf("%s: no apb_pready in %0d access cycles", describe(write, address), TRANSFER_LIMIT));
      end
      @(negedge apb_clk);
      apb_penable = 1'b0;
    end
    if (result.cut) begin
      apb_cycles_met[apb_cut_cycle[3:0]] = 1'b1;
      note($sformatf("%s given up, apb_rst_n fell in cycle %0d of the transfer", describe(write, address), apb_cut_cycle));
    end else if (result.in_reset) begin
      if (result.cycles != 1 || !result.error)
        fail($sformatf("%s in the dsp_clk reset ended after %0d access cycles with PSLVERR %0d, expected 1 and 1", describe(write, address),
                       result.cycles, result.error));
    end else if (result.hit) begin
      if (dsp_hit_cycle >= 0) begin
        dsp_cycles_met[dsp_hit_cycle[3:0]] = 1'b1;
        note($sformatf("%s met dsp_rst_n in cycle %0d of the transfer", describe(write, address), dsp_hit_cycle));
      end
      if (!result.error) fail($sformatf("%s met the dsp_clk reset but ended without PSLVERR", describe(write, address)));
    end
  endtask

  function automatic bit judged(result_t result);
    return !result.cut && !result.in_reset && !result.hit;
  endfunction

  task automatic expect_error(command_t command, bit write, result_t result, bit error);
    if (judged(result) && result.error != error)
      fail($sformatf("scenario line %0d: %s ended with PSLVERR %0d, expected %0d", command.line, describe(write, command.address), result.error, error));
  endtask

  task automatic expect_data(command_t command, result_t result, logic [31:0] mask, logic [31:0] first, logic [31:0] second);
    if (!judged(result)) return;
    if (result.error) begin
      fail($sformatf("scenario line %0d: read 0x%03h ended with PSLVERR", command.line, command.address));
    end else if ((result.data & mask) != first && (result.data & mask) != second) begin
      fail($sformatf("scenario line %0d: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", command.line, command.address,
                     result.data, first, mask));
    end
  endtask

  task automatic expect_not_ready(command_t command, bit write, result_t result);
    if (result.cut) return;
    if (result.cycles != 1 || !result.error)
      fail($sformatf("scenario line %0d: %s ended after %0d access cycles with PSLVERR %0d, expected 1 and 1", command.line,
                     describe(write, command.address), result.cycles, result.error));
  endtask

  task automatic run_command(command_t command);
    result_t result;
    case (command.operation)
      WRITE, WRITE_ERR: begin
        transfer(1'b1, command.address, command.data, result);
        expect_error(command, 1'b1, result, command.operation == WRITE_ERR);
      end
      WRITE_NOTREADY: begin
        transfer(1'b1, command.address, command.data, result);
        expect_not_ready(command, 1'b1, result);
      end
      READ: begin
        transfer(1'b0, command.address, 32'h0, result);
        expect_data(command, result, command.mask, command.data, command.data);
      end
      READ_EITHER: begin
        transfer(1'b0, command.address, 32'h0, result);
        expect_data(command, result, command.mask, command.data, command.other);
      end
      READ_ERR: begin
        transfer(1'b0, command.address, 32'h0, result);
        expect_error(command, 1'b0, result, 1'b1);
      end
      READ_NOTREADY: begin
        transfer(1'b0, command.address, 32'h0, result);
        expect_not_ready(command, 1'b0, result);
      end
      POLL: begin
        longint start = edge_count;
        forever begin
          transfer(1'b0, command.address, 32'h0, result);
          if (judged(result) && result.error) begin
            fail($sformatf("scenario line %0d: poll of 0x%03h ended with PSLVERR", command.line, command.address));
            break;
          end
          if (judged(result) && (result.data & command.mask) == command.data) begin
            note($sformatf("scenario line %0d: 0x%03h met after %0d clocks", command.line, command.address, edge_count - start));
            break;
          end
          if (edge_count - start > POLL_LIMIT) begin
            fail($sformatf("scenario line %0d: 0x%03h read 0x%08h after %0d clocks, expected 0x%08h under mask 0x%08h", command.line,
                           command.address, result.data, POLL_LIMIT, command.data, command.mask));
            break;
          end
        end
      end
      COEFS: begin
        logic [31:0] x = command.data;
        for (int word = 0; word < 64; word++) begin
          logic signed [15:0] value;
          logic [31:0] address = 32'h400 + 4 * (command.address * 64 + word);
          x = xorshift(x);
          value = $signed(x[15:0]) >>> 2;
          transfer(1'b1, address, {16'h0, value}, result);
          expect_error(command, 1'b1, result, 1'b0);
        end
      end
      default: abort("unknown command");
    endcase
  endtask

  task automatic run_group(group_t group);
    realtime trigger;
    realtime allowed;
    if (group.after_reset) begin
      wait (releases >= group.resets_before);
      trigger = release_time[group.resets_before - 1];
      allowed = 2.0 * apb_half_ns;
    end else begin
      wait (segment_now > group.segment || (segment_now == group.segment && presented > group.sample));
      if (segment_now != group.segment) begin
        fail($sformatf("scenario line %0d: the commands at sample %0d never started before the dsp_clk reset", group.line, group.sample));
        return;
      end
      trigger = capture_time[group.sample];
      allowed = 4.0 * apb_half_ns;
    end
    @(negedge apb_clk);
    if ($realtime - trigger > allowed)
      fail($sformatf("scenario line %0d: the commands started %0.1f ns after their trigger, since earlier ones were still running",
                     group.line, $realtime - trigger));
    for (int n = group.first; n < group.first + group.count; n++) begin
      command_now = n;
      run_command(commands[n]);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    present_next(group.first + group.count);
  endtask

  initial begin : watchdog
    longint clocks = INITIAL_RESET_CLOCKS + END_CLOCKS + APB_LIMIT;
    wait (loaded);
    foreach (segment_length[segment]) clocks += SETTLE_CLOCKS + 3 * segment_length[segment] + segment_reset[segment];
    #(clocks * 2.0 * dsp_half_ns);
    abort("watchdog: the run did not end in time");
  end

  initial begin : apb_side
    wait (loaded);
    foreach (groups[g]) run_group(groups[g]);
    apb_done = 1;
  end

  // port rules

  function automatic void port_error(string text);
    fail($sformatf("port rule: %s", text));
  endfunction

  assert property (@(posedge dsp_clk) disable iff (!checking) !cx_valid |-> cx_tag == 4'h0 && cx_i == 16'h0 && cx_q == 16'h0)
    else port_error("cx_tag, cx_i and cx_q must be 0 without cx_valid");

  assert property (@(posedge dsp_clk) disable iff (!checking) !dsp_rst_n |-> !cx_valid)
    else port_error("cx_valid while dsp_rst_n is low");

  assert property (@(posedge apb_clk) disable iff (!checking) apb_pslverr |-> apb_pready)
    else port_error("apb_pslverr without apb_pready");

  assert property (@(posedge apb_clk) disable iff (!checking) !(apb_psel && apb_penable && !apb_pwrite && apb_pready) |-> apb_prdata == 32'h0)
    else port_error("apb_prdata is not 0 outside a completed read");

endmodule
