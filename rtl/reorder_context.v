// Reorder contexts

module reorder_context (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [4:0]   arrive_node,
    output wire [11:0]  arrive_expected,
    output wire [3:0]   arrive_held,
    input  wire [4:0]   queued_node,
    output wire [11:0]  queued_expected,
    output wire [3:0]   queued_held,
    input  wire         pick_valid,
    input  wire [31:0]  pick_grant,
    output reg  [11:0]  pick_expected,
    output reg  [1:0]   pick_last,
    input  wire         advance_valid,
    input  wire [4:0]   advance_node,
    input  wire [11:0]  advance_seq,
    input  wire         reserve_valid,
    input  wire [4:0]   reserve_node,
    input  wire [1:0]   reserve_slot,
    input  wire         complete_valid,
    input  wire [4:0]   complete_node,
    input  wire [1:0]   complete_slot,
    input  wire [1:0]   complete_last,
    input  wire         free_valid,
    input  wire [4:0]   free_node,
    input  wire [1:0]   free_slot,
    input  wire         clear_valid,
    input  wire         clear_all,
    input  wire [4:0]   clear_node,
    output wire [31:0]  eligible,
    output reg          any_eligible
);

    // the slot of the sequence that the advance leaves behind
    wire [1:0]      advance_slot = advance_seq[1:0] - 2'd1;
    wire [32*12-1:0] expected_all;
    wire [32*4-1:0]  held_all;
    wire [32*2-1:0]  last_all;
    wire [31:0]      reserve_conflict;
    wire [31:0]      complete_conflict;
    wire [31:0]      advance_conflict;
    wire [31:0]      releasable_all;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : source
            localparam [4:0] NODE = i;

            reg [11:0] expected;
            reg [3:0]  held;
            reg [3:0]  complete;
            reg [7:0]  last;
            reg        releasable;

            wire hit_clear = clear_valid & (clear_all | (clear_node == NODE));
            wire hit_advance = advance_valid & (advance_node == NODE);
            wire hit_reserve = reserve_valid & (reserve_node == NODE);
            wire hit_complete = complete_valid & (complete_node == NODE);
            wire hit_free = free_valid & (free_node == NODE);
            wire hit_pick = pick_valid & pick_grant[i];

            // update the slots
            reg [3:0] held_next;
            reg [3:0] complete_next;
            reg       releasable_next;

            always @* begin
                held_next = held;
                if (hit_free) begin
                    held_next[free_slot] = 1'b0;
                end
                if (hit_reserve) begin
                    held_next[reserve_slot] = 1'b1;
                end
                complete_next = complete;
                if (hit_advance) begin
                    complete_next[advance_slot] = 1'b0;
                end
                if (hit_complete) begin
                    complete_next[complete_slot] = 1'b1;
                end
            end

            // keep the expected slot's state as one bit
            always @* begin
                if (hit_advance) begin
                    releasable_next = complete_next[advance_seq[1:0]];
                end else if (hit_complete && (complete_slot == expected[1:0])) begin
                    releasable_next = 1'b1;
                end else begin
                    releasable_next = releasable;
                end
            end

            assign releasable_all[i] = rst_n & ~hit_clear & releasable_next;

            always @(posedge clk) begin
                releasable <= releasable_all[i] & ~hit_pick;
                if (!rst_n || hit_clear) begin
                    expected <= 12'd0;
                    held <= 4'd0;
                    complete <= 4'd0;
                end else begin
                    if (hit_advance) begin
                        expected <= advance_seq;
                    end
                    held <= held_next;
                    complete <= complete_next;
                end
                if (hit_complete & (complete_slot == 2'd0)) begin
                    last[1:0] <= complete_last;
                end
                if (hit_complete & (complete_slot == 2'd1)) begin
                    last[3:2] <= complete_last;
                end
                if (hit_complete & (complete_slot == 2'd2)) begin
                    last[5:4] <= complete_last;
                end
                if (hit_complete & (complete_slot == 2'd3)) begin
                    last[7:6] <= complete_last;
                end
            end

            assign expected_all[12*i +: 12] = expected;
            assign held_all[4*i +: 4] = held;
            // Select the expected slot's tail position by decode. A variable part-select here was read differently by two front ends.
            assign last_all[2*i +: 2] = ({2{expected[1:0] == 2'd0}} & last[1:0])
                                      | ({2{expected[1:0] == 2'd1}} & last[3:2])
                                      | ({2{expected[1:0] == 2'd2}} & last[5:4])
                                      | ({2{expected[1:0] == 2'd3}} & last[7:6]);
            assign eligible[i] = releasable;

            assign reserve_conflict[i] = hit_reserve & held[reserve_slot] & ~hit_clear;
            assign complete_conflict[i] = hit_complete & ~held_next[complete_slot] & ~hit_clear;
            assign advance_conflict[i] = hit_pick & hit_advance;
        end
    endgenerate

    assign arrive_expected = expected_all[12*arrive_node +: 12];
    assign arrive_held = held_all[4*arrive_node +: 4];
    assign queued_expected = expected_all[12*queued_node +: 12];
    assign queued_held = held_all[4*queued_node +: 4];

    // Keep the reduction in a register. It leaves out the pick, so it
    // stays set for one cycle after the last eligible context is picked.
    always @(posedge clk) begin
        any_eligible <= |releasable_all;
    end

    // read the picked context
    integer k;
    always @* begin
        pick_expected = 12'd0;
        pick_last = 2'd0;
        for (k = 0; k < 32; k = k + 1) begin
            if (pick_grant[k]) begin
                pick_expected = pick_expected | expected_all[12*k +: 12];
                pick_last = pick_last | last_all[2*k +: 2];
            end
        end
    end

    // check the invariants
    always @(posedge clk) begin
        if (rst_n) begin
            reserve_held_slot: assert (reserve_conflict == 32'd0);
            complete_free_slot: assert (complete_conflict == 32'd0);
            pick_pending_advance: assert (advance_conflict == 32'd0);
        end
    end

endmodule
