// Dump registers and measurement latch

module sqm_corr_dump #(
  parameter int NUM_TAPS = 7
) (
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 scan_en,
  input  logic                                 mark,
  input  logic [3:0][1:0]                      dump_request,
  output logic [3:0]                           dump_take,
  input  logic [3:0][1:0][NUM_TAPS-1:0][23:0]  bank_i,
  input  logic [3:0][1:0][NUM_TAPS-1:0][23:0]  bank_q,
  input  logic [7:0][31:0]                     code_measurement,
  input  logic [7:0][31:0]                     carrier_measurement,
  output logic [7:0][NUM_TAPS-1:0][47:0]       dump_data,
  output logic [7:0]                           dump_toggle,
  output logic [7:0]                           dump_tag,
  output logic                                 current_buffer,
  output logic [7:0][63:0]                     measurement,
  output logic [7:0][7:0]                      merge_latched,
  input  logic [7:0]                           dump_written
);

  localparam logic [7:0] HOLD_START = 8'(sqm_pkg::DUMP_HOLD_CYCLES - 1);

  logic [7:0] busy;
  logic [7:0] load;
  logic       latch_clk;

  // Take a dump only while the slot's register is free
  for (genvar c = 0; c < 4; c++) begin : g_take
    assign dump_take[c] = load[2 * c] | load[2 * c + 1];
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    localparam int CHANNEL  = s / 2;
    localparam int SUB_SLOT = s % 2;

    logic       request;
    logic [1:0] fill;
    logic       tag;
    logic       toggle;
    logic [7:0] merge_latch;
    logic [NUM_TAPS-1:0][47:0] taps;
    logic       merge;
    logic       dump_clk;
    logic [7:0] hold;
    logic [7:0] merge_count;
    logic [7:0] merge_total;

    assign request = dump_request[CHANNEL][SUB_SLOT];
    assign load[s] = request & ~busy[s];
    assign merge   = request & busy[s];

    // Load the dump register from the slot's accumulator bank two cycles after the take,
    // once its upper bits hold this sample too, and only then announce it
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fill   <= '0;
        toggle <= 1'b0;
      end else begin
        fill   <= {fill[0], load[s]};
        toggle <= toggle ^ fill[1];
      end
    end

    sqm_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (fill[1]),
      .scan_en   (scan_en),
      .gated_clk (dump_clk)
    );

    always_ff @(posedge dump_clk) begin
      for (int t = 0; t < NUM_TAPS; t++) begin
        taps[t] <= {bank_i[CHANNEL][SUB_SLOT][t], bank_q[CHANNEL][SUB_SLOT][t]};
      end
    end

    assign dump_data[s] = taps;

    // Hold the register busy so that an epoch 128 samples after the dump is taken
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        hold <= '0;
        tag  <= 1'b0;
      end else if (load[s]) begin
        hold <= HOLD_START;
        tag  <= current_buffer;
      end else if (busy[s]) begin
        hold <= hold - 8'd1;
      end
    end

    assign busy[s]        = |hold;
    assign dump_tag[s]    = tag;
    assign dump_toggle[s] = toggle;

    // Count merged code epochs, latched and cleared at the epoch mark
    assign merge_total = (merge && merge_count != 8'hFF) ? merge_count + 8'd1 : merge_count;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        merge_count <= '0;
        merge_latch <= '0;
      end else if (mark) begin
        merge_count <= '0;
        merge_latch <= merge_total;
      end else begin
        merge_count <= merge_total;
      end
    end

    assign merge_latched[s] = merge_latch;

    // Check that the integration unit has written the dump before it is released
    always @(posedge clk_core) begin
      if (hold == 8'd1) begin
        assert (dump_written[s] == toggle);
      end
    end
  end

  // Flip the current buffer at the epoch mark
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      current_buffer <= 1'b0;
    end else if (mark) begin
      current_buffer <= ~current_buffer;
    end
  end

  // Latch the code and carrier phases of every slot before the epoch sample steps
  sqm_clock_gate u_latch_gate (
    .clk       (clk_core),
    .enable    (mark),
    .scan_en   (scan_en),
    .gated_clk (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      measurement <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        measurement[s] <= {code_measurement[s], carrier_measurement[s]};
      end
    end
  end

endmodule
