// Setting register

module sqm_setting #(
  parameter int               WIDTH       = 32,
  parameter int               LANES       = (WIDTH + 7) / 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [LANES-1:0] write_lanes,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  // Give each byte lane its own clock gate, since settings change rarely.
  // The gate also opens during reset. clk_meas only starts once clk_core's
  // reset has released, and a simulation whose rst_n is low from time zero
  // gives the flops no reset edge, only those first clock edges.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW  = 8 * lane;
    localparam int HIGH = (LOW + 7 < WIDTH) ? LOW + 7 : WIDTH - 1;

    logic               lane_clk;
    logic [HIGH-LOW:0]  stored;

    sqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_lanes[lane] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= RESET_VALUE[HIGH:LOW];
      end else begin
        stored <= write_data[HIGH:LOW];
      end
    end

    assign value[HIGH:LOW] = stored;
  end

endmodule
