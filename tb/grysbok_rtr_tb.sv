// grysbok-rtr testbench
`timescale 1ns/1ps
module grysbok_rtr_tb;
  import rtr_tb_pkg::*;
  import rtr_link_peer_pkg::*;
  import rtr_ref_model_pkg::*;
  import rtr_mesh_pkg::*;
  import rtr_host_pkg::*;
  import rtr_ahb_pkg::*;
  import rtr_tests_pkg::*;

  localparam real FABRIC_PERIOD = 2.5;

  // clocks and resets
  real core_period;
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  realtime core_edge_time;

  // scan
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // links, port order n e s w
  logic [3:0] link_up;
  logic [3:0] in_valid;
  logic [8:0] in_seq [4];
  logic [127:0] in_flit [4];
  logic [3:0] in_ack_valid;
  logic [3:0] in_nack;
  logic [8:0] in_ack_seq [4];
  logic [15:0] in_crc [4];
  wire [3:0] out_valid;
  wire [8:0] out_seq [4];
  wire [127:0] out_flit [4];
  wire [3:0] out_ack_valid;
  wire [3:0] out_nack;
  wire [8:0] out_ack_seq [4];
  wire [15:0] out_crc [4];

  // local port
  logic loc_in_valid;
  wire loc_in_ready;
  logic [127:0] loc_in_flit;
  wire loc_out_valid;
  logic loc_out_ready;
  wire [127:0] loc_out_flit;

  // register port
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  logic data_phase_to_dut;
  logic foreign_ready;
  logic next_foreign_ready;
  link_word_t drive_word [4];

  assign ahb_hready = data_phase_to_dut ? ahb_hreadyout : foreign_ready;

  grysbok_rtr dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .link_n_in_valid     (in_valid[0]),
    .link_n_in_seq       (in_seq[0]),
    .link_n_in_flit      (in_flit[0]),
    .link_n_in_ack_valid (in_ack_valid[0]),
    .link_n_in_nack      (in_nack[0]),
    .link_n_in_ack_seq   (in_ack_seq[0]),
    .link_n_in_crc       (in_crc[0]),
    .link_n_out_valid    (out_valid[0]),
    .link_n_out_seq      (out_seq[0]),
    .link_n_out_flit     (out_flit[0]),
    .link_n_out_ack_valid(out_ack_valid[0]),
    .link_n_out_nack     (out_nack[0]),
    .link_n_out_ack_seq  (out_ack_seq[0]),
    .link_n_out_crc      (out_crc[0]),
    .link_n_up           (link_up[0]),
    .link_e_in_valid     (in_valid[1]),
    .link_e_in_seq       (in_seq[1]),
    .link_e_in_flit      (in_flit[1]),
    .link_e_in_ack_valid (in_ack_valid[1]),
    .link_e_in_nack      (in_nack[1]),
    .link_e_in_ack_seq   (in_ack_seq[1]),
    .link_e_in_crc       (in_crc[1]),
    .link_e_out_valid    (out_valid[1]),
    .link_e_out_seq      (out_seq[1]),
    .link_e_out_flit     (out_flit[1]),
    .link_e_out_ack_valid(out_ack_valid[1]),
    .link_e_out_nack     (out_nack[1]),
    .link_e_out_ack_seq  (out_ack_seq[1]),
    .link_e_out_crc      (out_crc[1]),
    .link_e_up           (link_up[1]),
    .link_s_in_valid     (in_valid[2]),
    .link_s_in_seq       (in_seq[2]),
    .link_s_in_flit      (in_flit[2]),
    .link_s_in_ack_valid (in_ack_valid[2]),
    .link_s_in_nack      (in_nack[2]),
    .link_s_in_ack_seq   (in_ack_seq[2]),
    .link_s_in_crc       (in_crc[2]),
    .link_s_out_valid    (out_valid[2]),
    .link_s_out_seq      (out_seq[2]),
    .link_s_out_flit     (out_flit[2]),
    .link_s_out_ack_valid(out_ack_valid[2]),
    .link_s_out_nack     (out_nack[2]),
    .link_s_out_ack_seq  (out_ack_seq[2]),
    .link_s_out_crc      (out_crc[2]),
    .link_s_up           (link_up[2]),
    .link_w_in_valid     (in_valid[3]),
    .link_w_in_seq       (in_seq[3]),
    .link_w_in_flit      (in_flit[3]),
    .link_w_in_ack_valid (in_ack_valid[3]),
    .link_w_in_nack      (in_nack[3]),
    .link_w_in_ack_seq   (in_ack_seq[3]),
    .link_w_in_crc       (in_crc[3]),
    .link_w_out_valid    (out_valid[3]),
    .link_w_out_seq      (out_seq[3]),
    .link_w_out_flit     (out_flit[3]),
    .link_w_out_ack_valid(out_ack_valid[3]),
    .link_w_out_nack     (out_nack[3]),
    .link_w_out_ack_seq  (out_ack_seq[3]),
    .link_w_out_crc      (out_crc[3]),
    .link_w_up           (link_up[3]),
    .loc_in_valid        (loc_in_valid),
    .loc_in_ready        (loc_in_ready),
    .loc_in_flit         (loc_in_flit),
    .loc_out_valid       (loc_out_valid),
    .loc_out_ready       (loc_out_ready),
    .loc_out_flit        (loc_out_flit),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_irq             (ahb_irq)
  );

  // bench objects
  ref_model sb;
  mesh_model mesh;
  host_model host;
  link_peer peers[4];
  ahb_master ahb;
  tb_tests tests;

  bit objects_ready;
  bit core_judge;
  bit fabric_judge;
  bit scan_out_low;
  int core_reset_edges;
  int core_release_edges;
  int fabric_reset_edges;

  // start state
  initial begin
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    hclk = 0;
    core_rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    scan_in = '0;
    link_up = 4'hF;
    in_valid = '0;
    in_ack_valid = '0;
    in_nack = '0;
    for (int p = 0; p < 4; p++) begin
      in_seq[p] = '0;
      in_flit[p] = '0;
      in_ack_seq[p] = '0;
      in_crc[p] = '0;
    end
    loc_in_valid = 0;
    loc_in_flit = '0;
    loc_out_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    data_phase_to_dut = 0;
    foreign_ready = 1;
    next_foreign_ready = 1;
    for (int p = 0; p < 4; p++)
      drive_word[p] = '0;
    core_judge = 0;
    fabric_judge = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    fabric_reset_edges = 0;
    core_edge_time = 0;
    scan_out_low = $test$plusargs("scan_out_low");
    verbose = $test$plusargs("verbose");

    sb = new();
    mesh = new(sb);
    host = new(sb);
    ahb = new();
    for (int p = 0; p < 4; p++) begin
      string peer_name;
      peer_name = port_name(p);
      peers[p] = new(peer_name, p);
      mesh.peers[p] = peers[p];
    end
    tests = new(sb, mesh, host, ahb);
    if (!$value$plusargs("test=%s", tests.test_name))
      tests.test_name = "smoke";
    objects_ready = 1;
  end

  // hold the block's own assertions off until both resets have passed its
  // synchronizers, because a random start state can show a released reset
  initial begin
    $assertoff;
    #20;
    $asserton;
  end

  // pins that the test sequence drives; start after time zero, because a
  // random start state may show objects_ready set before the objects exist
  initial begin
    #0.005;
    wait (objects_ready);
    forever begin
      @(tests.pins);
      core_rst_n = tests.core_rst_n;
      hresetn = tests.hresetn;
    end
  end

  // clocks
  initial begin
    #0.01;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) hclk = ~hclk;
  end

  // core-side bench: peers, host, mesh and scoreboard, one step per edge
  always @(posedge core_clk) begin
    link_word_t din;
    peer_event_t event_item;
    if (objects_ready) begin
      cycle++;
      core_edge_time = $realtime;

      // reset bookkeeping
      if (core_rst_n !== 1'b1) begin
        core_reset_edges++;
        core_release_edges = 0;
        if (core_reset_edges >= 8)
          core_judge = 1;
      end else begin
        core_release_edges++;
        if (core_release_edges > 2)
          core_reset_edges = 0;
      end
      if (core_judge)
        check_core_outputs();

      // link peers
      for (int p = 0; p < 4; p++) begin
        din.valid = out_valid[p];
        din.seq = out_seq[p];
        din.flit = out_flit[p];
        din.ack_valid = out_ack_valid[p];
        din.nack = out_nack[p];
        din.ack_seq = out_ack_seq[p];
        din.crc = out_crc[p];
        peers[p].link_up = link_up[p];
        peers[p].judge = core_judge;
        peers[p].block_reset = core_rst_n !== 1'b1;
        drive_word[p] = peers[p].step(core_judge ? din : '0);
        while (peers[p].next_event(event_item))
          sb.peer_event(p, event_item);
      end

      // host
      host.step(core_judge ? loc_in_ready : 1'b0, core_judge ? loc_out_valid : 1'b0, loc_out_flit);

      mesh.step();
      sb.check_owed();
      tests.dut_loc_in_ready = loc_in_ready;
      if (cycle > tests.max_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", tests.test_name, tests.max_cycles));
        tests.finish_run();
      end
      -> tests.core_tick;
    end
  end

  // drive the block's inputs half a cycle after the edge that computed them
  always @(negedge core_clk) begin
    if (objects_ready) begin
      for (int p = 0; p < 4; p++) begin
        in_valid[p] = drive_word[p].valid;
        in_seq[p] = drive_word[p].seq;
        in_flit[p] = drive_word[p].flit;
        in_ack_valid[p] = drive_word[p].ack_valid;
        in_nack[p] = drive_word[p].nack;
        in_ack_seq[p] = drive_word[p].ack_seq;
        in_crc[p] = drive_word[p].crc;
      end
      link_up = tests.link_up;
      loc_in_valid = host.in_valid;
      loc_in_flit = host.in_flit;
      loc_out_ready = host.out_ready;
    end
  end

  // outputs that must be known, and quiet during a core reset
  function automatic void check_core_outputs();
    bit quiet;
    if ($isunknown({loc_in_ready, loc_out_valid}))
      fail("loc_in_ready or loc_out_valid unknown");
    if (scan_out_low && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h in functional mode", scan_out));
    quiet = (core_rst_n !== 1'b1 && core_reset_edges >= 4) || (core_rst_n === 1'b1 && core_reset_edges >= 4 && core_release_edges <= 2);
    if (quiet) begin
      if (loc_in_ready !== 1'b0 || loc_out_valid !== 1'b0)
        fail("local port active during core reset");
      for (int p = 0; p < 4; p++)
        if ({out_valid[p], out_ack_valid[p], out_nack[p]} !== 3'b000)
          fail($sformatf("link %s sends during core reset", port_name(p)));
    end
  endfunction

  // fabric-side bench: the AHB master
  always @(posedge hclk) begin
    bit accepted;
    int tag;
    if (objects_ready) begin
      if (hresetn !== 1'b1) begin
        fabric_reset_edges++;
        if (fabric_reset_edges >= 6)
          fabric_judge = 1;
      end else
        fabric_reset_edges = 0;
      if (fabric_judge) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
          fail("AHB control output unknown");
        if (hresetn !== 1'b1 && fabric_reset_edges >= 4 && ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout low during fabric reset");
      end

      accepted = ahb.address_busy && ahb_hready === 1'b1;
      tag = ahb.address_phase.tag;
      ahb.step(ahb_hready, ahb_hresp, ahb_hrdata, hresetn !== 1'b1);
      if (accepted && tests.track_phases && ahb.data_busy && ahb.data_phase.write && ahb.data_phase.tag == tag) begin
        int phase_ps;
        phase_ps = int'(($realtime - core_edge_time) * 1000.0);
        tests.phase_seen[phase_ps] = 1;
      end
      next_foreign_ready = !(ahb.data_busy && !ahb.data_phase.select && chance(ahb.foreign_wait_pm));
      tests.dut_irq = ahb_irq;
      -> tests.fabric_tick;
    end
  end

  always @(negedge hclk) begin
    if (objects_ready) begin
      ahb_hsel = ahb.hsel;
      ahb_haddr = ahb.haddr;
      ahb_htrans = ahb.htrans;
      ahb_hwrite = ahb.hwrite;
      ahb_hsize = ahb.hsize;
      ahb_hwdata = ahb.hwdata;
      data_phase_to_dut = ahb.data_busy && ahb.data_phase.select;
      foreign_ready = next_foreign_ready;
    end
  end

  // run
  initial begin
    #0.005;
    wait (objects_ready);
    note($sformatf("test %s, core_clk period %0.3f ns", tests.test_name, core_period));
    tests.run();
  end

endmodule
