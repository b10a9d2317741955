// Sample distribution bank

module sqm_sample_bank (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] l1_i,
  input  logic [3:0] l1_q,
  input  logic [3:0] l5_i,
  input  logic [3:0] l5_q,
  input  logic       valid,
  input  logic       epoch,
  output logic [3:0] smp_l1_i,
  output logic [3:0] smp_l1_q,
  output logic [3:0] smp_l5_i,
  output logic [3:0] smp_l5_q,
  output logic       smp_valid,
  output logic       smp_epoch,
  output logic       rst_partition_n
);

  logic rst_retimed_n;

  // Release the partition's clk_core reset again here, one edge after the
  // clock unit's, so that the pin at the partition is reached from beside it
  // and not across the strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_retimed_n <= 1'b0;
    end else begin
      rst_retimed_n <= 1'b1;
    end
  end

  // Bypass in test mode so that scan data never drives a reset
  assign rst_partition_n = test_mode ? rst_n : rst_retimed_n;

  // Register the aligned samples above the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_l1_i  <= 4'd0;
      smp_l1_q  <= 4'd0;
      smp_l5_i  <= 4'd0;
      smp_l5_q  <= 4'd0;
      smp_valid <= 1'b0;
      smp_epoch <= 1'b0;
    end else begin
      smp_l1_i  <= l1_i;
      smp_l1_q  <= l1_q;
      smp_l5_i  <= l5_i;
      smp_l5_q  <= l5_q;
      smp_valid <= valid;
      smp_epoch <= epoch;
    end
  end

endmodule
