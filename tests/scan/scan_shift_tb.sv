module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_SHIFTS = 128;
  localparam real SCAN_PERIOD = 10.0;

  // DUT PORTS
  logic          clk_core = 0;
  logic          clk_noc = 0;
  logic          clk_scan = 0;
  logic          rst_core_n = 1;
  logic          rst_noc_n = 1;
  logic          noc_desc_valid = 0;
  logic          noc_desc_ready;
  logic [63:0]   noc_desc_data = '0;
  logic          noc_cpl_valid;
  logic          noc_cpl_ready = 0;
  logic [63:0]   noc_cpl_data;
  logic [7:0]    lane_restore_valid;
  logic [7:0]    lane_restore_ready = '0;
  logic [1023:0] lane_restore_data;
  logic [7:0]    lane_save_valid = '0;
  logic [7:0]    lane_save_ready;
  logic [1023:0] lane_save_data = '0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          scan_en = 1;
  logic          test_mode = 1;

  laxfield_ctx dut (.*);

  // CHAIN LENGTHS
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_inverts=%%d", chain), inverts[chain])) begin
        $fatal(1, "FAIL scan_shift: no length given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // FLUSH
  // Bit c enters every chain before shift edge c and leaves chain i after
  // edge c + length[i] - 1, inverted when the chain inverts.
  logic [15:0] sent [$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int shifts;
    int failed;
    logic [15:0] word;
    logic expected;

    #1;
    shifts = longest + EXTRA_SHIFTS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_wrong[chain] = -1;
    end

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      word = edge_index < 64 ? {16{edge_index[1]}} : 16'($urandom);
      scan_in = word;
      sent.push_back(word);
      #(SCAN_PERIOD / 2) clk_scan = 1;
      #(SCAN_PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] - 1) begin
          expected = sent[edge_index - length[chain] + 1][chain] ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edge_index;
            end
          end
        end
      end
      #1 clk_scan = 0;
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > 0) begin
        $display("PASS scan_shift_%0d: %0d bits out after %0d shifts, %0s", chain, compared[chain],
                 length[chain], inverts[chain] ? "inverted" : "as sent");
      end else begin
        $display("FAIL scan_shift_%0d: %0d of %0d bits wrong, first at shift %0d", chain,
                 wrong[chain], compared[chain], first_wrong[chain] + 1);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
