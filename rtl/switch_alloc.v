// Switch allocator

module switch_alloc #(
    parameter STAGE_DEPTH   = 3,
    parameter LOCAL_CREDITS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    output wire        clock_request,
    input  wire [9:0]  head_valid,
    input  wire [9:0]  head_first,
    input  wire [9:0]  head_last,
    input  wire [49:0] head_route,
    output wire [4:0]  read_valid,
    output wire [4:0]  read_vc,
    output wire [4:0]  select_valid,
    output wire [14:0] select_input,
    input  wire [4:0]  credit_return,
    output wire        drained
);

`include "rtr_flit.vh"

    localparam [2:0] LINK_HOME  = STAGE_DEPTH[2:0];
    localparam [2:0] LOCAL_HOME = LOCAL_CREDITS[2:0];
    localparam [14:0] CREDITS_HOME = {LOCAL_HOME, LINK_HOME, LINK_HOME, LINK_HOME, LINK_HOME};

    // state
    reg [4:0]  read_valid_q;
    reg [4:0]  read_vc_q;
    reg [4:0]  select_valid_q;
    reg [14:0] select_input_q;
    reg [9:0]  vc_active;
    reg [49:0] vc_output;
    reg [4:0]  out_owned;
    reg [14:0] credit;
    reg [4:0]  credit_left;
    reg [15:0] load;
    reg [4:0]  prefer_vc1;
    reg [24:0] last_input;

    // outputs that can take a flit
    wire [4:0] credit_ok;
    wire [4:0] open;

    genvar go;

    generate
        for (go = 0; go < 5; go = go + 1) begin : g_open
            assign credit_ok[go] = credit_left[go] | credit_return[go];
            assign open[go]      = ~out_owned[go] & credit_ok[go];
        end
    endgenerate

    // Compare the registered loads of each link pair a head can choose
    // between. East or west wins a tie.
    wire east_over_north;
    wire east_over_south;
    wire west_over_north;
    wire west_over_south;

    assign east_over_north = load[4*PORT_EAST +: 4] <= load[4*PORT_NORTH +: 4];
    assign east_over_south = load[4*PORT_EAST +: 4] <= load[4*PORT_SOUTH +: 4];
    assign west_over_north = load[4*PORT_WEST +: 4] <= load[4*PORT_NORTH +: 4];
    assign west_over_south = load[4*PORT_WEST +: 4] <= load[4*PORT_SOUTH +: 4];

    // output request of each channel
    reg [49:0] request;

    always @(*) begin : channel_request
        integer c;
        reg [4:0] route;
        reg [4:0] candidate;
        reg       across;
        reg       vertical;
        reg       prefer_across;
        reg       take_across;
        reg [4:0] head_request;
        reg [4:0] body_request;
        for (c = 0; c < 10; c = c + 1) begin
            route     = head_route[5*c +: 5];
            candidate = route & open;
            across    = candidate[PORT_EAST] | candidate[PORT_WEST];
            vertical  = candidate[PORT_NORTH] | candidate[PORT_SOUTH];

            prefer_across = (route[PORT_EAST] & route[PORT_NORTH] & east_over_north)
                          | (route[PORT_EAST] & route[PORT_SOUTH] & east_over_south)
                          | (route[PORT_WEST] & route[PORT_NORTH] & west_over_north)
                          | (route[PORT_WEST] & route[PORT_SOUTH] & west_over_south);
            take_across   = across & (~vertical | prefer_across);

            head_request[PORT_NORTH] = candidate[PORT_NORTH] & ~take_across;
            head_request[PORT_EAST]  = candidate[PORT_EAST] & take_across;
            head_request[PORT_SOUTH] = candidate[PORT_SOUTH] & ~take_across;
            head_request[PORT_WEST]  = candidate[PORT_WEST] & take_across;
            head_request[PORT_LOCAL] = candidate[PORT_LOCAL];

            body_request = vc_output[5*c +: 5] & credit_ok & {5{vc_active[c]}};

            if (head_first[c]) begin
                request[5*c +: 5] = head_request & {5{head_valid[c]}};
            end else begin
                request[5*c +: 5] = body_request & {5{head_valid[c]}};
            end
        end
    end

    // pick one channel per input
    reg [4:0]  pick_vc1;
    reg [24:0] input_request;
    reg [4:0]  picked_last;

    always @(*) begin : input_pick
        integer i;
        reg can0;
        reg can1;
        for (i = 0; i < 5; i = i + 1) begin
            can0        = |request[10*i +: 5];
            can1        = |request[10*i+5 +: 5];
            pick_vc1[i] = can1 & (~can0 | prefer_vc1[i]);
            if (pick_vc1[i]) begin
                input_request[5*i +: 5] = request[10*i+5 +: 5];
                picked_last[i]          = head_last[2*i+1];
            end else begin
                input_request[5*i +: 5] = request[10*i +: 5];
                picked_last[i]          = head_last[2*i];
            end
        end
    end

    // Round robin per output over the four other inputs. Input k beats input
    // j when it comes sooner after the last input granted.
    reg [24:0] grant;

    always @(*) begin : output_pick
        integer o;
        integer j;
        integer k;
        integer g;
        reg blocked;
        grant = 25'd0;
        for (o = 0; o < 5; o = o + 1) begin
            for (j = 0; j < 5; j = j + 1) begin
                blocked = 1'b0;
                for (k = 0; k < 5; k = k + 1) begin
                    for (g = 0; g < 5; g = g + 1) begin
                        if (k != j && k != o && ((k - g + 9) % 5) < ((j - g + 9) % 5)) begin
                            blocked = blocked | (last_input[5*o+g] & input_request[5*k+o]);
                        end
                    end
                end
                if (j != o) begin
                    grant[5*o+j] = input_request[5*j+o] & ~blocked;
                end
            end
        end
    end

    // grant summaries
    reg [4:0]  output_granted;
    reg [14:0] granted_input;
    reg [4:0]  input_granted;
    reg [4:0]  granted_last;

    always @(*) begin : summary
        integer o;
        integer i;
        output_granted = 5'd0;
        granted_input  = 15'd0;
        input_granted  = 5'd0;
        granted_last   = 5'd0;
        for (o = 0; o < 5; o = o + 1) begin
            for (i = 0; i < 5; i = i + 1) begin
                output_granted[o]        = output_granted[o] | grant[5*o+i];
                granted_input[3*o +: 3]  = granted_input[3*o +: 3] | ({3{grant[5*o+i]}} & i[2:0]);
                input_granted[i]         = input_granted[i] | grant[5*o+i];
                granted_last[o]          = granted_last[o] | (grant[5*o+i] & picked_last[i]);
            end
        end
    end

    // channels that move
    wire [9:0] channel_moves;

    generate
        for (go = 0; go < 5; go = go + 1) begin : g_moves
            assign channel_moves[2*go]   = input_granted[go] & ~pick_vc1[go];
            assign channel_moves[2*go+1] = input_granted[go] & pick_vc1[go];
        end
    endgenerate

    // Count the waiting requests for each link output, add the credits in use,
    // and register the sum for the next head choice.
    reg [15:0] load_next;

    always @(*) begin : load_count
        integer o;
        integer c;
        reg [3:0] waiting;
        reg [2:0] used;
        for (o = 0; o < 4; o = o + 1) begin
            waiting = 4'd0;
            for (c = 0; c < 10; c = c + 1) begin
                if ((c / 2) != o) begin
                    if (head_first[c]) begin
                        waiting = waiting + {3'd0, head_valid[c] & head_route[5*c+o]};
                    end else begin
                        waiting = waiting + {3'd0, head_valid[c] & vc_active[c] & vc_output[5*c+o]};
                    end
                end
            end
            used                 = LINK_HOME - credit[3*o +: 3];
            load_next[4*o +: 4]  = waiting + {1'b0, used};
        end
    end

    // grant registers and pointers
    always @(posedge clk) begin : grant_registers
        integer i;
        integer o;
        if (!rst_n) begin
            read_valid_q   <= 5'd0;
            read_vc_q      <= 5'd0;
            select_valid_q <= 5'd0;
            select_input_q <= 15'd0;
            prefer_vc1     <= 5'd0;
            last_input     <= {5{5'b10000}};
        end else begin
            read_valid_q   <= input_granted;
            select_valid_q <= output_granted;
            select_input_q <= granted_input;
            for (i = 0; i < 5; i = i + 1) begin
                if (input_granted[i]) begin
                    read_vc_q[i]  <= pick_vc1[i];
                    prefer_vc1[i] <= ~pick_vc1[i];
                end
            end
            for (o = 0; o < 5; o = o + 1) begin
                if (output_granted[o]) begin
                    last_input[5*o +: 5] <= grant[5*o +: 5];
                end
            end
        end
    end

    // Ownership runs from a head to its tail. A one-flit packet takes none.
    always @(posedge clk) begin : ownership
        integer c;
        integer o;
        if (!rst_n) begin
            vc_active <= 10'd0;
            out_owned <= 5'd0;
        end else begin
            for (c = 0; c < 10; c = c + 1) begin
                if (channel_moves[c]) begin
                    vc_active[c] <= ~head_last[c];
                end
            end
            for (o = 0; o < 5; o = o + 1) begin
                if (output_granted[o]) begin
                    out_owned[o] <= ~granted_last[o];
                end
            end
        end
    end

    always @(posedge clk) begin : owned_output
        integer c;
        for (c = 0; c < 10; c = c + 1) begin
            if (channel_moves[c] & head_first[c]) begin
                vc_output[5*c +: 5] <= request[5*c +: 5];
            end
        end
    end

    // Count credits with both steps ready ahead, so that the late grant only
    // selects one. A separate flag says whether any credit is left.
    always @(posedge clk) begin : credits
        integer o;
        if (!rst_n) begin
            credit      <= CREDITS_HOME;
            credit_left <= 5'b11111;
            load        <= 16'd0;
        end else begin
            for (o = 0; o < 5; o = o + 1) begin
                if (output_granted[o] & ~credit_return[o]) begin
                    credit[3*o +: 3] <= credit[3*o +: 3] - 3'd1;
                    credit_left[o]   <= credit[3*o +: 3] != 3'd1;
                end else if (~output_granted[o] & credit_return[o]) begin
                    credit[3*o +: 3] <= credit[3*o +: 3] + 3'd1;
                    credit_left[o]   <= 1'b1;
                end
            end
            load <= load_next;
        end
    end

    assign read_valid   = read_valid_q;
    assign read_vc      = read_vc_q;
    assign select_valid = select_valid_q;
    assign select_input = select_input_q;

    // status and clock request
    reg reset_seen;

    always @(posedge clk) begin
        reset_seen <= ~rst_n;
    end

    wire credits_home;
    wire busy;

    assign credits_home  = credit == CREDITS_HOME;
    assign busy          = (|read_valid_q) | (|select_valid_q) | (|out_owned) | ~credits_home;
    assign drained       = ~busy;
    assign clock_request = ~rst_n | reset_seen | busy | (|head_valid) | (|credit_return) | (|load);

`ifndef SYNTHESIS
    // allocation checks
    genvar ga;

    generate
        for (ga = 0; ga < 5; ga = ga + 1) begin : g_check
            wire [2:0] home;
            wire [4:0] grants_of_input;

            assign home = (ga == PORT_LOCAL) ? LOCAL_HOME : LINK_HOME;
            assign grants_of_input = {grant[20+ga], grant[15+ga], grant[10+ga], grant[5+ga], grant[ga]};

            credit_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                output_granted[ga] |-> (credit[3*ga +: 3] != 3'd0) || credit_return[ga]);
            credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                !(credit[3*ga +: 3] == home && credit_return[ga] && !output_granted[ga]));
            one_input_per_output: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                $onehot0(grant[5*ga +: 5]));
            one_output_per_input: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                $onehot0(grants_of_input));
            no_turn_back: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                !input_request[5*ga+ga]);
            route_not_back: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                !(head_valid[2*ga] && head_first[2*ga] && head_route[10*ga+ga])
                && !(head_valid[2*ga+1] && head_first[2*ga+1] && head_route[10*ga+5+ga]));
        end
    endgenerate

    // Follow each output's packet from the registered grants, apart from the
    // ownership logic, and flag any other channel granted before the tail.
    reg [4:0]  check_busy;
    reg [19:0] check_owner;

    always @(posedge clk) begin : interleave_check
        integer o;
        reg [2:0] winner;
        reg [3:0] channel;
        if (rst_n !== 1'b1) begin
            check_busy <= 5'd0;
        end else begin
            for (o = 0; o < 5; o = o + 1) begin
                if (output_granted[o]) begin
                    winner  = granted_input[3*o +: 3];
                    channel = {winner, pick_vc1[winner]};
                    if (check_busy[o]) begin
                        assert (channel == check_owner[4*o +: 4] && !head_first[channel])
                            else $error("switch_alloc: output %0d interleaved by channel %0d", o, channel);
                    end else begin
                        assert (head_first[channel])
                            else $error("switch_alloc: output %0d given a body of channel %0d", o, channel);
                    end
                    if (head_last[channel]) begin
                        check_busy[o] <= 1'b0;
                    end else begin
                        check_busy[o]          <= 1'b1;
                        check_owner[4*o +: 4]  <= channel;
                    end
                end
            end
        end
    end
`endif

endmodule
