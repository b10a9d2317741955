// Correlator partition

module sqm_corr #(
  parameter int NUM_TAPS = sqm_pkg::NUM_TAPS
) (
  input  logic        clk_core,
  input  logic        clk_meas,
  input  logic        rst_core_n,
  input  logic        rst_meas_n,
  input  logic [3:0]  smp_l1_i,
  input  logic [3:0]  smp_l1_q,
  input  logic [3:0]  smp_l5_i,
  input  logic [3:0]  smp_l5_q,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic        nco_valid,
  output logic        nco_ready,
  input  logic [2:0]  nco_slot,
  input  logic [1:0]  nco_field,
  input  logic [31:0] nco_data,
  input  logic        lti_req,
  input  logic [7:0]  lti_addr,
  output logic        lti_gnt,
  output logic        lti_rvalid,
  output logic [63:0] lti_rdata,
  output logic        lti_epoch,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic [3:0]                           l1_i;
  logic [3:0]                           l1_q;
  logic [3:0]                           l5_i;
  logic [3:0]                           l5_q;
  logic                                 sub_slot_step;
  logic                                 epoch_mark;
  logic [1:0][3:0]                      band_i;
  logic [1:0][3:0]                      band_q;

  logic [7:0][3:0][31:0]                shadow;
  logic [7:0][3:0]                      pending;
  logic [7:0]                           apply;

  logic [3:0][1:0]                      dump_request;
  logic [3:0]                           dump_take;
  logic [3:0][1:0][NUM_TAPS-1:0][23:0]  bank_i;
  logic [3:0][1:0][NUM_TAPS-1:0][23:0]  bank_q;
  logic [7:0][31:0]                     code_measurement;
  logic [7:0][31:0]                     carrier_measurement;

  logic [7:0][NUM_TAPS-1:0][47:0]       dump_data;
  logic [7:0]                           dump_toggle;
  logic [7:0]                           dump_tag;
  logic                                 dump_buffer;
  logic [7:0][63:0]                     measurement;
  logic [7:0][7:0]                      merge_latched;
  logic [7:0]                           dump_written;

  logic                                 buffer_flip;
  logic                                 buffer_current;
  logic [1:0]                           integration_busy;
  logic [1:0]                           old_pending;
  logic                                 lti_accept;
  logic [1:0]                           lti_read;
  logic [5:0]                           lti_address;
  logic [1:0][63:0]                     sram_rdata;
  logic [1:0][3:0][7:0]                 count_noncurrent;
  logic                                 core_reset_n;
  logic                                 meas_reset_n;

  // Release both resets again at the partition. The reset pins come from the
  // top's clock unit across the die, and a local synchronizer leaves the
  // release a whole cycle to reach every register.
  sqm_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  sqm_reset_sync u_meas_reset (
    .clk        (clk_meas),
    .rst_n      (rst_meas_n),
    .test_mode  (test_mode),
    .rst_sync_n (meas_reset_n)
  );

  // Register the samples at the partition edge
  sqm_corr_sample_input u_sample_input (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .smp_l1_i      (smp_l1_i),
    .smp_l1_q      (smp_l1_q),
    .smp_l5_i      (smp_l5_i),
    .smp_l5_q      (smp_l5_q),
    .smp_valid     (smp_valid),
    .smp_epoch     (smp_epoch),
    .l1_i          (l1_i),
    .l1_q          (l1_q),
    .l5_i          (l5_i),
    .l5_q          (l5_q),
    .sub_slot_step (sub_slot_step),
    .epoch_mark    (epoch_mark)
  );

  // Take NCO words into the shadow registers
  sqm_corr_nco_load u_nco_load (
    .clk_meas      (clk_meas),
    .rst_meas_n    (meas_reset_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .sub_slot_step (sub_slot_step),
    .nco_valid     (nco_valid),
    .nco_ready     (nco_ready),
    .nco_slot      (nco_slot),
    .nco_field     (nco_field),
    .nco_data      (nco_data),
    .shadow        (shadow),
    .pending       (pending),
    .apply         (apply)
  );

  // Correlate two channels per band, slot {band, channel, sub-slot}
  assign band_i = {l5_i, l1_i};
  assign band_q = {l5_q, l1_q};

  for (genvar c = 0; c < 4; c++) begin : g_channel
    sqm_corr_channel #(
      .BAND     (c / 2),
      .NUM_TAPS (NUM_TAPS)
    ) u_channel (
      .clk_core            (clk_core),
      .rst_core_n          (core_reset_n),
      .scan_en             (scan_en),
      .sample_i            (band_i[c / 2]),
      .sample_q            (band_q[c / 2]),
      .sample_valid        (smp_valid),
      .sample_epoch        (smp_epoch),
      .shadow              ({shadow[2 * c + 1], shadow[2 * c]}),
      .pending             ({pending[2 * c + 1], pending[2 * c]}),
      .apply               (apply[2 * c +: 2]),
      .dump_request        (dump_request[c]),
      .dump_take           (dump_take[c]),
      .bank_i              (bank_i[c]),
      .bank_q              (bank_q[c]),
      .code_measurement    ({code_measurement[2 * c + 1], code_measurement[2 * c]}),
      .carrier_measurement ({carrier_measurement[2 * c + 1], carrier_measurement[2 * c]})
    );
  end

  // Hold the dumps and latch the phases at the epoch mark
  sqm_corr_dump #(
    .NUM_TAPS (NUM_TAPS)
  ) u_dump (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_en             (scan_en),
    .mark                (epoch_mark),
    .dump_request        (dump_request),
    .dump_take           (dump_take),
    .bank_i              (bank_i),
    .bank_q              (bank_q),
    .code_measurement    (code_measurement),
    .carrier_measurement (carrier_measurement),
    .dump_data           (dump_data),
    .dump_toggle         (dump_toggle),
    .dump_tag            (dump_tag),
    .current_buffer      (dump_buffer),
    .measurement         (measurement),
    .merge_latched       (merge_latched),
    .dump_written        (dump_written)
  );

  // Integrate the dumps of each band into its SRAM
  for (genvar b = 0; b < 2; b++) begin : g_integration
    sqm_corr_integration #(
      .NUM_TAPS (NUM_TAPS)
    ) u_integration (
      .clk_meas         (clk_meas),
      .rst_meas_n       (meas_reset_n),
      .test_mode        (test_mode),
      .dump_data        ({dump_data[4 * b + 3], dump_data[4 * b + 2], dump_data[4 * b + 1], dump_data[4 * b]}),
      .dump_toggle      (dump_toggle[4 * b +: 4]),
      .dump_tag         (dump_tag[4 * b +: 4]),
      .buffer_flip      (buffer_flip),
      .buffer_current   (buffer_current),
      .lti_accept       (lti_accept),
      .lti_read         (lti_read[b]),
      .lti_address      (lti_address),
      .sram_rdata       (sram_rdata[b]),
      .busy             (integration_busy[b]),
      .old_pending      (old_pending[b]),
      .count_noncurrent (count_noncurrent[b]),
      .dump_written     (dump_written[4 * b +: 4])
    );
  end

  // Serve the engine's reads
  sqm_corr_read_port u_read_port (
    .clk_meas         (clk_meas),
    .rst_meas_n       (meas_reset_n),
    .lti_req          (lti_req),
    .lti_addr         (lti_addr),
    .lti_gnt          (lti_gnt),
    .lti_rvalid       (lti_rvalid),
    .lti_rdata        (lti_rdata),
    .lti_epoch        (lti_epoch),
    .dump_buffer      (dump_buffer),
    .buffer_flip      (buffer_flip),
    .buffer_current   (buffer_current),
    .integration_busy (integration_busy),
    .old_pending      (old_pending),
    .lti_accept       (lti_accept),
    .lti_read         (lti_read),
    .lti_address      (lti_address),
    .sram_rdata       (sram_rdata),
    .count_noncurrent (count_noncurrent),
    .measurement      (measurement),
    .merge_latched    (merge_latched)
  );

  // Leave the scan chains to the flow
  assign scan_out = 4'd0;

endmodule
