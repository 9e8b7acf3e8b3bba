package ddc_pkg;

  localparam int MAC_UNITS = 4;
  localparam int POSITIONS = 4;
  localparam int ENGINES = 2;
  localparam int LATENCY = 28;
  localparam int CAPACITY = 3 * MAC_UNITS;
  localparam int FRAME_SAMPLES = 72;

  // rate plan codes
  localparam logic [1:0] PLAN_20MHZ = 2'd0;
  localparam logic [1:0] PLAN_15MHZ = 2'd1;
  localparam logic [1:0] PLAN_10MHZ = 2'd2;
  localparam logic [1:0] PLAN_5MHZ = 2'd3;

  // outputs per 36 clocks
  function automatic logic [3:0] plan_weight(input logic [1:0] plan);
    case (plan)
      PLAN_20MHZ: return 4'd8;
      PLAN_15MHZ: return 4'd6;
      PLAN_10MHZ: return 4'd4;
      default: return 4'd2;
    endcase
  endfunction

  // cic decimation D = 2**n
  function automatic logic [1:0] plan_log2_decimation(input logic [1:0] plan);
    case (plan)
      PLAN_20MHZ: return 2'd1;
      PLAN_15MHZ: return 2'd1;
      PLAN_10MHZ: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // resampler decimation M of L/M
  function automatic logic [3:0] plan_decimation_ratio(input logic [1:0] plan);
    return (plan == PLAN_15MHZ) ? 4'd3 : 4'd9;
  endfunction

  // clip to the signed 16-bit range
  function automatic logic signed [15:0] sat16(input logic signed [27:0] value);
    if (value > 28'sd32767)
      return 16'sh7fff;
    else if (value < -28'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

endpackage
