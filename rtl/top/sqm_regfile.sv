// Register file

module sqm_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_write,
  input  logic [3:0]  access_lanes,
  input  logic [11:0] access_address,
  input  logic [31:0] access_data,
  output logic [31:0] access_read_value,
  input  logic        lti_high_load,
  input  logic [31:0] lti_high_data,
  input  logic        align_rate_we,
  input  logic [31:0] align_rate_next,
  input  logic [7:0]  overrun_count,
  input  logic        engine_busy,
  input  logic [15:0] epoch_count,
  input  logic        saturated_low,
  input  logic        saturated_high,
  input  logic        alarm_posted,
  input  logic [31:0] epoch_phase,
  input  logic [1:0]  epoch_window,
  output logic        engine_en,
  output logic        loop_en,
  output logic [3:0]  smooth_shift,
  output logic [3:0]  div_shift,
  output logic [31:0] div_thresh,
  output logic [31:0] grad_thresh,
  output logic [31:0] def_thresh,
  output logic [31:0] ratio_nom_l1,
  output logic [31:0] ratio_nom_l5,
  output logic [31:0] ratio_thresh,
  output logic [31:0] code_scale_l1,
  output logic [31:0] code_scale_l5,
  output logic [31:0] lambda_l1,
  output logic [31:0] lambda_l5,
  output logic [31:0] code_period,
  output logic [31:0] if_k1,
  output logic [31:0] if_k5,
  output logic [31:0] loop_gain,
  output logic [31:0] align_rate,
  output logic [9:0]  lti_select
);

  // Name the word addresses
  localparam logic [9:0] ID            = 10'd0;
  localparam logic [9:0] CTRL          = 10'd1;
  localparam logic [9:0] STATUS        = 10'd2;
  localparam logic [9:0] ALIGN_RATE    = 10'd3;
  localparam logic [9:0] ALIGN_PHASE   = 10'd4;
  localparam logic [9:0] ALIGN_OFFSET  = 10'd5;
  localparam logic [9:0] SMOOTH_SHIFT  = 10'd8;
  localparam logic [9:0] DIV_SHIFT     = 10'd9;
  localparam logic [9:0] DIV_THRESH    = 10'd10;
  localparam logic [9:0] GRAD_THRESH   = 10'd11;
  localparam logic [9:0] DEF_THRESH    = 10'd12;
  localparam logic [9:0] RATIO_NOM_L1  = 10'd13;
  localparam logic [9:0] RATIO_NOM_L5  = 10'd14;
  localparam logic [9:0] RATIO_THRESH  = 10'd15;
  localparam logic [9:0] CODE_SCALE_L1 = 10'd16;
  localparam logic [9:0] CODE_SCALE_L5 = 10'd17;
  localparam logic [9:0] LAMBDA_L1     = 10'd18;
  localparam logic [9:0] LAMBDA_L5     = 10'd19;
  localparam logic [9:0] CODE_PERIOD   = 10'd20;
  localparam logic [9:0] IF_K1         = 10'd21;
  localparam logic [9:0] IF_K5         = 10'd22;
  localparam logic [9:0] LOOP_GAIN     = 10'd23;
  localparam logic [9:0] LTI_SEL       = 10'd24;
  localparam logic [9:0] LTI_DATA_HI   = 10'd26;

  logic [9:0]       word;
  logic [26:0][3:0] lanes;
  logic [1:0]       control;
  logic [3:0]       rate_host_lanes;
  logic [3:0]       rate_lanes;
  logic [31:0]      rate_data;
  logic             status_clear;
  logic [31:0]      phase_copy;
  logic [1:0]       window_copy;
  logic             saturated_low_flag;
  logic             saturated_high_flag;
  logic             alarm_seen_flag;
  logic [31:0]      lti_high;
  logic [2:0]       align_offset;

  assign word = access_address[11:2];

  // Select the lanes of a write to each word
  for (genvar target = 0; target < 27; target++) begin : g_word
    assign lanes[target] = (access_write && word == 10'(target)) ? access_lanes : 4'b0000;
  end

  // Hold the settings
  sqm_setting #(
    .WIDTH       (2),
    .RESET_VALUE (2'd0)
  ) u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[CTRL][0]),
    .write_data  (access_data[1:0]),
    .value       (control)
  );

  sqm_setting #(
    .WIDTH       (4),
    .RESET_VALUE (4'd7)
  ) u_smooth_shift (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[SMOOTH_SHIFT][0]),
    .write_data  (access_data[3:0]),
    .value       (smooth_shift)
  );

  sqm_setting #(
    .WIDTH       (4),
    .RESET_VALUE (4'd4)
  ) u_div_shift (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[DIV_SHIFT][0]),
    .write_data  (access_data[3:0]),
    .value       (div_shift)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd2000)
  ) u_div_thresh (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[DIV_THRESH]),
    .write_data  (access_data),
    .value       (div_thresh)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd5000)
  ) u_grad_thresh (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[GRAD_THRESH]),
    .write_data  (access_data),
    .value       (grad_thresh)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd400)
  ) u_def_thresh (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[DEF_THRESH]),
    .write_data  (access_data),
    .value       (def_thresh)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd4096)
  ) u_ratio_nom_l1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[RATIO_NOM_L1]),
    .write_data  (access_data),
    .value       (ratio_nom_l1)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd4096)
  ) u_ratio_nom_l5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[RATIO_NOM_L5]),
    .write_data  (access_data),
    .value       (ratio_nom_l5)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd1024)
  ) u_ratio_thresh (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[RATIO_THRESH]),
    .write_data  (access_data),
    .value       (ratio_thresh)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd293052)
  ) u_code_scale_l1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[CODE_SCALE_L1]),
    .write_data  (access_data),
    .value       (code_scale_l1)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd29305)
  ) u_code_scale_l5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[CODE_SCALE_L5]),
    .write_data  (access_data),
    .value       (code_scale_l5)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd48715)
  ) u_lambda_l1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[LAMBDA_L1]),
    .write_data  (access_data),
    .value       (lambda_l1)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd65236)
  ) u_lambda_l5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[LAMBDA_L5]),
    .write_data  (access_data),
    .value       (lambda_l5)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd299792458)
  ) u_code_period (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[CODE_PERIOD]),
    .write_data  (access_data),
    .value       (code_period)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd148150)
  ) u_if_k1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[IF_K1]),
    .write_data  (access_data),
    .value       (if_k1)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd82614)
  ) u_if_k5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[IF_K5]),
    .write_data  (access_data),
    .value       (if_k5)
  );

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_loop_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[LOOP_GAIN]),
    .write_data  (access_data),
    .value       (loop_gain)
  );

  sqm_setting #(
    .WIDTH       (10),
    .RESET_VALUE (10'd0)
  ) u_lti_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (lanes[LTI_SEL][1:0]),
    .write_data  (access_data[9:0]),
    .value       (lti_select)
  );

  assign engine_en = control[0];
  assign loop_en   = control[1];

  // Let a host write win over the loop update, lane by lane
  assign rate_host_lanes = lanes[ALIGN_RATE];
  assign rate_lanes      = rate_host_lanes | {4{align_rate_we}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_rate_lane
    assign rate_data[8*lane +: 8] = rate_host_lanes[lane] ? access_data[8*lane +: 8]
                                                          : align_rate_next[8*lane +: 8];
  end

  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_align_rate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes (rate_lanes),
    .write_data  (rate_data),
    .value       (align_rate)
  );

  // Keep the upper word of the last window read
  sqm_setting #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_lti_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_lanes ({4{lti_high_load}}),
    .write_data  (lti_high_data),
    .value       (lti_high)
  );

  // Set the saturation flags from the aligner and the alarm flag from the
  // engine, and clear them by writing ones, with a set in the same cycle winning
  assign status_clear = lanes[STATUS][1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_low_flag  <= 1'b0;
      saturated_high_flag <= 1'b0;
      alarm_seen_flag     <= 1'b0;
    end else begin
      saturated_low_flag  <= saturated_low | (saturated_low_flag & ~(status_clear & access_data[8]));
      saturated_high_flag <= saturated_high | (saturated_high_flag & ~(status_clear & access_data[9]));
      alarm_seen_flag     <= alarm_posted | (alarm_seen_flag & ~(status_clear & access_data[11]));
    end
  end

  // Copy the aligner's latched state into clk_meas. It changes only at an
  // epoch mark, and the copy keeps the read mux off the crossing from the
  // west end, which has one clk_core period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_copy  <= 32'd0;
      window_copy <= 2'd1;
    end else begin
      phase_copy  <= epoch_phase;
      window_copy <= epoch_window;
    end
  end

  // Convert the window index to the signed offset k
  assign align_offset = {1'b0, window_copy} - 3'd1;

  // Read by word address
  always_comb begin
    case (word)
      ID:            access_read_value = {16'h5351, 8'h02, 4'h0, 4'(sqm_pkg::NUM_TAPS)};
      CTRL:          access_read_value = {30'd0, control};
      STATUS:        access_read_value = {epoch_count, 4'd0, alarm_seen_flag, engine_busy,
                                          saturated_high_flag, saturated_low_flag, overrun_count};
      ALIGN_RATE:    access_read_value = align_rate;
      ALIGN_PHASE:   access_read_value = phase_copy;
      ALIGN_OFFSET:  access_read_value = {29'd0, align_offset};
      SMOOTH_SHIFT:  access_read_value = {28'd0, smooth_shift};
      DIV_SHIFT:     access_read_value = {28'd0, div_shift};
      DIV_THRESH:    access_read_value = div_thresh;
      GRAD_THRESH:   access_read_value = grad_thresh;
      DEF_THRESH:    access_read_value = def_thresh;
      RATIO_NOM_L1:  access_read_value = ratio_nom_l1;
      RATIO_NOM_L5:  access_read_value = ratio_nom_l5;
      RATIO_THRESH:  access_read_value = ratio_thresh;
      CODE_SCALE_L1: access_read_value = code_scale_l1;
      CODE_SCALE_L5: access_read_value = code_scale_l5;
      LAMBDA_L1:     access_read_value = lambda_l1;
      LAMBDA_L5:     access_read_value = lambda_l5;
      CODE_PERIOD:   access_read_value = code_period;
      IF_K1:         access_read_value = if_k1;
      IF_K5:         access_read_value = if_k5;
      LOOP_GAIN:     access_read_value = loop_gain;
      LTI_SEL:       access_read_value = {22'd0, lti_select};
      LTI_DATA_HI:   access_read_value = lti_high;
      default:       access_read_value = 32'd0;
    endcase
  end

endmodule
