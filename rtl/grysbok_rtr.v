// Mesh router core

module grysbok_rtr #(
    parameter BUF_DEPTH = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         scan_en,
    // Scan chains are stitched after the floorplan.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0]  scan_out,

    input  wire         link_n_in_valid,
    input  wire [8:0]   link_n_in_seq,
    input  wire [127:0] link_n_in_flit,
    input  wire         link_n_in_ack_valid,
    input  wire         link_n_in_nack,
    input  wire [8:0]   link_n_in_ack_seq,
    input  wire [15:0]  link_n_in_crc,
    input  wire         link_n_up,
    output wire         link_n_out_valid,
    output wire [8:0]   link_n_out_seq,
    output wire [127:0] link_n_out_flit,
    output wire         link_n_out_ack_valid,
    output wire         link_n_out_nack,
    output wire [8:0]   link_n_out_ack_seq,
    output wire [15:0]  link_n_out_crc,

    input  wire         link_e_in_valid,
    input  wire [8:0]   link_e_in_seq,
    input  wire [127:0] link_e_in_flit,
    input  wire         link_e_in_ack_valid,
    input  wire         link_e_in_nack,
    input  wire [8:0]   link_e_in_ack_seq,
    input  wire [15:0]  link_e_in_crc,
    input  wire         link_e_up,
    output wire         link_e_out_valid,
    output wire [8:0]   link_e_out_seq,
    output wire [127:0] link_e_out_flit,
    output wire         link_e_out_ack_valid,
    output wire         link_e_out_nack,
    output wire [8:0]   link_e_out_ack_seq,
    output wire [15:0]  link_e_out_crc,

    input  wire         link_s_in_valid,
    input  wire [8:0]   link_s_in_seq,
    input  wire [127:0] link_s_in_flit,
    input  wire         link_s_in_ack_valid,
    input  wire         link_s_in_nack,
    input  wire [8:0]   link_s_in_ack_seq,
    input  wire [15:0]  link_s_in_crc,
    input  wire         link_s_up,
    output wire         link_s_out_valid,
    output wire [8:0]   link_s_out_seq,
    output wire [127:0] link_s_out_flit,
    output wire         link_s_out_ack_valid,
    output wire         link_s_out_nack,
    output wire [8:0]   link_s_out_ack_seq,
    output wire [15:0]  link_s_out_crc,

    input  wire         link_w_in_valid,
    input  wire [8:0]   link_w_in_seq,
    input  wire [127:0] link_w_in_flit,
    input  wire         link_w_in_ack_valid,
    input  wire         link_w_in_nack,
    input  wire [8:0]   link_w_in_ack_seq,
    input  wire [15:0]  link_w_in_crc,
    input  wire         link_w_up,
    output wire         link_w_out_valid,
    output wire [8:0]   link_w_out_seq,
    output wire [127:0] link_w_out_flit,
    output wire         link_w_out_ack_valid,
    output wire         link_w_out_nack,
    output wire [8:0]   link_w_out_ack_seq,
    output wire [15:0]  link_w_out_crc,

    input  wire         loc_in_valid,
    output wire         loc_in_ready,
    input  wire [127:0] loc_in_flit,
    output wire         loc_out_valid,
    input  wire         loc_out_ready,
    output wire [127:0] loc_out_flit,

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
    output wire         ahb_irq
);

    // scan outputs low until stitching
    assign scan_out = 16'd0;

    // reset synchronizers
    wire core_rst_n_sync;
    wire hresetn_sync_n;

    rtr_sync #(
        .WIDTH (1)
    ) u_sync_core_reset (
        .clk      (core_clk),
        .async_in (core_rst_n),
        .sync_out (core_rst_n_sync)
    );

    rtr_sync #(
        .WIDTH (1)
    ) u_sync_fabric_reset (
        .clk      (hclk),
        .async_in (hresetn),
        .sync_out (hresetn_sync_n)
    );

    // configuration and commands
    wire        cfg_valid;
    wire        cfg_inject_stop;
    wire [2:0]  cfg_x;
    wire [2:0]  cfg_y;
    wire [4:0]  cfg_node;
    wire [11:0] cfg_timeout;
    wire        cfg_update;
    wire        cmd_valid;
    wire [4:0]  cmd_node;
    wire        cmd_clear_node;
    wire        cmd_clear_all;
    wire        cmd_clear_counters;
    wire        cmd_clear_events;

    // unit clocks and requests
    wire [3:0] link_clk;
    wire       local_clk;
    wire       switch_clk;
    wire       reorder_clk;
    wire [3:0] link_request;
    wire [4:0] buffer_request;
    wire       local_request;
    wire       switch_request;
    wire       reorder_request;

    // buffer write side, port 4 written by the local port
    wire [4:0]   write_valid;
    wire [4:0]   write_vc;
    wire [639:0] write_flit;
    wire [29:0]  vc_count;

    // buffers to allocator and crossbar
    wire [9:0]   head_valid;
    wire [9:0]   head_first;
    wire [9:0]   head_last;
    wire [49:0]  head_route;
    wire [4:0]   read_valid;
    wire [4:0]   read_vc;
    wire [639:0] read_flit;

    // allocator to crossbar and outputs
    wire [4:0]   select_valid;
    wire [14:0]  select_input;
    wire [4:0]   out_valid;
    wire [639:0] out_flit;
    wire [4:0]   credit_return;

    // reorder unit and local port
    wire [4:0]  owed_query_node;
    wire        owed_valid;
    wire [11:0] owed_seq;
    wire        owed_taken;
    wire [4:0]  owed_taken_node;
    wire        ack_request_valid;
    wire [4:0]  ack_request_node;
    wire [2:0]  ack_request_x;
    wire [2:0]  ack_request_y;
    wire [11:0] ack_request_seq;
    wire        ack_request_taken;
    wire        release_ack_valid;
    wire [4:0]  release_ack_node;
    wire [11:0] release_ack_seq;

    // status
    wire [3:0]  link_up;
    wire [3:0]  link_running;
    wire [3:0]  link_drained;
    wire [4:0]  buffer_drained;
    wire        switch_drained;
    wire        reorder_drained;
    wire        local_drained;
    wire [63:0] crc_errors;
    wire [63:0] nacks;
    wire [63:0] replays;
    wire [3:0]  event_link_error;
    wire [3:0]  event_timeout;
    wire [3:0]  event_link_down;
    wire        event_drop;
    wire        event_host_error;
    wire [15:0] drops;
    wire [15:0] cut_packets;
    wire [15:0] host_errors;
    wire        drained;
    wire [4:0]  events;

    assign link_up = {link_w_up, link_s_up, link_e_up, link_n_up};

    // unit clock gates
    rtr_clock_gate u_gate_link_n (
        .clk         (core_clk),
        .enable      (link_request[0] | buffer_request[0]),
        .test_enable (scan_en),
        .gated_clk   (link_clk[0])
    );

    rtr_clock_gate u_gate_link_e (
        .clk         (core_clk),
        .enable      (link_request[1] | buffer_request[1]),
        .test_enable (scan_en),
        .gated_clk   (link_clk[1])
    );

    rtr_clock_gate u_gate_link_s (
        .clk         (core_clk),
        .enable      (link_request[2] | buffer_request[2]),
        .test_enable (scan_en),
        .gated_clk   (link_clk[2])
    );

    rtr_clock_gate u_gate_link_w (
        .clk         (core_clk),
        .enable      (link_request[3] | buffer_request[3]),
        .test_enable (scan_en),
        .gated_clk   (link_clk[3])
    );

    rtr_clock_gate u_gate_local (
        .clk         (core_clk),
        .enable      (local_request | buffer_request[4]),
        .test_enable (scan_en),
        .gated_clk   (local_clk)
    );

    // The crossbar has no request of its own. Its output registers clear in
    // the cycle after the last select, so they keep the gate open for it.
    rtr_clock_gate u_gate_switch (
        .clk         (core_clk),
        .enable      (switch_request | (|out_valid)),
        .test_enable (scan_en),
        .gated_clk   (switch_clk)
    );

    rtr_clock_gate u_gate_reorder (
        .clk         (core_clk),
        .enable      (reorder_request),
        .test_enable (scan_en),
        .gated_clk   (reorder_clk)
    );

    // north link
    link_unit #(
        .PORT      (0),
        .BUF_DEPTH (BUF_DEPTH)
    ) u_link_n (
        .core_clk           (core_clk),
        .clk                (link_clk[0]),
        .rst_n              (core_rst_n_sync),
        .test_enable        (scan_en),
        .clock_request      (link_request[0]),
        .in_valid           (link_n_in_valid),
        .in_seq             (link_n_in_seq),
        .in_flit            (link_n_in_flit),
        .in_ack_valid       (link_n_in_ack_valid),
        .in_nack            (link_n_in_nack),
        .in_ack_seq         (link_n_in_ack_seq),
        .in_crc             (link_n_in_crc),
        .link_up            (link_n_up),
        .out_valid          (link_n_out_valid),
        .out_seq            (link_n_out_seq),
        .out_flit           (link_n_out_flit),
        .out_ack_valid      (link_n_out_ack_valid),
        .out_nack           (link_n_out_nack),
        .out_ack_seq        (link_n_out_ack_seq),
        .out_crc            (link_n_out_crc),
        .write_valid        (write_valid[0]),
        .write_vc           (write_vc[0]),
        .write_flit         (write_flit[127:0]),
        .vc_count           (vc_count[5:0]),
        .xbar_valid         (out_valid[0]),
        .xbar_flit          (out_flit[127:0]),
        .credit_return      (credit_return[0]),
        .cfg_valid          (cfg_valid),
        .cfg_timeout        (cfg_timeout),
        .cfg_update         (cfg_update),
        .cmd_valid          (cmd_valid),
        .cmd_clear_counters (cmd_clear_counters),
        .cmd_clear_events   (cmd_clear_events),
        .link_running       (link_running[0]),
        .drained            (link_drained[0]),
        .crc_errors         (crc_errors[15:0]),
        .nacks              (nacks[15:0]),
        .replays            (replays[15:0]),
        .event_link_error   (event_link_error[0]),
        .event_timeout      (event_timeout[0]),
        .event_link_down    (event_link_down[0])
    );

    // east link
    link_unit #(
        .PORT      (1),
        .BUF_DEPTH (BUF_DEPTH)
    ) u_link_e (
        .core_clk           (core_clk),
        .clk                (link_clk[1]),
        .rst_n              (core_rst_n_sync),
        .test_enable        (scan_en),
        .clock_request      (link_request[1]),
        .in_valid           (link_e_in_valid),
        .in_seq             (link_e_in_seq),
        .in_flit            (link_e_in_flit),
        .in_ack_valid       (link_e_in_ack_valid),
        .in_nack            (link_e_in_nack),
        .in_ack_seq         (link_e_in_ack_seq),
        .in_crc             (link_e_in_crc),
        .link_up            (link_e_up),
        .out_valid          (link_e_out_valid),
        .out_seq            (link_e_out_seq),
        .out_flit           (link_e_out_flit),
        .out_ack_valid      (link_e_out_ack_valid),
        .out_nack           (link_e_out_nack),
        .out_ack_seq        (link_e_out_ack_seq),
        .out_crc            (link_e_out_crc),
        .write_valid        (write_valid[1]),
        .write_vc           (write_vc[1]),
        .write_flit         (write_flit[255:128]),
        .vc_count           (vc_count[11:6]),
        .xbar_valid         (out_valid[1]),
        .xbar_flit          (out_flit[255:128]),
        .credit_return      (credit_return[1]),
        .cfg_valid          (cfg_valid),
        .cfg_timeout        (cfg_timeout),
        .cfg_update         (cfg_update),
        .cmd_valid          (cmd_valid),
        .cmd_clear_counters (cmd_clear_counters),
        .cmd_clear_events   (cmd_clear_events),
        .link_running       (link_running[1]),
        .drained            (link_drained[1]),
        .crc_errors         (crc_errors[31:16]),
        .nacks              (nacks[31:16]),
        .replays            (replays[31:16]),
        .event_link_error   (event_link_error[1]),
        .event_timeout      (event_timeout[1]),
        .event_link_down    (event_link_down[1])
    );

    // south link
    link_unit #(
        .PORT      (2),
        .BUF_DEPTH (BUF_DEPTH)
    ) u_link_s (
        .core_clk           (core_clk),
        .clk                (link_clk[2]),
        .rst_n              (core_rst_n_sync),
        .test_enable        (scan_en),
        .clock_request      (link_request[2]),
        .in_valid           (link_s_in_valid),
        .in_seq             (link_s_in_seq),
        .in_flit            (link_s_in_flit),
        .in_ack_valid       (link_s_in_ack_valid),
        .in_nack            (link_s_in_nack),
        .in_ack_seq         (link_s_in_ack_seq),
        .in_crc             (link_s_in_crc),
        .link_up            (link_s_up),
        .out_valid          (link_s_out_valid),
        .out_seq            (link_s_out_seq),
        .out_flit           (link_s_out_flit),
        .out_ack_valid      (link_s_out_ack_valid),
        .out_nack           (link_s_out_nack),
        .out_ack_seq        (link_s_out_ack_seq),
        .out_crc            (link_s_out_crc),
        .write_valid        (write_valid[2]),
        .write_vc           (write_vc[2]),
        .write_flit         (write_flit[383:256]),
        .vc_count           (vc_count[17:12]),
        .xbar_valid         (out_valid[2]),
        .xbar_flit          (out_flit[383:256]),
        .credit_return      (credit_return[2]),
        .cfg_valid          (cfg_valid),
        .cfg_timeout        (cfg_timeout),
        .cfg_update         (cfg_update),
        .cmd_valid          (cmd_valid),
        .cmd_clear_counters (cmd_clear_counters),
        .cmd_clear_events   (cmd_clear_events),
        .link_running       (link_running[2]),
        .drained            (link_drained[2]),
        .crc_errors         (crc_errors[47:32]),
        .nacks              (nacks[47:32]),
        .replays            (replays[47:32]),
        .event_link_error   (event_link_error[2]),
        .event_timeout      (event_timeout[2]),
        .event_link_down    (event_link_down[2])
    );

    // west link
    link_unit #(
        .PORT      (3),
        .BUF_DEPTH (BUF_DEPTH)
    ) u_link_w (
        .core_clk           (core_clk),
        .clk                (link_clk[3]),
        .rst_n              (core_rst_n_sync),
        .test_enable        (scan_en),
        .clock_request      (link_request[3]),
        .in_valid           (link_w_in_valid),
        .in_seq             (link_w_in_seq),
        .in_flit            (link_w_in_flit),
        .in_ack_valid       (link_w_in_ack_valid),
        .in_nack            (link_w_in_nack),
        .in_ack_seq         (link_w_in_ack_seq),
        .in_crc             (link_w_in_crc),
        .link_up            (link_w_up),
        .out_valid          (link_w_out_valid),
        .out_seq            (link_w_out_seq),
        .out_flit           (link_w_out_flit),
        .out_ack_valid      (link_w_out_ack_valid),
        .out_nack           (link_w_out_nack),
        .out_ack_seq        (link_w_out_ack_seq),
        .out_crc            (link_w_out_crc),
        .write_valid        (write_valid[3]),
        .write_vc           (write_vc[3]),
        .write_flit         (write_flit[511:384]),
        .vc_count           (vc_count[23:18]),
        .xbar_valid         (out_valid[3]),
        .xbar_flit          (out_flit[511:384]),
        .credit_return      (credit_return[3]),
        .cfg_valid          (cfg_valid),
        .cfg_timeout        (cfg_timeout),
        .cfg_update         (cfg_update),
        .cmd_valid          (cmd_valid),
        .cmd_clear_counters (cmd_clear_counters),
        .cmd_clear_events   (cmd_clear_events),
        .link_running       (link_running[3]),
        .drained            (link_drained[3]),
        .crc_errors         (crc_errors[63:48]),
        .nacks              (nacks[63:48]),
        .replays            (replays[63:48]),
        .event_link_error   (event_link_error[3]),
        .event_timeout      (event_timeout[3]),
        .event_link_down    (event_link_down[3])
    );

    // input buffers, each on the clock of its writer
    input_buffer #(
        .PORT  (0),
        .DEPTH (BUF_DEPTH)
    ) u_ib_n (
        .clk           (link_clk[0]),
        .rst_n         (core_rst_n_sync),
        .clock_request (buffer_request[0]),
        .write_valid   (write_valid[0]),
        .write_vc      (write_vc[0]),
        .write_flit    (write_flit[127:0]),
        .vc_count      (vc_count[5:0]),
        .cfg_x         (cfg_x),
        .cfg_y         (cfg_y),
        .head_valid    (head_valid[1:0]),
        .head_first    (head_first[1:0]),
        .head_last     (head_last[1:0]),
        .head_route    (head_route[9:0]),
        .read_valid    (read_valid[0]),
        .read_vc       (read_vc[0]),
        .read_flit     (read_flit[127:0]),
        .drained       (buffer_drained[0])
    );

    input_buffer #(
        .PORT  (1),
        .DEPTH (BUF_DEPTH)
    ) u_ib_e (
        .clk           (link_clk[1]),
        .rst_n         (core_rst_n_sync),
        .clock_request (buffer_request[1]),
        .write_valid   (write_valid[1]),
        .write_vc      (write_vc[1]),
        .write_flit    (write_flit[255:128]),
        .vc_count      (vc_count[11:6]),
        .cfg_x         (cfg_x),
        .cfg_y         (cfg_y),
        .head_valid    (head_valid[3:2]),
        .head_first    (head_first[3:2]),
        .head_last     (head_last[3:2]),
        .head_route    (head_route[19:10]),
        .read_valid    (read_valid[1]),
        .read_vc       (read_vc[1]),
        .read_flit     (read_flit[255:128]),
        .drained       (buffer_drained[1])
    );

    input_buffer #(
        .PORT  (2),
        .DEPTH (BUF_DEPTH)
    ) u_ib_s (
        .clk           (link_clk[2]),
        .rst_n         (core_rst_n_sync),
        .clock_request (buffer_request[2]),
        .write_valid   (write_valid[2]),
        .write_vc      (write_vc[2]),
        .write_flit    (write_flit[383:256]),
        .vc_count      (vc_count[17:12]),
        .cfg_x         (cfg_x),
        .cfg_y         (cfg_y),
        .head_valid    (head_valid[5:4]),
        .head_first    (head_first[5:4]),
        .head_last     (head_last[5:4]),
        .head_route    (head_route[29:20]),
        .read_valid    (read_valid[2]),
        .read_vc       (read_vc[2]),
        .read_flit     (read_flit[383:256]),
        .drained       (buffer_drained[2])
    );

    input_buffer #(
        .PORT  (3),
        .DEPTH (BUF_DEPTH)
    ) u_ib_w (
        .clk           (link_clk[3]),
        .rst_n         (core_rst_n_sync),
        .clock_request (buffer_request[3]),
        .write_valid   (write_valid[3]),
        .write_vc      (write_vc[3]),
        .write_flit    (write_flit[511:384]),
        .vc_count      (vc_count[23:18]),
        .cfg_x         (cfg_x),
        .cfg_y         (cfg_y),
        .head_valid    (head_valid[7:6]),
        .head_first    (head_first[7:6]),
        .head_last     (head_last[7:6]),
        .head_route    (head_route[39:30]),
        .read_valid    (read_valid[3]),
        .read_vc       (read_vc[3]),
        .read_flit     (read_flit[511:384]),
        .drained       (buffer_drained[3])
    );

    input_buffer #(
        .PORT  (4),
        .DEPTH (BUF_DEPTH)
    ) u_ib_local (
        .clk           (local_clk),
        .rst_n         (core_rst_n_sync),
        .clock_request (buffer_request[4]),
        .write_valid   (write_valid[4]),
        .write_vc      (write_vc[4]),
        .write_flit    (write_flit[639:512]),
        .vc_count      (vc_count[29:24]),
        .cfg_x         (cfg_x),
        .cfg_y         (cfg_y),
        .head_valid    (head_valid[9:8]),
        .head_first    (head_first[9:8]),
        .head_last     (head_last[9:8]),
        .head_route    (head_route[49:40]),
        .read_valid    (read_valid[4]),
        .read_vc       (read_vc[4]),
        .read_flit     (read_flit[639:512]),
        .drained       (buffer_drained[4])
    );

    // switch allocator and crossbar
    switch_alloc #(
        .STAGE_DEPTH   (3),
        .LOCAL_CREDITS (4)
    ) u_switch (
        .clk           (switch_clk),
        .rst_n         (core_rst_n_sync),
        .clock_request (switch_request),
        .head_valid    (head_valid),
        .head_first    (head_first),
        .head_last     (head_last),
        .head_route    (head_route),
        .read_valid    (read_valid),
        .read_vc       (read_vc),
        .select_valid  (select_valid),
        .select_input  (select_input),
        .credit_return (credit_return),
        .drained       (switch_drained)
    );

    crossbar u_xbar (
        .clk          (switch_clk),
        .rst_n        (core_rst_n_sync),
        .read_flit    (read_flit),
        .select_valid (select_valid),
        .select_input (select_input),
        .out_valid    (out_valid),
        .out_flit     (out_flit)
    );

    // reorder unit
    reorder #(
        .QUEUE_DEPTH (4)
    ) u_reorder (
        .clk                (reorder_clk),
        .rst_n              (core_rst_n_sync),
        .test_enable        (scan_en),
        .clock_request      (reorder_request),
        .in_valid           (out_valid[4]),
        .in_flit            (out_flit[639:512]),
        .credit_return      (credit_return[4]),
        .loc_out_valid      (loc_out_valid),
        .loc_out_ready      (loc_out_ready),
        .loc_out_flit       (loc_out_flit),
        .owed_query_node    (owed_query_node),
        .owed_valid         (owed_valid),
        .owed_seq           (owed_seq),
        .owed_taken         (owed_taken),
        .owed_taken_node    (owed_taken_node),
        .ack_request_valid  (ack_request_valid),
        .ack_request_node   (ack_request_node),
        .ack_request_x      (ack_request_x),
        .ack_request_y      (ack_request_y),
        .ack_request_seq    (ack_request_seq),
        .ack_request_taken  (ack_request_taken),
        .release_ack_valid  (release_ack_valid),
        .release_ack_node   (release_ack_node),
        .release_ack_seq    (release_ack_seq),
        .cfg_valid          (cfg_valid),
        .cfg_update         (cfg_update),
        .cmd_valid          (cmd_valid),
        .cmd_node           (cmd_node),
        .cmd_clear_node     (cmd_clear_node),
        .cmd_clear_all      (cmd_clear_all),
        .cmd_clear_counters (cmd_clear_counters),
        .cmd_clear_events   (cmd_clear_events),
        .drops              (drops),
        .cut_packets        (cut_packets),
        .event_drop         (event_drop),
        .drained            (reorder_drained)
    );

    // local port
    local_port #(
        .BUF_DEPTH (BUF_DEPTH)
    ) u_local (
        .clk                (local_clk),
        .rst_n              (core_rst_n_sync),
        .clock_request      (local_request),
        .loc_in_valid       (loc_in_valid),
        .loc_in_ready       (loc_in_ready),
        .loc_in_flit        (loc_in_flit),
        .write_valid        (write_valid[4]),
        .write_vc           (write_vc[4]),
        .write_flit         (write_flit[639:512]),
        .vc_count           (vc_count[29:24]),
        .owed_query_node    (owed_query_node),
        .owed_valid         (owed_valid),
        .owed_seq           (owed_seq),
        .owed_taken         (owed_taken),
        .owed_taken_node    (owed_taken_node),
        .ack_request_valid  (ack_request_valid),
        .ack_request_node   (ack_request_node),
        .ack_request_x      (ack_request_x),
        .ack_request_y      (ack_request_y),
        .ack_request_seq    (ack_request_seq),
        .ack_request_taken  (ack_request_taken),
        .release_ack_valid  (release_ack_valid),
        .release_ack_node   (release_ack_node),
        .release_ack_seq    (release_ack_seq),
        .cfg_valid          (cfg_valid),
        .cfg_inject_stop    (cfg_inject_stop),
        .cfg_x              (cfg_x),
        .cfg_y              (cfg_y),
        .cfg_node           (cfg_node),
        .cfg_update         (cfg_update),
        .cmd_valid          (cmd_valid),
        .cmd_node           (cmd_node),
        .cmd_clear_node     (cmd_clear_node),
        .cmd_clear_all      (cmd_clear_all),
        .cmd_clear_counters (cmd_clear_counters),
        .cmd_clear_events   (cmd_clear_events),
        .host_errors        (host_errors),
        .event_host_error   (event_host_error),
        .drained            (local_drained)
    );

    // status to the register block
    assign drained = (&link_drained) & (&buffer_drained) & switch_drained & reorder_drained & local_drained;

    assign events[0] = |event_link_error;
    assign events[1] = event_drop;
    assign events[2] = |event_timeout;
    assign events[3] = |event_link_down;
    assign events[4] = event_host_error;

    // register block
    regs u_regs (
        .hclk               (hclk),
        .hresetn_sync_n     (hresetn_sync_n),
        .core_clk           (core_clk),
        .core_rst_n_sync    (core_rst_n_sync),
        .core_rst_n_raw     (core_rst_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_irq            (ahb_irq),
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
