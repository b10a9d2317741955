// Clock and reset unit

module sqm_clock_reset (
  input  logic clk_core,
  input  logic hclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  input  logic div_sync,
  output logic core_clk,
  output logic smp_clk,
  output logic meas_clk,
  output logic bus_clk,
  output logic rst_core_n,
  output logic rst_smp_n,
  output logic rst_meas_n,
  output logic rst_bus_n,
  output logic smp_strobe
);

  logic root_clk;
  logic rst_root_n;
  logic balanced_clk;
  logic smp_divided;
  logic meas_divided;

  // Select scan_clk at the root in test mode, so the divider flops shift too
  sqm_clock_mux u_root_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (root_clk)
  );

  // Delay clk_core as much as a divider flop
  sqm_clock_delay u_balance (
    .clk_in  (root_clk),
    .clk_out (balanced_clk)
  );

  // Release the divider's reset on the root clock, at the same edge as clk_core's
  sqm_reset_sync u_root_reset (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_root_n)
  );

  // Divide by two and four
  sqm_clock_divider u_divider (
    .root_clk     (root_clk),
    .core_clk     (core_clk),
    .smp_clk      (smp_clk),
    .rst_root_n   (rst_root_n),
    .rst_core_n   (rst_core_n),
    .rst_smp_n    (rst_smp_n),
    .div_sync     (div_sync),
    .smp_divided  (smp_divided),
    .meas_divided (meas_divided),
    .smp_strobe   (smp_strobe)
  );

  // Pass each root through its own scan mux
  sqm_clock_mux u_core_mux (
    .clk0    (balanced_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  sqm_clock_mux u_smp_mux (
    .clk0    (smp_divided),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (smp_clk)
  );

  sqm_clock_mux u_meas_mux (
    .clk0    (meas_divided),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (meas_clk)
  );

  sqm_clock_mux u_bus_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (bus_clk)
  );

  // Synchronize the reset in clk_core first
  sqm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // Clear the divided clocks' synchronizers from clk_core's reset. The
  // divided clocks stop during reset and get no edge until clk_core's reset
  // has released. This keeps the release order, and it resets them even when
  // rst_n was already low at power-up.
  sqm_reset_sync u_smp_reset (
    .clk        (smp_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_n)
  );

  sqm_reset_sync u_meas_reset (
    .clk        (meas_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_meas_n)
  );

  sqm_reset_sync u_bus_reset (
    .clk        (bus_clk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_bus_n)
  );

endmodule
