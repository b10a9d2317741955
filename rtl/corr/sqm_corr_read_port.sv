// Long integration and measurement read port

module sqm_corr_read_port (
  input  logic                 clk_meas,
  input  logic                 rst_meas_n,
  input  logic                 lti_req,
  input  logic [7:0]           lti_addr,
  output logic                 lti_gnt,
  output logic                 lti_rvalid,
  output logic [63:0]          lti_rdata,
  output logic                 lti_epoch,
  input  logic                 dump_buffer,
  output logic                 buffer_flip,
  output logic                 buffer_current,
  input  logic [1:0]           integration_busy,
  input  logic [1:0]           old_pending,
  output logic                 lti_accept,
  output logic [1:0]           lti_read,
  output logic [5:0]           lti_address,
  input  logic [1:0][63:0]     sram_rdata,
  input  logic [1:0][3:0][7:0] count_noncurrent,
  input  logic [7:0][63:0]     measurement,
  input  logic [7:0][7:0]      merge_latched
);

  logic              arriving_buffer;
  logic              epoch_wait;
  logic              request_valid;
  logic [7:0]        request_address;
  logic              fetch_valid;
  logic [7:0]        fetch_address;
  logic [2:0]        fetch_slot;
  logic [63:0]       selected_word;
  logic [63:0]       arriving_word;
  logic              latch_word;
  logic [63:0]       response;
  logic [63:0]       measurement_word [8];
  logic [7:0]        merge_word [8];
  logic [7:0]        count_word [8];

  // Index the slot words by slot number
  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign measurement_word[s] = measurement[s];
    assign merge_word[s]       = merge_latched[s];
    assign count_word[s]       = count_noncurrent[s / 4][s % 4];
  end

  // Delay the current buffer for hold into clk_meas
  sqm_hold_delay #(
    .WIDTH (1)
  ) u_hold_buffer (
    .data_in  (dump_buffer),
    .data_out (arriving_buffer)
  );

  // Follow the buffer flips of the epoch marks
  assign buffer_flip = arriving_buffer ^ buffer_current;

  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      buffer_current <= 1'b0;
    end else begin
      buffer_current <= arriving_buffer;
    end
  end

  // Pulse the epoch once the old buffer has taken its last dump
  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      epoch_wait <= 1'b0;
      lti_epoch  <= 1'b0;
    end else begin
      epoch_wait <= buffer_flip | (epoch_wait & (|old_pending));
      lti_epoch  <= ~buffer_flip & epoch_wait & ~(|old_pending);
    end
  end

  // Grant while no dump waits for or uses either SRAM
  assign lti_accept = lti_req & lti_gnt;

  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      lti_gnt       <= 1'b0;
      request_valid <= 1'b0;
      fetch_valid   <= 1'b0;
      lti_rvalid    <= 1'b0;
    end else begin
      lti_gnt       <= ~(|integration_busy);
      request_valid <= lti_accept;
      fetch_valid   <= request_valid;
      lti_rvalid    <= fetch_valid;
    end
  end

  // Read the SRAM in the cycle after the request is taken
  always_ff @(posedge clk_meas) begin
    if (lti_accept) begin
      request_address <= lti_addr;
    end
    if (request_valid) begin
      fetch_address <= request_address;
    end
  end

  assign lti_read[0]  = request_valid & ~request_address[7] & ~request_address[6];
  assign lti_read[1]  = request_valid & ~request_address[7] & request_address[6];
  assign lti_address  = request_address[5:0];

  // Select the latched word of the slot, then delay it for hold into clk_meas
  assign fetch_slot = {fetch_address[6], fetch_address[3], fetch_address[2]};

  always_comb begin
    if (fetch_address[0]) begin
      selected_word = {48'd0, merge_word[fetch_slot], 8'd0};
    end else begin
      selected_word = measurement_word[fetch_slot];
    end
  end

  sqm_hold_delay #(
    .WIDTH (64)
  ) u_hold_word (
    .data_in  (selected_word),
    .data_out (arriving_word)
  );

  // Form the response word from the SRAM, the latched words or the dump counts
  assign latch_word = fetch_address[7] & (fetch_address[5:4] == 2'b00) & ~fetch_address[1];

  always_comb begin
    response = '0;
    if (!fetch_address[7]) begin
      response = fetch_address[6] ? sram_rdata[1] : sram_rdata[0];
    end else if (latch_word) begin
      response = arriving_word;
      if (fetch_address[0]) begin
        response[7:0] = count_word[fetch_slot];
      end
    end
  end

  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      lti_rdata <= '0;
    end else if (fetch_valid) begin
      lti_rdata <= response;
    end
  end

endmodule
