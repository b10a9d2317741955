// Long-integration read mux

module sqm_lti_mux (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             engine_req,
  input  logic [1:0]       engine_partition,
  input  logic [7:0]       engine_addr,
  output logic             engine_gnt,
  output logic             engine_rvalid,
  output logic [63:0]      engine_rdata,
  input  logic             window_req,
  input  logic [1:0]       window_partition,
  input  logic [7:0]       window_addr,
  output logic             window_gnt,
  output logic             window_rvalid,
  output logic [63:0]      window_rdata,
  output logic [3:0]       lti_req,
  output logic [3:0][7:0]  lti_addr,
  input  logic [3:0]       lti_gnt,
  input  logic [3:0]       lti_rvalid,
  input  logic [3:0][63:0] lti_rdata
);

  logic [3:0]      engine_select;
  logic [3:0]      window_select;
  logic [3:0]      engine_accept;
  logic [3:0]      window_accept;
  logic [3:0]      engine_pending_first;
  logic [3:0]      engine_pending_second;
  logic [3:0]      engine_pending_third;
  logic [3:0]      window_pending_first;
  logic [3:0]      window_pending_second;
  logic [3:0]      window_pending_third;
  logic [3:0]      engine_return;
  logic [3:0]      window_return;

  // Give the engine priority on its partition
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    assign engine_select[partition] = engine_req & (engine_partition == 2'(partition));
    assign window_select[partition] = window_req & (window_partition == 2'(partition))
                                    & ~engine_select[partition];
    assign lti_req[partition]       = engine_select[partition] | window_select[partition];
    assign lti_addr[partition]      = engine_select[partition] ? engine_addr : window_addr;
    assign engine_accept[partition] = engine_select[partition] & lti_gnt[partition];
    assign window_accept[partition] = window_select[partition] & lti_gnt[partition];
  end

  assign engine_gnt = lti_gnt[engine_partition];
  assign window_gnt = lti_gnt[window_partition] & ~(engine_req & (engine_partition == window_partition));

  // Track who issued each request, which a partition answers three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_pending_first  <= 4'd0;
      engine_pending_second <= 4'd0;
      engine_pending_third  <= 4'd0;
      window_pending_first  <= 4'd0;
      window_pending_second <= 4'd0;
      window_pending_third  <= 4'd0;
    end else begin
      engine_pending_first  <= engine_accept;
      engine_pending_second <= engine_pending_first;
      engine_pending_third  <= engine_pending_second;
      window_pending_first  <= window_accept;
      window_pending_second <= window_pending_first;
      window_pending_third  <= window_pending_second;
    end
  end

  // Route each answer back to its issuer
  assign engine_return = engine_pending_third & lti_rvalid;
  assign window_return = window_pending_third & lti_rvalid;

  assign engine_rvalid = |engine_return;
  assign window_rvalid = |window_return;

  always_comb begin
    engine_rdata = 64'd0;
    window_rdata = 64'd0;
    for (int partition = 0; partition < 4; partition++) begin
      engine_rdata = engine_rdata | ({64{engine_return[partition]}} & lti_rdata[partition]);
      window_rdata = window_rdata | ({64{window_return[partition]}} & lti_rdata[partition]);
    end
  end

  // Check that every partition answers three cycles after it accepts
  always @(posedge clk) begin
    if (rst_n) begin
      assert (((engine_pending_third | window_pending_third) & ~lti_rvalid) == 4'd0)
        else $error("a partition did not answer a read three cycles after accepting it");
    end
  end

endmodule
