// Register block, core side

module regs_core (
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    // handshake with the hclk side
    input  wire         request,
    input  wire [1:0]   hold_kind,
    input  wire [24:0]  hold_config,
    input  wire [8:0]   hold_command,
    output reg          acknowledge,
    output reg  [273:0] snapshot,
    output reg  [4:0]   event_levels,
    // configuration and commands
    output reg          cfg_valid,
    output reg          cfg_inject_stop,
    output reg  [2:0]   cfg_x,
    output reg  [2:0]   cfg_y,
    output reg  [4:0]   cfg_node,
    output wire [11:0]  cfg_timeout,
    output reg          cfg_update,
    output reg          cmd_valid,
    output reg  [4:0]   cmd_node,
    output reg          cmd_clear_node,
    output reg          cmd_clear_all,
    output reg          cmd_clear_counters,
    output reg          cmd_clear_events,
    // status
    input  wire [3:0]   link_up,
    input  wire [3:0]   link_running,
    input  wire         drained,
    input  wire [63:0]  crc_errors,
    input  wire [63:0]  nacks,
    input  wire [63:0]  replays,
    input  wire [15:0]  drops,
    input  wire [15:0]  cut_packets,
    input  wire [15:0]  host_errors,
    input  wire [4:0]   events
);

    localparam [1:0]  KIND_CONFIG     = 2'd1;
    localparam [1:0]  KIND_COMMAND    = 2'd2;
    localparam [1:0]  KIND_SNAPSHOT   = 2'd3;
    localparam [11:0] TIMEOUT_RESET   = 12'h200;
    localparam [11:0] TIMEOUT_MINIMUM = 12'd16;

    // request from the hclk side
    wire request_sync;

    rtr_sync u_request_sync (
        .clk      (core_clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    reg request_seen;
    reg apply;
    reg finish;

    wire start;

    assign start = request_sync & ~request_seen & core_rst_n_sync;

    // step through capture, apply and acknowledge
    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            request_seen <= 1'b0;
            apply        <= 1'b0;
            finish       <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            request_seen <= request_sync;
            apply        <= start;
            finish       <= apply;
            acknowledge  <= request_sync & (acknowledge | finish);
        end
    end

    // capture the held request data
    reg [1:0]  stage_kind;
    reg [24:0] stage_config;
    reg [8:0]  stage_command;

    always @(posedge core_clk) begin
        if (start) begin
            stage_kind    <= hold_kind;
            stage_config  <= hold_config;
            stage_command <= hold_command;
        end
    end

    // New configuration. A timeout raised to 16 differs from the written one
    // only in bits 4 to 0, so only those are kept apart.
    reg  [11:0] timeout_written;
    reg  [4:0]  timeout_low;
    wire [11:0] stage_timeout;
    wire [11:0] timeout_raised;
    wire        apply_config;
    wire        config_change;

    assign stage_timeout  = stage_config[24:13];
    assign timeout_raised = (stage_timeout < TIMEOUT_MINIMUM) ? TIMEOUT_MINIMUM : stage_timeout;
    assign apply_config   = apply & (stage_kind == KIND_CONFIG);
    assign cfg_timeout    = {timeout_written[11:5], timeout_low};
    assign config_change  = (stage_config[0] != cfg_valid)
                          | (stage_config[1] != cfg_inject_stop)
                          | (stage_config[4:2] != cfg_x)
                          | (stage_config[7:5] != cfg_y)
                          | (stage_config[12:8] != cfg_node)
                          | (timeout_raised != cfg_timeout);

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            cfg_valid       <= 1'b0;
            cfg_inject_stop <= 1'b0;
            cfg_x           <= 3'd0;
            cfg_y           <= 3'd0;
            cfg_node        <= 5'd0;
            timeout_low     <= TIMEOUT_RESET[4:0];
            timeout_written <= TIMEOUT_RESET;
            cfg_update      <= 1'b0;
        end else begin
            cfg_update <= apply_config & config_change;
            if (apply_config) begin
                cfg_valid       <= stage_config[0];
                cfg_inject_stop <= stage_config[1];
                cfg_x           <= stage_config[4:2];
                cfg_y           <= stage_config[7:5];
                cfg_node        <= stage_config[12:8];
                timeout_low     <= timeout_raised[4:0];
                timeout_written <= stage_timeout;
            end
        end
    end

    // command pulse
    wire apply_command;

    assign apply_command = apply & (stage_kind == KIND_COMMAND);

    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            cmd_valid          <= 1'b0;
            cmd_node           <= 5'd0;
            cmd_clear_node     <= 1'b0;
            cmd_clear_all      <= 1'b0;
            cmd_clear_counters <= 1'b0;
            cmd_clear_events   <= 1'b0;
        end else begin
            cmd_valid          <= apply_command;
            cmd_clear_node     <= apply_command & stage_command[5];
            cmd_clear_all      <= apply_command & stage_command[6];
            cmd_clear_counters <= apply_command & stage_command[7];
            cmd_clear_events   <= apply_command & stage_command[8];
            if (apply_command) begin
                cmd_node <= stage_command[4:0];
            end
        end
    end

    // status snapshot, held for the hclk side
    always @(posedge core_clk) begin
        if (apply & (stage_kind == KIND_SNAPSHOT)) begin
            snapshot <= {host_errors, cut_packets, drops, replays, nacks, crc_errors,
                         link_running, link_up, drained,
                         timeout_written, cfg_node, cfg_y, cfg_x, cfg_inject_stop, cfg_valid};
        end
    end

    // event levels for the hclk synchronizer
    always @(posedge core_clk) begin
        if (!core_rst_n_sync) begin
            event_levels <= 5'd0;
        end else begin
            event_levels <= events;
        end
    end

    // handshake checks
    property snapshot_held;
        @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
        acknowledge |-> $stable(snapshot);
    endproperty

    property acknowledge_follows_request;
        @(posedge core_clk) disable iff (core_rst_n_sync !== 1'b1)
        $rose(acknowledge) |-> $past(request_sync);
    endproperty

    assert property (snapshot_held);
    assert property (acknowledge_follows_request);

endmodule
