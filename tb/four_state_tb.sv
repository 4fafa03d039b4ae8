// Four-state output check
`timescale 1ns/1ps
module four_state_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 8;
  // two synchronizer stages, the output register and one cycle of margin
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 800;
  localparam int CONFIG_CYCLE = 200;
  localparam int LINK_DOWN_CYCLES = 40;
  localparam int PROGRESS_CYCLES = 200;
  localparam int MAX_WAITS = 64;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] BLOCK_ID = 32'h4752_0100;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_NODE = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_EVENTS = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h020;

  string port_names[4] = '{"n", "e", "s", "w"};

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;
  bit skip_core_reset;

  // link and local outputs, ports in the order n e s w
  logic [3:0] link_up;
  wire [3:0] out_valid;
  wire [8:0] out_seq [4];
  wire [127:0] out_flit [4];
  wire [3:0] out_ack_valid;
  wire [3:0] out_nack;
  wire [8:0] out_ack_seq [4];
  wire [15:0] out_crc [4];
  wire loc_in_ready;
  wire loc_out_valid;
  wire [127:0] loc_out_flit;
  wire [15:0] scan_out;

  // register port
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic data_phase = 1'b0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  // The bus ready follows this slave only in its own data phase. An unknown
  // ready is passed on as low, so that the block never sees an unknown input.
  assign ahb_hready = data_phase ? (ahb_hreadyout === 1'b1) : 1'b1;

  grysbok_rtr dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out),
    .link_n_in_valid     (1'b0),
    .link_n_in_seq       (9'd0),
    .link_n_in_flit      (128'd0),
    .link_n_in_ack_valid (1'b0),
    .link_n_in_nack      (1'b0),
    .link_n_in_ack_seq   (9'd0),
    .link_n_in_crc       (16'h0000),
    .link_n_up           (link_up[0]),
    .link_n_out_valid    (out_valid[0]),
    .link_n_out_seq      (out_seq[0]),
    .link_n_out_flit     (out_flit[0]),
    .link_n_out_ack_valid(out_ack_valid[0]),
    .link_n_out_nack     (out_nack[0]),
    .link_n_out_ack_seq  (out_ack_seq[0]),
    .link_n_out_crc      (out_crc[0]),
    .link_e_in_valid     (1'b0),
    .link_e_in_seq       (9'd0),
    .link_e_in_flit      (128'd0),
    .link_e_in_ack_valid (1'b0),
    .link_e_in_nack      (1'b0),
    .link_e_in_ack_seq   (9'd0),
    .link_e_in_crc       (16'h0000),
    .link_e_up           (link_up[1]),
    .link_e_out_valid    (out_valid[1]),
    .link_e_out_seq      (out_seq[1]),
    .link_e_out_flit     (out_flit[1]),
    .link_e_out_ack_valid(out_ack_valid[1]),
    .link_e_out_nack     (out_nack[1]),
    .link_e_out_ack_seq  (out_ack_seq[1]),
    .link_e_out_crc      (out_crc[1]),
    .link_s_in_valid     (1'b0),
    .link_s_in_seq       (9'd0),
    .link_s_in_flit      (128'd0),
    .link_s_in_ack_valid (1'b0),
    .link_s_in_nack      (1'b0),
    .link_s_in_ack_seq   (9'd0),
    .link_s_in_crc       (16'h0000),
    .link_s_up           (link_up[2]),
    .link_s_out_valid    (out_valid[2]),
    .link_s_out_seq      (out_seq[2]),
    .link_s_out_flit     (out_flit[2]),
    .link_s_out_ack_valid(out_ack_valid[2]),
    .link_s_out_nack     (out_nack[2]),
    .link_s_out_ack_seq  (out_ack_seq[2]),
    .link_s_out_crc      (out_crc[2]),
    .link_w_in_valid     (1'b0),
    .link_w_in_seq       (9'd0),
    .link_w_in_flit      (128'd0),
    .link_w_in_ack_valid (1'b0),
    .link_w_in_nack      (1'b0),
    .link_w_in_ack_seq   (9'd0),
    .link_w_in_crc       (16'h0000),
    .link_w_up           (link_up[3]),
    .link_w_out_valid    (out_valid[3]),
    .link_w_out_seq      (out_seq[3]),
    .link_w_out_flit     (out_flit[3]),
    .link_w_out_ack_valid(out_ack_valid[3]),
    .link_w_out_nack     (out_nack[3]),
    .link_w_out_ack_seq  (out_ack_seq[3]),
    .link_w_out_crc      (out_crc[3]),
    .loc_in_valid        (1'b0),
    .loc_in_ready        (loc_in_ready),
    .loc_in_flit         (128'd0),
    .loc_out_valid       (loc_out_valid),
    .loc_out_ready       (1'b1),
    .loc_out_flit        (loc_out_flit),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (3'b010),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_irq             (ahb_irq)
  );

  // check state
  int core_cycle;
  int fabric_cycle;
  int core_release_cycle = -1;
  int fabric_release_cycle = -1;
  bit core_checking;
  bit fabric_checking;
  int core_checked;
  int fabric_checked;
  int samples;
  int unknown_samples;
  int errors;
  int unknown_count [string];
  bit bus_done;

  function automatic void fail(string message);
    errors++;
    $display("four-state: FAIL %s", message);
  endfunction

  // Check one output. Narrow outputs are widened with zeros, which keeps
  // every unknown bit.
  function automatic void check_known(string name, logic [127:0] value, string domain, int cycle);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!unknown_count.exists(name))
        unknown_count[name] = 0;
      unknown_count[name]++;
      if (unknown_samples <= REPORT_LIMIT)
        $display("four-state: unknown %s = %0h at %s cycle %0d", name, value, domain, cycle);
    end
  endfunction

  // clocks
  initial begin
    #0.01;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) hclk = ~hclk;
  end

  // resets and link state
  initial begin
    skip_core_reset = $test$plusargs("no_core_reset");
    link_up = 4'hF;
    core_rst_n = skip_core_reset ? 1'b1 : 1'b0;
    hresetn = 1'b0;
    if (skip_core_reset)
      $display("four-state: core_rst_n is never asserted");
    $display("four-state: core_clk %0.3f ns, hclk %0.3f ns, registers start unknown", CORE_PERIOD, FABRIC_PERIOD);
  end

  // Release each reset away from its clock edge, since the pin is asynchronous.
  always @(negedge core_clk) begin
    if (core_cycle == CORE_RESET_CYCLES && core_release_cycle < 0) begin
      core_rst_n = 1'b1;
      core_release_cycle = core_cycle;
      $display("four-state: core_rst_n released after %0d core_clk cycles", core_cycle);
    end
  end

  always @(negedge hclk) begin
    if (fabric_cycle == FABRIC_RESET_CYCLES && fabric_release_cycle < 0) begin
      hresetn = 1'b1;
      fabric_release_cycle = fabric_cycle;
      $display("four-state: hresetn released after %0d hclk cycles", fabric_cycle);
    end
  end

  // Sample the core outputs at each core_clk edge. An idle link word is all
  // zero, so every field of it is checked, but the local flit only while it is
  // valid. scan_out is left out because the RTL ties it low.
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_checking && core_release_cycle >= 0 && core_cycle > core_release_cycle + SETTLE_CYCLES) begin
      core_checking = 1;
      $display("four-state: core outputs checked from core_clk cycle %0d", core_cycle);
    end
    if (core_checking && core_checked < CHECK_CYCLES) begin
      for (int p = 0; p < 4; p++) begin
        check_known($sformatf("link_%s_out_valid", port_names[p]), out_valid[p], "core_clk", core_cycle);
        check_known($sformatf("link_%s_out_seq", port_names[p]), out_seq[p], "core_clk", core_cycle);
        check_known($sformatf("link_%s_out_flit", port_names[p]), out_flit[p], "core_clk", core_cycle);
        check_known($sformatf("link_%s_out_ack_valid", port_names[p]), out_ack_valid[p], "core_clk", core_cycle);
        check_known($sformatf("link_%s_out_nack", port_names[p]), out_nack[p], "core_clk", core_cycle);
        check_known($sformatf("link_%s_out_ack_seq", port_names[p]), out_ack_seq[p], "core_clk", core_cycle);
        check_known($sformatf("link_%s_out_crc", port_names[p]), out_crc[p], "core_clk", core_cycle);
      end
      check_known("loc_in_ready", loc_in_ready, "core_clk", core_cycle);
      check_known("loc_out_valid", loc_out_valid, "core_clk", core_cycle);
      if (loc_out_valid === 1'b1)
        check_known("loc_out_flit", loc_out_flit, "core_clk", core_cycle);
      core_checked++;
      if (core_checked % PROGRESS_CYCLES == 0)
        $display("four-state: %0d core_clk cycles checked, %0d unknown samples", core_checked, unknown_samples);
    end
  end

  // Sample the register port outputs at each hclk edge. Read data is checked
  // where each read ends.
  always @(posedge hclk) begin
    fabric_cycle++;
    if (!fabric_checking && fabric_release_cycle >= 0 && fabric_cycle > fabric_release_cycle + SETTLE_CYCLES) begin
      fabric_checking = 1;
      $display("four-state: register port outputs checked from hclk cycle %0d", fabric_cycle);
    end
    if (fabric_checking && core_checked < CHECK_CYCLES) begin
      check_known("ahb_hreadyout", ahb_hreadyout, "hclk", fabric_cycle);
      check_known("ahb_hresp", ahb_hresp, "hclk", fabric_cycle);
      check_known("ahb_irq", ahb_irq, "hclk", fabric_cycle);
      fabric_checked++;
    end
  end

  // One transfer at a time, so the bus is idle in every address phase.
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;

    // address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;

    // data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h0;
    data_phase = 1'b1;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < MAX_WAITS) begin
      waits++;
      @(posedge hclk);
    end
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("transfer to 0x%03h still waiting after %0d hclk cycles", address, waits));
    else if (ahb_hresp !== 1'b0)
      fail($sformatf("transfer to 0x%03h ended with hresp %b", address, ahb_hresp));
    if (!write) begin
      check_known("ahb_hrdata", read_data, "hclk", fabric_cycle);
      $display("four-state: read 0x%03h = %h after %0d waits", address, read_data, waits);
    end else begin
      $display("four-state: wrote 0x%03h = %h after %0d waits", address, write_data, waits);
    end
    @(negedge hclk);
    data_phase = 1'b0;
    ahb_hwdata = '0;
  endtask

  // Configure the block, then drop link w once so that an event reaches the
  // interrupt, and read the results back.
  initial begin
    logic [31:0] value;
    wait (core_checked >= CONFIG_CYCLE);
    $display("four-state: configuring at core_clk cycle %0d", core_cycle);
    bus_access(1'b1, ADDR_NODE, 32'h0000_0511, value);
    bus_access(1'b1, ADDR_TIMEOUT, 32'h0000_0010, value);
    bus_access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_000F, value);
    bus_access(1'b1, ADDR_CTRL, 32'h0000_0001, value);
    bus_access(1'b0, ADDR_ID, 32'h0, value);
    if (value !== BLOCK_ID)
      fail($sformatf("ID reads %h, not %h", value, BLOCK_ID));
    bus_access(1'b0, ADDR_STATUS, 32'h0, value);
    repeat (LINK_DOWN_CYCLES) @(negedge core_clk);
    link_up[3] = 1'b0;
    $display("four-state: link_w_up low at core_clk cycle %0d", core_cycle);
    repeat (LINK_DOWN_CYCLES) @(negedge core_clk);
    link_up[3] = 1'b1;
    $display("four-state: link_w_up high at core_clk cycle %0d", core_cycle);
    repeat (LINK_DOWN_CYCLES) @(negedge core_clk);
    bus_access(1'b0, ADDR_EVENTS, 32'h0, value);
    bus_access(1'b0, ADDR_STATUS, 32'h0, value);
    bus_done = 1;
  end

  // verdict
  initial begin
    wait (core_checked >= CHECK_CYCLES && bus_done);
    $display("four-state: %0d core_clk and %0d hclk cycles checked, %0d samples, %0d unknown",
             core_checked, fabric_checked, samples, unknown_samples);
    foreach (unknown_count[name])
      $display("four-state: %s unknown in %0d samples", name, unknown_count[name]);
    if (unknown_samples > 0)
      fail($sformatf("%0d outputs were unknown", unknown_count.num()));
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("four-state check failed");
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // Stop a run whose bus or clocks hang.
  initial begin
    #((CORE_RESET_CYCLES + SETTLE_CYCLES + 2 * CHECK_CYCLES) * CORE_PERIOD + 400 * FABRIC_PERIOD);
    fail($sformatf("run still going at %0t, %0d core_clk cycles checked", $realtime, core_checked));
    $error("watchdog");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
