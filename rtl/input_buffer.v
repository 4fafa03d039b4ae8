// Input buffer

module input_buffer #(
    parameter PORT  = 0,
    parameter DEPTH = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    output wire         clock_request,
    input  wire         write_valid,
    input  wire         write_vc,
    input  wire [127:0] write_flit,
    output wire [5:0]   vc_count,
    input  wire [2:0]   cfg_x,
    input  wire [2:0]   cfg_y,
    output wire [1:0]   head_valid,
    output wire [1:0]   head_first,
    output wire [1:0]   head_last,
    output wire [9:0]   head_route,
    input  wire         read_valid,
    input  wire         read_vc,
    output wire [127:0] read_flit,
    output wire         drained
);

`include "rtr_flit.vh"

    localparam       SLOTS = 2 * DEPTH;
    localparam [2:0] FULL  = DEPTH[2:0];

    genvar gv;

    // route of the incoming flit
    wire [2:0] source_x;
    wire [4:0] write_candidates;
    wire [4:0] write_route;
    wire [4:0] own_port;

    assign source_x = (PORT == PORT_LOCAL) ? cfg_x : write_flit[FLIT_SRC_X_HI:FLIT_SRC_X_LO];

    route_select u_route (
        .cfg_x      (cfg_x),
        .cfg_y      (cfg_y),
        .dest_x     (write_flit[FLIT_DEST_X_HI:FLIT_DEST_X_LO]),
        .dest_y     (write_flit[FLIT_DEST_Y_HI:FLIT_DEST_Y_LO]),
        .src_x      (source_x),
        .candidates (write_candidates)
    );

    // Drop the arrival port. Consistent coordinates never ask for it, and the
    // crossbar has no path back out of the same port.
    assign own_port    = 5'b00001 << PORT;
    assign write_route = write_candidates & ~own_port;

    // storage, slot DEPTH*vc + index
    reg [127:0]       slot_flit  [0:SLOTS-1];
    reg [4:0]         slot_route [0:SLOTS-1];
    reg [SLOTS-1:0]   write_slot;
    reg [SLOTS-1:0]   read_slot;
    reg [5:0]         count;

    // channel events this cycle
    wire [1:0] write_here;
    wire [1:0] pop_here;

    assign write_here[0] = write_valid & ~write_vc;
    assign write_here[1] = write_valid & write_vc;
    assign pop_here[0]   = read_valid & ~read_vc;
    assign pop_here[1]   = read_valid & read_vc;

    // store flits
    always @(posedge clk) begin : store
        integer s;
        for (s = 0; s < SLOTS; s = s + 1) begin
            if (write_here[s / DEPTH] & write_slot[s]) begin
                slot_flit[s]  <= write_flit;
                slot_route[s] <= write_route;
            end
        end
    end

    // advance pointers and counts
    always @(posedge clk) begin : advance
        integer v;
        if (!rst_n) begin
            for (v = 0; v < 2; v = v + 1) begin
                write_slot[DEPTH*v +: DEPTH] <= {{(DEPTH-1){1'b0}}, 1'b1};
                read_slot[DEPTH*v +: DEPTH]  <= {{(DEPTH-1){1'b0}}, 1'b1};
            end
            count <= 6'd0;
        end else begin
            for (v = 0; v < 2; v = v + 1) begin
                if (write_here[v]) begin
                    write_slot[DEPTH*v +: DEPTH] <= {write_slot[DEPTH*v +: DEPTH-1], write_slot[DEPTH*v+DEPTH-1]};
                end
                if (pop_here[v]) begin
                    read_slot[DEPTH*v +: DEPTH] <= {read_slot[DEPTH*v +: DEPTH-1], read_slot[DEPTH*v+DEPTH-1]};
                end
                count[3*v +: 3] <= count[3*v +: 3] + {2'b00, write_here[v]} - {2'b00, pop_here[v]};
            end
        end
    end

    assign vc_count = count;

    // Describe the flit behind a granted one, so that the allocator can grant
    // the same channel again in the next cycle.
    generate
        for (gv = 0; gv < 2; gv = gv + 1) begin : g_head
            wire [DEPTH-1:0] first_slot;
            wire [DEPTH-1:0] second_slot;
            wire [DEPTH-1:0] head_slot;
            wire [2:0]       held;
            reg  [1:0]       head_type;
            reg  [4:0]       route;

            assign first_slot  = read_slot[DEPTH*gv +: DEPTH];
            assign second_slot = {first_slot[DEPTH-2:0], first_slot[DEPTH-1]};
            assign head_slot   = pop_here[gv] ? second_slot : first_slot;
            assign held        = count[3*gv +: 3];

            always @(*) begin : select
                integer s;
                head_type = 2'b00;
                route     = 5'b00000;
                for (s = 0; s < DEPTH; s = s + 1) begin
                    head_type = head_type | ({2{head_slot[s]}} & slot_flit[DEPTH*gv+s][FLIT_TYPE_HI:FLIT_TYPE_LO]);
                    route     = route | ({5{head_slot[s]}} & slot_route[DEPTH*gv+s]);
                end
            end

            assign head_valid[gv]        = pop_here[gv] ? (held > 3'd1) : (held != 3'd0);
            assign head_first[gv]        = ~head_type[1];
            assign head_last[gv]         = ~head_type[0];
            assign head_route[5*gv +: 5] = route;
        end
    endgenerate

    // granted flit
    wire [SLOTS-1:0] granted_slot;
    reg  [127:0]     granted_flit;

    assign granted_slot = read_slot & {{DEPTH{read_vc}}, {DEPTH{~read_vc}}};

    always @(*) begin : granted
        integer s;
        granted_flit = 128'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            granted_flit = granted_flit | ({128{granted_slot[s]}} & slot_flit[s]);
        end
    end

    assign read_flit = granted_flit;

    // status and clock request
    reg reset_seen;

    always @(posedge clk) begin
        reset_seen <= ~rst_n;
    end

    assign drained       = count == 6'd0;
    assign clock_request = ~rst_n | reset_seen | write_valid | read_valid | ~drained;

`ifndef SYNTHESIS
    // protocol checks
    wire write_head;

    assign write_head = write_valid & ~write_flit[FLIT_TYPE_HI];

    always @(posedge clk) begin
        if (rst_n) begin
            if (write_valid) begin
                assert (count[3*write_vc +: 3] < FULL)
                    else $error("input_buffer %0d: write to full channel %0d", PORT, write_vc);
            end
            if (read_valid) begin
                assert (count[3*read_vc +: 3] != 3'd0)
                    else $error("input_buffer %0d: read of empty channel %0d", PORT, read_vc);
            end
            if (write_head) begin
                assert (!write_candidates[PORT])
                    else $error("input_buffer %0d: head routed back to its own port", PORT);
                assert (write_route != 5'b00000)
                    else $error("input_buffer %0d: head with no route", PORT);
            end
        end
    end
`endif

endmodule
