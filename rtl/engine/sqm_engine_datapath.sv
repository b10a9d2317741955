// Engine datapath for one satellite at a time

module sqm_engine_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        abort,
  input  logic        clear_error,
  input  logic        start_loop,
  input  logic [3:0]  satellite,
  input  logic        buffer,
  input  logic [1:0]  initialised,
  input  logic [1:0]  history_full,
  input  logic [1:0]  copy,
  output logic        ready,
  output logic        satellite_done,
  output logic        loop_done,
  output logic        lti_req,
  output logic [7:0]  lti_addr,
  input  logic        lti_gnt,
  input  logic        lti_rvalid,
  input  logic [63:0] lti_rdata,
  output logic        state_en,
  output logic        state_we,
  output logic [7:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic [63:0] state_rdata,
  output logic        history_en,
  output logic        history_we,
  output logic        history_band,
  output logic [31:0] history_wdata,
  input  logic [31:0] history_rdata,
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
  output logic [15:0] flags,
  output logic [63:0] record_smoothed,
  output logic [63:0] record_combined,
  output logic [63:0] record_tests
);

  localparam int NUM_TAPS = sqm_pkg::NUM_TAPS;
  localparam int PROMPT = sqm_pkg::PROMPT_TAP;
  localparam logic [31:0] INVALID = 32'h8000_0000;

  typedef enum logic [5:0] {
    IDLE,
    LOAD_0,
    LOAD_1,
    LOAD_2,
    LOAD_3,
    LOAD_WAIT,
    BAND_START,
    CODE_RANGE,
    CARRIER_SUM,
    PREDICT,
    CODE_ERROR,
    CODE_COMPARE,
    CODE_FOLD,
    SMOOTH,
    CMC,
    CMC_COMPARE,
    CMC_FOLD,
    CMC_STEP,
    STEP_COMPARE,
    STEP_FOLD,
    DIV_ERROR,
    DIVERGENCE,
    GRADIENT,
    GRADIENT_COMPARE,
    GRADIENT_FOLD,
    DIV_FLAG,
    GRAD_FLAG,
    RATIO_ERROR,
    RATIO_FLAG,
    DEFORMATION,
    DEFORM_FLAG,
    EARLY_LATE,
    LOOP_ERROR,
    IONO_FIRST,
    IONO_SECOND,
    DONE,
    LOOP_SUM,
    LOOP_WRITE
  } step_t;

  step_t       step;
  step_t       step_next;
  logic        band;
  logic [2:0]  request_count;
  logic [2:0]  response_count;
  logic        loading;
  logic        band_begin;
  logic        arithmetic;
  logic        operands_ready;
  logic        capture;
  logic        execute;

  logic [31:0] tap_first;
  logic [31:0] tap_early;
  logic [31:0] tap_prompt;
  logic [31:0] tap_late;
  logic [31:0] tap_last;
  logic [31:0] code_meas;
  logic [31:0] carrier_meas;
  logic        dump_valid;

  logic [31:0] smoothed;
  logic [31:0] carrier_sum;
  logic [31:0] cmc_last;
  logic [31:0] divergence;
  logic [31:0] carrier_last;
  logic [31:0] history;
  logic [31:0] code_range;
  logic [31:0] cmc;
  logic [31:0] work;

  logic [31:0] smoothed_l1;
  logic [31:0] symmetry_l1;
  logic [31:0] early_late_l1;
  logic [15:0] divergence_l1;
  logic [15:0] gradient_l1;
  logic [31:0] deformation;
  logic [31:0] iono_free;
  logic [15:0] product_low;
  logic [31:0] error_sum;

  logic        prompt_positive;
  logic        valid;
  logic        first;
  logic        history_ok;
  logic        usable_l1;
  logic        usable_l5;
  logic [1:0]  known;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [3:0]  shift;
  logic        subtract;
  logic        borrow;
  logic        magnitude;
  logic [31:0] shifted;
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic        alu_subtract;
  logic        alu_borrow;
  logic        alu_magnitude;
  logic        fold_above;
  logic        fold_below;
  logic        wrap_above;
  logic        wrap_below;
  logic [31:0] result;
  logic        exceeds;
  logic        multiply;
  logic [32:0] multiplicand;
  logic [32:0] multiplier;
  logic [55:0] product;
  logic        product_done;
  logic [31:0] phase_step;
  logic        divide;
  logic [31:0] symmetry;
  logic [31:0] ratio;
  logic [31:0] early_late;
  logic        quotients_done;

  // Saturate to 16 bits
  function automatic logic [15:0] saturate16(input logic [31:0] value);
    if (value[31:15] == {17{value[31]}}) begin
      return value[15:0];
    end
    return value[31] ? 16'h8000 : 16'h7fff;
  endfunction

  // Classify the band
  assign valid = dump_valid;
  assign prompt_positive = !tap_prompt[31] && (tap_prompt[30:0] != '0);
  assign first = valid && !initialised[band];
  assign history_ok = valid && initialised[band] && history_full[band] && (history != INVALID);
  assign usable_l1 = flags[0] && !flags[2];
  assign usable_l5 = flags[1] && !flags[3];
  assign known = flags[12:11] | flags[1:0];

  assign phase_step = product[55:24];

  // Sequence the steps
  always_comb begin
    step_next = step;
    case (step)
      IDLE, DONE: begin
        if (run) begin
          step_next = LOAD_0;
        end else if (start_loop) begin
          step_next = LOOP_SUM;
        end
      end
      LOAD_0: step_next = LOAD_1;
      LOAD_1: step_next = LOAD_2;
      LOAD_2: step_next = LOAD_3;
      LOAD_3: step_next = LOAD_WAIT;
      LOAD_WAIT: begin
        if (response_count == 3'd7) begin
          step_next = BAND_START;
        end
      end
      BAND_START: begin
        if (valid) begin
          step_next = CODE_RANGE;
        end else begin
          step_next = RATIO_ERROR;
        end
      end
      CODE_RANGE: begin
        if (product_done) begin
          step_next = CARRIER_SUM;
        end
      end
      CARRIER_SUM: begin
        if (product_done) begin
          step_next = PREDICT;
        end
      end
      PREDICT: step_next = CODE_ERROR;
      CODE_ERROR: step_next = CODE_COMPARE;
      CODE_COMPARE: step_next = CODE_FOLD;
      CODE_FOLD: step_next = SMOOTH;
      SMOOTH: step_next = CMC;
      CMC: step_next = CMC_COMPARE;
      CMC_COMPARE: step_next = CMC_FOLD;
      CMC_FOLD: step_next = CMC_STEP;
      CMC_STEP: step_next = STEP_COMPARE;
      STEP_COMPARE: step_next = STEP_FOLD;
      STEP_FOLD: step_next = DIV_ERROR;
      DIV_ERROR: step_next = DIVERGENCE;
      DIVERGENCE: step_next = GRADIENT;
      GRADIENT: step_next = GRADIENT_COMPARE;
      GRADIENT_COMPARE: step_next = GRADIENT_FOLD;
      GRADIENT_FOLD: step_next = DIV_FLAG;
      DIV_FLAG: step_next = GRAD_FLAG;
      GRAD_FLAG: step_next = RATIO_ERROR;
      RATIO_ERROR: begin
        if (quotients_done) begin
          step_next = RATIO_FLAG;
        end
      end
      RATIO_FLAG: begin
        if (band) begin
          step_next = DEFORMATION;
        end else begin
          step_next = LOAD_0;
        end
      end
      DEFORMATION: step_next = DEFORM_FLAG;
      DEFORM_FLAG: step_next = EARLY_LATE;
      EARLY_LATE: step_next = LOOP_ERROR;
      LOOP_ERROR: step_next = IONO_FIRST;
      IONO_FIRST: begin
        if (product_done) begin
          step_next = IONO_SECOND;
        end
      end
      IONO_SECOND: begin
        if (product_done) begin
          step_next = DONE;
        end
      end
      LOOP_SUM: begin
        if (product_done) begin
          step_next = LOOP_WRITE;
        end
      end
      LOOP_WRITE: step_next = IDLE;
      default: step_next = IDLE;
    endcase
    if (arithmetic && !execute) begin
      step_next = step;
    end
    if (abort) begin
      step_next = IDLE;
    end
  end

  // Give each arithmetic step two cycles: the first registers the ALU's
  // operands, once the values it waits for are there, and the second takes
  // its result. Operand selection and the add then take a cycle each.
  always_comb begin
    case (step)
      BAND_START, CARRIER_SUM, PREDICT, CODE_ERROR, CODE_FOLD, SMOOTH, CMC, CMC_FOLD, CMC_STEP,
      STEP_FOLD, DIV_ERROR, DIVERGENCE, GRADIENT, GRADIENT_FOLD, DIV_FLAG, GRAD_FLAG,
      RATIO_ERROR, RATIO_FLAG, DEFORMATION, DEFORM_FLAG, EARLY_LATE, LOOP_ERROR, IONO_FIRST,
      IONO_SECOND, LOOP_SUM: arithmetic = 1'b1;
      default: arithmetic = 1'b0;
    endcase
  end

  always_comb begin
    case (step)
      CARRIER_SUM, IONO_FIRST, IONO_SECOND, LOOP_SUM: operands_ready = product_done;
      RATIO_ERROR: operands_ready = quotients_done;
      default: operands_ready = 1'b1;
    endcase
  end

  assign capture = arithmetic && operands_ready && !execute && !abort;

  assign band_begin = (step_next == LOAD_0);
  assign loading = (step == LOAD_0) || (step == LOAD_1) || (step == LOAD_2) || (step == LOAD_3)
                || (step == LOAD_WAIT);

  // Track the step, band, requests and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      band <= 1'b0;
      request_count <= '0;
      response_count <= '0;
      dump_valid <= 1'b0;
      flags <= '0;
      wrap_above <= 1'b0;
      wrap_below <= 1'b0;
      execute <= 1'b0;
    end else begin
      step <= step_next;
      execute <= capture;

      // Compare the distance with half a code period a cycle ahead of the fold
      if ((step == CODE_COMPARE) || (step == CMC_COMPARE) || (step == STEP_COMPARE)
          || (step == GRADIENT_COMPARE)) begin
        wrap_above <= fold_above;
        wrap_below <= fold_below;
      end

      if (band_begin) begin
        band <= (step == RATIO_FLAG);
        request_count <= '0;
        response_count <= '0;
      end else begin
        if (lti_req && lti_gnt) begin
          request_count <= request_count + 3'd1;
        end
        if (lti_rvalid) begin
          response_count <= response_count + 3'd1;
        end
      end

      // Take the dump count of the old buffer
      if (lti_rvalid && (response_count == 3'd6)) begin
        dump_valid <= (lti_rdata[7:0] != '0);
      end

      // Set the record flags step by step
      if (run) begin
        flags <= '0;
      end
      if (execute) begin
        case (step)
          BAND_START: begin
            flags[4'(band)] <= valid;
            flags[2 + band] <= valid && !prompt_positive;
            flags[11 + band] <= initialised[band];
            flags[13 + band] <= history_ok;
          end
          DIV_FLAG: flags[4 + band] <= initialised[band] && exceeds;
          GRAD_FLAG: flags[6 + band] <= flags[13 + band] && exceeds;
          RATIO_FLAG: flags[8 + band] <= valid && prompt_positive && exceeds;
          DEFORM_FLAG: flags[10] <= usable_l1 && usable_l5 && exceeds;
          default: begin
          end
        endcase
      end
    end
  end

  // Request the five taps, the measurements and the dump count
  assign lti_req = loading && (request_count != 3'd7);

  always_comb begin
    case (request_count)
      3'd0: lti_addr = {1'b0, band, buffer, satellite[1:0], 3'(0)};
      3'd1: lti_addr = {1'b0, band, buffer, satellite[1:0], 3'(PROMPT - 1)};
      3'd2: lti_addr = {1'b0, band, buffer, satellite[1:0], 3'(PROMPT)};
      3'd3: lti_addr = {1'b0, band, buffer, satellite[1:0], 3'(PROMPT + 1)};
      3'd4: lti_addr = {1'b0, band, buffer, satellite[1:0], 3'(NUM_TAPS - 1)};
      3'd5: lti_addr = {1'b1, band, 2'b00, satellite[1:0], 2'b00};
      default: lti_addr = {1'b1, band, 2'b00, satellite[1:0], 2'b01};
    endcase
  end

  // Capture the responses in request order
  sqm_engine_register u_tap_first (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(lti_rvalid && (response_count == 3'd0)), .d(lti_rdata[63:32]), .q(tap_first)
  );

  sqm_engine_register u_tap_early (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(lti_rvalid && (response_count == 3'd1)), .d(lti_rdata[63:32]), .q(tap_early)
  );

  sqm_engine_register u_tap_prompt (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(lti_rvalid && (response_count == 3'd2)), .d(lti_rdata[63:32]), .q(tap_prompt)
  );

  sqm_engine_register u_tap_late (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(lti_rvalid && (response_count == 3'd3)), .d(lti_rdata[63:32]), .q(tap_late)
  );

  sqm_engine_register u_tap_last (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(lti_rvalid && (response_count == 3'd4)), .d(lti_rdata[63:32]), .q(tap_last)
  );

  sqm_engine_register #(.WIDTH(64)) u_measurement (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(lti_rvalid && (response_count == 3'd5)), .d(lti_rdata), .q({code_meas, carrier_meas})
  );

  // Read the filter state copy in use and write the new state into the other one, so that an
  // abandoned satellite leaves its state untouched. The commit flips the copy bit.
  assign state_en = (step == LOAD_0) || (step == LOAD_1) || (step == LOAD_2) || state_we;
  assign state_we = execute && ((step == CMC_STEP) || (step == DIV_FLAG) || (step == GRAD_FLAG));

  always_comb begin
    case (step)
      LOAD_0, DIV_FLAG: state_addr = {satellite, band, copy[band] ^ state_we, 2'd0};
      LOAD_1, GRAD_FLAG: state_addr = {satellite, band, copy[band] ^ state_we, 2'd1};
      default: state_addr = {satellite, band, copy[band] ^ state_we, 2'd2};
    endcase
  end

  always_comb begin
    case (step)
      DIV_FLAG: state_wdata = {smoothed, carrier_sum};
      GRAD_FLAG: state_wdata = {cmc, divergence};
      default: state_wdata = {carrier_meas, 32'b0};
    endcase
  end

  // Read the history entry 64 epochs back, then overwrite it before the commit. An abandon
  // rewrites the entry with INVALID afterwards.
  assign history_en = (step == LOAD_0) || history_we;
  assign history_we = execute && (step == RATIO_FLAG);
  assign history_band = band;
  assign history_wdata = valid ? cmc : INVALID;

  // Select the arithmetic for each step
  always_comb begin
    operand_a = work;
    operand_b = '0;
    shift = '0;
    subtract = 1'b0;
    borrow = 1'b0;
    magnitude = 1'b0;
    case (step)
      BAND_START: begin
        operand_a = carrier_meas;
        operand_b = carrier_last;
        subtract = 1'b1;
      end
      CARRIER_SUM: begin
        operand_a = first ? '0 : carrier_sum;
        operand_b = first ? '0 : phase_step;
      end
      PREDICT: begin
        operand_a = first ? code_range : smoothed;
        operand_b = first ? '0 : phase_step;
      end
      CODE_ERROR: begin
        operand_a = code_range;
        operand_b = smoothed;
        subtract = 1'b1;
      end
      CODE_FOLD, CMC_FOLD, STEP_FOLD, GRADIENT_FOLD: begin
        operand_b = (wrap_above || wrap_below) ? code_period : '0;
        subtract = wrap_above;
      end
      SMOOTH: begin
        operand_a = smoothed;
        operand_b = work;
        shift = smooth_shift;
      end
      CMC: begin
        operand_a = code_range;
        operand_b = carrier_sum;
        subtract = 1'b1;
      end
      CMC_STEP: begin
        operand_a = cmc;
        operand_b = cmc_last;
        subtract = 1'b1;
      end
      DIV_ERROR: begin
        operand_a = work;
        operand_b = divergence;
        subtract = 1'b1;
      end
      DIVERGENCE: begin
        operand_a = first ? '0 : divergence;
        operand_b = first ? '0 : work;
        shift = div_shift;
      end
      GRADIENT: begin
        operand_a = cmc;
        operand_b = history;
        subtract = 1'b1;
      end
      DIV_FLAG: begin
        operand_a = div_thresh;
        operand_b = divergence;
        magnitude = 1'b1;
      end
      GRAD_FLAG: begin
        operand_a = grad_thresh;
        operand_b = history;
        magnitude = 1'b1;
      end
      RATIO_ERROR: begin
        operand_a = ratio;
        operand_b = band ? ratio_nom_l5 : ratio_nom_l1;
        subtract = 1'b1;
      end
      RATIO_FLAG: begin
        operand_a = ratio_thresh;
        operand_b = work;
        magnitude = 1'b1;
      end
      DEFORMATION: begin
        operand_a = symmetry_l1;
        operand_b = symmetry;
        subtract = 1'b1;
      end
      DEFORM_FLAG: begin
        operand_a = def_thresh;
        operand_b = deformation;
        magnitude = 1'b1;
      end
      EARLY_LATE: begin
        operand_a = early_late;
        operand_b = early_late_l1;
        subtract = 1'b1;
      end
      LOOP_ERROR: begin
        operand_a = error_sum;
        operand_b = work;
      end
      IONO_FIRST: begin
        operand_a = product[47:16];
      end
      IONO_SECOND: begin
        operand_a = work;
        operand_b = product[47:16];
        subtract = 1'b1;
        borrow = (product_low < product[15:0]);
      end
      LOOP_SUM: begin
        operand_a = '0;
        operand_b = product[51:20];
      end
      default: begin
      end
    endcase
  end

  // Shift operand b right, keeping its sign, ahead of the ALU's register
  assign shifted = $signed(operand_b) >>> shift;

  sqm_engine_register #(
    .WIDTH (67)
  ) u_alu_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       ({operand_a, shifted, subtract, borrow, magnitude}),
    .q       ({alu_a, alu_b, alu_subtract, alu_borrow, alu_magnitude})
  );

  sqm_engine_alu u_alu (
    .operand_a   (alu_a),
    .operand_b   (alu_b),
    .subtract    (alu_subtract),
    .borrow      (alu_borrow),
    .magnitude   (alu_magnitude),
    .fold_input  (work),
    .code_period (code_period),
    .result      (result),
    .exceeds     (exceeds),
    .fold_above  (fold_above),
    .fold_below  (fold_below)
  );

  // Multiply code phase by scale, carrier step by wavelength, and the loop and combination gains
  assign multiply = (execute && (step == BAND_START) && valid)
                 || ((step == CODE_RANGE) && product_done)
                 || (execute && (step == DEFORMATION))
                 || (execute && (step == IONO_FIRST))
                 || (((step == IDLE) || (step == DONE)) && start_loop && !run);

  always_comb begin
    case (step)
      BAND_START: begin
        multiplicand = {1'b0, code_meas};
        multiplier = {1'b0, band ? code_scale_l5 : code_scale_l1};
      end
      CODE_RANGE: begin
        multiplicand = {work[31], work};
        multiplier = band ? {lambda_l5[31], lambda_l5} : {lambda_l1[31], lambda_l1};
      end
      DEFORMATION: begin
        multiplicand = {if_k1[31], if_k1};
        multiplier = {smoothed_l1[31], smoothed_l1};
      end
      IONO_FIRST: begin
        multiplicand = {if_k5[31], if_k5};
        multiplier = {smoothed[31], smoothed};
      end
      default: begin
        multiplicand = {loop_gain[31], loop_gain};
        multiplier = {error_sum[31], error_sum};
      end
    endcase
  end

  sqm_engine_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (multiply && !abort),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product),
    .done         (product_done)
  );

  // Divide the tap differences by the prompt
  assign divide = execute && (step == BAND_START) && !abort;

  sqm_engine_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (divide),
    .usable     (valid && prompt_positive),
    .tap_first  (tap_first),
    .tap_early  (tap_early),
    .tap_prompt (tap_prompt),
    .tap_late   (tap_late),
    .tap_last   (tap_last),
    .symmetry   (symmetry),
    .ratio      (ratio),
    .early_late (early_late),
    .done       (quotients_done)
  );

  // Load the filter state and update it
  sqm_engine_register u_smoothed (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load((step == LOAD_1) || (execute && (step == PREDICT))
       || (execute && (step == SMOOTH) && !first)),
    .d((step == LOAD_1) ? state_rdata[63:32] : result), .q(smoothed)
  );

  sqm_engine_register u_carrier_sum (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load((step == LOAD_1) || (execute && (step == CARRIER_SUM))),
    .d((step == LOAD_1) ? state_rdata[31:0] : result), .q(carrier_sum)
  );

  sqm_engine_register u_cmc_last (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(step == LOAD_2), .d(state_rdata[63:32]), .q(cmc_last)
  );

  sqm_engine_register u_divergence (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load((step == LOAD_2) || (execute && (step == DIVERGENCE))),
    .d((step == LOAD_2) ? state_rdata[31:0] : result), .q(divergence)
  );

  sqm_engine_register u_carrier_last (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(step == LOAD_3), .d(state_rdata[63:32]), .q(carrier_last)
  );

  sqm_engine_register u_history (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load((step == LOAD_3) || (execute && (step == GRADIENT_FOLD))),
    .d((step == LOAD_3) ? history_rdata : result), .q(history)
  );

  sqm_engine_register u_code_range (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load((step == CODE_RANGE) && product_done), .d(product[49:18]), .q(code_range)
  );

  sqm_engine_register u_cmc (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(execute && (step == CMC_FOLD)), .d(result), .q(cmc)
  );

  sqm_engine_register u_work (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(execute && ((step == BAND_START) || (step == CODE_ERROR) || (step == CODE_FOLD)
       || (step == CMC) || (step == CMC_STEP) || (step == STEP_FOLD) || (step == DIV_ERROR)
       || (step == GRADIENT) || (step == RATIO_ERROR) || (step == EARLY_LATE)
       || (step == IONO_FIRST) || (step == LOOP_SUM))),
    .d(result), .q(work)
  );

  // Keep the L1 results for the record and the cross-band tests
  sqm_engine_register #(.WIDTH(128)) u_band_l1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(execute && (step == RATIO_FLAG) && !band),
    .d({smoothed, symmetry, early_late, saturate16(divergence), saturate16(history)}),
    .q({smoothed_l1, symmetry_l1, early_late_l1, divergence_l1, gradient_l1})
  );

  // Combine the bands
  sqm_engine_register u_deformation (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(execute && (step == DEFORMATION)), .d(result), .q(deformation)
  );

  sqm_engine_register #(.WIDTH(16)) u_product_low (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(execute && (step == IONO_FIRST)), .d(product[15:0]), .q(product_low)
  );

  sqm_engine_register u_iono_free (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(execute && (step == IONO_SECOND)), .d(result), .q(iono_free)
  );

  // Sum the early-late differences for the delay loop
  sqm_engine_register u_error_sum (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .load(clear_error || (execute && (step == LOOP_ERROR) && usable_l1 && usable_l5)),
    .d(clear_error ? '0 : result), .q(error_sum)
  );

  // Hand the record and the loop update to the sequencer
  assign ready = ((step == IDLE) || (step == DONE)) && (request_count == response_count);
  assign satellite_done = (step == DONE);
  assign loop_done = (step == LOOP_WRITE);
  assign align_rate_we = (step == LOOP_WRITE);
  assign align_rate_next = work;

  assign record_smoothed = {known[0] ? smoothed_l1 : 32'b0, known[1] ? smoothed : 32'b0};
  assign record_combined = {(flags[0] && flags[1]) ? iono_free : 32'b0,
                            (usable_l1 && usable_l5) ? deformation : 32'b0};
  assign record_tests = {known[0] ? divergence_l1 : 16'b0,
                         known[1] ? saturate16(divergence) : 16'b0,
                         flags[13] ? gradient_l1 : 16'b0,
                         flags[14] ? saturate16(history) : 16'b0};

endmodule
