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
  output logic [1:0] slot_step,
  output logic [1:0] slot_mark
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

  // Mark the step cycle of each sub-slot
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_step <= 2'b00;
      slot_mark <= 2'b00;
    end else begin
      slot_step <= {slot_step[0], smp_valid};
      slot_mark <= {slot_mark[0], smp_valid & smp_epoch};
    end
  end

  // Check the sample spacing of two cycles
  always @(posedge clk_core) begin
    if (slot_step[0]) begin
      assert (!smp_valid);
    end
  end

endmodule
