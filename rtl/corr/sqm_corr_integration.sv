// Long integration of one band

module sqm_corr_integration #(
  parameter int NUM_TAPS = 7
) (
  input  logic                           clk_meas,
  input  logic                           rst_meas_n,
  input  logic                           test_mode,
  input  logic [3:0][NUM_TAPS-1:0][47:0] dump_data,
  input  logic [3:0]                     dump_toggle,
  input  logic [3:0]                     dump_tag,
  input  logic                           buffer_flip,
  input  logic                           buffer_current,
  input  logic                           lti_accept,
  input  logic                           lti_read,
  input  logic [5:0]                     lti_address,
  output logic [63:0]                    sram_rdata,
  output logic                           busy,
  output logic                           old_pending,
  output logic [3:0][7:0]                count_noncurrent,
  output logic [3:0]                     dump_written
);

  localparam int PROMPT = NUM_TAPS / 2;
  localparam logic [2:0] LAST_TAP = 3'(NUM_TAPS - 1);

  logic [3:0]       toggle;
  logic [3:0]       toggle_before;
  logic [3:0]       tag;
  logic [3:0]       taken;
  logic [3:0]       written;
  logic [3:0]       waiting;
  logic [1:0]       pick;
  logic             work;
  logic             issue;
  logic             sequence_active;
  logic [1:0]       sequence_slot;
  logic [2:0]       sequence_tap;
  logic [1:0]       issue_slot;
  logic [2:0]       issue_tap;

  logic             read_valid;
  logic [1:0]       read_slot;
  logic [2:0]       read_tap;
  logic             read_tag;
  logic             capture_valid;
  logic [1:0]       capture_slot;
  logic [2:0]       capture_tap;
  logic             capture_tag;
  logic             write_valid;
  logic [1:0]       write_slot;
  logic [2:0]       write_tap;
  logic             write_tag;

  logic [47:0]      dump_word [4][NUM_TAPS];
  logic [3:0]       dump_sign;
  logic [47:0]      selected_tap;
  logic             selected_sign;
  logic [47:0]      arriving_tap;
  logic             arriving_sign;
  logic [47:0]      captured_tap;
  logic             negate;
  logic [63:0]      stored;

  logic [7:0]       count [4][2];
  logic [3:0]       old_waiting;
  logic [3:0]       was_old;
  logic             write_dropped;
  logic             write_kept;
  logic [7:0]       write_count;
  logic             first_dump;
  logic [31:0]      dump_i;
  logic [31:0]      dump_q;
  logic [31:0]      sum_i;
  logic [31:0]      sum_q;

  logic             memory_enable;
  logic             memory_write;
  logic [5:0]       memory_address;

  // Delay the dump toggles and buffer tags for hold into clk_meas
  sqm_hold_delay #(
    .WIDTH (8)
  ) u_hold_flags (
    .data_in  ({dump_toggle, dump_tag}),
    .data_out ({toggle, tag})
  );

  // Find the lowest slot with a dump not yet taken
  assign waiting = toggle ^ taken;

  always_comb begin
    pick = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (waiting[j]) begin
        pick = 2'(j);
      end
    end
  end

  // Issue one tap read a cycle, in pairs, so that reads and writes alternate two by two
  assign work       = sequence_active | (|waiting);
  assign issue      = work & ~capture_valid & ~lti_accept;
  assign issue_slot = sequence_active ? sequence_slot : pick;
  assign issue_tap  = sequence_active ? sequence_tap : 3'd0;

  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      taken           <= '0;
      sequence_active <= 1'b0;
      read_valid      <= 1'b0;
      capture_valid   <= 1'b0;
      write_valid     <= 1'b0;
    end else begin
      read_valid    <= issue;
      capture_valid <= read_valid;
      write_valid   <= capture_valid;
      if (issue) begin
        sequence_active <= (issue_tap != LAST_TAP);
        if (!sequence_active) begin
          taken[pick] <= ~taken[pick];
        end
      end
    end
  end

  always_ff @(posedge clk_meas) begin
    if (issue) begin
      sequence_slot <= issue_slot;
      sequence_tap  <= issue_tap + 3'd1;
      read_slot     <= issue_slot;
      read_tap      <= issue_tap;
      read_tag      <= tag[issue_slot];
    end
  end

  // Follow each tap read through the SRAM access
  always_ff @(posedge clk_meas) begin
    if (read_valid) begin
      capture_slot <= read_slot;
      capture_tap  <= read_tap;
      capture_tag  <= read_tag;
    end
  end

  // Select the tap of the dump register, then delay it for hold into clk_meas
  for (genvar j = 0; j < 4; j++) begin : g_dump
    for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
      assign dump_word[j][t] = dump_data[j][t];
    end
    assign dump_sign[j] = dump_data[j][PROMPT][47];
  end

  assign selected_tap  = dump_word[capture_slot][capture_tap];
  assign selected_sign = dump_sign[capture_slot];

  sqm_hold_delay #(
    .WIDTH (49)
  ) u_hold_tap (
    .data_in  ({selected_sign, selected_tap}),
    .data_out ({arriving_sign, arriving_tap})
  );

  // Capture the tap together with the stored word read from the SRAM
  always_ff @(posedge clk_meas) begin
    if (capture_valid) begin
      write_slot   <= capture_slot;
      write_tap    <= capture_tap;
      write_tag    <= capture_tag;
      captured_tap <= arriving_tap;
      negate       <= arriving_sign;
      stored       <= sram_rdata;
    end
  end

  // The constraints time the dump registers to captured_tap and negate over four clk_core
  // periods: check that the captured slot's dump register did not load in the clk_meas period
  // before the capture (its toggle flips on the load's clk_core edge)
  always @(posedge clk_meas) begin
    toggle_before <= toggle;
    if (capture_valid) begin
      assert (toggle[capture_slot] == toggle_before[capture_slot]);
    end
  end

  // Remove the sign of the prompt I, then add to the stored word unless it is the first dump
  assign write_count = count[write_slot][write_tag];
  assign first_dump  = (write_count == 8'd0);

  always_comb begin
    dump_i = {{8{captured_tap[47]}}, captured_tap[47:24]};
    dump_q = {{8{captured_tap[23]}}, captured_tap[23:0]};
    if (negate) begin
      dump_i = -dump_i;
      dump_q = -dump_q;
    end
  end

  assign sum_i = (first_dump ? 32'd0 : stored[63:32]) + dump_i;
  assign sum_q = (first_dump ? 32'd0 : stored[31:0]) + dump_q;

  // Mark each unwritten dump once its buffer is the old one. The flip cycle itself is left
  // out because a dump taken just after the mark can already be seen there with the new tag.
  assign old_waiting = (toggle ^ written) & (tag ^ {4{buffer_current}});

  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      was_old <= '0;
    end else begin
      if (!buffer_flip) begin
        was_old <= was_old | old_waiting;
      end
      if (write_valid && write_tap == LAST_TAP) begin
        was_old[write_slot] <= 1'b0;
      end
    end
  end

  // Drop a dump whose buffer has become current again, since its counts were cleared
  assign write_dropped = was_old[write_slot] & (write_tag == buffer_current);
  assign write_kept    = write_valid & ~write_dropped;

  // Count dumps per slot and buffer, cleared when the buffer becomes current
  always_ff @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      for (int j = 0; j < 4; j++) begin
        count[j][0] <= '0;
        count[j][1] <= '0;
      end
      written <= '0;
    end else begin
      if (write_valid && write_tap == LAST_TAP) begin
        written[write_slot] <= ~written[write_slot];
        if (write_count != 8'hFF && !write_dropped) begin
          count[write_slot][write_tag] <= write_count + 8'd1;
        end
      end
      if (buffer_flip) begin
        for (int j = 0; j < 4; j++) begin
          count[j][!buffer_current] <= '0;
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_count
    assign count_noncurrent[j] = buffer_current ? count[j][0] : count[j][1];
  end

  // Share the SRAM between tap writes, tap reads and the read port, in that order
  assign memory_enable  = write_kept | read_valid | lti_read;
  assign memory_write   = write_kept;

  always_comb begin
    if (write_valid) begin
      memory_address = {write_tag, write_slot, write_tap};
    end else if (read_valid) begin
      memory_address = {read_tag, read_slot, read_tap};
    end else begin
      memory_address = lti_address;
    end
  end

  sqm_sram_64x64 u_sram (
    .clk       (clk_meas),
    .en        (memory_enable),
    .we        (memory_write),
    .addr      (memory_address),
    .wdata     ({sum_i, sum_q}),
    .rdata     (sram_rdata),
    .test_mode (test_mode)
  );

  // Report activity for the grant and the epoch pulse
  assign busy         = work | read_valid | capture_valid | write_valid;
  assign old_pending  = |old_waiting;
  assign dump_written = written;

  // Check that tap reads, tap writes and port reads never meet at the SRAM
  always @(posedge clk_meas) begin
    assert (!(write_valid && read_valid));
    assert (!(lti_read && (write_valid || read_valid)));
  end

endmodule
