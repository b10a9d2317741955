// NCO word staging and shadow registers

module sqm_corr_nco_load (
  input  logic                  clk_meas,
  input  logic                  rst_meas_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  smp_valid,
  input  logic                  sub_slot_step,
  input  logic                  nco_valid,
  output logic                  nco_ready,
  input  logic [2:0]            nco_slot,
  input  logic [1:0]            nco_field,
  input  logic [31:0]           nco_data,
  output logic [7:0][3:0][31:0] shadow,
  output logic [7:0][3:0]       pending,
  input  logic [7:0]            apply
);

  logic        accept;
  logic        stage_toggle;
  logic [2:0]  stage_slot;
  logic [1:0]  stage_field;
  logic [31:0] stage_data;
  logic        core_toggle;
  logic [2:0]  core_slot;
  logic [1:0]  core_field;
  logic [31:0] core_data;
  logic        seen_toggle;
  logic        blocked;
  logic        write;

  // Accept a word in every cycle once out of reset
  assign accept = nco_valid & nco_ready;

  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      nco_ready    <= 1'b0;
      stage_toggle <= 1'b0;
    end else begin
      nco_ready    <= 1'b1;
      stage_toggle <= stage_toggle ^ accept;
    end
  end

  always_ff @(posedge clk_meas) begin
    if (accept) begin
      stage_slot  <= nco_slot;
      stage_field <= nco_field;
      stage_data  <= nco_data;
    end
  end

  // Delay the staged word for hold into clk_core
  sqm_hold_delay #(
    .WIDTH (38)
  ) u_hold (
    .data_in  ({stage_toggle, stage_slot, stage_field, stage_data}),
    .data_out ({core_toggle, core_slot, core_field, core_data})
  );

  // Hold a word back from a slot whose step follows, since its sums are already being formed
  assign blocked = core_slot[0] ? sub_slot_step : smp_valid;

  // Write each staged word once, on the first free clk_core edge that sees its toggle
  assign write = (core_toggle ^ seen_toggle) & ~blocked;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen_toggle <= 1'b0;
    end else if (write) begin
      seen_toggle <= core_toggle;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic        select;
      logic        shadow_clk;
      logic [31:0] word;
      logic        flag;

      assign select = write & (core_slot == 3'(s)) & (core_field == 2'(f));

      sqm_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (select),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
      );

      always_ff @(posedge shadow_clk) begin
        word <= core_data;
      end

      // Set on a write and cleared when applied, so a write in the applying cycle stays pending
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          flag <= 1'b0;
        end else begin
          flag <= select | (flag & ~apply[s]);
        end
      end

      assign shadow[s][f]  = word;
      assign pending[s][f] = flag;
    end
  end

endmodule
