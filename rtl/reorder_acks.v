// Release acknowledgement bookkeeping

module reorder_acks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         tail_valid,
    input  wire [4:0]   tail_node,
    input  wire [11:0]  tail_seq,
    input  wire         head_valid,
    input  wire [4:0]   head_node,
    input  wire [2:0]   head_x,
    input  wire [2:0]   head_y,
    input  wire [4:0]   owed_query_node,
    output wire         owed_valid,
    output wire [11:0]  owed_seq,
    input  wire         owed_taken,
    input  wire [4:0]   owed_taken_node,
    output reg          ack_request_valid,
    output reg  [4:0]   ack_request_node,
    output reg  [2:0]   ack_request_x,
    output reg  [2:0]   ack_request_y,
    output reg  [11:0]  ack_request_seq,
    input  wire         ack_request_taken,
    input  wire         clear_valid,
    input  wire         clear_all,
    input  wire [4:0]   clear_node,
    output reg          owed_any
);

    // The request rises 64 cycles after the host took the tail: one cycle
    // to record the debt, 62 of age and one for the request register.
    localparam [5:0] AGE_LIMIT = 6'd62;

    wire [31:0]     owed_all;
    wire [31:0]     owed_next;
    wire [31:0]     due_all;
    wire [31:0]     cleared_all;
    wire [32*12-1:0] seq_all;
    wire [32*6-1:0]  place_all;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : source
            localparam [4:0] NODE = i;

            reg        owed;
            reg        owed_two;
            reg [11:0] seq;
            reg [5:0]  age;
            reg [2:0]  x;
            reg [2:0]  y;

            wire hit_clear = clear_valid & (clear_all | (clear_node == NODE));
            wire hit_tail = tail_valid & (tail_node == NODE);
            wire hit_taken = (owed_taken & (owed_taken_node == NODE)) | (ack_request_taken & ack_request_valid & (ack_request_node == NODE));

            // record the debt, cleared when a head or a packet carries it
            assign owed_next[i] = rst_n & ~hit_clear & (hit_tail | (owed & ~hit_taken));

            always @(posedge clk) begin
                owed <= owed_next[i];
                if (!rst_n || hit_clear) begin
                    owed_two <= 1'b0;
                    age <= 6'd0;
                end else if (hit_tail) begin
                    owed_two <= owed & ~hit_taken;
                    if (!owed || hit_taken) begin
                        age <= 6'd0;
                    end else if (age != AGE_LIMIT) begin
                        age <= age + 6'd1;
                    end
                end else if (hit_taken) begin
                    owed_two <= 1'b0;
                    age <= 6'd0;
                end else if (owed && (age != AGE_LIMIT)) begin
                    age <= age + 6'd1;
                end
                if (hit_tail) begin
                    seq <= tail_seq;
                end
            end

            // keep the source position for standalone packets
            always @(posedge clk) begin
                if (head_valid && (head_node == NODE)) begin
                    x <= head_x;
                    y <= head_y;
                end
            end

            assign cleared_all[i] = hit_clear;
            assign owed_all[i] = owed;
            assign due_all[i] = owed & (owed_two | (age == AGE_LIMIT));
            assign seq_all[12*i +: 12] = seq;
            assign place_all[6*i +: 6] = {x, y};
        end
    endgenerate

    assign owed_valid = owed_all[owed_query_node];
    assign owed_seq = seq_all[12*owed_query_node +: 12];
    // keep the reduction in a register for the clock request
    always @(posedge clk) begin
        owed_any <= |owed_next;
    end

    // pick one context that is due
    wire        grant_valid;
    wire [31:0] grant;
    wire [4:0]  grant_index;

    reg  [11:0] grant_seq;
    reg  [5:0]  grant_place;
    integer k;
    always @* begin
        grant_seq = 12'd0;
        grant_place = 6'd0;
        for (k = 0; k < 32; k = k + 1) begin
            if (grant[k]) begin
                grant_seq = grant_seq | seq_all[12*k +: 12];
                grant_place = grant_place | place_all[6*k +: 6];
            end
        end
    end

    wire request_cancelled = (clear_valid & (clear_all | (clear_node == ack_request_node))) | (owed_taken & (owed_taken_node == ack_request_node)) | ack_request_taken;
    wire load = ~ack_request_valid & grant_valid;
    wire load_taken = owed_taken & (owed_taken_node == grant_index);

    reorder_arbiter #(
        .WIDTH       (32),
        .INDEX_WIDTH (5)
    ) arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (due_all & ~cleared_all),
        .advance     (load),
        .grant_valid (grant_valid),
        .grant       (grant),
        .grant_index (grant_index)
    );

    // present the request from registers
    always @(posedge clk) begin
        if (!rst_n) begin
            ack_request_valid <= 1'b0;
        end else if (ack_request_valid) begin
            ack_request_valid <= ~request_cancelled;
        end else begin
            ack_request_valid <= load & ~load_taken;
        end
        if (load) begin
            ack_request_node <= grant_index;
            ack_request_x <= grant_place[5:3];
            ack_request_y <= grant_place[2:0];
        end
        if (tail_valid && (tail_node == (load ? grant_index : ack_request_node))) begin
            ack_request_seq <= tail_seq;
        end else if (load) begin
            ack_request_seq <= grant_seq;
        end
    end

endmodule
