// Ring stop

module ring_stop
  import bluebell_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [4:0] stop_id,
  input  logic ring_ready,

  // ring input port
  input  logic [REQ_W-1:0] in_req,
  input  logic in_req_v,
  input  logic [SNP_W-1:0] in_snp,
  input  logic in_snp_v,
  input  logic [ACK_W-1:0] in_ack,
  input  logic in_ack_v,
  input  logic [DAT_W-1:0] in_dat,
  input  logic in_dat_v,

  // ring output port
  output logic [REQ_W-1:0] out_req,
  output logic out_req_v,
  output logic [SNP_W-1:0] out_snp,
  output logic out_snp_v,
  output logic [ACK_W-1:0] out_ack,
  output logic out_ack_v,
  output logic [DAT_W-1:0] out_dat,
  output logic out_dat_v,

  // ejection
  output logic eject_req_v,
  output logic [REQ_W-1:0] eject_req,
  input  logic eject_req_ready,
  output logic eject_snp_v,
  output logic [SNP_W-1:0] eject_snp,
  input  logic eject_snp_ready,
  output logic eject_ack_v,
  output logic [ACK_W-1:0] eject_ack,
  input  logic eject_ack_ready,
  output logic eject_dat_v,
  output logic [DAT_W-1:0] eject_dat,
  input  logic eject_dat_ready,

  // injection
  input  logic inject_req_v,
  input  logic [REQ_W-1:0] inject_req,
  output logic inject_req_grant,
  input  logic inject_snp_v,
  input  logic [SNP_W-1:0] inject_snp,
  output logic inject_snp_grant,
  input  logic inject_ack_v,
  input  logic [ACK_W-1:0] inject_ack,
  output logic inject_ack_grant,
  input  logic inject_dat_v,
  input  logic [DAT_W-1:0] inject_dat,
  output logic inject_dat_grant,
  output logic inject_dat_grant_held,
  output logic inject_dat_grant_taken,

  output logic [2:0] circulated
);

  localparam int LANES = 4;

  logic [REQ_W-1:0] req_q;
  logic [SNP_W-1:0] snp_q;
  logic [ACK_W-1:0] ack_q;
  logic [DAT_W-1:0] dat_q;
  logic [LANES-1:0] valid_q;
  logic [LANES-1:0] for_this_stop;
  logic [LANES-1:0] offered;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] slot_empty_held;
  logic [LANES-1:0] slot_empty_taken;
  logic [LANES-1:0] waiting;
  logic [1:0][LANES-1:0] candidate;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] grant_held;
  logic [LANES-1:0] grant_taken;
  logic [1:0][LANES-1:0][LANES-1:0] grant_from;
  logic [1:0][LANES-1:0][1:0] last_from;
  logic [1:0] search_start;
  logic [1:0] last_granted;

  // capture input port
  always_ff @(posedge clk) begin
    req_q <= in_req;
    snp_q <= in_snp;
    ack_q <= in_ack;
    dat_q <= in_dat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {in_dat_v, in_ack_v, in_snp_v, in_req_v};
    end
  end

  // decode destination
  assign for_this_stop[0] = req_q[DEST_HI:DEST_LO] == stop_id;
  assign for_this_stop[1] = snp_q[DEST_HI:DEST_LO] == stop_id;
  assign for_this_stop[2] = ack_q[DEST_HI:DEST_LO] == stop_id;
  assign for_this_stop[3] = dat_q[DEST_HI:DEST_LO] == stop_id;

  assign offered = valid_q & for_this_stop & {LANES{ring_ready}};

  // offer ejection
  assign eject_req_v = offered[0];
  assign eject_snp_v = offered[1];
  assign eject_ack_v = offered[2];
  assign eject_dat_v = offered[3];
  assign eject_req = req_q;
  assign eject_snp = snp_q;
  assign eject_ack = ack_q;
  assign eject_dat = dat_q;

  assign ready = {eject_dat_ready, eject_ack_ready, eject_snp_ready, eject_req_ready};
  assign taken = offered & ready;

  // count circulations
  always_comb begin
    circulated = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      circulated = circulated + {2'b00, offered[lane] & ~ready[lane]};
    end
  end

  // grant up to two lanes round-robin
  assign waiting = {inject_dat_v, inject_ack_v, inject_snp_v, inject_req_v};

  // The data lane's ready comes late from the consumer's state. Work out the
  // grants both with its slot held and with it taken, and let the ready pick.
  assign slot_empty_held = ~valid_q | (offered & {1'b0, ready[2:0]});
  assign slot_empty_taken = slot_empty_held | {offered[3], 3'b000};
  assign candidate[0] = waiting & slot_empty_held & {LANES{ring_ready}};
  assign candidate[1] = waiting & slot_empty_taken & {LANES{ring_ready}};

  // Work out the grants for every start lane in parallel, so the registered start only selects.
  for (genvar outcome = 0; outcome < 2; outcome++) begin : gen_outcome
    for (genvar start = 0; start < LANES; start++) begin : gen_start
      logic [LANES-1:0] grants;
      logic [1:0] last;

      always_comb begin
        logic [1:0] lane;
        logic [1:0] count;
        grants = '0;
        count = 2'd0;
        last = 2'(start);
        for (int step = 0; step < LANES; step++) begin
          lane = 2'(start + step);
          if (candidate[outcome][lane] && count != 2'd2) begin
            grants[lane] = 1'b1;
            count = count + 2'd1;
            last = lane;
          end
        end
      end

      assign grant_from[outcome][start] = grants;
      assign last_from[outcome][start] = last;
    end
  end

  assign grant_held = grant_from[0][search_start];
  assign grant_taken = grant_from[1][search_start];
  assign grant = eject_dat_ready ? grant_taken : grant_held;
  assign last_granted = eject_dat_ready ? last_from[1][search_start] : last_from[0][search_start];

  always_ff @(posedge clk) begin
    if (rst) begin
      search_start <= 2'd0;
    end else if (|grant) begin
      search_start <= last_granted + 2'd1;
    end
  end

  assign inject_req_grant = grant[0];
  assign inject_snp_grant = grant[1];
  assign inject_ack_grant = grant[2];
  assign inject_dat_grant = grant[3];

  // Offer the data grant for both outcomes of the ready, so a consumer can let the ready select late.
  assign inject_dat_grant_held = grant_held[3];
  assign inject_dat_grant_taken = grant_taken[3];

  // drive output port
  always_ff @(posedge clk) begin
    out_req <= grant[0] ? inject_req : req_q;
    out_snp <= grant[1] ? inject_snp : snp_q;
    out_ack <= grant[2] ? inject_ack : ack_q;
    out_dat <= grant[3] ? inject_dat : dat_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_req_v <= 1'b0;
      out_snp_v <= 1'b0;
      out_ack_v <= 1'b0;
      out_dat_v <= 1'b0;
    end else begin
      out_req_v <= grant[0] | (valid_q[0] & ~taken[0]);
      out_snp_v <= grant[1] | (valid_q[1] & ~taken[1]);
      out_ack_v <= grant[2] | (valid_q[2] & ~taken[2]);
      out_dat_v <= grant[3] | (valid_q[3] & ~taken[3]);
    end
  end

endmodule
