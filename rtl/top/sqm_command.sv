// Command dispatch

module sqm_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_ready,
  input  logic        request_toggle,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [2:0]  request_size,
  input  logic [31:0] request_data,
  input  logic        request_tag,
  output logic        ack_toggle,
  output logic [31:0] read_data,
  output logic        meas_ready,
  output logic        meas_up,
  output logic        access_write,
  output logic [3:0]  access_lanes,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] access_read_value,
  input  logic [9:0]  lti_select,
  output logic        lti_high_load,
  output logic [31:0] lti_high_data,
  output logic [3:0]  nco_valid,
  input  logic [3:0]  nco_ready,
  output logic [2:0]  nco_slot,
  output logic [1:0]  nco_field,
  output logic [31:0] nco_data,
  output logic        window_req,
  output logic [1:0]  window_partition,
  output logic [7:0]  window_addr,
  input  logic        window_gnt,
  input  logic        window_rvalid,
  input  logic [63:0] window_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    NCO_WAIT,
    LTI_WAIT
  } command_state_t;

  // Word address of LTI_DATA_LO
  localparam logic [9:0] LTI_DATA_LO = 10'd25;

  command_state_t state;
  logic           bus_up;
  logic           request_seen;
  logic           access_is_write;
  logic [2:0]     access_size;
  logic           nco_access;
  logic           window_access;
  logic           nco_region;
  logic [1:0]     nco_partition;

  // Synchronize the request toggle
  sqm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // Bring in the bus side's ready level. It reads high out of this reset, so
  // only a real low from that side counts.
  sqm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_level_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bus_ready),
    .data_out (bus_up)
  );

  // Report that this half is out of its clear
  assign meas_ready = bus_up;

  // Hold meas_up low from this reset until the bus side is seen clearing its
  // half (bus_ready low after this reset). The bus side cleared the request
  // toggle then, and it raises bus_ready again only once it has seen meas_up
  // high, so this half, held cleared until both are up, never takes a toggle
  // from before this reset as a request, whichever half leaves its reset
  // first and however short either reset is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_up <= 1'b0;
    end else if (!bus_up) begin
      meas_up <= 1'b1;
    end
  end

  // Decode the captured access
  assign nco_region    = (access_address[11:10] == 2'b00) & (access_address[9] ^ access_address[8]);
  assign nco_access    = access_is_write & nco_region;
  assign window_access = ~access_is_write & (access_address[11:2] == LTI_DATA_LO);
  assign nco_partition = access_address[7:6];

  // Merge byte lanes from the size and the low address bits
  always_comb begin
    case (access_size)
      3'd0:    access_lanes = 4'b0001 << access_address[1:0];
      3'd1:    access_lanes = access_address[1] ? 4'b1100 : 4'b0011;
      default: access_lanes = 4'b1111;
    endcase
  end

  // Write plain registers in the execute cycle
  assign access_write = (state == EXECUTE) & access_is_write & ~nco_access;

  // Forward NCO words and window reads from the captured access
  assign nco_slot         = {access_address[9], access_address[5:4]};
  assign nco_field        = access_address[3:2];
  assign nco_data         = access_data;
  assign window_partition = lti_select[9:8];
  assign window_addr      = lti_select[7:0];
  assign lti_high_load    = (state == LTI_WAIT) & window_rvalid;
  assign lti_high_data    = window_rdata[63:32];

  // Capture the access, carry it out and acknowledge it. The bus side holds
  // its fields steady from the toggle until the acknowledge. This half stays
  // cleared until the bus side has been seen clearing its half since this
  // reset, and while the bus side is not ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      ack_toggle      <= 1'b0;
      access_address  <= 12'd0;
      access_is_write <= 1'b0;
      access_size     <= 3'd0;
      access_data     <= 32'd0;
      nco_valid       <= 4'd0;
      window_req      <= 1'b0;
    end else if (!bus_up || !meas_up) begin
      state      <= IDLE;
      ack_toggle <= 1'b0;
      nco_valid  <= 4'd0;
      window_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen != ack_toggle && request_seen == request_tag) begin
            access_address  <= request_address;
            access_is_write <= request_write;
            access_size     <= request_size;
            access_data     <= request_data;
            state           <= EXECUTE;
          end else if (request_seen != ack_toggle) begin
            // Drop a change that the tag does not carry. The bus side's reset
            // made it by clearing the toggle, and it can pass the synchronizer
            // ahead of that reset's level.
            ack_toggle <= request_seen;
          end
        end
        EXECUTE: begin
          if (nco_access) begin
            nco_valid <= 4'b0001 << nco_partition;
            state     <= NCO_WAIT;
          end else if (window_access) begin
            window_req <= 1'b1;
            state      <= LTI_WAIT;
          end else begin
            ack_toggle <= ~ack_toggle;
            state      <= IDLE;
          end
        end
        NCO_WAIT: begin
          if (|(nco_valid & nco_ready)) begin
            nco_valid  <= 4'd0;
            ack_toggle <= ~ack_toggle;
            state      <= IDLE;
          end
        end
        default: begin
          if (window_gnt) begin
            window_req <= 1'b0;
          end
          if (window_rvalid) begin
            ack_toggle <= ~ack_toggle;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // Load the read value that goes back with the acknowledge. It has no reset,
  // so a read caught by a reset of this domain still returns what it read.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_data <= access_is_write ? 32'd0 : access_read_value;
    end else if (lti_high_load) begin
      read_data <= window_rdata[31:0];
    end
  end

endmodule
