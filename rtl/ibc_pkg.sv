package ibc_pkg;

  // lanes in the strip
  localparam int LANES = 8;

  localparam logic [15:0] ID_CODE = 16'h1BC0;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [9:0] LAMBDA_RESET = 10'd16;

  // broadcast commands
  localparam logic [1:0] CMD_IDLE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_PRED = 2'd3;

  // cycles from a command on bc_* to its result on ret_*
  localparam int LANE_COST_CYCLES = 12;
  localparam int LANE_PRED_CYCLES = 7;

  localparam int SETUP_BITS = 37;
  localparam int COST_BITS = 22;
  localparam int FIELD_BITS = COST_BITS + 1;

  localparam logic [COST_BITS-1:0] COST_NONE = '1;

  localparam logic [1:0] ORIENT_PLAIN = 2'd0;
  localparam logic [1:0] ORIENT_HORIZONTAL = 2'd1;
  localparam logic [1:0] ORIENT_VERTICAL = 2'd2;

  // lanes with lane_id[1] clear return in the first cycle after a pass
  function automatic int lane_return_cycle(int lane);
    return (lane >> 1) & 1;
  endfunction

  // slot position in a pass: first-cycle lanes in order, then the others
  function automatic int lane_position(int lane);
    int position;
    position = 0;
    for (int other = 0; other < LANES; other++) begin
      if (lane_return_cycle(other) < lane_return_cycle(lane)
          || (lane_return_cycle(other) == lane_return_cycle(lane) && other < lane)) begin
        position++;
      end
    end
    return position;
  endfunction

endpackage
