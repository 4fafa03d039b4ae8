// Reorder unit

module reorder #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    output wire         clock_request,
    input  wire         in_valid,
    input  wire [127:0] in_flit,
    output reg          credit_return,
    output wire         loc_out_valid,
    input  wire         loc_out_ready,
    output wire [127:0] loc_out_flit,
    input  wire [4:0]   owed_query_node,
    output wire         owed_valid,
    output wire [11:0]  owed_seq,
    input  wire         owed_taken,
    input  wire [4:0]   owed_taken_node,
    output wire         ack_request_valid,
    output wire [4:0]   ack_request_node,
    output wire [2:0]   ack_request_x,
    output wire [2:0]   ack_request_y,
    output wire [11:0]  ack_request_seq,
    input  wire         ack_request_taken,
    output reg          release_ack_valid,
    output reg  [4:0]   release_ack_node,
    output reg  [11:0]  release_ack_seq,
    input  wire         cfg_valid,
    input  wire         cfg_update,
    input  wire         cmd_valid,
    input  wire [4:0]   cmd_node,
    input  wire         cmd_clear_node,
    input  wire         cmd_clear_all,
    input  wire         cmd_clear_counters,
    input  wire         cmd_clear_events,
    output reg  [15:0]  drops,
    output reg  [15:0]  cut_packets,
    output reg          event_drop,
    output wire         drained
);

    `include "rtr_flit.vh"

    localparam [1:0] MODE_IDLE   = 2'd0;
    localparam [1:0] MODE_BYPASS = 2'd1;
    localparam [1:0] MODE_STORE  = 2'd2;
    localparam [1:0] MODE_DROP   = 2'd3;

    // The scan enable serves no clock gate here, and the configuration
    // valid bit is not needed because flits arrive only once configured.
    wire unused_inputs = test_enable | cfg_valid;

    // decode the commands
    wire clear_valid = cmd_valid & (cmd_clear_node | cmd_clear_all);
    wire clear_counters = cmd_valid & cmd_clear_counters;
    wire clear_events = cmd_valid & cmd_clear_events;

    // declare the release and output state
    reg         chosen_valid;
    reg  [4:0]  chosen_node;
    reg  [1:0]  chosen_slot;
    reg  [1:0]  chosen_last;
    reg         read_active;
    reg  [4:0]  read_node;
    reg  [1:0]  read_slot;
    reg  [1:0]  read_position;
    reg  [1:0]  read_last;
    reg         read_owed;
    reg         data_valid;
    reg         data_bank;
    reg  [4:0]  data_node;
    reg         data_owed;
    reg         input_owner;
    reg         advance_valid;
    reg  [4:0]  advance_node;
    reg  [11:0] advance_seq;
    reg         reserve_valid;
    reg  [4:0]  reserve_node;
    reg  [1:0]  reserve_slot;
    wire        out_two;
    wire        out_full;
    wire        tail_taken;
    wire [4:0]  tail_node;
    wire [11:0] tail_seq;
    wire        marker_taken;
    wire        owed_any;

    // queue the crossbar flits
    wire         take;
    wire         head_valid;
    wire [127:0] head_flit;
    wire [19:0]  arrive_control;
    wire [19:0]  queued_control;
    wire [QUEUE_DEPTH-1:0] queue_occupancy;

    reorder_queue #(
        .DEPTH          (QUEUE_DEPTH)
    ) queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_flit        (in_flit),
        .take           (take),
        .head_valid     (head_valid),
        .head_flit      (head_flit),
        .arrive_control (arrive_control),
        .queued_control (queued_control),
        .occupancy      (queue_occupancy)
    );

    wire queue_empty = ~queue_occupancy[0];

    // split the head fields
    wire [19:0] head_control = queue_empty ? arrive_control : queued_control;
    wire        head_first = ~head_control[19];
    wire        head_last = ~head_control[18];
    wire [11:0] head_seq = head_control[17:6];
    wire [4:0]  head_node = head_control[5:1];
    wire        head_ack_packet = head_control[0];
    wire [2:0]  head_x = head_flit[FLIT_SRC_X_HI:FLIT_SRC_X_LO];
    wire [2:0]  head_y = head_flit[FLIT_SRC_Y_HI:FLIT_SRC_Y_LO];
    wire        head_ack_valid = head_flit[FLIT_ACK_VALID];
    wire [11:0] head_ack_seq = head_flit[FLIT_ACK_SEQ_HI:FLIT_ACK_SEQ_LO];
    wire [1:0]  head_slot = head_seq[1:0];

    // hold the packet in progress at the input
    reg  [1:0] packet_mode;
    reg  [4:0] packet_node;
    reg  [1:0] packet_slot;
    reg  [1:0] packet_position;
    reg        packet_owed;

    // look up the contexts
    wire [11:0] arrive_expected;
    wire [3:0]  arrive_held;
    wire [11:0] queued_expected;
    wire [3:0]  queued_held;
    wire [31:0] eligible;
    wire        eligible_pending;
    wire        choose;
    wire [31:0] grant;
    wire [4:0]  grant_index;
    wire        any_eligible;
    wire [11:0] pick_expected;
    wire [1:0]  pick_last;
    wire        read_final;
    wire        complete_valid;
    wire [4:0]  complete_node;
    wire [1:0]  complete_slot;
    wire [1:0]  complete_position;

    reorder_context contexts (
        .clk             (clk),
        .rst_n           (rst_n),
        .arrive_node     (arrive_control[5:1]),
        .arrive_expected (arrive_expected),
        .arrive_held     (arrive_held),
        .queued_node     (queued_control[5:1]),
        .queued_expected (queued_expected),
        .queued_held     (queued_held),
        .pick_valid      (choose),
        .pick_grant      (grant),
        .pick_expected   (pick_expected),
        .pick_last       (pick_last),
        .advance_valid   (advance_valid),
        .advance_node    (advance_node),
        .advance_seq     (advance_seq),
        .reserve_valid   (reserve_valid),
        .reserve_node    (reserve_node),
        .reserve_slot    (reserve_slot),
        .complete_valid  (complete_valid),
        .complete_node   (complete_node),
        .complete_slot   (complete_slot),
        .complete_last   (complete_position),
        .free_valid      (read_final),
        .free_node       (read_node),
        .free_slot       (read_slot),
        .clear_valid     (clear_valid),
        .clear_all       (cmd_clear_all),
        .clear_node      (cmd_node),
        .eligible        (eligible),
        .any_eligible    (eligible_pending)
    );

    // Check the window for the crossbar flit and for the queued head apart,
    // and choose between the results last, to keep the head select off the
    // table lookups.
    wire        arrive_order;
    wire        arrive_store;
    wire        queued_order;
    wire        queued_store;

    reorder_check arrive_check (
        .seq           (arrive_control[17:6]),
        .node          (arrive_control[5:1]),
        .expected      (arrive_expected),
        .held          (arrive_held),
        .advance_valid (advance_valid),
        .advance_node  (advance_node),
        .advance_seq   (advance_seq),
        .reserve_valid (reserve_valid),
        .reserve_node  (reserve_node),
        .reserve_slot  (reserve_slot),
        .chosen_valid  (chosen_valid),
        .chosen_node   (chosen_node),
        .chosen_slot   (chosen_slot),
        .read_valid    (read_active),
        .read_node     (read_node),
        .read_slot     (read_slot),
        .in_order      (arrive_order),
        .store         (arrive_store)
    );

    reorder_check queued_check (
        .seq           (queued_control[17:6]),
        .node          (queued_control[5:1]),
        .expected      (queued_expected),
        .held          (queued_held),
        .advance_valid (advance_valid),
        .advance_node  (advance_node),
        .advance_seq   (advance_seq),
        .reserve_valid (reserve_valid),
        .reserve_node  (reserve_node),
        .reserve_slot  (reserve_slot),
        .chosen_valid  (chosen_valid),
        .chosen_node   (chosen_node),
        .chosen_slot   (chosen_slot),
        .read_valid    (read_active),
        .read_node     (read_node),
        .read_slot     (read_slot),
        .in_order      (queued_order),
        .store         (queued_store)
    );

    wire in_order = queue_empty ? arrive_order : queued_order;
    wire in_store = queue_empty ? arrive_store : queued_store;

    // classify the flit at the head
    wire first_order = head_first & ~head_ack_packet & in_order;
    wire first_store = head_first & ~head_ack_packet & in_store;
    wire first_drop = head_first & ~head_ack_packet & ~in_order & ~in_store;
    wire rest_bypass = ~head_first & (packet_mode == MODE_BYPASS);
    wire rest_store = ~head_first & (packet_mode == MODE_STORE);
    wire rest_drop = ~head_first & ((packet_mode == MODE_DROP) | (packet_mode == MODE_IDLE));

    // A stored release goes first at a packet boundary, so an in-order head
    // waits while any release is chosen, reading or eligible. The registered
    // eligible summary can lag a pick by one cycle, which the release state
    // covers.
    wire write_room;
    wire release_busy = chosen_valid | read_active | data_valid;
    wire order_go = ~out_full & ~release_busy & ~eligible_pending;
    wire rest_go = ~out_full;

    // The take decision of a head is formed for each window check and
    // chosen last, since the checks are the latest signals here.
    wire arrive_take = arrive_order ? order_go : (~arrive_store | write_room);
    wire queued_take = queued_order ? order_go : (~queued_store | write_room);
    wire first_take = head_ack_packet | (queue_empty ? arrive_take : queued_take);
    wire rest_take = rest_drop | (rest_bypass & rest_go) | (rest_store & write_room);

    assign take = head_valid & (head_first ? first_take : rest_take);

    wire bypass_push = head_valid & ((first_order & order_go) | (rest_bypass & rest_go));
    wire bypass_tail = head_valid & rest_bypass & rest_go & head_last;
    wire enqueue = head_valid & (first_store | rest_store) & write_room;

    // A flit of a node cleared in this cycle neither completes a stored
    // packet nor leaves an acknowledgement owed.
    wire       head_cleared = clear_valid & (cmd_clear_all | (cmd_node == head_node));
    wire       open_cleared = clear_valid & (cmd_clear_all | (cmd_node == packet_node));
    wire       input_cleared = head_first ? head_cleared : open_cleared;
    wire [4:0] input_node = head_first ? head_node : packet_node;
    wire [1:0] input_slot = head_first ? head_slot : packet_slot;
    wire [1:0] input_position = head_first ? 2'd0 : packet_position;
    wire       input_owed = (head_first | packet_owed) & ~input_cleared;

    // follow the packet, with the mode after a taken flit and after none
    reg  [1:0] mode_taken;
    always @* begin
        if (head_last) begin
            mode_taken = MODE_IDLE;
        end else if (!head_first) begin
            mode_taken = ((packet_mode == MODE_STORE) && open_cleared) ? MODE_DROP : packet_mode;
        end else if (first_order) begin
            mode_taken = MODE_BYPASS;
        end else if (first_store && !head_cleared) begin
            mode_taken = MODE_STORE;
        end else begin
            mode_taken = MODE_DROP;
        end
    end

    wire [1:0] mode_kept = ((packet_mode == MODE_STORE) && open_cleared) ? MODE_DROP : packet_mode;
    wire [1:0] mode_next = take ? mode_taken : mode_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            packet_mode <= MODE_IDLE;
            packet_owed <= 1'b0;
            input_owner <= 1'b0;
        end else begin
            packet_mode <= mode_next;
            if (take && head_first) begin
                packet_owed <= ~head_cleared;
            end else if (open_cleared) begin
                packet_owed <= 1'b0;
            end
            if (bypass_push) begin
                input_owner <= ~head_last;
            end
        end
        if (take && head_first) begin
            packet_node <= head_node;
            packet_slot <= head_slot;
            packet_position <= 2'd1;
        end else if (take) begin
            packet_position <= packet_position + 2'd1;
        end
    end

    // queue the store writes
    wire         write_valid;
    wire         write_bank;
    wire [7:0]   write_address;
    wire [127:0] write_flit;
    wire         write_empty;
    wire         read_issue;
    wire         read_bank;

    reorder_write_queue write_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .enqueue           (enqueue),
        .enqueue_flit      (head_flit),
        .enqueue_node      (input_node),
        .enqueue_slot      (input_slot),
        .enqueue_position  (input_position),
        .enqueue_last      (head_last & ~input_cleared),
        .room              (write_room),
        .read_valid        (read_issue),
        .read_bank         (read_bank),
        .write_valid       (write_valid),
        .write_bank        (write_bank),
        .write_address     (write_address),
        .write_flit        (write_flit),
        .complete_valid    (complete_valid),
        .complete_node     (complete_node),
        .complete_slot     (complete_slot),
        .complete_position (complete_position),
        .clear_valid       (clear_valid),
        .clear_all         (cmd_clear_all),
        .clear_node        (cmd_node),
        .empty             (write_empty)
    );

    // choose a release
    reorder_arbiter #(
        .WIDTH       (32),
        .INDEX_WIDTH (5)
    ) release_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (eligible),
        .advance     (choose),
        .grant_valid (any_eligible),
        .grant       (grant),
        .grant_index (grant_index)
    );

    // The read owns the output after a bypass packet only from the cycle
    // in which that packet's tail is pushed. Its data arrives one cycle
    // after the read, so the read waits until the queue behind the output
    // register can take the data even if the host takes nothing meanwhile.
    wire [7:0] read_address = {read_node, read_slot, read_position[1]};
    wire       read_room = input_owner ? (bypass_tail & ~out_two) : (~out_full & ~(out_two & data_valid));
    wire       chosen_cleared = clear_valid & (cmd_clear_all | (cmd_node == chosen_node));
    wire       grant_cleared = clear_valid & (cmd_clear_all | (cmd_node == grant_index));
    wire       read_cleared = clear_valid & (cmd_clear_all | (cmd_node == read_node));
    wire       data_cleared = clear_valid & (cmd_clear_all | (cmd_node == data_node));
    wire       read_free = ~read_active | read_final;
    wire       start = chosen_valid & ~chosen_cleared & read_free;

    assign read_bank = read_slot[0] ^ read_position[0];
    assign read_issue = read_active & read_room;
    assign read_final = read_issue & (read_position == read_last);
    assign choose = (~chosen_valid | start) & any_eligible;

    // a choice goes straight to the read stage when that stage is free
    wire       direct = choose & ~chosen_valid & read_free & ~grant_cleared;

    always @(posedge clk) begin
        if (!rst_n) begin
            chosen_valid <= 1'b0;
            read_active <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            if (choose) begin
                chosen_valid <= ~grant_cleared & ~direct;
            end else if (start || chosen_cleared) begin
                chosen_valid <= 1'b0;
            end
            if (start || direct) begin
                read_active <= 1'b1;
            end else if (read_final) begin
                read_active <= 1'b0;
            end
            data_valid <= read_issue;
        end
        if (choose) begin
            chosen_node <= grant_index;
            chosen_slot <= pick_expected[1:0];
            chosen_last <= pick_last;
        end
        if (start || direct) begin
            read_node <= start ? chosen_node : grant_index;
            read_slot <= start ? chosen_slot : pick_expected[1:0];
            read_position <= 2'd0;
            read_last <= start ? chosen_last : pick_last;
            read_owed <= 1'b1;
        end else begin
            if (read_issue) begin
                read_position <= read_position + 2'd1;
            end
            read_owed <= read_owed & ~read_cleared;
        end
        data_bank <= read_bank;
        data_node <= read_node;
        data_owed <= read_owed & ~read_cleared;
    end

    // hold the sequence advance and slot reservation for one cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            advance_valid <= 1'b0;
            reserve_valid <= 1'b0;
        end else begin
            advance_valid <= (choose & ~grant_cleared) | (head_valid & first_order & order_go & ~head_cleared);
            reserve_valid <= take & first_store & ~head_cleared;
        end
        advance_node <= choose ? grant_index : head_node;
        advance_seq <= choose ? pick_expected + 12'd1 : head_seq + 12'd1;
        reserve_node <= head_node;
        reserve_slot <= head_slot;
    end

    // drive the store banks
    wire [127:0] bank0_data;
    wire [127:0] bank1_data;
    wire         bank0_read = read_issue & ~read_bank;
    wire         bank1_read = read_issue & read_bank;
    wire         bank0_write = write_valid & ~write_bank;
    wire         bank1_write = write_valid & write_bank;

    rtr_sram_256x128 bank0 (
        .clk          (clk),
        .chip_enable  (bank0_read | bank0_write),
        .write_enable (bank0_write),
        .address      (bank0_read ? read_address : write_address),
        .write_data   (write_flit),
        .read_data    (bank0_data)
    );

    rtr_sram_256x128 bank1 (
        .clk          (clk),
        .chip_enable  (bank1_read | bank1_write),
        .write_enable (bank1_write),
        .address      (bank1_read ? read_address : write_address),
        .write_data   (write_flit),
        .read_data    (bank1_data)
    );

    // push to the local output
    wire         push = data_valid | bypass_push;
    wire [127:0] push_flit = data_valid ? (data_bank ? bank1_data : bank0_data) : head_flit;
    wire [4:0]   push_node = data_valid ? data_node : input_node;
    wire         push_owed = data_valid ? data_owed & ~data_cleared : input_owed;

    reorder_output output_stage (
        .clk           (clk),
        .rst_n         (rst_n),
        .push          (push),
        .push_flit     (push_flit),
        .push_node     (push_node),
        .push_owed     (push_owed),
        .clear_valid   (clear_valid),
        .clear_all     (cmd_clear_all),
        .clear_node    (cmd_node),
        .loc_out_valid (loc_out_valid),
        .loc_out_ready (loc_out_ready),
        .loc_out_flit  (loc_out_flit),
        .two_held      (out_two),
        .full          (out_full),
        .tail_taken    (tail_taken),
        .tail_node     (tail_node),
        .tail_seq      (tail_seq),
        .marker_taken  (marker_taken)
    );

    // register head events
    reg       record_valid;
    reg [4:0] record_node;
    reg [2:0] record_x;
    reg [2:0] record_y;
    reg       drop_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
            release_ack_valid <= 1'b0;
            record_valid <= 1'b0;
            drop_taken <= 1'b0;
        end else begin
            credit_return <= take;
            release_ack_valid <= take & head_first & head_ack_valid;
            record_valid <= take & head_first;
            drop_taken <= take & first_drop;
        end
        if (head_valid && head_first) begin
            release_ack_node <= head_node;
            release_ack_seq <= head_ack_seq;
            record_node <= head_node;
            record_x <= head_x;
            record_y <= head_y;
        end
    end

    // track the acknowledgements owed
    reorder_acks acks (
        .clk               (clk),
        .rst_n             (rst_n),
        .tail_valid        (tail_taken),
        .tail_node         (tail_node),
        .tail_seq          (tail_seq),
        .head_valid        (record_valid),
        .head_node         (record_node),
        .head_x            (record_x),
        .head_y            (record_y),
        .owed_query_node   (owed_query_node),
        .owed_valid        (owed_valid),
        .owed_seq          (owed_seq),
        .owed_taken        (owed_taken),
        .owed_taken_node   (owed_taken_node),
        .ack_request_valid (ack_request_valid),
        .ack_request_node  (ack_request_node),
        .ack_request_x     (ack_request_x),
        .ack_request_y     (ack_request_y),
        .ack_request_seq   (ack_request_seq),
        .ack_request_taken (ack_request_taken),
        .clear_valid       (clear_valid),
        .clear_all         (cmd_clear_all),
        .clear_node        (cmd_node),
        .owed_any          (owed_any)
    );

    // count drops and cut markers
    always @(posedge clk) begin
        if (!rst_n) begin
            drops <= 16'd0;
            cut_packets <= 16'd0;
            event_drop <= 1'b0;
        end else begin
            if (clear_counters) begin
                drops <= {15'd0, drop_taken};
                cut_packets <= {15'd0, marker_taken};
            end else begin
                if (drop_taken && (drops != 16'hFFFF)) begin
                    drops <= drops + 16'd1;
                end
                if (marker_taken && (cut_packets != 16'hFFFF)) begin
                    cut_packets <= cut_packets + 16'd1;
                end
            end
            if (drop_taken) begin
                event_drop <= 1'b1;
            end else if (clear_events) begin
                event_drop <= 1'b0;
            end
        end
    end

    // request the clock
    reg reset_recent;
    always @(posedge clk) begin
        reset_recent <= ~rst_n;
    end

    assign clock_request = ~rst_n | reset_recent | in_valid | ~queue_empty | ~write_empty | loc_out_valid
                         | release_busy | eligible_pending | advance_valid | reserve_valid
                         | credit_return | release_ack_valid | record_valid | drop_taken | tail_taken | marker_taken
                         | owed_any | owed_taken | ack_request_taken | cmd_valid | cfg_update;

    // A stored packet keeps the block busy only once it can be released.
    // One that waits for a lost predecessor would otherwise hold drained
    // low until the clear that drained is there to allow. The advance and
    // the eligible summary cover a releasable packet until it is picked.
    assign drained = ~in_valid & queue_empty & write_empty & ~reserve_valid & ~advance_valid & ~eligible_pending
                   & ~release_busy & ~loc_out_valid & ~tail_taken & ~owed_any;

    // check the invariants
    always @(posedge clk) begin
        if (rst_n) begin
            single_push: assert (!(data_valid && bypass_push));
            bank0_port: assert (!(bank0_read && bank0_write));
            bank1_port: assert (!(bank1_read && bank1_write));
            read_during_bypass: assert (!(read_issue && input_owner && !bypass_tail));
            credit_count: assert (!(queue_occupancy[QUEUE_DEPTH-1] && (in_valid || credit_return)));
            credit_count_near: assert (!(queue_occupancy[QUEUE_DEPTH-2] && in_valid && credit_return));
            packet_closed: assert (!(head_valid && head_first && (packet_mode != MODE_IDLE)));
            packet_length: assert (!(enqueue && !head_first && (packet_position == 2'd0)));
            eligible_summary: assert (eligible_pending || !any_eligible);
            advance_overlap: assert (!(advance_valid && choose && (advance_node == grant_index)));
        end
    end

    // clears against events in the same cycle
    property clear_keeps_drop;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_counters & drop_taken |=> (drops == 16'd1);
    endproperty

    property clear_keeps_cut_packet;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_counters & marker_taken |=> (cut_packets == 16'd1);
    endproperty

    property clear_keeps_drop_event;
        @(posedge clk) disable iff (rst_n !== 1'b1)
        clear_events & drop_taken |=> event_drop;
    endproperty

    assert property (clear_keeps_drop);
    assert property (clear_keeps_cut_packet);
    assert property (clear_keeps_drop_event);

endmodule
