// Sample capture

module sqm_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] fe_l1_i,
  input  logic [3:0] fe_l1_q,
  input  logic [3:0] fe_l5_i,
  input  logic [3:0] fe_l5_q,
  input  logic       fe_epoch,
  output logic [3:0] l1_i,
  output logic [3:0] l1_q,
  output logic [3:0] l5_i,
  output logic [3:0] l5_q,
  output logic       epoch,
  output logic       epoch_toggle
);

  logic [3:0] pin_l1_i;
  logic [3:0] pin_l1_q;
  logic [3:0] pin_l5_i;
  logic [3:0] pin_l5_q;
  logic       pin_epoch;
  logic       epoch_flip;

  // Register the front end's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_l1_i  <= 4'd0;
      pin_l1_q  <= 4'd0;
      pin_l5_i  <= 4'd0;
      pin_l5_q  <= 4'd0;
      pin_epoch <= 1'b0;
    end else begin
      pin_l1_i  <= fe_l1_i;
      pin_l1_q  <= fe_l1_q;
      pin_l5_i  <= fe_l5_i;
      pin_l5_q  <= fe_l5_q;
      pin_epoch <= fe_epoch;
    end
  end

  // Flip a toggle with each epoch mark taken. clk_meas turns each flip into
  // one pulse, which no div_sync stretch can repeat, and reads it a whole
  // clk_smp period after the flip at the least.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_flip <= 1'b0;
    end else begin
      epoch_flip <= epoch_flip ^ fe_epoch;
    end
  end

  sqm_hold_delay #(
    .WIDTH (1)
  ) u_toggle_delay (
    .data_in  (epoch_flip),
    .data_out (epoch_toggle)
  );

  // Delay each bit against hold, since clk_core reads them
  sqm_hold_delay #(
    .WIDTH (17)
  ) u_delay (
    .data_in  ({pin_epoch, pin_l1_i, pin_l1_q, pin_l5_i, pin_l5_q}),
    .data_out ({epoch, l1_i, l1_q, l5_i, l5_q})
  );

endmodule
