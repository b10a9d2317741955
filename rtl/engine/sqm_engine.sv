// Measurement engine

module sqm_engine (
  input  logic        clk_meas,
  input  logic        rst_meas_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        epoch_mark,
  input  logic [3:0]  lti_epoch,
  output logic        lti_req,
  output logic [1:0]  lti_part,
  output logic [7:0]  lti_addr,
  input  logic        lti_gnt,
  input  logic        lti_rvalid,
  input  logic [63:0] lti_rdata,
  input  logic        engine_en,
  input  logic        loop_en,
  input  logic [3:0]  smooth_shift,
  input  logic [3:0]  div_shift,
  input  logic [31:0] div_thresh,
  input  logic [31:0] grad_thresh,
  input  logic [31:0] def_thresh,
  input  logic [31:0] ratio_nom_l1,
  input  logic [31:0] ratio_nom_l5,
  input  logic [31:0] ratio_thresh,
  input  logic [31:0] code_scale_l1,
  input  logic [31:0] code_scale_l5,
  input  logic [31:0] lambda_l1,
  input  logic [31:0] lambda_l5,
  input  logic [31:0] code_period,
  input  logic [31:0] if_k1,
  input  logic [31:0] if_k5,
  input  logic [31:0] loop_gain,
  output logic        align_rate_we,
  output logic [31:0] align_rate_next,
  output logic [7:0]  overrun_count,
  output logic        busy,
  output logic [15:0] epoch_count,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        alarm_posted,
  input  logic [3:0]  fifo_free
);

  localparam logic [31:0] INVALID = 32'h8000_0000;

  logic        run;
  logic        abort;
  logic        clear_error;
  logic        start_loop;
  logic [3:0]  satellite;
  logic [15:0] epoch_number;
  logic        band_update;
  logic        abandon_write;
  logic        abandon_band;
  logic [1:0]  record_word;
  logic        datapath_ready;
  logic        satellite_done;
  logic        loop_done;
  logic [1:0]  initialised;
  logic [1:0]  history_full;
  logic [1:0]  copy;
  logic [15:0] flags;
  logic        alarm;
  logic [63:0] record_smoothed;
  logic [63:0] record_combined;
  logic [63:0] record_tests;
  logic        state_en;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;
  logic        datapath_history_en;
  logic        datapath_history_we;
  logic        datapath_history_band;
  logic [31:0] datapath_history_wdata;
  logic        history_en;
  logic        history_we;
  logic [8:0]  history_addr;
  logic [31:0] history_wdata;
  logic [3:0][31:0] history_rdata;

  sqm_engine_sequencer u_sequencer (
    .clk            (clk_meas),
    .rst_n          (rst_meas_n),
    .epoch_mark     (epoch_mark),
    .lti_epoch      (lti_epoch),
    .engine_en      (engine_en),
    .loop_en        (loop_en),
    .fifo_free      (fifo_free),
    .datapath_ready (datapath_ready),
    .satellite_done (satellite_done),
    .loop_done      (loop_done),
    .run            (run),
    .abort          (abort),
    .clear_error    (clear_error),
    .start_loop     (start_loop),
    .satellite      (satellite),
    .epoch_number   (epoch_number),
    .band_update    (band_update),
    .abandon_write  (abandon_write),
    .abandon_band   (abandon_band),
    .rec_valid      (rec_valid),
    .record_word    (record_word),
    .overrun_count  (overrun_count),
    .busy           (busy),
    .epoch_count    (epoch_count)
  );

  sqm_engine_band_state u_band_state (
    .clk          (clk_meas),
    .rst_n        (rst_meas_n),
    .scan_en      (scan_en),
    .satellite    (satellite),
    .update       (band_update),
    .valid        (rec_valid ? flags[1:0] : 2'b00),
    .initialised  (initialised),
    .history_full (history_full),
    .copy         (copy)
  );

  sqm_engine_datapath u_datapath (
    .clk             (clk_meas),
    .rst_n           (rst_meas_n),
    .scan_en         (scan_en),
    .run             (run),
    .abort           (abort),
    .clear_error     (clear_error),
    .start_loop      (start_loop),
    .satellite       (satellite),
    .buffer          (~epoch_number[0]),
    .initialised     (initialised),
    .history_full    (history_full),
    .copy            (copy),
    .ready           (datapath_ready),
    .satellite_done  (satellite_done),
    .loop_done       (loop_done),
    .lti_req         (lti_req),
    .lti_addr        (lti_addr),
    .lti_gnt         (lti_gnt),
    .lti_rvalid      (lti_rvalid),
    .lti_rdata       (lti_rdata),
    .state_en        (state_en),
    .state_we        (state_we),
    .state_addr      (state_addr),
    .state_wdata     (state_wdata),
    .state_rdata     (state_rdata),
    .history_en      (datapath_history_en),
    .history_we      (datapath_history_we),
    .history_band    (datapath_history_band),
    .history_wdata   (datapath_history_wdata),
    .history_rdata   (history_rdata[satellite[3:2]]),
    .smooth_shift    (smooth_shift),
    .div_shift       (div_shift),
    .div_thresh      (div_thresh),
    .grad_thresh     (grad_thresh),
    .def_thresh      (def_thresh),
    .ratio_nom_l1    (ratio_nom_l1),
    .ratio_nom_l5    (ratio_nom_l5),
    .ratio_thresh    (ratio_thresh),
    .code_scale_l1   (code_scale_l1),
    .code_scale_l5   (code_scale_l5),
    .lambda_l1       (lambda_l1),
    .lambda_l5       (lambda_l5),
    .code_period     (code_period),
    .if_k1           (if_k1),
    .if_k5           (if_k5),
    .loop_gain       (loop_gain),
    .align_rate_we   (align_rate_we),
    .align_rate_next (align_rate_next),
    .flags           (flags),
    .record_smoothed (record_smoothed),
    .record_combined (record_combined),
    .record_tests    (record_tests)
  );

  assign lti_part = satellite[3:2];

  // Raise the alarm on any failed test
  assign alarm = |flags[10:4];

  // Send the record, header first
  always_comb begin
    case (record_word)
      2'd0: rec_data = {epoch_number, 4'b0, satellite, overrun_count, 16'b0, alarm, flags[14:0]};
      2'd1: rec_data = record_smoothed;
      2'd2: rec_data = record_combined;
      default: rec_data = record_tests;
    endcase
  end

  // Mark the edge that posts the header of an alarmed record
  assign alarm_posted = rec_valid && (record_word == 2'd0) && alarm;

  // Keep two copies of three filter-state words for each satellite and band
  sqm_sram_256x64 u_state_ram (
    .clk       (clk_meas),
    .en        (state_en),
    .we        (state_we),
    .addr      (state_addr),
    .wdata     (state_wdata),
    .rdata     (state_rdata),
    .test_mode (test_mode)
  );

  // Write INVALID history for abandoned satellites ahead of the datapath
  assign history_en = abandon_write || datapath_history_en;
  assign history_we = abandon_write || datapath_history_we;
  assign history_addr = {epoch_number[5:0], satellite[1:0],
                         abandon_write ? abandon_band : datapath_history_band};
  assign history_wdata = abandon_write ? INVALID : datapath_history_wdata;

  // Store the code-minus-carrier history, one memory per partition. Each
  // access comes a cycle after its request and read data two cycles after.
  for (genvar partition = 0; partition < 4; partition++) begin : g_history
    logic        enable;
    logic [31:0] rdata;

    assign enable = history_en && (satellite[3:2] == partition);

    sqm_sram_history u_history_ram (
      .clk       (clk_meas),
      .rst_n     (rst_meas_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .en        (enable),
      .we        (history_we),
      .addr      (history_addr),
      .wdata     (history_wdata),
      .rdata     (rdata)
    );

    assign history_rdata[partition] = rdata;
  end

endmodule
