// Odd-even route candidates

module route_select (
    input  wire [2:0] cfg_x,
    input  wire [2:0] cfg_y,
    input  wire [2:0] dest_x,
    input  wire [2:0] dest_y,
    input  wire [2:0] src_x,
    output wire [4:0] candidates
);

`include "rtr_flit.vh"

    // offsets to the destination
    wire       go_east;
    wire       go_west;
    wire       go_north;
    wire       go_south;
    wire       x_done;
    wire       y_done;
    wire [2:0] next_x;
    wire       one_column;

    assign go_east    = dest_x > cfg_x;
    assign go_west    = dest_x < cfg_x;
    assign go_north   = dest_y > cfg_y;
    assign go_south   = dest_y < cfg_y;
    assign x_done     = dest_x == cfg_x;
    assign y_done     = dest_y == cfg_y;
    assign next_x     = cfg_x + 3'd1;
    assign one_column = dest_x == next_x;

    // turn rules
    wire column_odd;
    wire at_source;
    wire vertical_allowed;
    wire east_allowed;

    assign column_odd       = cfg_x[0];
    assign at_source        = cfg_x == src_x;
    assign vertical_allowed = x_done | (go_east & (column_odd | at_source)) | (go_west & ~column_odd);
    assign east_allowed     = y_done | dest_x[0] | ~one_column;

    // minimal candidates
    assign candidates[PORT_NORTH] = go_north & vertical_allowed;
    assign candidates[PORT_EAST]  = go_east & east_allowed;
    assign candidates[PORT_SOUTH] = go_south & vertical_allowed;
    assign candidates[PORT_WEST]  = go_west;
    assign candidates[PORT_LOCAL] = x_done & y_done;

endmodule
