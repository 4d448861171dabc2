// AHB-Lite slave with hrst in the access gate enable

module ahb_slave (
  input  logic hclk,
  input  logic hrst,
  input  logic scan_en,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [7:2] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // ring-domain access
  input  logic access_ready,
  output logic access_request,
  output logic [5:0] access_offset,
  output logic access_write,
  output logic [31:0] access_write_data,
  input  logic access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic access_error
);

  localparam logic [31:0] ID_VALUE = 32'hB1BE_0001;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_FINISH,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t state;
  state_t next_state;
  logic ready_sync;
  logic acknowledge_sync;
  logic transfer_start;
  logic id_read;
  logic started_in_reset;
  logic launch;
  logic [5:0] address_offset;
  logic address_write;
  logic access_clock;
  logic response_enable;
  logic response_clock;
  logic response_error;
  logic [31:0] response_data;

  // Synchronize ready and acknowledge
  // Both leave reset at 1. The acknowledge keeps the first request after hresetn back until the
  // ring side has dropped the one that was cut off, and the ready lets an access taken during
  // reset wait for the real value instead of failing.
  synchronizer #(
    .RESET_VALUE(1'b1)
  ) ready_synchronizer (
    .clk(hclk),
    .rst(hrst),
    .d(access_ready),
    .q(ready_sync)
  );

  synchronizer #(
    .RESET_VALUE(1'b1)
  ) acknowledge_synchronizer (
    .clk(hclk),
    .rst(hrst),
    .d(access_acknowledge),
    .q(acknowledge_sync)
  );

  // Decode the address phase
  assign transfer_start = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign id_read = !ahb_hwrite && ahb_haddr == 6'd0;

  // Hold the address phase
  always_ff @(posedge hclk) begin
    if (transfer_start) begin
      address_offset <= ahb_haddr;
      address_write <= ahb_hwrite;
    end
  end

  // Raise a request once the previous acknowledge is gone
  assign launch = state == STATE_START && ready_sync && !acknowledge_sync && !hrst;

  // Choose the next state
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE, STATE_FINISH, STATE_ERROR_SECOND: begin
        if (state == STATE_FINISH && response_error) begin
          next_state = STATE_ERROR_SECOND;
        end else if (!transfer_start || id_read) begin
          next_state = STATE_IDLE;
        end else if (!ready_sync) begin
          next_state = STATE_ERROR_FIRST;
        end else begin
          next_state = STATE_START;
        end
      end
      STATE_START: begin
        if (!ready_sync) begin
          next_state = STATE_ERROR_FIRST;
        end else if (launch) begin
          next_state = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (acknowledge_sync) begin
          next_state = STATE_FINISH;
        end else if (!ready_sync) begin
          next_state = STATE_ERROR_FIRST;
        end
      end
      STATE_ERROR_FIRST: begin
        next_state = STATE_ERROR_SECOND;
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  // Keep an address phase taken while hrst is still high
  // The reset synchronizer holds hrst for two edges after hresetn rises, and the master may start
  // a transfer in that time. A transfer cut off by the reset itself is dropped, because the master
  // was reset with it.
  always_ff @(posedge hclk) begin
    started_in_reset <= hrst && transfer_start;
  end

  always_ff @(posedge hclk) begin
    if (hrst && !transfer_start && !started_in_reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Drive the request
  always_ff @(posedge hclk) begin
    if (hrst) begin
      access_request <= 1'b0;
    end else if (launch) begin
      access_request <= 1'b1;
    end else if (state == STATE_WAIT && (acknowledge_sync || !ready_sync)) begin
      access_request <= 1'b0;
    end
  end

  // Load the access held for the ring side
  // launch carries hrst to this enable and to the request flop by separate paths, so an hrst edge
  // just before hclk can raise the request while the held registers keep the previous access.
  clock_gate access_gate (
    .clk(hclk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_offset <= address_offset;
    access_write <= address_write;
    access_write_data <= ahb_hwdata;
  end

  // Capture the response
  assign response_enable = (state == STATE_WAIT && acknowledge_sync) || (transfer_start && id_read);

  clock_gate response_gate (
    .clk(hclk),
    .enable(response_enable),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == STATE_WAIT) begin
      response_error <= access_error;
      response_data <= access_read_data;
    end else begin
      response_error <= 1'b0;
      response_data <= ID_VALUE;
    end
  end

  // Drive the AHB response
  assign ahb_hrdata = response_data;

  always_comb begin
    case (state)
      STATE_IDLE: begin
        ahb_hreadyout = 1'b1;
        ahb_hresp = 1'b0;
      end
      STATE_FINISH: begin
        ahb_hreadyout = !response_error;
        ahb_hresp = response_error;
      end
      STATE_ERROR_FIRST: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b1;
      end
      STATE_ERROR_SECOND: begin
        ahb_hreadyout = 1'b1;
        ahb_hresp = 1'b1;
      end
      default: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b0;
      end
    endcase
  end

endmodule
