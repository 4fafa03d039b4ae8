// Register block

module regs (
    input  wire         hclk,
    input  wire         hresetn_sync_n,
    input  wire         core_clk,
    input  wire         core_rst_n_sync,
    input  wire         core_rst_n_raw,
    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_irq,
    // configuration and commands
    output wire         cfg_valid,
    output wire         cfg_inject_stop,
    output wire [2:0]   cfg_x,
    output wire [2:0]   cfg_y,
    output wire [4:0]   cfg_node,
    output wire [11:0]  cfg_timeout,
    output wire         cfg_update,
    output wire         cmd_valid,
    output wire [4:0]   cmd_node,
    output wire         cmd_clear_node,
    output wire         cmd_clear_all,
    output wire         cmd_clear_counters,
    output wire         cmd_clear_events,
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

    // crossing between the halves
    wire         request;
    wire [1:0]   hold_kind;
    wire [24:0]  hold_config;
    wire [8:0]   hold_command;
    wire         acknowledge;
    wire [273:0] snapshot;
    wire [4:0]   event_levels;

    regs_ahb u_ahb (
        .hclk           (hclk),
        .hresetn_sync_n (hresetn_sync_n),
        .core_rst_n_raw (core_rst_n_raw),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_irq        (ahb_irq),
        .request        (request),
        .hold_kind      (hold_kind),
        .hold_config    (hold_config),
        .hold_command   (hold_command),
        .acknowledge    (acknowledge),
        .snapshot       (snapshot),
        .event_levels   (event_levels)
    );

    regs_core u_core (
        .core_clk           (core_clk),
        .core_rst_n_sync    (core_rst_n_sync),
        .request            (request),
        .hold_kind          (hold_kind),
        .hold_config        (hold_config),
        .hold_command       (hold_command),
        .acknowledge        (acknowledge),
        .snapshot           (snapshot),
        .event_levels       (event_levels),
        .cfg_valid          (cfg_valid),
        .cfg_inject_stop    (cfg_inject_stop),
        .cfg_x              (cfg_x),
        .cfg_y              (cfg_y),
        .cfg_node           (cfg_node),
        .cfg_timeout        (cfg_timeout),
        .cfg_update         (cfg_update),
        .cmd_valid          (cmd_valid),
        .cmd_node           (cmd_node),
        .cmd_clear_node     (cmd_clear_node),
        .cmd_clear_all      (cmd_clear_all),
        .cmd_clear_counters (cmd_clear_counters),
        .cmd_clear_events   (cmd_clear_events),
        .link_up            (link_up),
        .link_running       (link_running),
        .drained            (drained),
        .crc_errors         (crc_errors),
        .nacks              (nacks),
        .replays            (replays),
        .drops              (drops),
        .cut_packets        (cut_packets),
        .host_errors        (host_errors),
        .events             (events)
    );

endmodule
