// Local output register with skid entries

module reorder_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         push,
    input  wire [127:0] push_flit,
    input  wire [4:0]   push_node,
    input  wire         push_owed,
    input  wire         clear_valid,
    input  wire         clear_all,
    input  wire [4:0]   clear_node,
    output wire         loc_out_valid,
    input  wire         loc_out_ready,
    output wire [127:0] loc_out_flit,
    output wire         two_held,
    output wire         full,
    output reg          tail_taken,
    output reg  [4:0]   tail_node,
    output reg  [11:0]  tail_seq,
    output reg          marker_taken
);

    `include "rtr_flit.vh"

    // The output register is the head of a three-entry queue. Two skid
    // entries let a read be issued from registered state alone and keep
    // loc_out_ready on enables and valid bits only.
    reg         out_valid;
    reg [127:0] out_flit;
    reg [4:0]   out_node;
    reg         out_owed;
    reg         first_valid;
    reg [127:0] first_flit;
    reg [4:0]   first_node;
    reg         first_owed;
    reg         second_valid;
    reg [127:0] second_flit;
    reg [4:0]   second_node;
    reg         second_owed;

    wire shift = ~out_valid | loc_out_ready;
    wire handshake = out_valid & loc_out_ready;

    // Drop the acknowledgement of a cleared node. The pushed flag comes
    // already cleared, so only registered nodes are compared here.
    wire out_cleared = clear_valid & (clear_all | (clear_node == out_node));
    wire first_cleared = clear_valid & (clear_all | (clear_node == first_node));
    wire second_cleared = clear_valid & (clear_all | (clear_node == second_node));
    wire out_kept = out_owed & ~out_cleared;
    wire first_kept = first_owed & ~first_cleared;
    wire second_kept = second_owed & ~second_cleared;

    // move the flits
    always @(posedge clk) begin
        if (shift) begin
            out_flit <= first_valid ? first_flit : push_flit;
        end
        if (shift || !first_valid) begin
            first_flit <= second_valid ? second_flit : push_flit;
        end
        if (!second_valid) begin
            second_flit <= push_flit;
        end
        if (shift) begin
            out_node <= first_valid ? first_node : push_node;
            out_owed <= first_valid ? first_kept : push_owed;
        end else begin
            out_owed <= out_kept;
        end
        if (shift || !first_valid) begin
            first_node <= second_valid ? second_node : push_node;
            first_owed <= second_valid ? second_kept : push_owed;
        end else begin
            first_owed <= first_kept;
        end
        if (!second_valid) begin
            second_node <= push_node;
            second_owed <= push_owed;
        end else begin
            second_owed <= second_kept;
        end
    end

    // track occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else if (shift) begin
            out_valid <= first_valid | push;
            first_valid <= second_valid | (first_valid & push);
            second_valid <= 1'b0;
        end else begin
            first_valid <= first_valid | push;
            second_valid <= second_valid | (first_valid & push);
        end
    end

    // report tails and cut markers taken by the host
    wire out_tail = ~out_flit[FLIT_TYPE_LO];
    wire out_marker = (out_flit[FLIT_TYPE_HI:FLIT_TYPE_LO] == TYPE_TAIL) && (out_flit[FLIT_INDEX_HI:FLIT_INDEX_LO] == 2'd0);
    always @(posedge clk) begin
        if (!rst_n) begin
            tail_taken <= 1'b0;
            marker_taken <= 1'b0;
        end else begin
            tail_taken <= handshake & out_tail & out_owed & ~out_cleared;
            marker_taken <= handshake & out_marker;
        end
        tail_node <= out_node;
        tail_seq <= out_flit[FLIT_SEQ_HI:FLIT_SEQ_LO];
    end

    assign loc_out_valid = out_valid;
    assign loc_out_flit = out_flit;
    assign two_held = first_valid;
    assign full = second_valid;

    // check the invariants
    always @(posedge clk) begin
        if (rst_n) begin
            output_overflow: assert (!(push && second_valid));
        end
    end

endmodule
