// Clock divider

module sqm_clock_divider (
  input  logic root_clk,
  input  logic core_clk,
  input  logic smp_clk,
  input  logic rst_root_n,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic div_sync,
  output logic smp_divided,
  output logic meas_divided,
  output logic smp_strobe
);

  logic       sync_port;
  logic       sync_sample;
  logic       sync_previous;
  logic       restart;
  logic [3:0] restart_age;
  logic       hold_low;
  logic       smp_next;
  logic       meas_next;
  logic       meas_before;
  logic       smp_toggle;
  logic       smp_toggle_delayed;
  logic       smp_toggle_seen;

  // Sample div_sync first on a register of the clk_core tree, whose clock counts from the
  // tree's mean arrival like every port budget, then on the root clock with the divider.
  // A root register at the port would be clocked one tree insertion delay (4.2 ns at the
  // slow corner) ahead of the mean arrival that the port budget counts from.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_port <= 1'b0;
    end else begin
      sync_port <= div_sync;
    end
  end

  always_ff @(posedge root_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      sync_sample <= 1'b0;
    end else begin
      sync_sample <= sync_port;
    end
  end

  // Take a rising edge unless a restart is still in progress
  assign restart = sync_sample & ~sync_previous & ~(|restart_age);

  // Hold both clocks low on the three edges after the restart
  assign hold_low = restart | restart_age[0] | restart_age[1];

  // Step the phases. A held clk_meas still finishes a high phase that has begun.
  assign smp_next  = ~hold_low & ~smp_divided;
  assign meas_next = hold_low ? (smp_divided & meas_divided) : (smp_divided ~^ meas_divided);

  // Run the divider on the root clock, ahead of the balance delay, so that
  // the divided clocks leave the unit together with clk_core
  always_ff @(posedge root_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      sync_previous <= 1'b0;
      restart_age   <= 4'b0000;
      smp_divided   <= 1'b0;
      meas_divided  <= 1'b0;
    end else begin
      sync_previous <= sync_sample;
      restart_age   <= {restart_age[2:0], restart};
      smp_divided   <= smp_next;
      meas_divided  <= meas_next;
    end
  end

  // Toggle on every clk_smp edge
  always_ff @(posedge smp_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_toggle <= 1'b0;
    end else begin
      smp_toggle <= ~smp_toggle;
    end
  end

  // Delay the toggle against hold, since clk_core reads it
  sqm_hold_delay #(
    .WIDTH (1)
  ) u_toggle_delay (
    .data_in  (smp_toggle),
    .data_out (smp_toggle_delayed)
  );

  // Mark the clk_core cycle that starts at a clk_smp edge, the one in which
  // the toggle differs from its last clk_core sample
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_toggle_seen <= 1'b0;
    end else begin
      smp_toggle_seen <= smp_toggle_delayed;
    end
  end

  assign smp_strobe = smp_toggle_delayed ^ smp_toggle_seen;

  // Remember the last clk_meas level for the checks
  always_ff @(posedge root_clk or negedge rst_root_n) begin
    if (!rst_root_n) begin
      meas_before <= 1'b0;
    end else begin
      meas_before <= meas_divided;
    end
  end

  // Check phase lengths and the restart offset
  always @(posedge root_clk) begin
    if (rst_root_n) begin
      assert (!(smp_divided && smp_next))
        else $error("clk_smp high for two cycles");
      assert (!(meas_next && !meas_divided && !smp_next))
        else $error("clk_meas rose without clk_smp");
      assert (!(meas_divided && smp_divided && !meas_next))
        else $error("clk_meas high for one cycle");
      assert (!(meas_divided && !smp_divided && meas_next))
        else $error("clk_meas high for three cycles");
      assert (!(meas_next && !meas_divided && meas_before))
        else $error("clk_meas low for one cycle");
      assert (!(restart_age[2] && !(smp_next && meas_next)))
        else $error("divided clocks did not rise four cycles after div_sync");
    end
  end

endmodule
