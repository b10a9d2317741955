// Result port

module sqm_result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic [3:0]  fifo_free,
  output logic [63:0] res_data,
  output logic        res_valid,
  output logic        res_phase,
  input  logic        res_ready
);

  logic [7:0]       entry_clk;
  logic [7:0][63:0] entry;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             pop;

  // Load each word into its own gated entry
  for (genvar index = 0; index < 8; index++) begin : g_entry
    sqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (rec_valid & (write_pointer == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 64'd0;
      end else begin
        stored <= rec_data;
      end
    end

    assign entry[index] = stored;
  end

  // Move the pointers and the count
  assign pop        = res_valid & res_ready;
  assign count_next = count + 4'(rec_valid) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      res_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(rec_valid);
      read_pointer  <= read_pointer + 3'(pop);
      count         <= count_next;
      res_valid     <= count_next != 4'd0;
    end
  end

  // Present the oldest word
  assign res_data  = entry[read_pointer];
  assign fifo_free = 4'd8 - count;

  // Toggle the phase on every clk_meas edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_phase <= 1'b0;
    end else begin
      res_phase <= ~res_phase;
    end
  end

  // Check that the engine never pushes into a full FIFO
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rec_valid && count == 4'd8))
        else $error("result FIFO overflow");
    end
  end

endmodule
