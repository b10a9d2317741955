// Engine flags per satellite and band

module sqm_engine_band_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] satellite,
  input  logic       update,
  input  logic [1:0] valid,
  output logic [1:0] initialised,
  output logic [1:0] history_full,
  output logic [1:0] copy
);

  logic [1:0] initialised_bank [16];
  logic [1:0] copy_bank [16];
  logic [6:0] count_bank [16][2];
  logic [6:0] count_next [2];
  logic [1:0] initialised_next;
  logic [1:0] copy_next;

  // Select the current satellite
  assign initialised = initialised_bank[satellite];
  assign copy = copy_bank[satellite];

  // Count history entries up to 64
  for (genvar band = 0; band < 2; band++) begin : g_band
    assign history_full[band] = count_bank[satellite][band][6];
    assign count_next[band] = history_full[band] ? 7'd64 : count_bank[satellite][band] + 7'd1;
  end

  // Mark a valid band initialised and flip its filter-state copy
  assign initialised_next = initialised | valid;
  assign copy_next = copy ^ valid;

  // Hold each satellite's flags behind its own clock gate
  for (genvar index = 0; index < 16; index++) begin : g_satellite
    logic       enable;
    logic       gated_clk;

    assign enable = update && (satellite == index);

    sqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [1:0] initialised_held;
    logic [1:0] copy_held;
    logic [6:0] count_held [2];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        initialised_held <= '0;
        copy_held <= '0;
        count_held[0] <= '0;
        count_held[1] <= '0;
      end else begin
        initialised_held <= initialised_next;
        copy_held <= copy_next;
        count_held[0] <= count_next[0];
        count_held[1] <= count_next[1];
      end
    end

    assign initialised_bank[index] = initialised_held;
    assign copy_bank[index] = copy_held;
    assign count_bank[index][0] = count_held[0];
    assign count_bank[index][1] = count_held[1];
  end

endmodule
