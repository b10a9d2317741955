// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  // Clock periods
  localparam real CORE_PERIOD = 5.714;
  localparam real BUS_PERIOD = 20.0;

  // Run lengths in clk_core cycles
  localparam int UNRESET_CYCLES = 10;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 800;
  localparam int EPOCH_CYCLES = 240;
  localparam int REPORT_LIMIT = 20;
  localparam int BUS_WAIT_LIMIT = 400;
  // Time from the release of rst_n after which an access gets no ERROR (interface, Where requests meet)
  localparam real ACCESS_AFTER_RESET_NS = 230.0;

  // Control outputs under test
  localparam int CONTROLS = 20;

  // Ports; no register of the design is initialised
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic [3:0] fe_l1_i = '0;
  logic [3:0] fe_l1_q = '0;
  logic [3:0] fe_l5_i = '0;
  logic [3:0] fe_l5_q = '0;
  logic fe_epoch = 1'b0;
  logic div_sync = 1'b0;
  wire [63:0] res_data;
  wire res_valid;
  wire res_phase;
  logic res_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Close the bus with this one slave
  assign hready = hreadyout;

  sqm_top dut (
    .clk_core  (clk_core),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fe_l1_i   (fe_l1_i),
    .fe_l1_q   (fe_l1_q),
    .fe_l5_i   (fe_l5_i),
    .fe_l5_q   (fe_l5_q),
    .fe_epoch  (fe_epoch),
    .div_sync  (div_sync),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_phase (res_phase),
    .res_ready (res_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Gather the control outputs, the partitions' through the hierarchy
  wire [CONTROLS-1:0] controls = {
    dut.u_corr3.lti_epoch, dut.u_corr3.lti_rvalid, dut.u_corr3.lti_gnt, dut.u_corr3.nco_ready,
    dut.u_corr2.lti_epoch, dut.u_corr2.lti_rvalid, dut.u_corr2.lti_gnt, dut.u_corr2.nco_ready,
    dut.u_corr1.lti_epoch, dut.u_corr1.lti_rvalid, dut.u_corr1.lti_gnt, dut.u_corr1.nco_ready,
    dut.u_corr0.lti_epoch, dut.u_corr0.lti_rvalid, dut.u_corr0.lti_gnt, dut.u_corr0.nco_ready,
    hresp, hreadyout, res_phase, res_valid
  };

  // Check state
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;
  int core_cycles = 0;
  int unknown_count[CONTROLS];
  int toggle_count[CONTROLS];
  logic [CONTROLS-1:0] controls_last;
  int bus_errors = 0;
  int bus_accesses = 0;

  // Name each control output
  function automatic string control_name(input int index);
    string partition;
    partition = $sformatf("u_corr%0d.", (index - 4) / 4);
    case (index)
      0: return "res_valid";
      1: return "res_phase";
      2: return "hreadyout";
      3: return "hresp";
      default: begin
        case ((index - 4) % 4)
          0: return {partition, "nco_ready"};
          1: return {partition, "lti_gnt"};
          2: return {partition, "lti_rvalid"};
          default: return {partition, "lti_epoch"};
        endcase
      end
    endcase
  endfunction

  // Report a failure, up to a limit
  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL [%0t] %s", $time, text);
    end
  endtask

  // Generate the clocks, hclk with an odd phase to clk_core
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.217;
    forever begin
      #(BUS_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Sample every control output in the middle of each clk_core and hclk cycle
  task automatic check_controls(input string clock_name);
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] === 1'bx || controls[index] === 1'bz) begin
        unknown_count[index]++;
        if (unknown_count[index] == 1) begin
          fail($sformatf("%s is %b at a %s sample", control_name(index), controls[index], clock_name));
        end
      end else if (controls[index] !== controls_last[index] && samples > 1) begin
        toggle_count[index]++;
      end
    end
    controls_last = controls;
  endtask

  always @(negedge clk_core) begin
    core_cycles++;
    if (checking) begin
      check_controls("clk_core");
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_controls("hclk");
    end
  end

  // Run one AHB-Lite word access; a slave ready is judged in the middle of each hclk cycle
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < BUS_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    read_data = hrdata;
    error = hresp;
    bus_accesses++;
    if (waits >= BUS_WAIT_LIMIT) begin
      fail($sformatf("access to %03h hangs", address));
    end
    if (error !== 1'b0) begin
      bus_errors++;
    end
    $display("[%0t] %s %03h: %s %08h after %0d wait states", $time, write ? "write" : "read", address,
             error === 1'b0 ? "OKAY" : (error === 1'b1 ? "ERROR" : "unknown response"),
             write ? data : read_data, waits);
  endtask

  // Drive samples and an epoch mark now and then, after each clk_core fall
  initial begin
    int seed;
    seed = 5;
    forever begin
      @(negedge clk_core);
      #0.5;
      if (checking && core_cycles % 2 == 0) begin
        {fe_l1_i, fe_l1_q, fe_l5_i, fe_l5_q} = $random(seed);
        fe_epoch = core_cycles % EPOCH_CYCLES < 2;
      end
    end
  end

  initial begin
    logic [31:0] read_data;
    logic error;
    realtime released;

    $display("reset_x: clocks running, %0d clk_core cycles before reset", UNRESET_CYCLES);
    repeat (UNRESET_CYCLES) begin
      @(posedge clk_core);
    end

    // Assert both resets with the clocks running
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("[%0t] rst_n and hresetn low for %0d clk_core cycles", $time, RESET_CYCLES);

    // Check from a few cycles into the reset, once it has acted
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_core);
    end
    checking = 1'b1;
    $display("[%0t] checking %0d control outputs", $time, CONTROLS);
    repeat (RESET_CYCLES - SETTLE_CYCLES) begin
      @(posedge clk_core);
    end
    #1.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = $realtime;
    $display("[%0t] resets released", $time);

    // Restart the dividers and exercise the bus, the NCO ports and the read ports
    repeat (20) begin
      @(posedge clk_core);
    end
    #1.0;
    div_sync = 1'b1;
    @(posedge clk_core);
    #1.0;
    div_sync = 1'b0;
    $display("[%0t] div_sync pulsed", $time);
    while ($realtime < released + ACCESS_AFTER_RESET_NS) begin
      #1.0;
    end
    bus_access(1'b0, 12'h000, 32'h0, read_data, error);
    if (read_data[31:16] !== 16'h5351 || error !== 1'b0) begin
      fail($sformatf("ID reads %08h", read_data));
    end
    bus_access(1'b1, 12'h004, 32'h0, read_data, error);
    for (int partition = 0; partition < 4; partition++) begin
      bus_access(1'b1, 12'h100 + 12'(64 * partition), 32'h0123_4567, read_data, error);
      bus_access(1'b1, 12'h060, 32'(partition << 8), read_data, error);
      bus_access(1'b0, 12'h064, 32'h0, read_data, error);
      bus_access(1'b0, 12'h068, 32'h0, read_data, error);
    end
    bus_access(1'b0, 12'h008, 32'h0, read_data, error);

    // Let the design run
    while (core_cycles < UNRESET_CYCLES + RESET_CYCLES + RUN_CYCLES) begin
      @(posedge clk_core);
    end

    // Judge the run
    $display("reset_x: %0d samples after reset acted, %0d bus accesses (%0d ERROR)", samples, bus_accesses,
             bus_errors);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset_x: %-20s unknown in %0d samples, %0d changes", control_name(index), unknown_count[index],
               toggle_count[index]);
    end
    if (toggle_count[1] < 100) begin
      fail("res_phase did not run");
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("reset_x: %0d errors", errors);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
