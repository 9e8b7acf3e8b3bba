module reg_file
  import ddc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [11:2]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,
  output logic                      reg_error,
  output logic                      dsp_ready,

  input  logic                      cadence_error,
  input  logic                      late,
  input  logic                      settling,
  input  logic                      check_busy,
  input  logic [1:0]                check_position,
  input  logic [2:0]                result,
  input  logic [1:0]                result_position,

  input  logic [POSITIONS-1:0]      switch_now,
  input  logic [POSITIONS-1:0]      armed,
  input  logic [POSITIONS-1:0]      primed,
  input  logic [3:0]                profile_busy,

  input  logic [POSITIONS-1:0][31:0] shadow_freq,
  input  logic [POSITIONS-1:0][31:0] shadow_phase,
  input  logic [POSITIONS-1:0]      shadow_enable,
  input  logic [POSITIONS-1:0][1:0] shadow_plan,
  input  logic [POSITIONS-1:0][1:0] shadow_profile,
  input  logic [POSITIONS-1:0][3:0] shadow_tag,
  input  logic [POSITIONS-1:0][2:0] shadow_dphase,
  input  logic [POSITIONS-1:0][3:0] shadow_rphase,
  input  logic [POSITIONS-1:0]      live_enable,
  input  logic [POSITIONS-1:0][1:0] live_plan,
  input  logic [POSITIONS-1:0][1:0] live_profile,
  input  logic [POSITIONS-1:0][3:0] live_tag,
  input  logic [POSITIONS-1:0][2:0] live_dphase,
  input  logic [POSITIONS-1:0][3:0] live_rphase,

  output logic                      bank_write,
  output logic [1:0]                bank_position,
  output logic [1:0]                bank_field,
  output logic [31:0]               bank_wdata,
  output logic                      arm_start,
  output logic                      disarm,
  output logic [1:0]                command_position,

  output logic                      coef_a_we,
  output logic                      coef_a_re,
  output logic [7:0]                coef_a_addr,
  output logic [15:0]               coef_a_wdata,
  input  logic [15:0]               coef_a_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h0DDC_0104;
  localparam logic [1:0] FIELD_LIVE = 2'd3;

  function automatic logic [31:0] bank_word(
    input logic       enable,
    input logic [1:0] plan,
    input logic [1:0] profile,
    input logic [3:0] tag,
    input logic [2:0] dphase,
    input logic [3:0] rphase
  );
    return {4'd0, rphase, 5'd0, dphase, tag, 2'd0, profile, 2'd0, plan, 3'd0, enable};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dsp_ready <= 1'b0;
    else
      dsp_ready <= 1'b1;
  end

  // request, held from the crossing
  logic        request;
  logic        write;
  logic [11:2] addr;
  logic [31:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  // decode, a clock before the request is judged
  logic judge;
  logic is_id;
  logic is_status;
  logic is_error;
  logic is_arm;
  logic is_bank;
  logic is_coef;
  logic is_live;
  logic unmapped;
  logic refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge <= 1'b0;
      is_id <= 1'b0;
      is_status <= 1'b0;
      is_error <= 1'b0;
      is_arm <= 1'b0;
      is_bank <= 1'b0;
      is_coef <= 1'b0;
      is_live <= 1'b0;
      unmapped <= 1'b0;
    end else begin
      judge <= request;
      if (request) begin
        is_id <= addr == 10'h000;
        is_status <= addr == 10'h001;
        is_error <= addr == 10'h002;
        is_arm <= addr == 10'h003;
        is_bank <= addr[11:6] == 6'b000100;
        is_coef <= addr[11:10] == 2'b01;
        is_live <= addr[11:6] == 6'b000100 && addr[3:2] == FIELD_LIVE;
        unmapped <= addr > 10'h003 && addr[11:6] != 6'b000100 && addr[11:10] != 2'b01;
      end
    end
  end

  // write protection, judged on the state after a strobe in this clock
  logic [1:0]           position;
  logic [POSITIONS-1:0] protected_bank;
  logic                 writes_read_only;

  assign position = addr[5:4];
  assign protected_bank = (armed & ~switch_now) | (check_busy ? POSITIONS'(1) << check_position : '0);
  assign writes_read_only = is_id || is_status || is_live;

  always_comb begin
    if (unmapped)
      refused = 1'b1;
    else if (write)
      refused = writes_read_only
             || (is_arm && check_busy)
             || (is_bank && protected_bank[position])
             || (is_coef && profile_busy[addr[9:8]]);
    else
      refused = is_arm;
  end

  // actions
  logic execute;

  assign execute = judge && !refused;

  assign bank_write = execute && write && is_bank;
  assign bank_position = position;
  assign bank_field = addr[3:2];
  assign bank_wdata = wdata;

  assign arm_start = execute && write && is_arm && !wdata[8];
  assign disarm = execute && write && is_arm && wdata[8];
  assign command_position = wdata[1:0];

  // sticky errors, a 1 written clears, a new error wins
  logic late_error;
  logic cadence_seen;
  logic clear_errors;

  assign clear_errors = execute && write && is_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_error <= 1'b0;
      cadence_seen <= 1'b0;
    end else begin
      late_error <= late || (late_error && !(clear_errors && wdata[0]));
      cadence_seen <= cadence_error || (cadence_seen && !(clear_errors && wdata[1]));
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_data;

  assign status = {10'd0, result_position, 1'b0, result, 2'd0, settling, check_busy, armed & primed, armed, live_enable};

  always_comb begin
    read_data = '0;
    if (is_id)
      read_data = ID_VALUE;
    else if (is_status)
      read_data = status;
    else if (is_error)
      read_data = {30'd0, cadence_seen, late_error};
    else if (is_bank) begin
      case (addr[3:2])
        2'd0: read_data = shadow_freq[position];
        2'd1: read_data = shadow_phase[position];
        2'd2: read_data = bank_word(shadow_enable[position], shadow_plan[position], shadow_profile[position], shadow_tag[position], shadow_dphase[position], shadow_rphase[position]);
        default: read_data = bank_word(live_enable[position], live_plan[position], live_profile[position], live_tag[position], live_dphase[position], live_rphase[position]);
      endcase
    end
  end

  // Port A read data of unit 0 is taken two clocks after the read edge, a
  // multicycle path, since the macro holds it until its next port A read.
  logic coef_wait;
  logic coef_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a_we <= 1'b0;
      coef_a_re <= 1'b0;
      coef_a_addr <= '0;
      coef_a_wdata <= '0;
      coef_wait <= 1'b0;
      coef_ready <= 1'b0;
    end else begin
      coef_a_we <= execute && is_coef && write;
      coef_a_re <= execute && is_coef && !write;
      coef_wait <= coef_a_re;
      coef_ready <= coef_wait;
      if (execute && is_coef) begin
        coef_a_addr <= addr[9:2];
        coef_a_wdata <= wdata[15:0];
      end
    end
  end

  // acknowledge, the response held until the next request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= (judge && !(execute && is_coef && !write)) || coef_ready;
      if (coef_ready) begin
        reg_rdata <= {16'd0, coef_a_rdata};
        reg_error <= 1'b0;
      end else if (judge) begin
        reg_rdata <= (refused || write) ? '0 : read_data;
        reg_error <= refused;
      end
    end
  end

endmodule
