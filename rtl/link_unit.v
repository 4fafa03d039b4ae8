// Link unit

module link_unit #(
    parameter PORT      = 0,
    parameter BUF_DEPTH = 3
) (
    input  wire         core_clk,
    input  wire         clk,
    input  wire         rst_n,
    // Kept for the common unit interface. No clock gate sits inside.
    // verilator lint_off UNUSEDSIGNAL
    input  wire         test_enable,
    // verilator lint_on UNUSEDSIGNAL
    output wire         clock_request,
    input  wire         in_valid,
    input  wire [8:0]   in_seq,
    input  wire [127:0] in_flit,
    input  wire         in_ack_valid,
    input  wire         in_nack,
    input  wire [8:0]   in_ack_seq,
    input  wire [15:0]  in_crc,
    input  wire         link_up,
    output wire         out_valid,
    output wire [8:0]   out_seq,
    output wire [127:0] out_flit,
    output wire         out_ack_valid,
    output wire         out_nack,
    output wire [8:0]   out_ack_seq,
    output wire [15:0]  out_crc,
    output wire         write_valid,
    output wire         write_vc,
    output wire [127:0] write_flit,
    input  wire [5:0]   vc_count,
    input  wire         xbar_valid,
    input  wire [127:0] xbar_flit,
    output wire         credit_return,
    input  wire         cfg_valid,
    input  wire [11:0]  cfg_timeout,
    input  wire         cfg_update,
    input  wire         cmd_valid,
    input  wire         cmd_clear_counters,
    input  wire         cmd_clear_events,
    output wire         link_running,
    output wire         drained,
    output wire [15:0]  crc_errors,
    output wire [15:0]  nacks,
    output wire [15:0]  replays,
    output wire         event_link_error,
    output wire         event_timeout,
    output wire         event_link_down
);

    // link_up edges
    reg  link_up_q;
    wire link_rise;
    wire link_fall;

    assign link_rise = link_up & ~link_up_q;
    assign link_fall = ~link_up & link_up_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_up_q <= 1'b0;
        end else begin
            link_up_q <= link_up;
        end
    end

    // receiver
    wire       word_present;
    wire       state_running;
    wire       restart_now;
    wire       nack_arriving;
    wire       ack_take;
    wire       nack_take;
    wire [8:0] peer_ack_seq;
    wire       send_ack_valid;
    wire       send_nack;
    wire [8:0] send_ack_seq;
    wire       ack_pending;
    wire       crc_error;
    wire       nack_issue;

    link_receiver #(
        .BUF_DEPTH (BUF_DEPTH)
    ) u_receiver (
        .core_clk       (core_clk),
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_seq         (in_seq),
        .in_flit        (in_flit),
        .in_ack_valid   (in_ack_valid),
        .in_nack        (in_nack),
        .in_ack_seq     (in_ack_seq),
        .in_crc         (in_crc),
        .link_up_q      (link_up_q),
        .link_rise      (link_rise),
        .cfg_valid      (cfg_valid),
        .cfg_timeout    (cfg_timeout),
        .word_present   (word_present),
        .state_running  (state_running),
        .restart_now    (restart_now),
        .write_valid    (write_valid),
        .write_vc       (write_vc),
        .write_flit     (write_flit),
        .vc_count       (vc_count),
        .nack_arriving  (nack_arriving),
        .ack_take       (ack_take),
        .nack_take      (nack_take),
        .peer_ack_seq   (peer_ack_seq),
        .send_ack_valid (send_ack_valid),
        .send_nack      (send_nack),
        .send_ack_seq   (send_ack_seq),
        .ack_pending    (ack_pending),
        .crc_error      (crc_error),
        .nack_issue     (nack_issue)
    );

    // transmitter
    wire         store_enable;
    wire         store_write;
    wire [7:0]   store_address;
    wire [127:0] store_write_data;
    wire [127:0] store_read_data;
    wire         transmit_busy;
    wire         transmit_drained;
    wire         replay_start;
    wire         timeout_event;

    link_transmitter u_transmitter (
        .clk              (clk),
        .rst_n            (rst_n),
        .link_up          (link_up),
        .link_up_q        (link_up_q),
        .link_rise        (link_rise),
        .link_fall        (link_fall),
        .state_running    (state_running),
        .restart_now      (restart_now),
        .cfg_timeout      (cfg_timeout),
        .xbar_valid       (xbar_valid),
        .xbar_flit        (xbar_flit),
        .credit_return    (credit_return),
        .nack_arriving    (nack_arriving),
        .ack_take         (ack_take),
        .nack_take        (nack_take),
        .peer_ack_seq     (peer_ack_seq),
        .send_ack_valid   (send_ack_valid),
        .send_nack        (send_nack),
        .send_ack_seq     (send_ack_seq),
        .store_enable     (store_enable),
        .store_write      (store_write),
        .store_address    (store_address),
        .store_write_data (store_write_data),
        .store_read_data  (store_read_data),
        .out_valid        (out_valid),
        .out_seq          (out_seq),
        .out_flit         (out_flit),
        .out_ack_valid    (out_ack_valid),
        .out_nack         (out_nack),
        .out_ack_seq      (out_ack_seq),
        .out_crc          (out_crc),
        .busy             (transmit_busy),
        .drained          (transmit_drained),
        .replay_start     (replay_start),
        .timeout_event    (timeout_event)
    );

    // replay store
    rtr_sram_256x128 u_replay_store (
        .clk          (clk),
        .chip_enable  (store_enable),
        .write_enable (store_write),
        .address      (store_address),
        .write_data   (store_write_data),
        .read_data    (store_read_data)
    );

    // status
    assign link_running = state_running & link_up_q;
    assign drained      = transmit_drained;

    // counters
    reg  [15:0] crc_error_count;
    reg  [15:0] nack_count;
    reg  [15:0] replay_count;
    wire        clear_counters;

    assign clear_counters = cmd_valid & cmd_clear_counters;

    always @(posedge clk) begin
        if (!rst_n) begin
            crc_error_count <= 16'd0;
            nack_count      <= 16'd0;
            replay_count    <= 16'd0;
        end else if (clear_counters) begin
            crc_error_count <= {15'd0, crc_error};
            nack_count      <= {15'd0, nack_issue};
            replay_count    <= {15'd0, replay_start};
        end else begin
            if (crc_error & (crc_error_count != 16'hFFFF)) begin
                crc_error_count <= crc_error_count + 16'd1;
            end

            if (nack_issue & (nack_count != 16'hFFFF)) begin
                nack_count <= nack_count + 16'd1;
            end

            if (replay_start & (replay_count != 16'hFFFF)) begin
                replay_count <= replay_count + 16'd1;
            end
        end
    end

    assign crc_errors = crc_error_count;
    assign nacks      = nack_count;
    assign replays    = replay_count;

    // sticky events, a new event wins over a clear in the same cycle
    reg  link_error_flag;
    reg  timeout_flag;
    reg  link_down_flag;
    wire clear_events;

    assign clear_events = cmd_valid & cmd_clear_events;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_error_flag <= 1'b0;
            timeout_flag    <= 1'b0;
            link_down_flag  <= 1'b0;
        end else begin
            link_error_flag <= (crc_error | nack_issue) | (link_error_flag & ~clear_events);
            timeout_flag    <= timeout_event | (timeout_flag & ~clear_events);
            link_down_flag  <= (link_fall & cfg_valid) | (link_down_flag & ~clear_events);
        end
    end

    assign event_link_error = link_error_flag;
    assign event_timeout    = timeout_flag;
    assign event_link_down  = link_down_flag;

    // Request the unit clock whenever a register behind the gate can change
    // at the next edge. The cycle after reset is included so that every
    // register leaves reset with one clocked edge.
    reg reset_recent;

    always @(posedge clk) begin
        reset_recent <= ~rst_n;
    end

    assign clock_request = ~rst_n
                         | reset_recent
                         | word_present
                         | xbar_valid
                         | transmit_busy
                         | ack_pending
                         | ~state_running
                         | (link_up ^ link_up_q)
                         | cfg_update
                         | cmd_valid;

    // clears against events in the same cycle
    property clear_keeps_crc_error;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_counters & crc_error |=> (crc_error_count == 16'd1);
    endproperty

    property clear_keeps_nack;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_counters & nack_issue |=> (nack_count == 16'd1);
    endproperty

    property clear_keeps_replay;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_counters & replay_start |=> (replay_count == 16'd1);
    endproperty

    property clear_keeps_link_error;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_events & (crc_error | nack_issue) |=> link_error_flag;
    endproperty

    property clear_keeps_timeout;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_events & timeout_event |=> timeout_flag;
    endproperty

    property clear_keeps_link_down;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_events & link_fall & cfg_valid |=> link_down_flag;
    endproperty

    assert property (clear_keeps_crc_error);
    assert property (clear_keeps_nack);
    assert property (clear_keeps_replay);
    assert property (clear_keeps_link_error);
    assert property (clear_keeps_timeout);
    assert property (clear_keeps_link_down);

endmodule
