module out_queue
  import ddc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      sample_valid,
  input  logic [6:0]                sample_count,
  input  logic [POSITIONS-1:0]      switch_now,
  input  logic [POSITIONS-1:0]      new_carrier,

  input  logic                      desc_strobe,
  input  logic [POSITIONS-1:0]      desc_emit,
  input  logic [POSITIONS-1:0][7:0] desc_addr,
  input  logic [POSITIONS-1:0]      desc_skip,
  input  logic [POSITIONS-1:0][2:0] desc_phase,
  input  logic [POSITIONS-1:0][1:0] live_profile,
  input  logic [POSITIONS-1:0][3:0] live_tag,

  output logic                      mac_start,
  output logic [7:0]                hist_raddr_old,
  output logic [7:0]                hist_raddr_new,
  output logic                      hist_ren,
  output logic [7:0]                coef_raddr_old,
  output logic [7:0]                coef_raddr_new,

  output logic                      issue_valid,
  output logic [3:0]                issue_tag,
  output logic [5:0]                issue_release,
  output logic [5:0]                clock_count,

  output logic                      late,
  output logic                      settling,
  output logic                      busy
);

  localparam int DEPTH = 6;
  localparam logic [5:0] RELEASE_AHEAD = 6'(LATENCY - 1);
  localparam logic [5:0] START_TO_OUTPUT = 6'd12;
  localparam logic [3:0] PIPELINE_CLOCKS = 4'd11;

  // free-running clock counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clock_count <= '0;
    else
      clock_count <= clock_count + 6'd1;
  end

  // start slots at c0 + 7 (k mod 3 = 0) and c0 + 6 (k mod 3 = 2)
  logic       slot_late;
  logic       slot_early;
  logic [5:0] slot_ahead;
  logic       slot_next;

  assign slot_late = sample_valid && sample_count % 7'd3 == 7'd0;
  assign slot_early = sample_valid && sample_count % 7'd3 == 7'd2;
  assign slot_next = slot_ahead[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_ahead <= '0;
    else
      slot_ahead <= {slot_ahead[4:1], slot_ahead[0] || slot_early, slot_late};
  end

  // carriers new since the last idle slot have their outputs withheld, until an
  // idle slot at or after c0 + 6 of the latest strobe that added one
  logic [POSITIONS-1:0] settle_mask;
  logic [2:0]           settle_hold;
  logic                 settle_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_mask <= '0;
      settling <= 1'b0;
      settle_hold <= '0;
    end else begin
      settle_mask <= (settle_end ? '0 : settle_mask & ~switch_now) | new_carrier;
      settling <= (settling && !settle_end) || |new_carrier;
      if (|new_carrier)
        settle_hold <= 3'd4;
      else if (settle_hold != '0)
        settle_hold <= settle_hold - 3'd1;
    end
  end

  // sample age, c0 + 2 to c0 + 5
  logic [5:2] tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tick <= '0;
    else
      tick <= {tick[4:2], desc_strobe};
  end

  // output of the sample, c0 + 2
  logic [POSITIONS-1:0] output_onehot;
  logic [1:0]           output_position;

  assign output_onehot = desc_emit & ~desc_skip;

  always_comb begin
    output_position = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (output_onehot[position])
        output_position = 2'(position);
    end
  end

  logic       picked_valid;
  logic       picked_fresh;
  logic       picked_odd;
  logic [7:0] picked_addr;
  logic [2:0] picked_phase;
  logic [1:0] picked_profile;
  logic [3:0] picked_tag;
  logic [5:0] picked_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked_fresh <= 1'b0;
    end else if (desc_strobe) begin
      picked_valid <= |output_onehot;
      picked_fresh <= settle_mask[output_position] && !settle_end;
    end else begin
      picked_fresh <= picked_fresh && !settle_end;
      if (tick[3])
        picked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_strobe) begin
      picked_odd <= output_position[0];
      picked_addr <= desc_addr[output_position];
      picked_phase <= desc_phase[output_position];
      picked_profile <= live_profile[output_position];
      picked_tag <= live_tag[output_position];
      picked_release <= clock_count + RELEASE_AHEAD;
    end
  end

  // held from c0 + 4 until the ready time
  logic       held_valid;
  logic       held_fresh;
  logic       held_odd;
  logic [7:0] held_addr;
  logic [7:0] held_coef;
  logic [3:0] held_tag;
  logic [5:0] held_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_fresh <= 1'b0;
    end else if (tick[3]) begin
      held_valid <= picked_valid;
      held_fresh <= picked_fresh && !settle_end;
    end else begin
      held_fresh <= held_fresh && !settle_end;
      if (tick[5])
        held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tick[3]) begin
      held_odd <= picked_odd;
      held_addr <= picked_addr;
      held_coef <= {picked_profile, 6'(picked_phase) * 6'd6};
      held_tag <= picked_tag;
      held_release <= picked_release;
    end
  end

  // queue entry at c0 + 5 (even) or c0 + 6 (odd), one clock before the ready time
  logic arrive;
  logic push;

  assign arrive = held_valid && (held_odd ? tick[5] : tick[4]);
  assign push = arrive && !(held_fresh && !settle_end);

  // ring of entries in order of ready time, written once and read at the head
  logic [DEPTH-1:0][7:0] queue_addr;
  logic [DEPTH-1:0][7:0] queue_coef;
  logic [DEPTH-1:0][3:0] queue_tag;
  logic [DEPTH-1:0][5:0] queue_release;
  logic [2:0]            head;
  logic [2:0]            tail;
  logic [2:0]            count;

  function automatic logic [2:0] ring_next(input logic [2:0] index, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, index} + {2'b00, step};
    return (sum >= 4'(DEPTH)) ? 3'(sum - 4'(DEPTH)) : sum[2:0];
  endfunction

  // dropped in the clock of its deadline c0 + 16 if not started by then
  logic       head_expired;
  logic [2:0] after_head;
  logic       start_head;
  logic       start_second;
  logic       start;
  logic [1:0] pops;

  assign after_head = ring_next(head, 2'd1);
  assign start_head = slot_next && count != '0 && !head_expired;
  assign start_second = slot_next && head_expired && count > 3'd1;
  assign start = start_head || start_second;
  assign settle_end = slot_next && !start && settling && settle_hold == '0;

  always_comb begin
    if (start_second)
      pops = 2'd2;
    else if (start_head || head_expired)
      pops = 2'd1;
    else
      pops = 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= ring_next(head, pops);
      if (push)
        tail <= ring_next(tail, 2'd1);
      count <= count - 3'(pops) + 3'(push);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && tail == 3'(entry)) begin
        queue_addr[entry] <= held_addr;
        queue_coef[entry] <= held_coef;
        queue_tag[entry] <= held_tag;
        queue_release[entry] <= held_release;
      end
    end
  end

  // The expiry of the next head is registered so that the pop count starts
  // from flip-flops. A pushed entry is never within ten clocks of its deadline.
  logic [5:0] next_release;
  logic [5:0] next_lateness;

  assign next_release = queue_release[ring_next(head, pops)];
  assign next_lateness = clock_count + START_TO_OUTPUT + 6'd1 - next_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_expired <= 1'b0;
    else
      head_expired <= count > 3'(pops) && next_lateness < 6'd32;
  end

  // slot edge s: first addresses, taps 5 and 2, then two more taps
  logic [7:0] start_addr;
  logic [7:0] start_coef;
  logic [1:0] taps_left;
  logic [3:0] pipeline_left;

  assign start_addr = start_second ? queue_addr[after_head] : queue_addr[head];
  assign start_coef = start_second ? queue_coef[after_head] : queue_coef[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_start <= 1'b0;
      hist_ren <= 1'b0;
      hist_raddr_old <= '0;
      hist_raddr_new <= '0;
      coef_raddr_old <= '0;
      coef_raddr_new <= '0;
      taps_left <= '0;
    end else begin
      mac_start <= start;
      if (start) begin
        hist_ren <= 1'b1;
        hist_raddr_old <= {start_addr[7:5], start_addr[4:0] - 5'd5};
        hist_raddr_new <= {start_addr[7:5], start_addr[4:0] - 5'd2};
        coef_raddr_old <= start_coef + 8'd5;
        coef_raddr_new <= start_coef + 8'd2;
        taps_left <= 2'd2;
      end else if (taps_left != '0) begin
        hist_ren <= 1'b1;
        hist_raddr_old[4:0] <= hist_raddr_old[4:0] + 5'd1;
        hist_raddr_new[4:0] <= hist_raddr_new[4:0] + 5'd1;
        coef_raddr_old <= coef_raddr_old - 8'd1;
        coef_raddr_new <= coef_raddr_new - 8'd1;
        taps_left <= taps_left - 2'd1;
      end else begin
        hist_ren <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_tag <= '0;
      issue_release <= '0;
      late <= 1'b0;
      pipeline_left <= '0;
    end else begin
      issue_valid <= start;
      if (start) begin
        issue_tag <= start_second ? queue_tag[after_head] : queue_tag[head];
        issue_release <= start_second ? queue_release[after_head] : queue_release[head];
      end
      late <= head_expired;
      if (start)
        pipeline_left <= PIPELINE_CLOCKS;
      else if (pipeline_left != '0)
        pipeline_left <= pipeline_left - 4'd1;
    end
  end

  assign busy = picked_valid || held_valid || count != '0 || pipeline_left != '0;

endmodule
