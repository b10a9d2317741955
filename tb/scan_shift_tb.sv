// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Scan clock and table sizes
  localparam real SCAN_PERIOD = 40.0;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int REPORT_LIMIT = 5;
`ifdef PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 20;
`endif

  // Shift mode: every clock from scan_clk, resets held inactive
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Stimulus, expected response and its mask, one line a shift cycle
  logic [CHAINS-1:0] stimulus[MAX_CYCLES];
  logic [CHAINS-1:0] expected[MAX_CYCLES];
  logic [CHAINS-1:0] mask[MAX_CYCLES];
  int cycles = 0;
  int marker = 0;
  int pause = 0;
  int pause_cycles = 0;
  string folder = ".";

  // Results
  int errors = 0;
  int chain_errors[CHAINS];
  int first_marker[CHAINS];

`ifdef PARTITION
  sqm_corr dut (
    .clk_core   (scan_clk),
    .clk_meas   (scan_clk),
    .rst_core_n (1'b1),
    .rst_meas_n (1'b1),
    .smp_l1_i   (4'd0),
    .smp_l1_q   (4'd0),
    .smp_l5_i   (4'd0),
    .smp_l5_q   (4'd0),
    .smp_valid  (1'b0),
    .smp_epoch  (1'b0),
    .nco_valid  (1'b0),
    .nco_ready  (),
    .nco_slot   (3'd0),
    .nco_field  (2'd0),
    .nco_data   (32'd0),
    .lti_req    (1'b0),
    .lti_addr   (8'd0),
    .lti_gnt    (),
    .lti_rvalid (),
    .lti_rdata  (),
    .lti_epoch  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  sqm_top dut (
    .clk_core  (1'b0),
    .hclk      (1'b0),
    .scan_clk  (scan_clk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fe_l1_i   (4'd0),
    .fe_l1_q   (4'd0),
    .fe_l5_i   (4'd0),
    .fe_l5_q   (4'd0),
    .fe_epoch  (1'b0),
    .div_sync  (1'b0),
    .res_data  (),
    .res_valid (),
    .res_phase (),
    .res_ready (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (),
    .hresp     ()
  );
`endif

  initial begin
    // Read the tables
    void'($value$plusargs("folder=%s", folder));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("marker=%d", marker));
    void'($value$plusargs("pause=%d", pause));
    void'($value$plusargs("pause_cycles=%d", pause_cycles));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/mask.hex"}, mask);
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      first_marker[chain] = -1;
    end
    $display("scan_shift: %0d chains, %0d shift cycles, pause of %0d cycles at %0d", CHAINS, cycles, pause_cycles,
             pause);

    // Shift: drive scan_in in the low phase, compare scan_out before the next rise
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;

      // Compare the bits that the chain has shifted out by now
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mask[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin
          chain_errors[chain]++;
          errors++;
          if (chain_errors[chain] <= REPORT_LIMIT) begin
            $display("MISMATCH cycle %0d chain %0d got %b expected %b", cycle, chain, scan_out[chain],
                     expected[cycle][chain]);
          end
        end
        if (cycle >= marker && first_marker[chain] < 0 && scan_out[chain] === 1'b1) begin
          first_marker[chain] = cycle;
        end
      end

      // Hold the loaded pattern with the clock stopped
      if (cycle == pause) begin
        #(pause_cycles * SCAN_PERIOD);
      end
      if (cycle % 2000 == 1999) begin
        $display("scan_shift: %0d cycles, %0d mismatches", cycle + 1, errors);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d mismatches %0d", chain, first_marker[chain] < 0 ? -1 : first_marker[chain] - marker + 1,
               chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
