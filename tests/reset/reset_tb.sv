module reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real NOC_PERIOD = 1.25;
  localparam real SCAN_PERIOD = 10.0;
  localparam int RESET_CYCLES = 20;
  localparam int ARM_CYCLES = 8;    // synchronizer depth and margin before the outputs must be known
  localparam int READY_LIMIT = 800; // init engine and reset completion
  localparam int DESCRIPTORS = 16;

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
  logic          noc_cpl_ready = 1;
  logic [63:0]   noc_cpl_data;
  logic [7:0]    lane_restore_valid;
  logic [7:0]    lane_restore_ready = '1;
  logic [1023:0] lane_restore_data;
  logic [7:0]    lane_save_valid = '0;
  logic [7:0]    lane_save_ready;
  logic [1023:0] lane_save_data = '0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          scan_en = 0;
  logic          test_mode = 0;

  laxfield_ctx dut (.*);

  // CLOCKS
  bit clocks_on = 0;

  always begin
    wait (clocks_on);
    #(CORE_PERIOD / 2) clk_core = 1;
    #(CORE_PERIOD / 2) clk_core = 0;
  end

  always begin
    wait (clocks_on);
    #(NOC_PERIOD / 2) clk_noc = 1;
    #(NOC_PERIOD / 2) clk_noc = 0;
  end

  // UNKNOWN OUTPUTS
  // Each domain's outputs are sampled at its falling edge once armed.
  bit core_armed = 0;
  bit noc_armed = 0;
  int core_samples = 0;
  int noc_samples = 0;
  int unknown = 0;
  string first_unknown = "";

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown({lane_restore_valid, lane_save_ready})) begin
        unknown++;
        if (first_unknown == "") begin
          first_unknown = $sformatf("lane_restore_valid %b lane_save_ready %b at %0t",
                                    lane_restore_valid, lane_save_ready, $time);
        end
      end
    end
  end

  always @(negedge clk_noc) begin
    if (noc_armed) begin
      noc_samples++;
      if ($isunknown({noc_desc_ready, noc_cpl_valid})) begin
        unknown++;
        if (first_unknown == "") begin
          first_unknown = $sformatf("noc_desc_ready %b noc_cpl_valid %b at %0t",
                                    noc_desc_ready, noc_cpl_valid, $time);
        end
      end
    end
  end

  // COMPLETIONS AND RESTORES
  int reset_completions = 0;
  int restores = 0;

  always @(posedge clk_noc) begin
    if (noc_armed && noc_cpl_valid === 1 && noc_cpl_ready && noc_cpl_data[63:61] === 3'd3) begin
      reset_completions++;
    end
  end

  always @(posedge clk_core) begin
    if (core_armed) begin
      for (int lane = 0; lane < 8; lane++) begin
        restores += (lane_restore_valid[lane] === 1);
      end
    end
  end

  // SEQUENCE
  string start;
  int shifts;
  bit ready_seen;
  int accepted;

  initial begin
    if (!$value$plusargs("start=%s", start)) begin
      start = "powerup";
    end

    // Scan load
    // Random bits go into every chain in shift mode with the functional
    // clocks held, as a tester leaves the flops after a pattern.
    if (start == "scan") begin
      if (!$value$plusargs("shifts=%d", shifts)) begin
        $fatal(1, "FAIL reset_%0s: no shift count given", start);
      end
      test_mode = 1;
      scan_en = 1;
      for (int cycle = 0; cycle < shifts; cycle++) begin
        scan_in = 16'($urandom);
        #(SCAN_PERIOD / 2) clk_scan = 1;
        #(SCAN_PERIOD / 2) clk_scan = 0;
      end
      scan_en = 0;
      #(SCAN_PERIOD) test_mode = 0;
      #(SCAN_PERIOD);
    end

    // Power-up
    // Both resets are asserted before the clocks start. The NoC reset is
    // held 8 clk_noc cycles longer, so that the completion output stage is
    // cleared by the core reset first.
    if (start == "powerup") begin
      rst_core_n = 0;
      rst_noc_n = 0;
      clocks_on = 1;
      fork
        begin
          repeat (ARM_CYCLES) @(posedge clk_core);
          core_armed = 1;
        end
        begin
          repeat (ARM_CYCLES) @(posedge clk_noc);
          noc_armed = 1;
        end
      join
      repeat (RESET_CYCLES) @(posedge clk_core);
      #0.1 rst_core_n = 1;
      repeat (ARM_CYCLES) @(posedge clk_noc);
      #0.1 rst_noc_n = 1;
    end else if (start == "staggered") begin

      // Power-up, NoC reset late
      // rst_noc_n follows rst_core_n by 4 ns and is released 8 clk_noc
      // cycles after rst_core_n fell, the least overlap that the power-up
      // rule allows.
      rst_core_n = 0;
      clocks_on = 1;
      fork
        #4 rst_noc_n = 0;
        begin
          repeat (8) @(posedge clk_noc);
          #0.1 rst_noc_n = 1;
        end
        begin
          repeat (ARM_CYCLES) @(posedge clk_core);
          core_armed = 1;
        end
        begin
          repeat (ARM_CYCLES) @(posedge clk_noc);
          noc_armed = 1;
        end
      join
      repeat (RESET_CYCLES) @(posedge clk_core);
      #0.1 rst_core_n = 1;
    end else begin

      // Core reset alone
      clocks_on = 1;
      repeat (4) @(posedge clk_core);
      #0.1 rst_core_n = 0;
      fork
        begin
          repeat (ARM_CYCLES) @(posedge clk_core);
          core_armed = 1;
        end
        begin
          repeat (ARM_CYCLES) @(posedge clk_noc);
          noc_armed = 1;
        end
      join
      repeat (RESET_CYCLES - ARM_CYCLES) @(posedge clk_core);
      #0.1 rst_core_n = 1;
    end

    // Init engine and reset completion
    ready_seen = 0;
    repeat (READY_LIMIT) begin
      @(posedge clk_noc);
      if (noc_desc_ready === 1) begin
        ready_seen = 1;
        break;
      end
    end

    // Traffic after the reset
    // First packets of one flow per lane and bank, so that every region's
    // clock opens once.
    accepted = 0;
    for (int cycle = 0; ready_seen && accepted < DESCRIPTORS && cycle < READY_LIMIT; cycle++) begin
      #0.1;
      noc_desc_valid = 1;
      noc_desc_data = {2'd0, 3'(accepted % 8), 11'(accepted), 8'(accepted), 14'd64, 1'b1, 9'd0, 16'(accepted)};
      @(posedge clk_noc);
      if (noc_desc_ready === 1) begin
        accepted++;
      end
    end
    #0.1 noc_desc_valid = 0;
    repeat (200) @(posedge clk_core);

    // VERDICT
    if (unknown == 0) begin
      $display("PASS reset_%0s_known: handshake outputs known in %0d clk_core and %0d clk_noc samples",
               start, core_samples, noc_samples);
    end else begin
      $display("FAIL reset_%0s_known: %0d unknown samples, first %0s", start, unknown, first_unknown);
    end
    if (ready_seen && reset_completions > 0) begin
      $display("PASS reset_%0s_alive: reset completion sent, %0d descriptors accepted, %0d restores",
               start, accepted, restores);
    end else begin
      $display("FAIL reset_%0s_alive: noc_desc_ready %0s, %0d reset completions",
               start, ready_seen ? "rose" : "stayed low", reset_completions);
    end
    if (unknown != 0 || !ready_seen || reset_completions == 0) begin
      $error("reset_%0s failed", start);
    end
    $finish;
  end

endmodule
