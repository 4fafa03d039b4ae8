// Link receiver

module link_receiver #(
    parameter BUF_DEPTH = 3
) (
    input  wire         core_clk,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [8:0]   in_seq,
    input  wire [127:0] in_flit,
    input  wire         in_ack_valid,
    input  wire         in_nack,
    input  wire [8:0]   in_ack_seq,
    input  wire [15:0]  in_crc,
    input  wire         link_up_q,
    input  wire         link_rise,
    input  wire         cfg_valid,
    input  wire [11:0]  cfg_timeout,
    output wire         word_present,
    output wire         state_running,
    output wire         restart_now,
    output wire         write_valid,
    output wire         write_vc,
    output wire [127:0] write_flit,
    input  wire [5:0]   vc_count,
    output wire         nack_arriving,
    output wire         ack_take,
    output wire         nack_take,
    output wire [8:0]   peer_ack_seq,
    output wire         send_ack_valid,
    output wire         send_nack,
    output wire [8:0]   send_ack_seq,
    output wire         ack_pending,
    output wire         crc_error,
    output wire         nack_issue
);

`include "rtr_flit.vh"

    localparam [1:0] STATE_RESTART = 2'd0;
    localparam [1:0] STATE_ANSWER  = 2'd1;
    localparam [1:0] STATE_RUNNING = 2'd2;
    localparam [2:0] FULL          = BUF_DEPTH[2:0];

    // input register
    reg         rx_valid;
    reg         rx_ack_valid;
    reg         rx_nack;
    reg [8:0]   rx_seq;
    reg [127:0] rx_flit;
    reg [8:0]   rx_ack_seq;
    reg [15:0]  rx_crc;

    // Sample the kind bits every cycle. The port clock is never gated, so a
    // word that arrives while the unit clock is stopped is still seen.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            rx_valid     <= 1'b0;
            rx_ack_valid <= 1'b0;
            rx_nack      <= 1'b0;
        end else begin
            rx_valid     <= in_valid;
            rx_ack_valid <= in_ack_valid;
            rx_nack      <= in_nack;
        end
    end

    // capture word fields
    always @(posedge core_clk) begin
        if (in_valid | in_ack_valid | in_nack) begin
            rx_seq     <= in_seq;
            rx_flit    <= in_flit;
            rx_ack_seq <= in_ack_seq;
            rx_crc     <= in_crc;
        end
    end

    assign word_present = rx_valid | rx_ack_valid | rx_nack;

    // check CRC and kind
    wire [15:0] crc_value;
    wire        checked;
    wire        malformed;
    wire        crc_match;
    wire        good;
    wire        restart_kind;
    wire        request;
    wire        answer;
    wire        normal;

    rtr_crc16 u_check (
        .data ({rx_valid, rx_seq, rx_flit, rx_ack_valid, rx_nack, rx_ack_seq}),
        .crc  (crc_value)
    );

    assign checked      = word_present & link_up_q;
    assign malformed    = rx_valid & rx_ack_valid & rx_nack;
    assign crc_match    = crc_value == rx_crc;
    assign good         = checked & crc_match & ~malformed;
    assign crc_error    = checked & ~(crc_match & ~malformed);
    assign restart_kind = ~rx_valid & rx_ack_valid & rx_nack;
    assign request      = good & restart_kind & ~rx_ack_seq[0];
    assign answer       = good & restart_kind & rx_ack_seq[0];
    assign normal       = good & ~restart_kind;

    // link state
    reg  [1:0] state;
    wire       restarting;
    wire       answering;
    wire       running;

    assign restarting    = state == STATE_RESTART;
    assign answering     = state == STATE_ANSWER;
    assign running       = state == STATE_RUNNING;
    assign state_running = running;

    // channel room
    wire [2:0] count0;
    wire [2:0] count1;
    wire       room0;
    wire       room1;
    wire       empty0;
    wire       empty1;

    assign count0 = vc_count[2:0];
    assign count1 = vc_count[5:3];
    assign room0  = count0 < FULL;
    assign room1  = count1 < FULL;
    assign empty0 = count0 == 3'd0;
    assign empty1 = count1 == 3'd0;

    // open packet
    reg        packet_open;
    reg        open_vc;
    reg [11:0] open_seq;
    wire       open_room;

    assign open_room = open_vc ? room1 : room0;

    // Take a restart request only when the cut marker of an open packet fits
    // now. The peer repeats its request until it is answered, so a request
    // that is passed over comes back.
    wire cut_write;

    assign restart_now = running & request & (~packet_open | open_room);
    assign cut_write   = restart_now & packet_open;

    // Hold off restart words for TIMEOUT cycles from the first cycle with
    // CONFIG_VALID after reset. Answers that the peer sent before it saw this
    // reset are still on the wire until then and must not end the handshake.
    reg  [11:0] restart_wait;
    reg         wait_over;
    wire        wait_counting;
    wire        restart_ready;

    assign wait_counting = (cfg_valid | (restart_wait != 12'd0)) & ~wait_over;
    assign restart_ready = cfg_valid & wait_over;

    always @(posedge clk) begin
        if (!rst_n) begin
            restart_wait <= 12'd0;
            wait_over    <= 1'b0;
        end else if (wait_counting) begin
            restart_wait <= restart_wait + 12'd1;
            wait_over    <= (restart_wait + 12'd1) >= cfg_timeout;
        end
    end

    // step the link state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_RESTART;
        end else begin
            case (state)
                STATE_RESTART: begin
                    if ((request | answer) & restart_ready) begin
                        state <= STATE_ANSWER;
                    end
                end
                STATE_ANSWER: begin
                    if (answer | normal) begin
                        state <= STATE_RUNNING;
                    end
                end
                STATE_RUNNING: begin
                    if (restart_now) begin
                        state <= STATE_ANSWER;
                    end
                end
                default: begin
                    state <= STATE_RESTART;
                end
            endcase
        end
    end

    // sequence state
    reg  [8:0] expected;
    reg  [8:0] last_accepted;
    reg  [8:0] previous_seq;
    reg        nack_outstanding;
    reg        nack_pending;
    reg        ack_owed;

    // flit checks
    wire       handle;
    wire       flit_word;
    wire [1:0] flit_type;
    wire       is_head;
    wire       head_vc;
    wire       flit_vc;
    wire       flit_room;
    wire       seq_match;
    wire       accept;
    wire       orphan;
    wire       flit_write;

    assign handle     = normal & (running | answering);
    assign flit_word  = handle & rx_valid;
    assign flit_type  = rx_flit[FLIT_TYPE_HI:FLIT_TYPE_LO];
    assign is_head    = ~flit_type[1];
    assign head_vc    = ~empty0 & (empty1 | ~room0);
    assign flit_vc    = is_head ? head_vc : open_vc;
    assign flit_room  = is_head ? (room0 | room1) : open_room;
    assign seq_match  = rx_seq == expected;
    assign accept     = flit_word & seq_match & flit_room;
    assign orphan     = ~is_head & ~packet_open;
    assign flit_write = accept & ~orphan;

    // Nack a failed flit. The expected sequence ends the silent drop even
    // when it then fails for room, so a full channel is nacked again. A
    // sequence that steps back starts a new replay pass, which shows that the
    // last nack was lost, so that flit is nacked again too. Without this a
    // lost nack stalls the link whenever no new flit follows the replay.
    wire [8:0] seq_step;
    wire       pass_start;

    assign seq_step   = rx_seq - previous_seq;
    assign pass_start = (seq_step == 9'd0) | seq_step[8];
    assign nack_issue = (flit_word & seq_match & ~flit_room)
                      | (flit_word & ~seq_match & (~nack_outstanding | pass_start))
                      | (running & crc_error & ~nack_outstanding);

    // write port
    wire marker_select;

    assign marker_select = packet_open & restart_kind;
    assign write_valid   = flit_write | cut_write;
    assign write_vc      = marker_select ? open_vc : flit_vc;
    assign write_flit    = marker_select ? {TYPE_TAIL, 2'b00, open_seq, 112'd0} : rx_flit;

    // acknowledgements for the transmitter
    assign nack_arriving = rx_nack & ~rx_ack_valid;
    assign ack_take      = handle & rx_ack_valid & ~rx_nack;
    assign nack_take     = handle & rx_nack & ~rx_ack_valid;
    assign peer_ack_seq  = rx_ack_seq;

    // acknowledgement fields of the next word
    wire nack_sent;
    wire ack_sent;

    assign nack_sent      = nack_pending & running & link_up_q;
    assign ack_sent       = ack_owed & ~nack_pending & running & link_up_q;
    assign send_ack_valid = ~running | (ack_owed & ~nack_pending);
    assign send_nack      = ~running | nack_pending;
    assign send_ack_seq   = restarting   ? 9'd0 :
                            answering    ? 9'd1 :
                            nack_pending ? expected :
                            ack_owed     ? last_accepted :
                                           9'd0;
    assign ack_pending    = nack_pending | ack_owed;

    // update sequence state
    always @(posedge clk) begin
        if (!rst_n | restart_now) begin
            expected         <= 9'd0;
            last_accepted    <= 9'd511;
            previous_seq     <= 9'd511;
            nack_outstanding <= 1'b0;
            nack_pending     <= 1'b0;
            ack_owed         <= 1'b0;
        end else begin
            if (accept) begin
                expected      <= expected + 9'd1;
                last_accepted <= expected;
            end

            if (flit_word) begin
                previous_seq <= rx_seq;
            end

            if (nack_issue) begin
                nack_outstanding <= 1'b1;
            end else if (accept) begin
                nack_outstanding <= 1'b0;
            end

            if (nack_issue) begin
                nack_pending <= 1'b1;
            end else if (nack_sent) begin
                nack_pending <= 1'b0;
            end

            if (accept | (running & (link_rise | answer))) begin
                ack_owed <= 1'b1;
            end else if (ack_sent) begin
                ack_owed <= 1'b0;
            end
        end
    end

    // track the open packet
    always @(posedge clk) begin
        if (!rst_n | cut_write) begin
            packet_open <= 1'b0;
        end else if (flit_write & (flit_type == TYPE_HEAD)) begin
            packet_open <= 1'b1;
        end else if (flit_write & (flit_type == TYPE_TAIL)) begin
            packet_open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            open_vc <= 1'b0;
        end else if (flit_write & (flit_type == TYPE_HEAD)) begin
            open_vc <= head_vc;
        end
    end

    always @(posedge clk) begin
        if (flit_write & (flit_type == TYPE_HEAD)) begin
            open_seq <= rx_flit[FLIT_SEQ_HI:FLIT_SEQ_LO];
        end
    end

endmodule
