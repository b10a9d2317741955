// Partition sample input register

module sqm_corr_sample_input (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [3:0] smp_l1_i,
  input  logic [3:0] smp_l1_q,
  input  logic [3:0] smp_l5_i,
  input  logic [3:0] smp_l5_q,
  input  logic       smp_valid,
  input  logic       smp_epoch,
  output logic [3:0] l1_i,
  output logic [3:0] l1_q,
  output logic [3:0] l5_i,
  output logic [3:0] l5_q,
  output logic       sub_slot_step,
  output logic       epoch_mark
);

  // Hold each sample for both of its cycles
  always_ff @(posedge clk_core) begin
    if (smp_valid) begin
      l1_i <= smp_l1_i;
      l1_q <= smp_l1_q;
      l5_i <= smp_l5_i;
      l5_q <= smp_l5_q;
    end
  end

  // Mark the step cycle of sub-slot 0 and the epoch mark
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sub_slot_step <= 1'b0;
      epoch_mark    <= 1'b0;
    end else begin
      sub_slot_step <= smp_valid;
      epoch_mark    <= smp_valid & smp_epoch;
    end
  end

  // Check the sample spacing of two cycles
  always @(posedge clk_core) begin
    if (sub_slot_step) begin
      assert (!smp_valid);
    end
  end

endmodule
