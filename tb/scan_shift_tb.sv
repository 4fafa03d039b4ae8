// grysbok-rtr scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_EDGES = 8192;
  localparam real FABRIC_PERIOD = 2.5;

  real core_period;
  int compare_bits;
  logic core_clk;
  logic hclk;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // chain settings from the layout's chain report
  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_fabric [CHAINS];
  bit settings_ok;
  bit started;

  // results
  bit finished [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_known [CHAINS];
  int first_wrong [CHAINS];

  // Shift mode: resets released, scan enable on, every functional input low
  grysbok_rtr dut (
    .core_clk            (core_clk),
    .core_rst_n          (1'b1),
    .hclk                (hclk),
    .hresetn             (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .link_n_in_valid     (1'b0),
    .link_n_in_seq       (9'd0),
    .link_n_in_flit      (128'd0),
    .link_n_in_ack_valid (1'b0),
    .link_n_in_nack      (1'b0),
    .link_n_in_ack_seq   (9'd0),
    .link_n_in_crc       (16'd0),
    .link_n_up           (1'b0),
    .link_e_in_valid     (1'b0),
    .link_e_in_seq       (9'd0),
    .link_e_in_flit      (128'd0),
    .link_e_in_ack_valid (1'b0),
    .link_e_in_nack      (1'b0),
    .link_e_in_ack_seq   (9'd0),
    .link_e_in_crc       (16'd0),
    .link_e_up           (1'b0),
    .link_s_in_valid     (1'b0),
    .link_s_in_seq       (9'd0),
    .link_s_in_flit      (128'd0),
    .link_s_in_ack_valid (1'b0),
    .link_s_in_nack      (1'b0),
    .link_s_in_ack_seq   (9'd0),
    .link_s_in_crc       (16'd0),
    .link_s_up           (1'b0),
    .link_w_in_valid     (1'b0),
    .link_w_in_seq       (9'd0),
    .link_w_in_flit      (128'd0),
    .link_w_in_ack_valid (1'b0),
    .link_w_in_nack      (1'b0),
    .link_w_in_ack_seq   (9'd0),
    .link_w_in_crc       (16'd0),
    .link_w_up           (1'b0),
    .loc_in_valid        (1'b0),
    .loc_in_flit         (128'd0),
    .loc_out_ready       (1'b0),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'b00),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'b010),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1)
  );

  // read the chain settings
  initial begin
    string clock_name;
    int polarity;
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    compare_bits = 1024;
    void'($value$plusargs("compare_bits=%d", compare_bits));
    settings_ok = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("chain%0d_clock=%%s", c), clock_name) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", c), polarity)) begin
        $display("chain %0d: no length, clock or polarity given", c);
        settings_ok = 0;
      end else if (clock_name != "core_clk" && clock_name != "hclk") begin
        $display("chain %0d: unknown clock %s", c, clock_name);
        settings_ok = 0;
      end else if (length[c] < 1 || length[c] + compare_bits >= MAX_EDGES) begin
        $display("chain %0d: length %0d out of range", c, length[c]);
        settings_ok = 0;
      end
      on_fabric[c] = clock_name == "hclk";
      inverted[c] = polarity != 0;
      first_known[c] = -1;
      first_wrong[c] = -1;
    end
    if (!settings_ok) begin
      $display("SCAN FAIL");
      $fatal(1, "chain settings missing");
    end
    $display("shifting %0d bits through each of %0d chains, core_clk %0.3f ns, hclk %0.3f ns",
             compare_bits, CHAINS, core_period, FABRIC_PERIOD);
    started = 1;
  end

  // clocks
  initial begin
    core_clk = 0;
    #0.01;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 0;
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) hclk = ~hclk;
  end

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire clk = on_fabric[c] ? hclk : core_clk;
    bit sent [MAX_EDGES];
    int edges;

    // Fill the pattern from a xorshift generator. Bit k enters the chain at rising edge k.
    initial begin
      bit [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
      for (int k = 0; k < MAX_EDGES; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[k] = state[0];
      end
      scan_in[c] = sent[1];
    end

    always @(posedge clk)
      if (started)
        edges++;

    // Check the output after each rising edge, then drive the next input bit
    always @(negedge clk) begin
      logic observed;
      logic expected;
      if (started && edges > 0 && !finished[c]) begin
        observed = scan_out[c];
        if (!$isunknown(observed) && first_known[c] < 0) begin
          first_known[c] = edges;
          $display("chain %0d: first known output after edge %0d, length %0d", c, edges, length[c]);
        end
        if (edges >= length[c]) begin
          expected = sent[edges - length[c] + 1] ^ inverted[c];
          compared[c]++;
          if ($isunknown(observed))
            unknown[c]++;
          else if (observed !== expected)
            wrong[c]++;
          if (observed !== expected && first_wrong[c] < 0)
            first_wrong[c] = edges;
        end
        if (compared[c] == compare_bits) begin
          finished[c] = 1;
          $display("chain %0d: %0d bits compared at %0.1f ns", c, compare_bits, $realtime);
        end
        scan_in[c] = sent[edges + 1];
      end
    end
  end

  // judge every chain once all have finished
  initial begin
    bit all_finished;
    bit failed;
    real limit_ns;
    wait (started);
    limit_ns = (MAX_EDGES + 16) * FABRIC_PERIOD;
    failed = 0;
    while (1) begin
      #(FABRIC_PERIOD);
      all_finished = 1;
      for (int c = 0; c < CHAINS; c++)
        all_finished &= finished[c];
      if (all_finished || $realtime > limit_ns)
        break;
    end

    for (int c = 0; c < CHAINS; c++) begin
      string faults;
      string detail;
      detail = $sformatf("%s, %0d flops, %s, %0d of %0d bits compared",
                         on_fabric[c] ? "hclk" : "core_clk", length[c], inverted[c] ? "inverted" : "true",
                         compared[c], compare_bits);
      faults = "";
      if (!finished[c])
        faults = {faults, ", not finished in time"};
      if (first_known[c] < 0)
        faults = {faults, ", output stayed unknown"};
      else if (first_known[c] < length[c])
        faults = {faults, $sformatf(", known output after edge %0d, before the chain can be full", first_known[c])};
      if (wrong[c] > 0 || unknown[c] > 0)
        faults = {faults, $sformatf(", %0d wrong and %0d unknown bits from edge %0d on", wrong[c], unknown[c], first_wrong[c])};
      if (faults == "")
        $display("chain %0d PASS (%s)", c, detail);
      else begin
        failed = 1;
        $display("chain %0d FAIL: %s (%s)", c, faults.substr(2, faults.len() - 1), detail);
      end
    end

    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end
endmodule
