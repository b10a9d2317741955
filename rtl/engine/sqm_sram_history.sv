// History memory with registered ports

module sqm_sram_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        access;
  logic        write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        reading;
  logic [31:0] memory_rdata;

  // Register the request beside the memory, a cycle ahead of its access.
  // The memories stand along the whole strip and the engine at its centre,
  // so each end of the path gets a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access  <= 1'b0;
      write   <= 1'b0;
      reading <= 1'b0;
    end else begin
      access  <= en;
      write   <= we;
      reading <= access && !write;
    end
  end

  sqm_engine_register #(
    .WIDTH (41)
  ) u_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (en),
    .d       ({addr, wdata}),
    .q       ({access_addr, access_wdata})
  );

  sqm_sram_512x32 u_memory (
    .clk       (clk),
    .en        (access),
    .we        (write),
    .addr      (access_addr),
    .wdata     (access_wdata),
    .rdata     (memory_rdata),
    .test_mode (test_mode)
  );

  // Register the read data beside the memory, since it comes 6.7 ns after
  // the clock at the slow corner
  sqm_engine_register u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reading),
    .d       (memory_rdata),
    .q       (rdata)
  );

endmodule
