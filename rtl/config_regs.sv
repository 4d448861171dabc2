// Configuration registers

module config_regs (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // access from the AHB side
  input  logic access_request,
  input  logic [5:0] access_offset,
  input  logic access_write,
  input  logic [31:0] access_write_data,
  output logic access_acknowledge,
  output logic [31:0] access_read_data,
  output logic access_error,
  output logic access_ready,

  // status
  input  logic ring_ready,
  input  logic [14:0] valid_count_total,
  input  logic tracker_empty,
  input  logic [5:0] open_entries,

  // events, each a count for this cycle
  input  logic event_lookup,
  input  logic event_replay,
  input  logic [1:0] event_inbound,
  input  logic [1:0] event_outbound,
  input  logic [1:0] event_backinv,
  input  logic event_snoop_hit,
  input  logic event_snoop_miss,
  input  logic [4:0] event_circulation,

  // errors
  input  logic error_v,
  input  logic [3:0] error_code,
  input  logic [19:0] error_info,

  // bank hash
  output logic [26:0] hash_mask
);

  localparam logic [5:0] OFFSET_ID = 6'd0;
  localparam logic [5:0] OFFSET_CONTROL = 6'd1;
  localparam logic [5:0] OFFSET_HASH = 6'd2;
  localparam logic [5:0] OFFSET_STATUS = 6'd3;
  localparam logic [5:0] OFFSET_ERROR_LOG = 6'd4;
  localparam logic [5:0] OFFSET_ERROR_INFO = 6'd5;
  localparam logic [5:0] OFFSET_ERROR_CLEAR = 6'd6;

  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_HASH_REFUSED = 4'd1;
  localparam logic [3:0] ERROR_UNMAPPED = 4'd2;
  localparam logic [3:0] ERROR_READ_ONLY = 4'd3;

  localparam int COUNTERS = 8;
  localparam int EVENT_W = 5;

  logic request_sync;
  logic request_seen;
  logic access_start;
  logic access_take;
  logic counter_selected;
  logic offset_mapped;
  logic offset_read_only;
  logic hash_allowed;
  logic [3:0] refusal_code;
  logic register_write;
  logic [31:0] read_value;
  logic response_clock;
  logic [14:0] status_valid_count;
  logic status_tracker_empty;
  logic [5:0] status_open_entries;
  logic counters_run;
  logic counters_clear;
  logic [COUNTERS-1:0][EVENT_W-1:0] event_count;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic hash_load;
  logic hash_clock;
  logic incoming_error_v;
  logic [3:0] incoming_error_code;
  logic [19:0] incoming_error_info;
  logic refused_v;
  logic [3:0] refused_code;
  logic [5:0] refused_offset;
  logic error_clear;
  logic error_logged;
  logic [7:0] error_count;
  logic [3:0] error_first_code;
  logic [19:0] error_first_info;
  logic error_capture;
  logic error_clock;
  logic [7:0] error_count_base;
  logic [8:0] error_count_sum;

  // Synchronize the request
  // The synchronizer and the edge flop leave reset at 1, so a request that is already high when
  // rst falls is never taken as a new one.
  synchronizer #(
    .RESET_VALUE(1'b1)
  ) request_synchronizer (
    .clk(clk),
    .rst(rst),
    .d(access_request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign access_start = request_sync && !request_seen;
  assign access_take = access_start && access_ready;

  // Register ring status
  always_ff @(posedge clk) begin
    if (rst) begin
      access_ready <= 1'b0;
    end else begin
      access_ready <= ring_ready;
    end
  end

  always_ff @(posedge clk) begin
    status_valid_count <= valid_count_total;
    status_tracker_empty <= tracker_empty;
    status_open_entries <= open_entries;
  end

  // Decode the offset
  assign counter_selected = access_offset[5:3] == 3'd1;
  assign offset_mapped = access_offset <= OFFSET_ERROR_CLEAR || counter_selected;
  assign offset_read_only = access_offset == OFFSET_ID
                         || access_offset == OFFSET_STATUS
                         || access_offset == OFFSET_ERROR_LOG
                         || access_offset == OFFSET_ERROR_INFO
                         || counter_selected;
  assign hash_allowed = status_valid_count == 15'd0 && status_tracker_empty;

  // Check the access
  always_comb begin
    if (!offset_mapped) begin
      refusal_code = ERROR_UNMAPPED;
    end else if (access_write && offset_read_only) begin
      refusal_code = ERROR_READ_ONLY;
    end else if (access_write && access_offset == OFFSET_HASH && !hash_allowed) begin
      refusal_code = ERROR_HASH_REFUSED;
    end else begin
      refusal_code = ERROR_NONE;
    end
  end

  assign register_write = access_take && access_write && refusal_code == ERROR_NONE;

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (access_offset)
      OFFSET_CONTROL: begin
        read_value[0] = counters_run;
      end
      OFFSET_HASH: begin
        read_value[26:0] = hash_mask;
      end
      OFFSET_STATUS: begin
        read_value[14:0] = status_valid_count;
        read_value[16] = status_tracker_empty;
        read_value[17] = access_ready;
        read_value[29:24] = status_open_entries;
      end
      OFFSET_ERROR_LOG: begin
        read_value[3:0] = error_logged ? error_first_code : 4'd0;
        read_value[15:8] = error_count;
        read_value[31] = error_logged;
      end
      OFFSET_ERROR_INFO: begin
        read_value[19:0] = error_logged ? error_first_info : 20'd0;
      end
      default: begin
        if (counter_selected) begin
          read_value = counter_value[access_offset[2:0]];
        end
      end
    endcase
  end

  // Hold the response
  clock_gate response_gate (
    .clk(clk),
    .enable(access_start),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    access_read_data <= read_value;
    access_error <= !access_ready || refusal_code != ERROR_NONE;
  end

  // Drive the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      access_acknowledge <= 1'b0;
    end else if (access_start) begin
      access_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      access_acknowledge <= 1'b0;
    end
  end

  // Write the control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      counters_run <= 1'b1;
    end else if (register_write && access_offset == OFFSET_CONTROL) begin
      counters_run <= access_write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counters_clear <= 1'b0;
    end else begin
      counters_clear <= register_write && access_offset == OFFSET_CONTROL && access_write_data[1];
    end
  end

  // Write the bank hash
  // The hash loads one cycle after the access. The write data stays held until the AHB side has
  // seen the acknowledge, which takes at least two hclk cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      hash_load <= 1'b0;
    end else begin
      hash_load <= register_write && access_offset == OFFSET_HASH;
    end
  end

  clock_gate hash_gate (
    .clk(clk),
    .enable(rst || hash_load),
    .test_enable(scan_en),
    .gated_clk(hash_clock)
  );

  always_ff @(posedge hash_clock) begin
    if (rst) begin
      hash_mask <= 27'd0;
    end else begin
      hash_mask <= access_write_data[26:0];
    end
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= '0;
    end else begin
      event_count[0] <= EVENT_W'(event_lookup);
      event_count[1] <= EVENT_W'(event_inbound);
      event_count[2] <= EVENT_W'(event_outbound);
      event_count[3] <= EVENT_W'(event_replay);
      event_count[4] <= EVENT_W'(event_backinv);
      event_count[5] <= EVENT_W'(event_snoop_hit);
      event_count[6] <= EVENT_W'(event_snoop_miss);
      event_count[7] <= event_circulation;
    end
  end

  // Count the events
  // Each counter's clock gate is its load enable, so a counter holds while it is stopped or has
  // no event.
  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic enable;
    logic gated_clk;
    logic [31:0] value;

    assign enable = rst || counters_clear || (counters_run && event_count[i] != '0);

    clock_gate gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || counters_clear) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'(event_count[i]);
      end
    end

    assign counter_value[i] = value;
  end

  // Register the errors
  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_error_v <= 1'b0;
    end else begin
      incoming_error_v <= error_v;
    end
  end

  always_ff @(posedge clk) begin
    incoming_error_code <= error_code;
    incoming_error_info <= error_info;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_v <= 1'b0;
    end else begin
      refused_v <= access_take && refusal_code != ERROR_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (access_take) begin
      refused_code <= refusal_code;
      refused_offset <= access_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_clear <= 1'b0;
    end else begin
      error_clear <= register_write && access_offset == OFFSET_ERROR_CLEAR;
    end
  end

  // Keep the first error
  // A ring error and a refused access in one cycle log the ring error first, because it was
  // registered a cycle earlier. An error in the cycle of a clear is the first one after it.
  assign error_capture = (!error_logged || error_clear) && (incoming_error_v || refused_v);

  clock_gate error_gate (
    .clk(clk),
    .enable(error_capture),
    .test_enable(scan_en),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (incoming_error_v) begin
      error_first_code <= incoming_error_code;
      error_first_info <= incoming_error_info;
    end else begin
      error_first_code <= refused_code;
      error_first_info <= {12'd0, refused_offset, 2'b00};
    end
  end

  // Count the errors up to 255
  assign error_count_base = error_clear ? 8'd0 : error_count;
  assign error_count_sum = {1'b0, error_count_base} + 9'(incoming_error_v) + 9'(refused_v);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_logged <= 1'b0;
      error_count <= 8'd0;
    end else begin
      error_logged <= (error_logged && !error_clear) || incoming_error_v || refused_v;
      error_count <= error_count_sum[8] ? 8'd255 : error_count_sum[7:0];
    end
  end

endmodule
