// Reorder store write queue

module reorder_write_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enqueue,
    input  wire [127:0] enqueue_flit,
    input  wire [4:0]   enqueue_node,
    input  wire [1:0]   enqueue_slot,
    input  wire [1:0]   enqueue_position,
    input  wire         enqueue_last,
    output wire         room,
    input  wire         read_valid,
    input  wire         read_bank,
    output wire         write_valid,
    output wire         write_bank,
    output wire [7:0]   write_address,
    output wire [127:0] write_flit,
    output wire         complete_valid,
    output wire [4:0]   complete_node,
    output wire [1:0]   complete_slot,
    output wire [1:0]   complete_position,
    input  wire         clear_valid,
    input  wire         clear_all,
    input  wire [4:0]   clear_node,
    output wire         empty
);

    // two entries, older first
    reg         older_valid;
    reg [127:0] older_flit;
    reg [4:0]   older_node;
    reg [1:0]   older_slot;
    reg [1:0]   older_position;
    reg         older_last;
    reg         newer_valid;
    reg [127:0] newer_flit;
    reg [4:0]   newer_node;
    reg [1:0]   newer_slot;
    reg [1:0]   newer_position;
    reg         newer_last;

    wire older_bank = older_slot[0] ^ older_position[0];
    wire newer_bank = newer_slot[0] ^ newer_position[0];

    // A read owns its bank. The newer entry may pass a blocked older one,
    // except a tail behind an earlier flit of its own packet, so that a
    // written tail always means a complete packet.
    wire older_write = older_valid & ~(read_valid & (read_bank == older_bank));
    wire newer_write = newer_valid & ~older_write & ~(read_valid & (read_bank == newer_bank)) & ~(newer_last & ~older_last);

    assign write_valid = older_write | newer_write;
    assign write_bank = older_write ? older_bank : newer_bank;
    assign write_address = older_write ? {older_node, older_slot, older_position[1]} : {newer_node, newer_slot, newer_position[1]};
    assign write_flit = older_write ? older_flit : newer_flit;

    assign complete_valid = (older_write & older_last) | (newer_write & newer_last);
    assign complete_node = older_write ? older_node : newer_node;
    assign complete_slot = older_write ? older_slot : newer_slot;
    assign complete_position = older_write ? older_position : newer_position;

    assign room = ~newer_valid | write_valid;
    assign empty = ~older_valid;

    // A cleared node keeps its queued flits, which still reach the store,
    // but they no longer complete a packet. The enqueued flag comes
    // already cleared.
    wire older_cleared = clear_valid & (clear_all | (clear_node == older_node));
    wire newer_cleared = clear_valid & (clear_all | (clear_node == newer_node));
    wire older_kept = older_last & ~older_cleared;
    wire newer_kept = newer_last & ~newer_cleared;

    // refill the entries
    wire older_load = older_write | ~older_valid;
    wire newer_load = ~newer_valid | write_valid;

    always @(posedge clk) begin
        if (older_load) begin
            older_flit <= newer_valid ? newer_flit : enqueue_flit;
            older_node <= newer_valid ? newer_node : enqueue_node;
            older_slot <= newer_valid ? newer_slot : enqueue_slot;
            older_position <= newer_valid ? newer_position : enqueue_position;
            older_last <= newer_valid ? newer_kept : enqueue_last;
        end else begin
            older_last <= older_kept;
        end
        if (newer_load) begin
            newer_flit <= enqueue_flit;
            newer_node <= enqueue_node;
            newer_slot <= enqueue_slot;
            newer_position <= enqueue_position;
            newer_last <= enqueue_last;
        end else begin
            newer_last <= newer_kept;
        end
    end

    // track occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            older_valid <= 1'b0;
            newer_valid <= 1'b0;
        end else if (older_write) begin
            older_valid <= newer_valid | enqueue;
            newer_valid <= newer_valid & enqueue;
        end else if (newer_write) begin
            newer_valid <= enqueue;
        end else begin
            older_valid <= older_valid | enqueue;
            newer_valid <= newer_valid | (older_valid & enqueue);
        end
    end

    // check the invariants
    always @(posedge clk) begin
        if (rst_n) begin
            write_queue_overflow: assert (!(enqueue && !room));
            write_queue_order: assert (!(newer_valid && !older_valid));
        end
    end

endmodule
