// Mneme-SQM top level

module sqm_top (
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic [3:0]  fe_l1_i,
  input  logic [3:0]  fe_l1_q,
  input  logic [3:0]  fe_l5_i,
  input  logic [3:0]  fe_l5_q,
  input  logic        fe_epoch,
  input  logic        div_sync,
  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_phase,
  input  logic        res_ready,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp
);

  logic             core_clk;
  logic             smp_clk;
  logic             meas_clk;
  logic             bus_clk;
  logic             rst_core_n;
  logic             rst_smp_n;
  logic             rst_meas_n;
  logic             rst_bus_n;
  logic             smp_strobe;

  logic [3:0]       capture_l1_i;
  logic [3:0]       capture_l1_q;
  logic [3:0]       capture_l5_i;
  logic [3:0]       capture_l5_q;
  logic             capture_epoch;

  logic [3:0]       aligned_l1_i;
  logic [3:0]       aligned_l1_q;
  logic [3:0]       aligned_l5_i;
  logic [3:0]       aligned_l5_q;
  logic             aligned_epoch;
  logic             aligned_valid;
  logic             epoch_toggle;
  logic             epoch_mark;
  logic             saturated_low;
  logic             saturated_high;
  logic [31:0]      epoch_phase;
  logic [1:0]       epoch_window;

  logic [3:0][3:0]  smp_l1_i;
  logic [3:0][3:0]  smp_l1_q;
  logic [3:0][3:0]  smp_l5_i;
  logic [3:0][3:0]  smp_l5_q;
  logic [3:0]       smp_valid;
  logic [3:0]       smp_epoch;
  logic [3:0]       rst_partition_n;

  logic [3:0]       nco_valid;
  logic [3:0]       nco_ready;
  logic [2:0]       nco_slot;
  logic [1:0]       nco_field;
  logic [31:0]      nco_data;

  logic [3:0]       lti_req;
  logic [3:0][7:0]  lti_addr;
  logic [3:0]       lti_gnt;
  logic [3:0]       lti_rvalid;
  logic [3:0][63:0] lti_rdata;
  logic [3:0]       lti_epoch;

  logic             engine_lti_req;
  logic [1:0]       engine_lti_partition;
  logic [7:0]       engine_lti_addr;
  logic             engine_lti_gnt;
  logic             engine_lti_rvalid;
  logic [63:0]      engine_lti_rdata;
  logic             window_req;
  logic [1:0]       window_partition;
  logic [7:0]       window_addr;
  logic             window_gnt;
  logic             window_rvalid;
  logic [63:0]      window_rdata;

  logic             request_toggle;
  logic [11:0]      request_address;
  logic             request_write;
  logic [2:0]       request_size;
  logic [31:0]      request_data;
  logic             request_tag;
  logic             ack_toggle;
  logic [31:0]      read_data;
  logic             meas_ready;
  logic             meas_up;
  logic             bus_ready;

  logic             access_write;
  logic [3:0]       access_lanes;
  logic [11:0]      access_address;
  logic [31:0]      access_data;
  logic [31:0]      access_read_value;
  logic             lti_high_load;
  logic [31:0]      lti_high_data;
  logic [9:0]       lti_select;

  logic             engine_en;
  logic             loop_en;
  logic [3:0]       smooth_shift;
  logic [3:0]       div_shift;
  logic [31:0]      div_thresh;
  logic [31:0]      grad_thresh;
  logic [31:0]      def_thresh;
  logic [31:0]      ratio_nom_l1;
  logic [31:0]      ratio_nom_l5;
  logic [31:0]      ratio_thresh;
  logic [31:0]      code_scale_l1;
  logic [31:0]      code_scale_l5;
  logic [31:0]      lambda_l1;
  logic [31:0]      lambda_l5;
  logic [31:0]      code_period;
  logic [31:0]      if_k1;
  logic [31:0]      if_k5;
  logic [31:0]      loop_gain;
  logic [31:0]      align_rate;
  logic             align_rate_we;
  logic [31:0]      align_rate_next;
  logic [7:0]       overrun_count;
  logic             engine_busy;
  logic [15:0]      epoch_count;
  logic             rec_valid;
  logic [63:0]      rec_data;
  logic             alarm_posted;
  logic [3:0]       fifo_free;

  // Make the clocks and resets
  sqm_clock_reset u_clock_reset (
    .clk_core    (clk_core),
    .hclk        (hclk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .div_sync    (div_sync),
    .core_clk    (core_clk),
    .smp_clk     (smp_clk),
    .meas_clk    (meas_clk),
    .bus_clk     (bus_clk),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_meas_n  (rst_meas_n),
    .rst_bus_n   (rst_bus_n),
    .smp_strobe  (smp_strobe)
  );

  // Capture the front end's samples
  sqm_capture u_capture (
    .clk          (smp_clk),
    .rst_n        (rst_smp_n),
    .fe_l1_i      (fe_l1_i),
    .fe_l1_q      (fe_l1_q),
    .fe_l5_i      (fe_l5_i),
    .fe_l5_q      (fe_l5_q),
    .fe_epoch     (fe_epoch),
    .l1_i         (capture_l1_i),
    .l1_q         (capture_l1_q),
    .l5_i         (capture_l5_i),
    .l5_q         (capture_l5_q),
    .epoch        (capture_epoch),
    .epoch_toggle (epoch_toggle)
  );

  // Align L5 to L1
  sqm_align u_align (
    .clk            (core_clk),
    .rst_n          (rst_core_n),
    .smp_strobe     (smp_strobe),
    .l1_i           (capture_l1_i),
    .l1_q           (capture_l1_q),
    .l5_i           (capture_l5_i),
    .l5_q           (capture_l5_q),
    .epoch          (capture_epoch),
    .align_rate     (align_rate),
    .out_l1_i       (aligned_l1_i),
    .out_l1_q       (aligned_l1_q),
    .out_l5_i       (aligned_l5_i),
    .out_l5_q       (aligned_l5_q),
    .out_epoch      (aligned_epoch),
    .out_valid      (aligned_valid),
    .saturated_low  (saturated_low),
    .saturated_high (saturated_high),
    .epoch_phase    (epoch_phase),
    .epoch_window   (epoch_window)
  );

  // Distribute to partition 0
  sqm_sample_bank u_bank0 (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .l1_i            (aligned_l1_i),
    .l1_q            (aligned_l1_q),
    .l5_i            (aligned_l5_i),
    .l5_q            (aligned_l5_q),
    .valid           (aligned_valid),
    .epoch           (aligned_epoch),
    .smp_l1_i        (smp_l1_i[0]),
    .smp_l1_q        (smp_l1_q[0]),
    .smp_l5_i        (smp_l5_i[0]),
    .smp_l5_q        (smp_l5_q[0]),
    .smp_valid       (smp_valid[0]),
    .smp_epoch       (smp_epoch[0]),
    .rst_partition_n (rst_partition_n[0])
  );

  // Distribute to partition 1
  sqm_sample_bank u_bank1 (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .l1_i            (aligned_l1_i),
    .l1_q            (aligned_l1_q),
    .l5_i            (aligned_l5_i),
    .l5_q            (aligned_l5_q),
    .valid           (aligned_valid),
    .epoch           (aligned_epoch),
    .smp_l1_i        (smp_l1_i[1]),
    .smp_l1_q        (smp_l1_q[1]),
    .smp_l5_i        (smp_l5_i[1]),
    .smp_l5_q        (smp_l5_q[1]),
    .smp_valid       (smp_valid[1]),
    .smp_epoch       (smp_epoch[1]),
    .rst_partition_n (rst_partition_n[1])
  );

  // Distribute to partition 2
  sqm_sample_bank u_bank2 (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .l1_i            (aligned_l1_i),
    .l1_q            (aligned_l1_q),
    .l5_i            (aligned_l5_i),
    .l5_q            (aligned_l5_q),
    .valid           (aligned_valid),
    .epoch           (aligned_epoch),
    .smp_l1_i        (smp_l1_i[2]),
    .smp_l1_q        (smp_l1_q[2]),
    .smp_l5_i        (smp_l5_i[2]),
    .smp_l5_q        (smp_l5_q[2]),
    .smp_valid       (smp_valid[2]),
    .smp_epoch       (smp_epoch[2]),
    .rst_partition_n (rst_partition_n[2])
  );

  // Distribute to partition 3
  sqm_sample_bank u_bank3 (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .l1_i            (aligned_l1_i),
    .l1_q            (aligned_l1_q),
    .l5_i            (aligned_l5_i),
    .l5_q            (aligned_l5_q),
    .valid           (aligned_valid),
    .epoch           (aligned_epoch),
    .smp_l1_i        (smp_l1_i[3]),
    .smp_l1_q        (smp_l1_q[3]),
    .smp_l5_i        (smp_l5_i[3]),
    .smp_l5_q        (smp_l5_q[3]),
    .smp_valid       (smp_valid[3]),
    .smp_epoch       (smp_epoch[3]),
    .rst_partition_n (rst_partition_n[3])
  );

  // Correlate satellites 0 to 3
  sqm_corr u_corr0 (
    .clk_core   (core_clk),
    .clk_meas   (meas_clk),
    .rst_core_n (rst_partition_n[0]),
    .rst_meas_n (rst_meas_n),
    .smp_l1_i        (smp_l1_i[0]),
    .smp_l1_q        (smp_l1_q[0]),
    .smp_l5_i        (smp_l5_i[0]),
    .smp_l5_q        (smp_l5_q[0]),
    .smp_valid       (smp_valid[0]),
    .smp_epoch  (smp_epoch[0]),
    .nco_valid  (nco_valid[0]),
    .nco_ready  (nco_ready[0]),
    .nco_slot   (nco_slot),
    .nco_field  (nco_field),
    .nco_data   (nco_data),
    .lti_req    (lti_req[0]),
    .lti_addr   (lti_addr[0]),
    .lti_gnt    (lti_gnt[0]),
    .lti_rvalid (lti_rvalid[0]),
    .lti_rdata  (lti_rdata[0]),
    .lti_epoch  (lti_epoch[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  // Correlate satellites 4 to 7
  sqm_corr u_corr1 (
    .clk_core   (core_clk),
    .clk_meas   (meas_clk),
    .rst_core_n (rst_partition_n[1]),
    .rst_meas_n (rst_meas_n),
    .smp_l1_i        (smp_l1_i[1]),
    .smp_l1_q        (smp_l1_q[1]),
    .smp_l5_i        (smp_l5_i[1]),
    .smp_l5_q        (smp_l5_q[1]),
    .smp_valid       (smp_valid[1]),
    .smp_epoch  (smp_epoch[1]),
    .nco_valid  (nco_valid[1]),
    .nco_ready  (nco_ready[1]),
    .nco_slot   (nco_slot),
    .nco_field  (nco_field),
    .nco_data   (nco_data),
    .lti_req    (lti_req[1]),
    .lti_addr   (lti_addr[1]),
    .lti_gnt    (lti_gnt[1]),
    .lti_rvalid (lti_rvalid[1]),
    .lti_rdata  (lti_rdata[1]),
    .lti_epoch  (lti_epoch[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  // Correlate satellites 8 to 11
  sqm_corr u_corr2 (
    .clk_core   (core_clk),
    .clk_meas   (meas_clk),
    .rst_core_n (rst_partition_n[2]),
    .rst_meas_n (rst_meas_n),
    .smp_l1_i        (smp_l1_i[2]),
    .smp_l1_q        (smp_l1_q[2]),
    .smp_l5_i        (smp_l5_i[2]),
    .smp_l5_q        (smp_l5_q[2]),
    .smp_valid       (smp_valid[2]),
    .smp_epoch  (smp_epoch[2]),
    .nco_valid  (nco_valid[2]),
    .nco_ready  (nco_ready[2]),
    .nco_slot   (nco_slot),
    .nco_field  (nco_field),
    .nco_data   (nco_data),
    .lti_req    (lti_req[2]),
    .lti_addr   (lti_addr[2]),
    .lti_gnt    (lti_gnt[2]),
    .lti_rvalid (lti_rvalid[2]),
    .lti_rdata  (lti_rdata[2]),
    .lti_epoch  (lti_epoch[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  // Correlate satellites 12 to 15
  sqm_corr u_corr3 (
    .clk_core   (core_clk),
    .clk_meas   (meas_clk),
    .rst_core_n (rst_partition_n[3]),
    .rst_meas_n (rst_meas_n),
    .smp_l1_i        (smp_l1_i[3]),
    .smp_l1_q        (smp_l1_q[3]),
    .smp_l5_i        (smp_l5_i[3]),
    .smp_l5_q        (smp_l5_q[3]),
    .smp_valid       (smp_valid[3]),
    .smp_epoch  (smp_epoch[3]),
    .nco_valid  (nco_valid[3]),
    .nco_ready  (nco_ready[3]),
    .nco_slot   (nco_slot),
    .nco_field  (nco_field),
    .nco_data   (nco_data),
    .lti_req    (lti_req[3]),
    .lti_addr   (lti_addr[3]),
    .lti_gnt    (lti_gnt[3]),
    .lti_rvalid (lti_rvalid[3]),
    .lti_rdata  (lti_rdata[3]),
    .lti_epoch  (lti_epoch[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Tie the top's chain outputs until scan insertion stitches them
  assign scan_out[19:16] = 4'd0;

  // Share the partitions' read ports between the engine and the bus window
  sqm_lti_mux u_lti_mux (
    .clk              (meas_clk),
    .rst_n            (rst_meas_n),
    .engine_req       (engine_lti_req),
    .engine_partition (engine_lti_partition),
    .engine_addr      (engine_lti_addr),
    .engine_gnt       (engine_lti_gnt),
    .engine_rvalid    (engine_lti_rvalid),
    .engine_rdata     (engine_lti_rdata),
    .window_req       (window_req),
    .window_partition (window_partition),
    .window_addr      (window_addr),
    .window_gnt       (window_gnt),
    .window_rvalid    (window_rvalid),
    .window_rdata     (window_rdata),
    .lti_req          (lti_req),
    .lti_addr         (lti_addr),
    .lti_gnt          (lti_gnt),
    .lti_rvalid       (lti_rvalid),
    .lti_rdata        (lti_rdata)
  );

  // Turn each flip of the epoch toggle into one clk_meas pulse
  sqm_toggle_pulse u_epoch_pulse (
    .clk    (meas_clk),
    .rst_n  (rst_meas_n),
    .toggle (epoch_toggle),
    .pulse  (epoch_mark)
  );

  // Run the measurement engine
  sqm_engine u_engine (
    .clk_meas        (meas_clk),
    .rst_meas_n      (rst_meas_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .epoch_mark      (epoch_mark),
    .lti_epoch       (lti_epoch),
    .lti_req         (engine_lti_req),
    .lti_part        (engine_lti_partition),
    .lti_addr        (engine_lti_addr),
    .lti_gnt         (engine_lti_gnt),
    .lti_rvalid      (engine_lti_rvalid),
    .lti_rdata       (engine_lti_rdata),
    .engine_en       (engine_en),
    .loop_en         (loop_en),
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
    .overrun_count   (overrun_count),
    .busy            (engine_busy),
    .epoch_count     (epoch_count),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .alarm_posted    (alarm_posted),
    .fifo_free       (fifo_free)
  );

  // Queue the results for the east edge
  sqm_result_port u_result_port (
    .clk       (meas_clk),
    .rst_n     (rst_meas_n),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .fifo_free (fifo_free),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_phase (res_phase),
    .res_ready (res_ready)
  );

  // Serve the bus in hclk
  sqm_ahb_slave u_ahb_slave (
    .clk             (bus_clk),
    .hresetn         (hresetn),
    .rst_n           (rst_bus_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_size    (request_size),
    .request_data    (request_data),
    .request_tag     (request_tag),
    .ack_toggle      (ack_toggle),
    .read_data       (read_data),
    .meas_ready      (meas_ready),
    .meas_up         (meas_up),
    .bus_ready       (bus_ready)
  );

  // Carry bus accesses out in clk_meas
  sqm_command u_command (
    .clk               (meas_clk),
    .rst_n             (rst_meas_n),
    .bus_ready         (bus_ready),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_size      (request_size),
    .request_data      (request_data),
    .request_tag       (request_tag),
    .ack_toggle        (ack_toggle),
    .read_data         (read_data),
    .meas_ready        (meas_ready),
    .meas_up           (meas_up),
    .access_write      (access_write),
    .access_lanes      (access_lanes),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_read_value (access_read_value),
    .lti_select        (lti_select),
    .lti_high_load     (lti_high_load),
    .lti_high_data     (lti_high_data),
    .nco_valid         (nco_valid),
    .nco_ready         (nco_ready),
    .nco_slot          (nco_slot),
    .nco_field         (nco_field),
    .nco_data          (nco_data),
    .window_req        (window_req),
    .window_partition  (window_partition),
    .window_addr       (window_addr),
    .window_gnt        (window_gnt),
    .window_rvalid     (window_rvalid),
    .window_rdata      (window_rdata)
  );

  // Hold the settings and status
  sqm_regfile u_regfile (
    .clk               (meas_clk),
    .rst_n             (rst_meas_n),
    .scan_en           (scan_en),
    .access_write      (access_write),
    .access_lanes      (access_lanes),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_read_value (access_read_value),
    .lti_high_load     (lti_high_load),
    .lti_high_data     (lti_high_data),
    .align_rate_we     (align_rate_we),
    .align_rate_next   (align_rate_next),
    .overrun_count     (overrun_count),
    .engine_busy       (engine_busy),
    .epoch_count       (epoch_count),
    .saturated_low     (saturated_low),
    .saturated_high    (saturated_high),
    .alarm_posted      (alarm_posted),
    .epoch_phase       (epoch_phase),
    .epoch_window      (epoch_window),
    .engine_en         (engine_en),
    .loop_en           (loop_en),
    .smooth_shift      (smooth_shift),
    .div_shift         (div_shift),
    .div_thresh        (div_thresh),
    .grad_thresh       (grad_thresh),
    .def_thresh        (def_thresh),
    .ratio_nom_l1      (ratio_nom_l1),
    .ratio_nom_l5      (ratio_nom_l5),
    .ratio_thresh      (ratio_thresh),
    .code_scale_l1     (code_scale_l1),
    .code_scale_l5     (code_scale_l5),
    .lambda_l1         (lambda_l1),
    .lambda_l5         (lambda_l5),
    .code_period       (code_period),
    .if_k1             (if_k1),
    .if_k5             (if_k5),
    .loop_gain         (loop_gain),
    .align_rate        (align_rate),
    .lti_select        (lti_select)
  );

endmodule
