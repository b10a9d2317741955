// Engine multiplier, 33 by 33 bits signed

module sqm_engine_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [32:0] multiplicand,
  input  logic signed [32:0] multiplier,
  output logic        [55:0] product,
  output logic               done
);

  logic               gated_clk;
  logic               running;
  logic        [3:0]  count;
  logic signed [32:0] multiplicand_held;
  logic signed [32:0] multiplier_left;
  logic signed [36:0] high;
  logic        [29:0] low;
  logic signed [3:0]  digit;
  logic signed [36:0] partial;
  logic signed [36:0] sum;

  // Clock the unit only while it works
  sqm_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | running),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Take two multiplier bits a cycle, the last three with their sign
  assign digit = (count == 4'd15) ? {multiplier_left[2], multiplier_left[2:0]}
                                  : {2'b00, multiplier_left[1:0]};

  // Add the partial product to the shifted running sum
  assign partial = multiplicand_held * digit;
  assign sum = (high >>> 2) + partial;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= '0;
      multiplicand_held <= '0;
      multiplier_left <= '0;
      high <= '0;
      low <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      count <= '0;
      multiplicand_held <= multiplicand;
      multiplier_left <= multiplier;
      high <= '0;
      low <= '0;
    end else begin
      count <= count + 4'd1;
      multiplier_left <= multiplier_left >>> 2;
      high <= sum;
      if (count == 4'd15) begin
        running <= 1'b0;
        done <= 1'b1;
      end else begin
        low <= {sum[1:0], low[29:2]};
      end
    end
  end

  assign product = {high[25:0], low};

endmodule
