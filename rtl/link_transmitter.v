// Link transmitter

module link_transmitter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_up,
    input  wire         link_up_q,
    input  wire         link_rise,
    input  wire         link_fall,
    input  wire         state_running,
    input  wire         restart_now,
    input  wire [11:0]  cfg_timeout,
    input  wire         xbar_valid,
    input  wire [127:0] xbar_flit,
    output reg          credit_return,
    input  wire         nack_arriving,
    input  wire         ack_take,
    input  wire         nack_take,
    input  wire [8:0]   peer_ack_seq,
    input  wire         send_ack_valid,
    input  wire         send_nack,
    input  wire [8:0]   send_ack_seq,
    output wire         store_enable,
    output wire         store_write,
    output wire [7:0]   store_address,
    output wire [127:0] store_write_data,
    input  wire [127:0] store_read_data,
    output reg          out_valid,
    output reg  [8:0]   out_seq,
    output reg  [127:0] out_flit,
    output reg          out_ack_valid,
    output reg          out_nack,
    output reg  [8:0]   out_ack_seq,
    output reg  [15:0]  out_crc,
    output wire         busy,
    output wire         drained,
    output wire         replay_start,
    output wire         timeout_event
);

`include "rtr_flit.vh"

    // Staging FIFO. The pointers are one-hot so that the head is a single
    // AND-OR level ahead of the CRC of the outgoing word.
    reg  [127:0] stage_flit [0:2];
    reg  [2:0]   stage_read;
    reg  [2:0]   stage_write;
    reg  [1:0]   stage_count;
    wire         stage_empty;
    wire [127:0] stage_head;

    assign stage_empty = stage_count == 2'd0;
    assign stage_head  = ({128{stage_read[0]}} & stage_flit[0])
                       | ({128{stage_read[1]}} & stage_flit[1])
                       | ({128{stage_read[2]}} & stage_flit[2]);

    // sequence window, oldest held flit to next new sequence
    reg  [8:0] base;
    reg  [8:0] next_seq;
    wire [8:0] held;
    wire       held_any;
    wire       held_full;

    // Find a full window by equality rather than by the subtraction, which
    // would add an adder ahead of the select of the outgoing flit.
    assign held      = next_seq - base;
    assign held_any  = next_seq != base;
    assign held_full = (next_seq[7:0] == base[7:0]) & (next_seq[8] ^ base[8]);

    // replay pipeline: read, read data register, output register
    reg         replay_reading;
    reg  [8:0]  replay_pointer;
    reg         read_valid;
    reg  [8:0]  read_seq;
    reg         replay_valid;
    reg  [8:0]  replay_seq;
    reg  [127:0] replay_flit;
    wire        replay_busy;

    assign replay_busy = replay_reading | read_valid | replay_valid;

    // packet state
    reg tx_open;
    reg discarding;

    // choose the flit to send
    wire         sending;
    wire         new_ready;
    wire [127:0] new_flit;
    wire         send_new;
    wire         send_replay;
    wire         discard;
    wire         take;
    wire         pop;
    wire         push;

    assign sending     = state_running & link_up_q;
    assign new_ready   = ~stage_empty | xbar_valid;
    assign new_flit    = stage_empty ? xbar_flit : stage_head;
    assign send_replay = sending & replay_valid;
    assign discard     = discarding & new_ready;
    assign take        = send_new | discard;
    assign pop         = take & ~stage_empty;
    assign push        = xbar_valid & ~(take & stage_empty);

    // Hold new flits back while a nack is being checked. The check ends at
    // the same edge, and a new flit sent then would go out ahead of the replay.
    assign send_new = sending & ~replay_busy & ~held_full & ~discarding & ~nack_arriving & new_ready;

    // check acknowledgements against the window
    wire [8:0] ack_offset;
    wire       release_ack;
    wire       release_nack;
    wire       nack_replay;

    assign ack_offset   = peer_ack_seq - base;
    assign release_ack  = ack_take & (ack_offset < held);
    assign release_nack = nack_take & (ack_offset <= held);
    assign nack_replay  = release_nack & (peer_ack_seq != next_seq);

    // replay timer
    reg  [11:0] timer;
    wire        timer_armed;
    wire        timeout;

    // Hold the timer during a replay so that it measures the wait for an
    // answer to the last flit sent. Counting through a replay longer than the
    // timeout would start the next pass before the peer could answer.
    assign timer_armed   = sending & held_any & ~replay_busy;
    assign timeout       = timer_armed & (timer >= cfg_timeout) & ~release_ack & ~release_nack;
    assign timeout_event = timeout;

    always @(posedge clk) begin
        if (!rst_n | restart_now | ~timer_armed | release_ack | release_nack | timeout) begin
            timer <= 12'd0;
        end else begin
            timer <= timer + 12'd1;
        end
    end

    // start and step a replay
    wire       replay_from_base;
    wire       flush;
    wire       issue_read;
    wire [8:0] pointer_offset;
    wire [8:0] read_offset;
    wire       pointer_released;
    wire       read_released;
    wire [8:0] pointer_advance;

    assign replay_from_base = timeout | (link_rise & state_running & held_any);
    assign replay_start     = nack_replay | timeout;
    assign flush            = restart_now | link_fall | release_nack | replay_from_base;
    assign issue_read       = replay_reading & sending;
    assign pointer_offset   = replay_pointer - base;
    assign read_offset      = read_seq - base;
    assign pointer_released = release_ack & (pointer_offset <= ack_offset);
    assign read_released    = release_ack & (read_offset <= ack_offset);
    assign pointer_advance  = pointer_released ? peer_ack_seq + 9'd1 : replay_pointer + 9'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            replay_reading <= 1'b0;
            replay_pointer <= 9'd0;
        end else if (restart_now | link_fall) begin
            replay_reading <= 1'b0;
        end else if (release_nack) begin
            replay_reading <= nack_replay;
            replay_pointer <= peer_ack_seq;
        end else if (replay_from_base) begin
            replay_reading <= 1'b1;
            replay_pointer <= base;
        end else if (issue_read) begin
            replay_reading <= pointer_advance != next_seq;
            replay_pointer <= pointer_advance;
        end
    end

    // Drop a read whose flit an acknowledgement has just released, so that
    // the peer does not see it again and nack it as out of sequence.
    always @(posedge clk) begin
        if (!rst_n | flush) begin
            read_valid   <= 1'b0;
            replay_valid <= 1'b0;
        end else begin
            read_valid   <= issue_read & ~pointer_released;
            replay_valid <= read_valid & ~read_released;
        end
    end

    always @(posedge clk) begin
        if (issue_read) begin
            read_seq <= replay_pointer;
        end
    end

    // register the macro read data
    always @(posedge clk) begin
        if (read_valid) begin
            replay_seq  <= read_seq;
            replay_flit <= store_read_data;
        end
    end

    // replay store port
    assign store_enable     = issue_read | send_new;
    assign store_write      = send_new;
    assign store_address    = send_new ? next_seq[7:0] : replay_pointer[7:0];
    assign store_write_data = new_flit;

    // advance the window
    always @(posedge clk) begin
        if (!rst_n | restart_now) begin
            base     <= 9'd0;
            next_seq <= 9'd0;
        end else begin
            if (send_new) begin
                next_seq <= next_seq + 9'd1;
            end

            if (release_ack) begin
                base <= peer_ack_seq + 9'd1;
            end else if (release_nack) begin
                base <= peer_ack_seq;
            end
        end
    end

    // move the staging FIFO
    always @(posedge clk) begin : stage_store
        integer e;
        for (e = 0; e < 3; e = e + 1) begin
            if (push & stage_write[e]) begin
                stage_flit[e] <= xbar_flit;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_read  <= 3'b001;
            stage_write <= 3'b001;
            stage_count <= 2'd0;
        end else begin
            if (push) begin
                stage_write <= {stage_write[1:0], stage_write[2]};
            end

            if (pop) begin
                stage_read <= {stage_read[1:0], stage_read[2]};
            end

            if (push & ~pop) begin
                stage_count <= stage_count + 2'd1;
            end else if (pop & ~push) begin
                stage_count <= stage_count - 2'd1;
            end
        end
    end

    // return a credit for every flit that leaves staging
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= take;
        end
    end

    // Track the packet on the link. A restart that cuts it leaves the rest
    // to be discarded up to its tail.
    wire [1:0] new_type;
    wire       open_after;
    wire       discard_end;

    assign new_type    = new_flit[FLIT_TYPE_HI:FLIT_TYPE_LO];
    assign open_after  = send_new ? ((tx_open | (new_type == TYPE_HEAD)) & (new_type != TYPE_TAIL)) : tx_open;
    assign discard_end = discard & (new_type == TYPE_TAIL);

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_open    <= 1'b0;
            discarding <= 1'b0;
        end else if (restart_now) begin
            tx_open    <= 1'b0;
            discarding <= open_after | (discarding & ~discard_end);
        end else begin
            tx_open    <= open_after;
            discarding <= discarding & ~discard_end;
        end
    end

    // build the outgoing word
    wire         select_replay;
    wire         select_stage;
    wire         select_xbar;
    wire         word_valid;
    wire [8:0]   word_seq;
    wire [127:0] word_flit;
    wire         word_ack_valid;
    wire         word_nack;
    wire [8:0]   word_ack_seq;
    wire         word_present;
    wire [15:0]  word_crc;

    assign select_replay  = send_replay;
    assign select_stage   = send_new & ~stage_empty;
    assign select_xbar    = send_new & stage_empty;
    assign word_valid     = send_replay | send_new;
    assign word_seq       = ({9{select_replay}} & replay_seq)
                          | ({9{send_new}} & next_seq);
    assign word_flit      = ({128{select_replay}} & replay_flit)
                          | ({128{select_stage}} & stage_head)
                          | ({128{select_xbar}} & xbar_flit);
    assign word_ack_valid = link_up_q & send_ack_valid;
    assign word_nack      = link_up_q & send_nack;
    assign word_ack_seq   = {9{link_up_q}} & send_ack_seq;
    assign word_present   = word_valid | word_ack_valid | word_nack;

    rtr_crc16 u_stamp (
        .data ({word_valid, word_seq, word_flit, word_ack_valid, word_nack, word_ack_seq}),
        .crc  (word_crc)
    );

    // Load the output register. The live link_up forces an idle word one
    // cycle before the registered copy stops the unit.
    always @(posedge clk) begin
        if (!rst_n | ~link_up | ~word_present) begin
            out_valid     <= 1'b0;
            out_seq       <= 9'd0;
            out_flit      <= 128'd0;
            out_ack_valid <= 1'b0;
            out_nack      <= 1'b0;
            out_ack_seq   <= 9'd0;
            out_crc       <= 16'd0;
        end else begin
            out_valid     <= word_valid;
            out_seq       <= word_seq;
            out_flit      <= word_flit;
            out_ack_valid <= word_ack_valid;
            out_nack      <= word_nack;
            out_ack_seq   <= word_ack_seq;
            out_crc       <= word_crc;
        end
    end

    // status
    assign busy    = ~stage_empty | held_any | replay_busy | credit_return | discarding
                   | out_valid | out_ack_valid | out_nack;
    assign drained = stage_empty & ~xbar_valid & ~held_any;

    // check invariants
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push & ~pop & (stage_count == 2'd3)));
            assert (held <= 9'd256);
            assert (!(issue_read & send_new));
            assert (!(replay_valid & ~sending));
        end
    end

endmodule
