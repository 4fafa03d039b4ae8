// Reorder input queue

module reorder_queue #(
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [127:0]     in_flit,
    input  wire             take,
    output wire             head_valid,
    output wire [127:0]     head_flit,
    output wire [19:0]      arrive_control,
    output wire [19:0]      queued_control,
    output reg  [DEPTH-1:0] occupancy
);

    `include "rtr_flit.vh"

    // one-hot positions
    reg  [DEPTH-1:0]     write_select;
    reg  [DEPTH-1:0]     read_select;
    wire [DEPTH-1:0]     read_after = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    wire                 arrive = rst_n & in_valid;
    wire [128*DEPTH-1:0] stored;
    wire [20*DEPTH-1:0]  control;

    // Every arriving flit is written at the write position, also when it
    // leaves at once, so the data enables never wait for the head decision.
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            reg [127:0] flit;

            always @(posedge clk) begin
                if (in_valid && write_select[i]) begin
                    flit <= in_flit;
                end
            end

            assign stored[128*i +: 128] = read_select[i] ? flit : 128'd0;
            assign control[20*i +: 20] = {flit[FLIT_TYPE_HI:FLIT_TYPE_LO], flit[FLIT_SEQ_HI:FLIT_SEQ_LO], flit[FLIT_SRC_NODE_HI:FLIT_CLASS]};
        end
    endgenerate

    // select the head
    reg [127:0] stored_head;
    integer k;
    always @* begin
        stored_head = 128'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            stored_head = stored_head | stored[128*k +: 128];
        end
    end

    // The type, seq, source node and class of the next queued head are
    // kept in a register of their own, so the head decision does not wait
    // for the wide entry select.
    reg [19:0] control_stay;
    reg [19:0] control_move;
    reg [19:0] stored_control;

    assign arrive_control = {in_flit[FLIT_TYPE_HI:FLIT_TYPE_LO], in_flit[FLIT_SEQ_HI:FLIT_SEQ_LO], in_flit[FLIT_SRC_NODE_HI:FLIT_CLASS]};

    integer m;
    always @* begin
        control_stay = 20'd0;
        control_move = 20'd0;
        for (m = 0; m < DEPTH; m = m + 1) begin
            if (read_select[m]) begin
                control_stay = control_stay | control[20*m +: 20];
            end
            if (read_after[m]) begin
                control_move = control_move | control[20*m +: 20];
            end
        end
        if (arrive && ((write_select & read_select) != {DEPTH{1'b0}})) begin
            control_stay = arrive_control;
        end
        if (arrive && ((write_select & read_after) != {DEPTH{1'b0}})) begin
            control_move = arrive_control;
        end
    end

    always @(posedge clk) begin
        stored_control <= take ? control_move : control_stay;
    end

    assign head_valid = rst_n & (occupancy[0] | in_valid);
    assign head_flit = occupancy[0] ? stored_head : in_flit;
    assign queued_control = stored_control;

    // move the positions, occupancy counted as a thermometer code
    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            occupancy <= {DEPTH{1'b0}};
        end else begin
            if (arrive) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (take) begin
                read_select <= read_after;
            end
            if (arrive && !take) begin
                occupancy <= {occupancy[DEPTH-2:0], 1'b1};
            end else if (take && !arrive) begin
                occupancy <= {1'b0, occupancy[DEPTH-1:1]};
            end
        end
    end

    // check the invariants
    always @(posedge clk) begin
        if (rst_n) begin
            queue_overflow: assert (!(occupancy[DEPTH-1] && arrive && !take));
            take_without_head: assert (!(take && !head_valid));
        end
    end

endmodule
