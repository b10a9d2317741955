// AHB-Lite slave

module sqm_ahb_slave (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request_toggle,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [2:0]  request_size,
  output logic [31:0] request_data,
  output logic        request_tag,
  input  logic        ack_toggle,
  input  logic [31:0] read_data,
  input  logic        meas_ready,
  input  logic        meas_up,
  output logic        bus_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    STALL,
    WAIT,
    ERROR
  } bus_state_t;

  bus_state_t  state;
  logic        meas_alive;
  logic        ready_seen;
  logic        ack_seen;
  logic        clear_seen;
  logic        accepting;
  logic        transfer;
  logic        nco_region;
  logic        narrow_nco_write;
  logic        take;
  logic        send;
  logic [11:0] pending_address;
  logic        pending_write;
  logic [2:0]  pending_size;

  // Bring in the measurement side's up and ready levels. Both read high out
  // of this reset, so only a real low from that side counts. meas_up falls
  // with that side's reset and stays low until that side has seen bus_ready
  // low, so no reset of that side, however short, goes unseen here.
  sqm_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b1)
  ) u_level_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({meas_up, meas_ready}),
    .data_out ({meas_alive, ready_seen})
  );

  // Synchronize the acknowledge toggle
  sqm_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack_toggle),
    .data_out (ack_seen)
  );

  // Wait after this reset until the measurement side has been seen clearing
  // its half, so that a stale ready from before the reset is never trusted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else if (!ready_seen) begin
      clear_seen <= 1'b1;
    end
  end

  // Send only with the handshake at rest, which also waits out a stale
  // acknowledge from before this reset
  assign accepting = clear_seen & ready_seen & (ack_seen == request_toggle);

  // Decode the address phase
  assign transfer         = hsel & hready & htrans[1];
  assign nco_region       = (haddr[11:10] == 2'b00) & (haddr[9] ^ haddr[8]);
  assign narrow_nco_write = hwrite & nco_region & (hsize != 3'd2);

  // Run the bus. Every register access waits for the measurement side, and
  // ERROR takes the usual two cycles. The bus state machine is reset by
  // hresetn itself, whose release AHB makes synchronous to HCLK, so that a
  // transfer in the first cycle after reset is taken. The crossing half below
  // waits for the synchronized reset.
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      state           <= IDLE;
      hreadyout       <= 1'b1;
      hresp           <= 1'b0;
      hrdata          <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (transfer) begin
            hreadyout <= 1'b0;
            if (!meas_alive || narrow_nco_write) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= DATA;
            end
          end
        end
        DATA, STALL: begin
          if (!meas_alive) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (accepting) begin
            state <= WAIT;
          end else begin
            state <= STALL;
          end
        end
        WAIT: begin
          if (!meas_alive) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (ack_seen == request_toggle) begin
            hrdata    <= read_data;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

  // Hold the address phase until the request is sent
  assign take = (state == IDLE) & transfer & meas_alive & ~narrow_nco_write;

  always_ff @(posedge clk) begin
    if (take) begin
      pending_address <= haddr;
      pending_write   <= hwrite;
      pending_size    <= hsize;
    end
  end

  // Load the request fields only as the request is sent, with the handshake
  // at rest and any clear seen. A request sent just before hresetn can still
  // be taken after the release, so neither a reset nor a new address phase
  // may change the fields earlier. The tag keeps the toggle's new value when
  // this reset clears the toggle, so that the clear is never taken for a
  // request.
  assign send = (state == DATA || state == STALL) & meas_alive & accepting;

  always_ff @(posedge clk) begin
    if (send) begin
      request_address <= pending_address;
      request_write   <= pending_write;
      request_size    <= pending_size;
      request_tag     <= ~request_toggle;
    end
    if (send && pending_write) begin
      request_data <= hwdata;
    end
  end

  // Toggle the request as it is sent, and hold this half of the crossing
  // cleared while the measurement side is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (!meas_alive) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Tell the measurement side that this half is cleared and empty. bus_ready
  // is low from this reset until the measurement side has been seen clearing
  // its half, and falls with the toggle's clear whenever that side is seen in
  // reset. It rises only once that side is seen up, so a measurement half that
  // has seen it fall and then rise finds the toggle at rest, cleared after
  // its own reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= clear_seen & meas_alive;
    end
  end

endmodule
