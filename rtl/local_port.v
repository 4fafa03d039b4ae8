// Local port

module local_port #(
    parameter BUF_DEPTH = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    output wire         clock_request,
    // host input
    input  wire         loc_in_valid,
    output reg          loc_in_ready,
    // The port writes index and seq itself, so the host's bits 125 to 112 are not read.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [127:0] loc_in_flit,
    // verilator lint_on UNUSEDSIGNAL
    // input buffer 4
    output wire         write_valid,
    output wire         write_vc,
    output reg  [127:0] write_flit,
    input  wire [5:0]   vc_count,
    // release acknowledgement owed to the head's destination
    output wire [4:0]   owed_query_node,
    input  wire         owed_valid,
    input  wire [11:0]  owed_seq,
    output wire         owed_taken,
    output wire [4:0]   owed_taken_node,
    // acknowledgement packet
    input  wire         ack_request_valid,
    input  wire [4:0]   ack_request_node,
    input  wire [2:0]   ack_request_x,
    input  wire [2:0]   ack_request_y,
    input  wire [11:0]  ack_request_seq,
    output wire         ack_request_taken,
    // release acknowledgement from a destination
    input  wire         release_ack_valid,
    input  wire [4:0]   release_ack_node,
    input  wire [11:0]  release_ack_seq,
    // configuration and commands
    input  wire         cfg_valid,
    input  wire         cfg_inject_stop,
    input  wire [2:0]   cfg_x,
    input  wire [2:0]   cfg_y,
    input  wire [4:0]   cfg_node,
    input  wire         cfg_update,
    input  wire         cmd_valid,
    input  wire [4:0]   cmd_node,
    input  wire         cmd_clear_node,
    input  wire         cmd_clear_all,
    input  wire         cmd_clear_counters,
    input  wire         cmd_clear_events,
    // status
    output reg  [15:0]  host_errors,
    output reg          event_host_error,
    output wire         drained
);

`include "rtr_flit.vh"

    localparam [2:0] ROOM   = BUF_DEPTH;
    localparam [2:0] WINDOW = 3'd4;

    // input register and skid register, holding type and bits 111 to 0
    reg         main_valid;
    reg [113:0] main_flit;
    reg         skid_valid;
    reg [113:0] skid_flit;
    reg         host_open;

    wire [113:0] host_flit;
    wire         take;
    wire         consume;
    wire         main_load;
    wire         skid_next;
    wire         host_open_next;
    wire         window_ready;

    assign host_flit      = {loc_in_flit[FLIT_TYPE_HI:FLIT_TYPE_LO], loc_in_flit[111:0]};
    assign take           = loc_in_valid & loc_in_ready;
    assign main_load      = ~main_valid | consume;
    assign skid_next      = main_valid & ~consume & (skid_valid | take);
    assign host_open_next = take ? loc_in_flit[FLIT_TYPE_LO] : host_open;

    // Ready comes from a register. A flit taken while the input register
    // waits goes to the skid register. Inject stop closes the input after
    // the host's tail, which keeps a stopped port from holding a head.
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            host_open    <= 1'b0;
            loc_in_ready <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid | take;
            end
            skid_valid   <= skid_next;
            host_open    <= host_open_next;
            loc_in_ready <= cfg_valid & ~skid_next & ~(cfg_inject_stop & ~host_open_next) & window_ready;
        end
    end

    always @(posedge clk) begin
        if (main_load) begin
            main_flit <= skid_valid ? skid_flit : host_flit;
        end
        if (loc_in_ready) begin
            skid_flit <= host_flit;
        end
    end

    // fields of the held flit
    wire [1:0] main_type;
    wire       main_head;
    wire       main_tail;
    wire [4:0] dest_node;
    wire       own_position;
    wire       own_node;

    assign main_type = main_flit[113:112];
    assign main_head = ~main_type[1];
    assign main_tail = ~main_type[0];
    assign dest_node = main_flit[FLIT_DEST_NODE_HI:FLIT_DEST_NODE_LO];
    assign own_position = (main_flit[FLIT_DEST_X_HI:FLIT_DEST_X_LO] == cfg_x) & (main_flit[FLIT_DEST_Y_HI:FLIT_DEST_Y_LO] == cfg_y);
    assign own_node  = (dest_node == cfg_node) | own_position;

    // stamping table
    reg [11:0] next_seq   [0:31];
    reg [2:0]  unreleased [0:31];

    wire [11:0] dest_seq;
    wire [2:0]  dest_unreleased;
    wire        window_open;

    assign dest_seq        = next_seq[dest_node];
    assign dest_unreleased = unreleased[dest_node];
    assign window_open     = (dest_unreleased != WINDOW);

    // Count each window with the heads that wait in the input and skid
    // registers, because the host sees a head as sent once it is taken.
    wire       skid_head;
    wire [4:0] skid_dest;

    assign skid_head = ~skid_flit[113];
    assign skid_dest = skid_flit[FLIT_DEST_NODE_HI:FLIT_DEST_NODE_LO];

    reg [31:0] window_full;
    reg [31:0] window_last;

    always @(*) begin : window_fill
        integer entry;
        reg [2:0] waiting;
        reg [2:0] fill;
        for (entry = 0; entry < 32; entry = entry + 1) begin
            waiting = {2'd0, main_valid & main_head & (dest_node == entry[4:0])}
                    + {2'd0, skid_valid & skid_head & (skid_dest == entry[4:0])};
            fill    = unreleased[entry] + waiting;
            window_full[entry] = (fill >= WINDOW);
            window_last[entry] = (fill >= WINDOW - 3'd1);
        end
    end

    // Ready is registered, so it is judged on the flit that the host holds
    // when one is waiting, and otherwise on any head that could come next.
    wire       offer_head;
    wire [4:0] offer_dest;
    wire       offer_waits;
    wire       any_window_full;

    assign offer_head      = ~loc_in_flit[FLIT_TYPE_HI];
    assign offer_dest      = loc_in_flit[FLIT_DEST_NODE_HI:FLIT_DEST_NODE_LO];
    assign offer_waits     = loc_in_valid & ~loc_in_ready;
    assign any_window_full = (|window_full) | (take & offer_head & window_last[offer_dest]);
    assign window_ready    = offer_waits ? ~(offer_head & window_full[offer_dest]) : ~any_window_full;

    // Register what loc_in shows in each cycle and follow the host's packet
    // from that copy, so that a discard is counted one cycle after its flit
    // is taken, however long the flit then waits in the port.
    wire offer_own;

    assign offer_own = (offer_dest == cfg_node)
                     | ((loc_in_flit[FLIT_DEST_X_HI:FLIT_DEST_X_LO] == cfg_x) & (loc_in_flit[FLIT_DEST_Y_HI:FLIT_DEST_Y_LO] == cfg_y));

    reg       seen_valid;
    reg       seen_taken;
    reg [1:0] seen_type;
    reg       seen_own;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
            seen_taken <= 1'b0;
        end else begin
            seen_valid <= loc_in_valid;
            seen_taken <= take;
        end
        if (loc_in_valid) begin
            seen_type <= loc_in_flit[FLIT_TYPE_HI:FLIT_TYPE_LO];
            seen_own  <= offer_own;
        end
    end

    // the host's packet as the host has sent it
    reg       host_sending;
    reg [1:0] host_index;
    reg       host_dropping;

    wire       seen_head;
    wire       seen_tail;
    wire       head_waiting;
    wire       host_last;
    wire       host_cut;
    wire       host_discard;
    wire [1:0] host_error_count;
    wire       host_error;

    assign seen_head    = ~seen_type[1];
    assign seen_tail    = ~seen_type[0];
    assign head_waiting = seen_valid & ~seen_taken & seen_head;
    assign host_last    = (host_index == 2'd3);

    // A head closes a packet that is still being sent as soon as it is
    // offered, even if it then waits for its window.
    assign host_cut     = seen_valid & seen_head & host_sending;
    assign host_discard = seen_taken & (seen_head ? seen_own : (host_sending ? (host_last & ~seen_tail) : ~host_dropping));

    assign host_error_count = {1'b0, host_cut} + {1'b0, host_discard};
    assign host_error       = host_cut | host_discard;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_sending  <= 1'b0;
            host_index    <= 2'd0;
            host_dropping <= 1'b0;
        end else if (seen_taken & seen_head) begin
            host_sending  <= ~seen_own & ~seen_tail;
            host_index    <= 2'd1;
            host_dropping <= seen_own & ~seen_tail;
        end else if (seen_taken & host_sending) begin
            host_sending  <= ~seen_tail & ~host_last;
            host_index    <= host_index + 2'd1;
            host_dropping <= ~seen_tail & host_last;
        end else if (seen_taken) begin
            host_dropping <= ~seen_tail;
        end else if (host_cut) begin
            host_sending  <= 1'b0;
        end
    end

    // channel room
    wire [2:0] count0;
    wire [2:0] count1;
    wire       room0;
    wire       room1;
    wire       head_room;
    wire       head_vc;
    wire       packet_room;

    assign count0      = vc_count[2:0];
    assign count1      = vc_count[5:3];
    assign room0       = (count0 < ROOM);
    assign room1       = (count1 < ROOM);
    assign head_room   = room0 | room1;
    assign head_vc     = (count0 == 3'd0) ? 1'b0 : ((count1 == 3'd0) ? 1'b1 : ~room0);

    // open packet in the input buffer
    reg        packet_open;
    reg        packet_vc;
    reg [1:0]  packet_index;
    reg [11:0] packet_seq;

    assign packet_room = packet_vc ? room1 : room0;

    // choose this cycle's action
    wire send_ack;
    wire send_cut;
    wire head_go;
    wire head_send;
    wire body_send;
    wire body_drop;
    wire last_index;
    wire cut_select;

    // Write the cut marker for a waiting head straight from the offer once
    // the input register is empty. A head held back by its window would
    // otherwise keep the open packet's output, which can be the path of
    // the release that the window waits for.
    assign cut_select = main_valid ? main_head : head_waiting;
    assign send_ack   = ~packet_open & ack_request_valid & head_room;
    assign send_cut   = packet_open & packet_room & cut_select;
    assign head_go    = main_valid & main_head & ~packet_open & ~ack_request_valid & ~cmd_valid
                      & (own_node | (window_open & head_room));
    assign head_send  = head_go & ~own_node;
    assign body_send  = main_valid & ~main_head & packet_open & packet_room;
    assign body_drop  = main_valid & ~main_head & ~packet_open;
    assign last_index = (packet_index == 2'd3);
    assign consume    = head_go | body_send | body_drop;

    // input buffer write
    wire [1:0] body_type;

    assign write_valid = send_ack | send_cut | head_send | body_send;
    assign write_vc    = packet_open ? packet_vc : head_vc;
    assign body_type   = last_index ? TYPE_TAIL : main_type;

    always @(*) begin
        if (packet_open) begin
            if (cut_select) begin
                write_flit = {TYPE_TAIL, 2'd0, packet_seq, 112'd0};
            end else begin
                write_flit = {body_type, packet_index, packet_seq, main_flit[111:0]};
            end
        end else if (ack_request_valid) begin
            write_flit = {TYPE_SINGLE, 2'd0, 12'd0,
                          ack_request_x, ack_request_y, ack_request_node,
                          cfg_x, cfg_y, cfg_node,
                          1'b1, 1'b1, ack_request_seq, 76'd0};
        end else begin
            write_flit = {main_type, 2'd0, dest_seq,
                          main_flit[FLIT_DEST_X_HI:FLIT_DEST_NODE_LO],
                          cfg_x, cfg_y, cfg_node,
                          1'b0, owed_valid, owed_seq & {12{owed_valid}}, main_flit[75:0]};
        end
    end

    assign owed_query_node   = dest_node;
    assign owed_taken        = head_send & owed_valid;
    assign owed_taken_node   = dest_node;
    assign ack_request_taken = send_ack;

    // track the packet
    always @(posedge clk) begin
        if (!rst_n) begin
            packet_open  <= 1'b0;
            packet_vc    <= 1'b0;
            packet_index <= 2'd0;
        end else begin
            if (head_send) begin
                packet_open  <= ~main_tail;
                packet_vc    <= head_vc;
                packet_index <= 2'd1;
            end
            if (send_cut) begin
                packet_open <= 1'b0;
            end
            if (body_send) begin
                packet_index <= packet_index + 2'd1;
                if (main_tail | last_index) begin
                    packet_open <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (head_send) begin
            packet_seq <= dest_seq;
        end
    end

    // Check a release acknowledgement in two cycles to keep the table lookup
    // and the adder apart. The count left after r is next - 1 - r, and r is
    // in range exactly when that count is below the present one.
    wire [11:0] release_sum;
    wire        release_stamped;
    wire        release_cleared;

    assign release_sum     = next_seq[release_ack_node] + ~release_ack_seq;
    assign release_stamped = head_send & (dest_node == release_ack_node);
    assign release_cleared = cmd_valid & (cmd_clear_all | (cmd_clear_node & (cmd_node == release_ack_node)));

    reg       release_pending;
    reg [4:0] release_node;
    reg [2:0] release_low;
    reg       release_high_zero;
    reg       release_high_ones;
    reg       release_step;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_pending <= 1'b0;
        end else begin
            release_pending <= release_ack_valid & ~release_cleared;
        end
    end

    always @(posedge clk) begin
        if (release_ack_valid) begin
            release_node      <= release_ack_node;
            release_low       <= release_sum[2:0];
            release_high_zero <= (release_sum[11:3] == 9'd0);
            release_high_ones <= (release_sum[11:3] == 9'h1FF);
            release_step      <= release_stamped;
        end
    end

    wire [3:0] release_left;
    wire [2:0] release_unreleased;
    wire       release_hit;

    // A head stamped to the node in between adds one to the count left.
    // Only a sum of -1 then wraps to a small count.
    assign release_left       = release_high_zero ? ({1'b0, release_low} + {3'd0, release_step})
                              : ((release_high_ones & (release_low == 3'd7) & release_step) ? 4'd0 : 4'd8);
    assign release_unreleased = unreleased[release_node];
    assign release_hit        = release_pending & (release_left < {1'b0, release_unreleased});

    // update the stamping table
    always @(posedge clk) begin : table_update
        integer entry;
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (!rst_n || (cmd_valid && (cmd_clear_all || (cmd_clear_node && cmd_node == entry[4:0])))) begin
                next_seq[entry]   <= 12'd0;
                unreleased[entry] <= 3'd0;
            end else begin
                if (head_send && dest_node == entry[4:0]) begin
                    next_seq[entry] <= dest_seq + 12'd1;
                    if (release_hit && release_node == entry[4:0]) begin
                        unreleased[entry] <= release_left[2:0] + 3'd1;
                    end else begin
                        unreleased[entry] <= dest_unreleased + 3'd1;
                    end
                end else if (release_hit && release_node == entry[4:0]) begin
                    unreleased[entry] <= release_left[2:0];
                end
            end
        end
    end

    // Count discarded packets. A head that closes an open packet and is
    // itself discarded counts two in one cycle.
    wire [16:0] host_errors_sum;

    assign host_errors_sum = {1'b0, host_errors} + {15'd0, host_error_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            host_errors <= 16'd0;
        end else if (cmd_valid & cmd_clear_counters) begin
            host_errors <= {14'd0, host_error_count};
        end else if (host_error) begin
            host_errors <= host_errors_sum[16] ? 16'hFFFF : host_errors_sum[15:0];
        end
    end

    // sticky discard event, a new discard wins over a clear in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            event_host_error <= 1'b0;
        end else begin
            event_host_error <= host_error | (event_host_error & ~(cmd_valid & cmd_clear_events));
        end
    end

    // clock request
    reg reset_recent;

    always @(posedge clk) begin
        reset_recent <= ~rst_n;
    end

    assign clock_request = ~rst_n | reset_recent | loc_in_valid | seen_valid | main_valid | skid_valid
                         | release_ack_valid | release_pending | ack_request_valid | cmd_valid | cfg_update;

    assign drained = ~main_valid & ~skid_valid & ~packet_open;

    // write and window checks
    property write_has_room;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        write_valid |-> (write_vc ? room1 : room0);
    endproperty

    property stamp_inside_window;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        head_send |-> (dest_unreleased < WINDOW);
    endproperty

    property take_inside_window;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        take & offer_head |-> !window_full[offer_dest];
    endproperty

    property skid_only_behind_main;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        skid_valid |-> main_valid;
    endproperty

    assert property (write_has_room);
    assert property (stamp_inside_window);
    assert property (take_inside_window);
    assert property (skid_only_behind_main);

    // clears against a discard in the same cycle
    property clear_keeps_host_error;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        cmd_valid & cmd_clear_counters & host_error |=> (host_errors == {14'd0, $past(host_error_count)});
    endproperty

    property clear_keeps_host_event;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        cmd_valid & cmd_clear_events & host_error |=> event_host_error;
    endproperty

    assert property (clear_keeps_host_error);
    assert property (clear_keeps_host_event);

endmodule
