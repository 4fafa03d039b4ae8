// Register block, AHB side

module regs_ahb (
    input  wire         hclk,
    input  wire         hresetn_sync_n,
    input  wire         core_rst_n_raw,
    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    // NONSEQ and SEQ are told apart by bit 1 alone, and no register is wider than 13 bits.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]   ahb_htrans,
    input  wire [31:0]  ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         ahb_hready,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,
    output reg  [31:0]  ahb_hrdata,
    output reg          ahb_irq,
    // handshake with the core side
    output reg          request,
    output reg  [1:0]   hold_kind,
    output reg  [24:0]  hold_config,
    output reg  [8:0]   hold_command,
    input  wire         acknowledge,
    input  wire [273:0] snapshot,
    input  wire [4:0]   event_levels
);

    localparam [1:0]  KIND_CONFIG   = 2'd1;
    localparam [1:0]  KIND_COMMAND  = 2'd2;
    localparam [1:0]  KIND_SNAPSHOT = 2'd3;
    localparam [31:0] BLOCK_ID      = 32'h4752_0102;
    localparam [11:0] TIMEOUT_RESET = 12'h200;
    localparam [2:0]  QUIET_CYCLES  = 3'd7;

    // word addresses
    localparam [5:0] WORD_ID          = 6'd0;
    localparam [5:0] WORD_CTRL        = 6'd1;
    localparam [5:0] WORD_NODE        = 6'd2;
    localparam [5:0] WORD_TIMEOUT     = 6'd3;
    localparam [5:0] WORD_COMMAND     = 6'd4;
    localparam [5:0] WORD_IRQ_ENABLE  = 6'd5;
    localparam [5:0] WORD_EVENTS      = 6'd6;
    localparam [5:0] WORD_STATUS      = 6'd8;
    localparam [5:0] WORD_DROPS       = 6'd32;
    localparam [5:0] WORD_CUT_PACKETS = 6'd33;
    localparam [5:0] WORD_HOST_ERRORS = 6'd34;

    // synchronizers
    wire       acknowledge_sync;
    wire       core_rst_n_hclk;
    wire [4:0] events_sync;
    wire       core_in_reset;

    rtr_sync u_acknowledge_sync (
        .clk      (hclk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    rtr_sync u_core_reset_sync (
        .clk      (hclk),
        .async_in (core_rst_n_raw),
        .sync_out (core_rst_n_hclk)
    );

    rtr_sync #(
        .WIDTH (5)
    ) u_events_sync (
        .clk      (hclk),
        .async_in (event_levels),
        .sync_out (events_sync)
    );

    assign core_in_reset = ~core_rst_n_hclk;

    // An address phase that the bus ends while the block is still in reset
    // is held here and served at the first edge out of reset. These
    // registers have no reset, so that they can take it in that cycle.
    wire        bus_accept;
    reg         held_valid;
    reg         held_write;
    reg  [11:0] held_addr;
    reg  [2:0]  held_size;

    assign bus_accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

    always @(posedge hclk) begin
        if (hresetn_sync_n | ahb_hready) begin
            held_valid <= bus_accept & ~hresetn_sync_n;
        end
        if (~hresetn_sync_n & ahb_hready) begin
            held_write <= ahb_hwrite;
            held_addr  <= ahb_haddr;
            held_size  <= ahb_hsize;
        end
    end

    // decode the address phase
    wire        accept;
    wire        phase_write;
    wire [11:0] phase_addr;
    wire [2:0]  phase_size;
    wire [9:0]  bus_word;
    reg         bus_mapped;
    reg         bus_channel;
    reg         bus_snapshot;
    wire        bus_error;

    assign accept      = bus_accept | held_valid;
    assign phase_write = held_valid ? held_write : ahb_hwrite;
    assign phase_addr  = held_valid ? held_addr : ahb_haddr;
    assign phase_size  = held_valid ? held_size : ahb_hsize;
    assign bus_word    = phase_addr[11:2];

    always @(*) begin
        bus_mapped   = 1'b0;
        bus_channel  = 1'b0;
        bus_snapshot = 1'b0;
        case (bus_word)
            10'd0, 10'd5, 10'd6: begin
                bus_mapped = 1'b1;
            end
            10'd1, 10'd2, 10'd3, 10'd4: begin
                bus_mapped  = 1'b1;
                bus_channel = 1'b1;
            end
            10'd8, 10'd16, 10'd17, 10'd18, 10'd20, 10'd21, 10'd22, 10'd24, 10'd25,
            10'd26, 10'd28, 10'd29, 10'd30, 10'd32, 10'd33, 10'd34: begin
                bus_mapped   = 1'b1;
                bus_snapshot = 1'b1;
            end
            default: begin
                bus_mapped = 1'b0;
            end
        endcase
    end

    assign bus_error = ~bus_mapped | (phase_size != 3'b010) | (phase_addr[1:0] != 2'b00);

    // register copies
    reg         reg_config_valid;
    reg         reg_inject_stop;
    reg [2:0]   reg_x;
    reg [2:0]   reg_y;
    reg [4:0]   reg_number;
    reg [11:0]  reg_timeout;
    reg [4:0]   reg_irq_enable;
    reg [273:0] status_copy;

    // data phase
    reg       dp_valid;
    reg       dp_write;
    reg       dp_error;
    reg       dp_channel;
    reg       dp_snapshot;
    reg       dp_send;
    reg       dp_launched;
    reg       dp_done;
    reg [5:0] dp_word;

    wire dp_waiting;
    wire dp_completing;
    wire dp_write_done;

    assign dp_waiting    = dp_valid & ~ahb_hreadyout;
    assign dp_completing = dp_valid & ahb_hreadyout;
    assign dp_write_done = dp_completing & dp_write & ~dp_error;

    // A reset drops the request while an acknowledge to it may still be on
    // its way. New requests wait QUIET_CYCLES after either reset, so that
    // such an acknowledge has come and gone before the held data changes.
    reg       pending;
    reg [2:0] quiet;
    reg       need_config;
    reg       copy_back;
    reg       copy_started;
    reg       copy_apply;

    wire quiet_done;
    wire hold_free;
    wire channel_idle;
    wire write_load;
    wire launch_copy;
    wire launch_config;
    wire launch_read;
    wire launch;
    wire write_slot;
    wire copy_wait;
    wire answer;
    wire answer_snapshot;

    assign quiet_done      = (quiet == 3'd0);
    assign hold_free       = ~pending & (~request | acknowledge_sync) & quiet_done & ~core_in_reset;
    assign channel_idle    = ~pending & ~request & ~acknowledge_sync & quiet_done & ~core_in_reset;
    assign write_load      = dp_write_done & dp_send & ~core_in_reset;
    assign launch_copy     = channel_idle & ~write_load & copy_back & ~copy_started;
    assign launch_config   = channel_idle & ~write_load & ~copy_back & need_config;
    assign launch_read     = channel_idle & ~write_load & ~copy_back & ~need_config
                           & dp_waiting & dp_snapshot & ~dp_write & ~dp_error & ~dp_launched;
    assign launch          = launch_copy | launch_config | launch_read;
    assign write_slot      = hold_free & ~launch & ~write_load;
    assign copy_wait       = copy_back & ~core_in_reset;
    assign answer          = request & acknowledge_sync & ~core_in_reset;
    assign answer_snapshot = answer & (hold_kind == KIND_SNAPSHOT);

    // Decide whether a transfer can end. A new one is judged on the bus
    // signals, a waiting one on its stored data phase.
    wire new_ok;
    wire wait_ok;
    wire new_send;
    wire wait_send;

    assign new_ok    = ~copy_wait & (phase_write ? (~bus_channel | core_in_reset | write_slot)
                                                 : (~bus_snapshot | core_in_reset));
    assign wait_ok   = ~copy_wait & (dp_write ? (~dp_channel | core_in_reset | write_slot)
                                              : (~dp_snapshot | core_in_reset | dp_done));
    assign new_send  = phase_write & bus_channel & ~core_in_reset;
    assign wait_send = dp_write & dp_channel & ~core_in_reset;

    // Run the data phase. In reset, ready stays high unless an address phase
    // has been held, which then waits here until it is served.
    always @(posedge hclk) begin
        if (!hresetn_sync_n) begin
            dp_valid      <= 1'b0;
            dp_write      <= 1'b0;
            dp_error      <= 1'b0;
            dp_channel    <= 1'b0;
            dp_snapshot   <= 1'b0;
            dp_send       <= 1'b0;
            dp_launched   <= 1'b0;
            dp_done       <= 1'b0;
            dp_word       <= 6'd0;
            ahb_hreadyout <= ~(bus_accept | held_valid);
            ahb_hresp     <= 1'b0;
        end else if (accept) begin
            dp_valid      <= 1'b1;
            dp_write      <= phase_write;
            dp_error      <= bus_error;
            dp_channel    <= bus_channel;
            dp_snapshot   <= bus_snapshot;
            dp_send       <= ~bus_error & new_ok & new_send;
            dp_launched   <= 1'b0;
            dp_done       <= 1'b0;
            dp_word       <= bus_word[5:0];
            ahb_hreadyout <= ~bus_error & new_ok;
            ahb_hresp     <= bus_error;
        end else if (dp_completing) begin
            dp_valid  <= 1'b0;
            ahb_hresp <= 1'b0;
        end else if (dp_waiting) begin
            if (dp_error) begin
                ahb_hreadyout <= 1'b1;
            end else if (wait_ok) begin
                ahb_hreadyout <= 1'b1;
                dp_send       <= wait_send;
            end
            if (launch_read) begin
                dp_launched <= 1'b1;
            end
            if (answer_snapshot & ~copy_started) begin
                dp_done <= 1'b1;
            end
        end
    end

    // configuration after the write in its data phase
    wire [24:0] config_now;
    reg  [24:0] config_next;

    assign config_now = {reg_timeout, reg_number, reg_y, reg_x, reg_inject_stop, reg_config_valid};

    always @(*) begin
        config_next = config_now;
        case (dp_word)
            WORD_CTRL: begin
                config_next[1:0] = ahb_hwdata[1:0];
            end
            WORD_NODE: begin
                config_next[4:2]  = ahb_hwdata[2:0];
                config_next[7:5]  = ahb_hwdata[6:4];
                config_next[12:8] = ahb_hwdata[12:8];
            end
            WORD_TIMEOUT: begin
                config_next[24:13] = ahb_hwdata[11:0];
            end
            default: begin
                config_next = config_now;
            end
        endcase
    end

    // A read whose address phase meets the data phase of a write returns
    // the value being written, since both take effect at the same edge.
    wire [24:0] config_read;
    wire [4:0]  irq_enable_read;

    assign config_read     = dp_write_done ? config_next : config_now;
    assign irq_enable_read = (dp_write_done & (dp_word == WORD_IRQ_ENABLE)) ? ahb_hwdata[4:0] : reg_irq_enable;

    // read data
    wire [5:0]  read_word;
    reg  [31:0] read_value;

    assign read_word = accept ? bus_word[5:0] : dp_word;

    always @(*) begin
        read_value = 32'd0;
        case (read_word)
            WORD_ID: begin
                read_value = BLOCK_ID;
            end
            WORD_CTRL: begin
                read_value[1:0] = config_read[1:0];
            end
            WORD_NODE: begin
                read_value[2:0]  = config_read[4:2];
                read_value[6:4]  = config_read[7:5];
                read_value[12:8] = config_read[12:8];
            end
            WORD_TIMEOUT: begin
                read_value[11:0] = config_read[24:13];
            end
            WORD_IRQ_ENABLE: begin
                read_value[4:0] = irq_enable_read;
            end
            WORD_EVENTS: begin
                read_value[4:0] = events_sync;
            end
            WORD_STATUS: begin
                read_value[0]     = core_in_reset;
                read_value[1]     = status_copy[25];
                read_value[7:4]   = status_copy[29:26];
                read_value[11:8]  = status_copy[33:30];
                read_value[17:16] = status_copy[1:0];
            end
            6'd16, 6'd20, 6'd24, 6'd28: begin
                read_value[15:0] = status_copy[34 + 16 * read_word[3:2] +: 16];
            end
            6'd17, 6'd21, 6'd25, 6'd29: begin
                read_value[15:0] = status_copy[98 + 16 * read_word[3:2] +: 16];
            end
            6'd18, 6'd22, 6'd26, 6'd30: begin
                read_value[15:0] = status_copy[162 + 16 * read_word[3:2] +: 16];
            end
            WORD_DROPS: begin
                read_value[15:0] = status_copy[241:226];
            end
            WORD_CUT_PACKETS: begin
                read_value[15:0] = status_copy[257:242];
            end
            WORD_HOST_ERRORS: begin
                read_value[15:0] = status_copy[273:258];
            end
            default: begin
                read_value = 32'd0;
            end
        endcase
    end

    always @(posedge hclk) begin
        if (!hresetn_sync_n) begin
            ahb_hrdata <= 32'd0;
        end else if (accept & ~phase_write & ~bus_error & new_ok) begin
            ahb_hrdata <= read_value;
        end else if (dp_waiting & ~dp_write & ~dp_error & wait_ok) begin
            ahb_hrdata <= read_value;
        end
    end

    // update the register copies
    always @(posedge hclk) begin
        if (!hresetn_sync_n) begin
            reg_config_valid <= 1'b0;
            reg_inject_stop  <= 1'b0;
            reg_x            <= 3'd0;
            reg_y            <= 3'd0;
            reg_number       <= 5'd0;
            reg_timeout      <= TIMEOUT_RESET;
            reg_irq_enable   <= 5'd0;
        end else if (copy_apply) begin
            reg_config_valid <= status_copy[0];
            reg_inject_stop  <= status_copy[1];
            reg_x            <= status_copy[4:2];
            reg_y            <= status_copy[7:5];
            reg_number       <= status_copy[12:8];
            reg_timeout      <= status_copy[24:13];
        end else if (dp_write_done) begin
            reg_config_valid <= config_next[0];
            reg_inject_stop  <= config_next[1];
            reg_x            <= config_next[4:2];
            reg_y            <= config_next[7:5];
            reg_number       <= config_next[12:8];
            reg_timeout      <= config_next[24:13];
            if (dp_word == WORD_IRQ_ENABLE) begin
                reg_irq_enable <= ahb_hwdata[4:0];
            end
        end
    end

    // run the request and acknowledge
    always @(posedge hclk) begin
        if (!hresetn_sync_n) begin
            request      <= 1'b0;
            pending      <= 1'b0;
            quiet        <= QUIET_CYCLES;
            need_config  <= 1'b0;
            copy_back    <= 1'b1;
            copy_started <= 1'b0;
            copy_apply   <= 1'b0;
        end else if (core_in_reset) begin
            request      <= 1'b0;
            pending      <= 1'b0;
            quiet        <= QUIET_CYCLES;
            need_config  <= 1'b1;
            copy_back    <= 1'b0;
            copy_started <= 1'b0;
            copy_apply   <= 1'b0;
        end else begin
            copy_apply <= answer & copy_started;
            if (!quiet_done) begin
                quiet <= quiet - 3'd1;
            end
            if (answer) begin
                request      <= 1'b0;
                copy_started <= 1'b0;
            end else if (launch) begin
                request <= 1'b1;
                if (launch_copy) begin
                    copy_started <= 1'b1;
                end
            end else if (pending & ~request & ~acknowledge_sync & quiet_done) begin
                request <= 1'b1;
                pending <= 1'b0;
            end
            if (write_load) begin
                pending <= 1'b1;
            end
            if (launch_config | (write_load & (dp_word != WORD_COMMAND))) begin
                need_config <= 1'b0;
            end
            if (copy_apply) begin
                copy_back <= 1'b0;
            end
        end
    end

    // load the held request data
    always @(posedge hclk) begin
        if (write_load) begin
            hold_kind    <= (dp_word == WORD_COMMAND) ? KIND_COMMAND : KIND_CONFIG;
            hold_config  <= config_next;
            hold_command <= {ahb_hwdata[11:8], ahb_hwdata[4:0]};
        end else if (launch) begin
            hold_kind   <= launch_config ? KIND_CONFIG : KIND_SNAPSHOT;
            hold_config <= config_now;
        end
    end

    // take the snapshot
    always @(posedge hclk) begin
        if (!hresetn_sync_n) begin
            status_copy <= 274'd0;
        end else if (answer_snapshot) begin
            status_copy <= snapshot;
        end
    end

    // interrupt
    always @(posedge hclk) begin
        if (!hresetn_sync_n) begin
            ahb_irq <= 1'b0;
        end else begin
            ahb_irq <= |(events_sync & reg_irq_enable);
        end
    end

    // handshake and bus checks
    wire [35:0] hold_bus;

    assign hold_bus = {hold_kind, hold_config, hold_command};

    property hold_stable;
        @(posedge hclk) disable iff (hresetn_sync_n !== 1'b1)
        request && $past(request) |-> $stable(hold_bus);
    endproperty

    property request_after_return;
        @(posedge hclk) disable iff (hresetn_sync_n !== 1'b1)
        $rose(request) |-> !$past(acknowledge_sync);
    endproperty

    property accept_in_free_cycle;
        @(posedge hclk) disable iff (hresetn_sync_n !== 1'b1)
        accept |-> !dp_waiting;
    endproperty

    property error_two_cycles;
        @(posedge hclk) disable iff (hresetn_sync_n !== 1'b1)
        ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout;
    endproperty

    assert property (hold_stable);
    assert property (request_after_return);
    assert property (accept_in_free_cycle);
    assert property (error_two_cycles);

endmodule
