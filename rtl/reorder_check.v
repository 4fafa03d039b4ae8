// Reorder window check for one head

module reorder_check (
    input  wire [11:0] seq,
    input  wire [4:0]  node,
    input  wire [11:0] expected,
    input  wire [3:0]  held,
    input  wire        advance_valid,
    input  wire [4:0]  advance_node,
    input  wire [11:0] advance_seq,
    input  wire        reserve_valid,
    input  wire [4:0]  reserve_node,
    input  wire [1:0]  reserve_slot,
    input  wire        chosen_valid,
    input  wire [4:0]  chosen_node,
    input  wire [1:0]  chosen_slot,
    input  wire        read_valid,
    input  wire [4:0]  read_node,
    input  wire [1:0]  read_slot,
    output wire        in_order,
    output wire        store
);

    // d = 0 in order, d = 1 to 3 in the window, with q and E split into
    // upper ten and lower two bits so that no full subtraction is needed
    function [1:0] window;
        input [11:0] value;
        input [11:0] base;
        reg          upper_same;
        reg          upper_next;
        begin
            upper_same = value[11:2] == base[11:2];
            upper_next = (value[11:2] - 10'd1) == base[11:2];
            window[1] = upper_same & (value[1:0] == base[1:0]);
            window[0] = (upper_same & (value[1:0] > base[1:0])) | (upper_next & (value[1:0] < base[1:0]));
        end
    endfunction

    // A sequence advance is written one cycle after its decision, so the
    // head is also checked against the pending value.
    wire       forward = advance_valid & (advance_node == node);
    wire [1:0] table_window = window(seq, expected);
    wire [1:0] forward_window = window(seq, advance_seq);
    wire       order = forward ? forward_window[1] : table_window[1];
    wire       near = forward ? forward_window[0] : table_window[0];

    // a slot stays taken while it is reserved, stored or read
    wire [1:0] slot = seq[1:0];
    wire       slot_taken = held[slot]
                          | (reserve_valid & (reserve_node == node) & (reserve_slot == slot))
                          | (chosen_valid & (chosen_node == node) & (chosen_slot == slot))
                          | (read_valid & (read_node == node) & (read_slot == slot));

    // An in-order head whose slot is held can only be a duplicate after a
    // fault. It is dropped, so that the stored copy and the new one never
    // advance the sequence twice.
    assign in_order = order & ~held[slot];
    assign store = ~order & near & ~slot_taken;

endmodule
