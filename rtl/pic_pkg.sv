package pic_pkg;

  // lane count, 12 to 24
  parameter int LANES = 16;
  parameter int LANE_BITS = $clog2(LANES);

  // users and fingers
  parameter int USERS = 8;
  parameter int FINGERS = 64;

  // frame and window
  parameter int FRAME_CHIPS = 38400;
  parameter int WINDOW_CHIPS = 128;
  parameter int FRAME_WINDOWS = 300;
  parameter int LOOKBACK = 63;

  // regeneration read-to-write lag, odd so that reads and writes fall in opposite banks
  parameter int REGEN_LAG = 7;

  // history shift latency from request to shift
  parameter int HIST_LAT = 2;

  // antenna buffer read latency
  parameter int SAMPLE_LAT = 2;

  // chip pipeline, in cycles after the dispatch register
  parameter int PREFIX_LEVELS = $clog2(LANES);
  parameter int PREFIX_STAGES = (PREFIX_LEVELS + 1) / 2;
  parameter int TAP_CYCLE = HIST_LAT + 1;
  parameter int CONTRIB_CYCLE = TAP_CYCLE + 2;
  parameter int SUBTRACT_CYCLE = CONTRIB_CYCLE + PREFIX_STAGES;
  parameter int WRITE_CYCLE = SUBTRACT_CYCLE + 1;
  parameter int READ_CYCLE = WRITE_CYCLE - REGEN_LAG;
  parameter int SAMPLE_CYCLE = SUBTRACT_CYCLE - SAMPLE_LAT;
  parameter int DESPREAD_READ_CYCLE = SUBTRACT_CYCLE - 2;
  parameter int DESPREAD_CYCLE = WRITE_CYCLE;
  parameter int ACCUMULATE_CYCLE = DESPREAD_CYCLE + 1;
  parameter int PIPE_DEPTH = ACCUMULATE_CYCLE + 1;

  // pass modes
  parameter logic [1:0] MODE_SAMPLES = 2'd0;
  parameter logic [1:0] MODE_RESIDUAL = 2'd1;
  parameter logic [1:0] MODE_DESPREAD = 2'd2;

  // term response latency from the grant cycle
  parameter int TERM_LAT = 7;

  // saturation of a 20-bit intermediate
  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'sh7ff;
    end else if (value < -20'sd2048) begin
      return 12'sh800;
    end else begin
      return value[11:0];
    end
  endfunction

endpackage
