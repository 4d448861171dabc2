// Bluebell-RB ring bridge and snoop filter

module bluebell_rb
  import bluebell_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_clk,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // straps
  input  logic [4:0] strap_stop_id,

  // global ring eastbound
  input  logic [71:0] gr_eb_in_req,
  input  logic gr_eb_in_req_v,
  input  logic [71:0] gr_eb_in_snp,
  input  logic gr_eb_in_snp_v,
  input  logic [23:0] gr_eb_in_ack,
  input  logic gr_eb_in_ack_v,
  input  logic [279:0] gr_eb_in_dat,
  input  logic gr_eb_in_dat_v,
  output logic [71:0] gr_eb_out_req,
  output logic gr_eb_out_req_v,
  output logic [71:0] gr_eb_out_snp,
  output logic gr_eb_out_snp_v,
  output logic [23:0] gr_eb_out_ack,
  output logic gr_eb_out_ack_v,
  output logic [279:0] gr_eb_out_dat,
  output logic gr_eb_out_dat_v,

  // global ring westbound
  input  logic [71:0] gr_wb_in_req,
  input  logic gr_wb_in_req_v,
  input  logic [71:0] gr_wb_in_snp,
  input  logic gr_wb_in_snp_v,
  input  logic [23:0] gr_wb_in_ack,
  input  logic gr_wb_in_ack_v,
  input  logic [279:0] gr_wb_in_dat,
  input  logic gr_wb_in_dat_v,
  output logic [71:0] gr_wb_out_req,
  output logic gr_wb_out_req_v,
  output logic [71:0] gr_wb_out_snp,
  output logic gr_wb_out_snp_v,
  output logic [23:0] gr_wb_out_ack,
  output logic gr_wb_out_ack_v,
  output logic [279:0] gr_wb_out_dat,
  output logic gr_wb_out_dat_v,

  // cluster ring clockwise
  input  logic [71:0] cr_cw_in_req,
  input  logic cr_cw_in_req_v,
  input  logic [71:0] cr_cw_in_snp,
  input  logic cr_cw_in_snp_v,
  input  logic [23:0] cr_cw_in_ack,
  input  logic cr_cw_in_ack_v,
  input  logic [279:0] cr_cw_in_dat,
  input  logic cr_cw_in_dat_v,
  output logic [71:0] cr_cw_out_req,
  output logic cr_cw_out_req_v,
  output logic [71:0] cr_cw_out_snp,
  output logic cr_cw_out_snp_v,
  output logic [23:0] cr_cw_out_ack,
  output logic cr_cw_out_ack_v,
  output logic [279:0] cr_cw_out_dat,
  output logic cr_cw_out_dat_v,

  // cluster ring counterclockwise
  input  logic [71:0] cr_ccw_in_req,
  input  logic cr_ccw_in_req_v,
  input  logic [71:0] cr_ccw_in_snp,
  input  logic cr_ccw_in_snp_v,
  input  logic [23:0] cr_ccw_in_ack,
  input  logic cr_ccw_in_ack_v,
  input  logic [279:0] cr_ccw_in_dat,
  input  logic cr_ccw_in_dat_v,
  output logic [71:0] cr_ccw_out_req,
  output logic cr_ccw_out_req_v,
  output logic [71:0] cr_ccw_out_snp,
  output logic cr_ccw_out_snp_v,
  output logic [23:0] cr_ccw_out_ack,
  output logic cr_ccw_out_ack_v,
  output logic [279:0] cr_ccw_out_dat,
  output logic cr_ccw_out_dat_v,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp
);

  // clock roots and resets
  logic ring_clk;
  logic ahb_clk;
  logic rst;
  logic hrst;

  clock_mux u_ring_clock_mux (
    .functional_clk(clk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .root_clk(ring_clk)
  );

  clock_mux u_ahb_clock_mux (
    .functional_clk(hclk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .root_clk(ahb_clk)
  );

  reset_synchronizer u_ring_reset (
    .clk(ring_clk),
    .reset_n(rst_n),
    .rst(rst)
  );

  reset_synchronizer u_ahb_reset (
    .clk(ahb_clk),
    .reset_n(hresetn),
    .rst(hrst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ring stop wiring
  logic gr_eb_eject_req_v;
  logic [REQ_W-1:0] gr_eb_eject_req;
  logic gr_eb_eject_req_ready;
  logic gr_eb_inject_req_v;
  logic [REQ_W-1:0] gr_eb_inject_req;
  logic gr_eb_inject_req_grant;
  logic gr_eb_eject_snp_v;
  logic [SNP_W-1:0] gr_eb_eject_snp;
  logic gr_eb_eject_snp_ready;
  logic gr_eb_inject_snp_v;
  logic [SNP_W-1:0] gr_eb_inject_snp;
  logic gr_eb_inject_snp_grant;
  logic gr_eb_eject_ack_v;
  logic [ACK_W-1:0] gr_eb_eject_ack;
  logic gr_eb_eject_ack_ready;
  logic gr_eb_inject_ack_v;
  logic [ACK_W-1:0] gr_eb_inject_ack;
  logic gr_eb_inject_ack_grant;
  logic gr_eb_eject_dat_v;
  logic [DAT_W-1:0] gr_eb_eject_dat;
  logic gr_eb_eject_dat_ready;
  logic gr_eb_inject_dat_v;
  logic [DAT_W-1:0] gr_eb_inject_dat;
  logic gr_eb_inject_dat_grant;
  logic [2:0] gr_eb_circulated;
  logic gr_wb_eject_req_v;
  logic [REQ_W-1:0] gr_wb_eject_req;
  logic gr_wb_eject_req_ready;
  logic gr_wb_inject_req_v;
  logic [REQ_W-1:0] gr_wb_inject_req;
  logic gr_wb_inject_req_grant;
  logic gr_wb_eject_snp_v;
  logic [SNP_W-1:0] gr_wb_eject_snp;
  logic gr_wb_eject_snp_ready;
  logic gr_wb_inject_snp_v;
  logic [SNP_W-1:0] gr_wb_inject_snp;
  logic gr_wb_inject_snp_grant;
  logic gr_wb_eject_ack_v;
  logic [ACK_W-1:0] gr_wb_eject_ack;
  logic gr_wb_eject_ack_ready;
  logic gr_wb_inject_ack_v;
  logic [ACK_W-1:0] gr_wb_inject_ack;
  logic gr_wb_inject_ack_grant;
  logic gr_wb_eject_dat_v;
  logic [DAT_W-1:0] gr_wb_eject_dat;
  logic gr_wb_eject_dat_ready;
  logic gr_wb_inject_dat_v;
  logic [DAT_W-1:0] gr_wb_inject_dat;
  logic gr_wb_inject_dat_grant;
  logic [2:0] gr_wb_circulated;
  logic cr_cw_eject_req_v;
  logic [REQ_W-1:0] cr_cw_eject_req;
  logic cr_cw_eject_req_ready;
  logic cr_cw_inject_req_v;
  logic [REQ_W-1:0] cr_cw_inject_req;
  logic cr_cw_inject_req_grant;
  logic cr_cw_eject_snp_v;
  logic [SNP_W-1:0] cr_cw_eject_snp;
  logic cr_cw_eject_snp_ready;
  logic cr_cw_inject_snp_v;
  logic [SNP_W-1:0] cr_cw_inject_snp;
  logic cr_cw_inject_snp_grant;
  logic cr_cw_eject_ack_v;
  logic [ACK_W-1:0] cr_cw_eject_ack;
  logic cr_cw_eject_ack_ready;
  logic cr_cw_inject_ack_v;
  logic [ACK_W-1:0] cr_cw_inject_ack;
  logic cr_cw_inject_ack_grant;
  logic cr_cw_eject_dat_v;
  logic [DAT_W-1:0] cr_cw_eject_dat;
  logic cr_cw_eject_dat_ready;
  logic cr_cw_inject_dat_v;
  logic [DAT_W-1:0] cr_cw_inject_dat;
  logic cr_cw_inject_dat_grant;
  logic cr_cw_inject_dat_grant_held;
  logic cr_cw_inject_dat_grant_taken;
  logic [2:0] cr_cw_circulated;
  logic cr_ccw_eject_req_v;
  logic [REQ_W-1:0] cr_ccw_eject_req;
  logic cr_ccw_eject_req_ready;
  logic cr_ccw_inject_req_v;
  logic [REQ_W-1:0] cr_ccw_inject_req;
  logic cr_ccw_inject_req_grant;
  logic cr_ccw_eject_snp_v;
  logic [SNP_W-1:0] cr_ccw_eject_snp;
  logic cr_ccw_eject_snp_ready;
  logic cr_ccw_inject_snp_v;
  logic [SNP_W-1:0] cr_ccw_inject_snp;
  logic cr_ccw_inject_snp_grant;
  logic cr_ccw_eject_ack_v;
  logic [ACK_W-1:0] cr_ccw_eject_ack;
  logic cr_ccw_eject_ack_ready;
  logic cr_ccw_inject_ack_v;
  logic [ACK_W-1:0] cr_ccw_inject_ack;
  logic cr_ccw_inject_ack_grant;
  logic cr_ccw_eject_dat_v;
  logic [DAT_W-1:0] cr_ccw_eject_dat;
  logic cr_ccw_eject_dat_ready;
  logic cr_ccw_inject_dat_v;
  logic [DAT_W-1:0] cr_ccw_inject_dat;
  logic cr_ccw_inject_dat_grant;
  logic cr_ccw_inject_dat_grant_held;
  logic cr_ccw_inject_dat_grant_taken;
  logic [2:0] cr_ccw_circulated;

  // filter and tracker wiring
  logic ring_ready;
  logic ring_ready_next;
  logic [TAG_W-1:0] hash_mask;
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_clearing;
  logic issue_v;
  logic [2:0] issue_bank;
  logic [1:0] issue_kind;
  logic [LINE_W-1:0] issue_line;
  logic [1:0] issue_core;
  logic issue_unique;
  logic [WAYS-1:0] issue_busy_ways;
  logic [5:0] issue_id;
  logic backinv_available;
  logic snoop_available;
  logic [BANKS-1:0] result_v;
  logic [BANKS-1:0][1:0] result_kind;
  logic [BANKS-1:0][5:0] result_id;
  logic [BANKS-1:0][LINE_W-1:0] result_line;
  logic [BANKS-1:0][1:0] result_core;
  logic [BANKS-1:0] result_replay;
  logic [BANKS-1:0] result_hit;
  logic [BANKS-1:0][2:0] result_way;
  logic [BANKS-1:0][3:0] result_presence;
  logic [BANKS-1:0] result_unique;
  logic [BANKS-1:0] result_victim_v;
  logic [BANKS-1:0][LINE_W-1:0] result_victim_line;
  logic [BANKS-1:0][3:0] result_victim_presence;
  logic [BANKS-1:0] result_victim_unique;
  logic [BANKS-1:0][11:0] valid_count;
  logic [14:0] valid_count_total;

  // data path wiring
  logic [TRACKER_ENTRIES-1:0] read_open;
  logic fill_done_v;
  logic [5:0] fill_done_entry;
  logic [NUMBERS-1:0] data_expected;
  logic [NUMBERS-1:0][4:0] entry_dest;
  logic [NUMBERS-1:0] entry_dest_east;
  logic [NUMBERS-1:0][5:0] entry_txn;
  logic [1:0] fill_arrived_v;
  logic [1:0][5:0] fill_arrived_entry;
  logic [1:0] fill_arrived_unique;
  logic [1:0] fill_refused_v;
  logic [1:0] slots_freed;
  logic [1:0][5:0] fill_refused_entry;
  logic [1:0] fill_sent_v;
  logic [1:0][5:0] fill_sent_entry;
  logic [1:0] flit_sent_v;
  logic [1:0][5:0] flit_sent_entry;

  // status, events and errors
  logic tracker_empty;
  logic [5:0] open_entries;
  logic event_lookup;
  logic event_replay;
  logic [1:0] event_backinv;
  logic event_snoop_hit;
  logic event_snoop_miss;
  logic [1:0] event_inbound;
  logic [1:0] event_outbound;
  logic [4:0] event_circulation;
  logic tracker_error_v;
  logic [3:0] tracker_error_code;
  logic [19:0] tracker_error_info;
  logic inbound_error_v;
  logic [3:0] inbound_error_code;
  logic [19:0] inbound_error_info;
  logic staging_error_v;
  logic [3:0] staging_error_code;
  logic [19:0] staging_error_info;
  logic error_v;
  logic [3:0] error_code;
  logic [19:0] error_info;

  // AHB handshake
  logic access_ready;
  logic access_request;
  logic [5:0] access_offset;
  logic access_write;
  logic [31:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic access_error;

  // ring stops
  ring_stop u_gr_eb (
    .clk(ring_clk),
    .rst(rst),
    .stop_id(strap_stop_id),
    .ring_ready(ring_ready),
    .in_req(gr_eb_in_req),
    .in_req_v(gr_eb_in_req_v),
    .in_snp(gr_eb_in_snp),
    .in_snp_v(gr_eb_in_snp_v),
    .in_ack(gr_eb_in_ack),
    .in_ack_v(gr_eb_in_ack_v),
    .in_dat(gr_eb_in_dat),
    .in_dat_v(gr_eb_in_dat_v),
    .out_req(gr_eb_out_req),
    .out_req_v(gr_eb_out_req_v),
    .out_snp(gr_eb_out_snp),
    .out_snp_v(gr_eb_out_snp_v),
    .out_ack(gr_eb_out_ack),
    .out_ack_v(gr_eb_out_ack_v),
    .out_dat(gr_eb_out_dat),
    .out_dat_v(gr_eb_out_dat_v),
    .eject_req_v(gr_eb_eject_req_v),
    .eject_req(gr_eb_eject_req),
    .eject_req_ready(gr_eb_eject_req_ready),
    .eject_snp_v(gr_eb_eject_snp_v),
    .eject_snp(gr_eb_eject_snp),
    .eject_snp_ready(gr_eb_eject_snp_ready),
    .eject_ack_v(gr_eb_eject_ack_v),
    .eject_ack(gr_eb_eject_ack),
    .eject_ack_ready(gr_eb_eject_ack_ready),
    .eject_dat_v(gr_eb_eject_dat_v),
    .eject_dat(gr_eb_eject_dat),
    .eject_dat_ready(gr_eb_eject_dat_ready),
    .inject_req_v(gr_eb_inject_req_v),
    .inject_req(gr_eb_inject_req),
    .inject_req_grant(gr_eb_inject_req_grant),
    .inject_snp_v(gr_eb_inject_snp_v),
    .inject_snp(gr_eb_inject_snp),
    .inject_snp_grant(gr_eb_inject_snp_grant),
    .inject_ack_v(gr_eb_inject_ack_v),
    .inject_ack(gr_eb_inject_ack),
    .inject_ack_grant(gr_eb_inject_ack_grant),
    .inject_dat_v(gr_eb_inject_dat_v),
    .inject_dat(gr_eb_inject_dat),
    .inject_dat_grant(gr_eb_inject_dat_grant),
    .inject_dat_grant_held(),
    .inject_dat_grant_taken(),
    .circulated(gr_eb_circulated)
  );

  ring_stop u_gr_wb (
    .clk(ring_clk),
    .rst(rst),
    .stop_id(strap_stop_id),
    .ring_ready(ring_ready),
    .in_req(gr_wb_in_req),
    .in_req_v(gr_wb_in_req_v),
    .in_snp(gr_wb_in_snp),
    .in_snp_v(gr_wb_in_snp_v),
    .in_ack(gr_wb_in_ack),
    .in_ack_v(gr_wb_in_ack_v),
    .in_dat(gr_wb_in_dat),
    .in_dat_v(gr_wb_in_dat_v),
    .out_req(gr_wb_out_req),
    .out_req_v(gr_wb_out_req_v),
    .out_snp(gr_wb_out_snp),
    .out_snp_v(gr_wb_out_snp_v),
    .out_ack(gr_wb_out_ack),
    .out_ack_v(gr_wb_out_ack_v),
    .out_dat(gr_wb_out_dat),
    .out_dat_v(gr_wb_out_dat_v),
    .eject_req_v(gr_wb_eject_req_v),
    .eject_req(gr_wb_eject_req),
    .eject_req_ready(gr_wb_eject_req_ready),
    .eject_snp_v(gr_wb_eject_snp_v),
    .eject_snp(gr_wb_eject_snp),
    .eject_snp_ready(gr_wb_eject_snp_ready),
    .eject_ack_v(gr_wb_eject_ack_v),
    .eject_ack(gr_wb_eject_ack),
    .eject_ack_ready(gr_wb_eject_ack_ready),
    .eject_dat_v(gr_wb_eject_dat_v),
    .eject_dat(gr_wb_eject_dat),
    .eject_dat_ready(gr_wb_eject_dat_ready),
    .inject_req_v(gr_wb_inject_req_v),
    .inject_req(gr_wb_inject_req),
    .inject_req_grant(gr_wb_inject_req_grant),
    .inject_snp_v(gr_wb_inject_snp_v),
    .inject_snp(gr_wb_inject_snp),
    .inject_snp_grant(gr_wb_inject_snp_grant),
    .inject_ack_v(gr_wb_inject_ack_v),
    .inject_ack(gr_wb_inject_ack),
    .inject_ack_grant(gr_wb_inject_ack_grant),
    .inject_dat_v(gr_wb_inject_dat_v),
    .inject_dat(gr_wb_inject_dat),
    .inject_dat_grant(gr_wb_inject_dat_grant),
    .inject_dat_grant_held(),
    .inject_dat_grant_taken(),
    .circulated(gr_wb_circulated)
  );

  ring_stop u_cr_cw (
    .clk(ring_clk),
    .rst(rst),
    .stop_id(bluebell_pkg::BRIDGE_CLUSTER_STOP),
    .ring_ready(ring_ready),
    .in_req(cr_cw_in_req),
    .in_req_v(cr_cw_in_req_v),
    .in_snp(cr_cw_in_snp),
    .in_snp_v(cr_cw_in_snp_v),
    .in_ack(cr_cw_in_ack),
    .in_ack_v(cr_cw_in_ack_v),
    .in_dat(cr_cw_in_dat),
    .in_dat_v(cr_cw_in_dat_v),
    .out_req(cr_cw_out_req),
    .out_req_v(cr_cw_out_req_v),
    .out_snp(cr_cw_out_snp),
    .out_snp_v(cr_cw_out_snp_v),
    .out_ack(cr_cw_out_ack),
    .out_ack_v(cr_cw_out_ack_v),
    .out_dat(cr_cw_out_dat),
    .out_dat_v(cr_cw_out_dat_v),
    .eject_req_v(cr_cw_eject_req_v),
    .eject_req(cr_cw_eject_req),
    .eject_req_ready(cr_cw_eject_req_ready),
    .eject_snp_v(cr_cw_eject_snp_v),
    .eject_snp(cr_cw_eject_snp),
    .eject_snp_ready(cr_cw_eject_snp_ready),
    .eject_ack_v(cr_cw_eject_ack_v),
    .eject_ack(cr_cw_eject_ack),
    .eject_ack_ready(cr_cw_eject_ack_ready),
    .eject_dat_v(cr_cw_eject_dat_v),
    .eject_dat(cr_cw_eject_dat),
    .eject_dat_ready(cr_cw_eject_dat_ready),
    .inject_req_v(cr_cw_inject_req_v),
    .inject_req(cr_cw_inject_req),
    .inject_req_grant(cr_cw_inject_req_grant),
    .inject_snp_v(cr_cw_inject_snp_v),
    .inject_snp(cr_cw_inject_snp),
    .inject_snp_grant(cr_cw_inject_snp_grant),
    .inject_ack_v(cr_cw_inject_ack_v),
    .inject_ack(cr_cw_inject_ack),
    .inject_ack_grant(cr_cw_inject_ack_grant),
    .inject_dat_v(cr_cw_inject_dat_v),
    .inject_dat(cr_cw_inject_dat),
    .inject_dat_grant(cr_cw_inject_dat_grant),
    .inject_dat_grant_held(cr_cw_inject_dat_grant_held),
    .inject_dat_grant_taken(cr_cw_inject_dat_grant_taken),
    .circulated(cr_cw_circulated)
  );

  ring_stop u_cr_ccw (
    .clk(ring_clk),
    .rst(rst),
    .stop_id(bluebell_pkg::BRIDGE_CLUSTER_STOP),
    .ring_ready(ring_ready),
    .in_req(cr_ccw_in_req),
    .in_req_v(cr_ccw_in_req_v),
    .in_snp(cr_ccw_in_snp),
    .in_snp_v(cr_ccw_in_snp_v),
    .in_ack(cr_ccw_in_ack),
    .in_ack_v(cr_ccw_in_ack_v),
    .in_dat(cr_ccw_in_dat),
    .in_dat_v(cr_ccw_in_dat_v),
    .out_req(cr_ccw_out_req),
    .out_req_v(cr_ccw_out_req_v),
    .out_snp(cr_ccw_out_snp),
    .out_snp_v(cr_ccw_out_snp_v),
    .out_ack(cr_ccw_out_ack),
    .out_ack_v(cr_ccw_out_ack_v),
    .out_dat(cr_ccw_out_dat),
    .out_dat_v(cr_ccw_out_dat_v),
    .eject_req_v(cr_ccw_eject_req_v),
    .eject_req(cr_ccw_eject_req),
    .eject_req_ready(cr_ccw_eject_req_ready),
    .eject_snp_v(cr_ccw_eject_snp_v),
    .eject_snp(cr_ccw_eject_snp),
    .eject_snp_ready(cr_ccw_eject_snp_ready),
    .eject_ack_v(cr_ccw_eject_ack_v),
    .eject_ack(cr_ccw_eject_ack),
    .eject_ack_ready(cr_ccw_eject_ack_ready),
    .eject_dat_v(cr_ccw_eject_dat_v),
    .eject_dat(cr_ccw_eject_dat),
    .eject_dat_ready(cr_ccw_eject_dat_ready),
    .inject_req_v(cr_ccw_inject_req_v),
    .inject_req(cr_ccw_inject_req),
    .inject_req_grant(cr_ccw_inject_req_grant),
    .inject_snp_v(cr_ccw_inject_snp_v),
    .inject_snp(cr_ccw_inject_snp),
    .inject_snp_grant(cr_ccw_inject_snp_grant),
    .inject_ack_v(cr_ccw_inject_ack_v),
    .inject_ack(cr_ccw_inject_ack),
    .inject_ack_grant(cr_ccw_inject_ack_grant),
    .inject_dat_v(cr_ccw_inject_dat_v),
    .inject_dat(cr_ccw_inject_dat),
    .inject_dat_grant(cr_ccw_inject_dat_grant),
    .inject_dat_grant_held(cr_ccw_inject_dat_grant_held),
    .inject_dat_grant_taken(cr_ccw_inject_dat_grant_taken),
    .circulated(cr_ccw_circulated)
  );

  // lanes the bridge never sends on
  assign gr_eb_inject_snp_v = 1'b0;
  assign gr_eb_inject_snp = '0;
  assign gr_wb_inject_snp_v = 1'b0;
  assign gr_wb_inject_snp = '0;
  assign cr_cw_inject_req_v = 1'b0;
  assign cr_cw_inject_req = '0;
  assign cr_ccw_inject_req_v = 1'b0;
  assign cr_ccw_inject_req = '0;

  // tracker and lookup arbiter
  tracker #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(ring_clk),
    .rst(rst),
    .scan_en(scan_en),
    .stop_id(strap_stop_id),
    .hash_mask(hash_mask),
    .gr_eb_eject_req(gr_eb_eject_req),
    .gr_eb_eject_req_v(gr_eb_eject_req_v),
    .gr_eb_eject_req_ready(gr_eb_eject_req_ready),
    .gr_eb_eject_snp(gr_eb_eject_snp),
    .gr_eb_eject_snp_v(gr_eb_eject_snp_v),
    .gr_eb_eject_snp_ready(gr_eb_eject_snp_ready),
    .gr_eb_eject_ack(gr_eb_eject_ack),
    .gr_eb_eject_ack_v(gr_eb_eject_ack_v),
    .gr_eb_eject_ack_ready(gr_eb_eject_ack_ready),
    .gr_wb_eject_req(gr_wb_eject_req),
    .gr_wb_eject_req_v(gr_wb_eject_req_v),
    .gr_wb_eject_req_ready(gr_wb_eject_req_ready),
    .gr_wb_eject_snp(gr_wb_eject_snp),
    .gr_wb_eject_snp_v(gr_wb_eject_snp_v),
    .gr_wb_eject_snp_ready(gr_wb_eject_snp_ready),
    .gr_wb_eject_ack(gr_wb_eject_ack),
    .gr_wb_eject_ack_v(gr_wb_eject_ack_v),
    .gr_wb_eject_ack_ready(gr_wb_eject_ack_ready),
    .cr_cw_eject_req(cr_cw_eject_req),
    .cr_cw_eject_req_v(cr_cw_eject_req_v),
    .cr_cw_eject_req_ready(cr_cw_eject_req_ready),
    .cr_cw_eject_snp(cr_cw_eject_snp),
    .cr_cw_eject_snp_v(cr_cw_eject_snp_v),
    .cr_cw_eject_snp_ready(cr_cw_eject_snp_ready),
    .cr_cw_eject_ack(cr_cw_eject_ack),
    .cr_cw_eject_ack_v(cr_cw_eject_ack_v),
    .cr_cw_eject_ack_ready(cr_cw_eject_ack_ready),
    .cr_ccw_eject_req(cr_ccw_eject_req),
    .cr_ccw_eject_req_v(cr_ccw_eject_req_v),
    .cr_ccw_eject_req_ready(cr_ccw_eject_req_ready),
    .cr_ccw_eject_snp(cr_ccw_eject_snp),
    .cr_ccw_eject_snp_v(cr_ccw_eject_snp_v),
    .cr_ccw_eject_snp_ready(cr_ccw_eject_snp_ready),
    .cr_ccw_eject_ack(cr_ccw_eject_ack),
    .cr_ccw_eject_ack_v(cr_ccw_eject_ack_v),
    .cr_ccw_eject_ack_ready(cr_ccw_eject_ack_ready),
    .gr_eb_inject_req(gr_eb_inject_req),
    .gr_eb_inject_req_v(gr_eb_inject_req_v),
    .gr_eb_inject_req_grant(gr_eb_inject_req_grant),
    .gr_eb_inject_ack(gr_eb_inject_ack),
    .gr_eb_inject_ack_v(gr_eb_inject_ack_v),
    .gr_eb_inject_ack_grant(gr_eb_inject_ack_grant),
    .gr_wb_inject_req(gr_wb_inject_req),
    .gr_wb_inject_req_v(gr_wb_inject_req_v),
    .gr_wb_inject_req_grant(gr_wb_inject_req_grant),
    .gr_wb_inject_ack(gr_wb_inject_ack),
    .gr_wb_inject_ack_v(gr_wb_inject_ack_v),
    .gr_wb_inject_ack_grant(gr_wb_inject_ack_grant),
    .cr_cw_inject_snp(cr_cw_inject_snp),
    .cr_cw_inject_snp_v(cr_cw_inject_snp_v),
    .cr_cw_inject_snp_grant(cr_cw_inject_snp_grant),
    .cr_cw_inject_ack(cr_cw_inject_ack),
    .cr_cw_inject_ack_v(cr_cw_inject_ack_v),
    .cr_cw_inject_ack_grant(cr_cw_inject_ack_grant),
    .cr_ccw_inject_snp(cr_ccw_inject_snp),
    .cr_ccw_inject_snp_v(cr_ccw_inject_snp_v),
    .cr_ccw_inject_snp_grant(cr_ccw_inject_snp_grant),
    .cr_ccw_inject_ack(cr_ccw_inject_ack),
    .cr_ccw_inject_ack_v(cr_ccw_inject_ack_v),
    .cr_ccw_inject_ack_grant(cr_ccw_inject_ack_grant),
    .bank_ready(bank_ready),
    .issue_v(issue_v),
    .issue_bank(issue_bank),
    .issue_kind(issue_kind),
    .issue_line(issue_line),
    .issue_core(issue_core),
    .issue_unique(issue_unique),
    .issue_busy_ways(issue_busy_ways),
    .issue_id(issue_id),
    .result_v(result_v),
    .result_kind(result_kind),
    .result_id(result_id),
    .result_replay(result_replay),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_presence(result_presence),
    .result_unique(result_unique),
    .result_victim_v(result_victim_v),
    .result_victim_line(result_victim_line),
    .result_victim_presence(result_victim_presence),
    .result_victim_unique(result_victim_unique),
    .backinv_available(backinv_available),
    .snoop_available(snoop_available),
    .fill_arrived_v(fill_arrived_v),
    .fill_arrived_entry(fill_arrived_entry),
    .fill_arrived_unique(fill_arrived_unique),
    .fill_refused_v(fill_refused_v),
    .fill_refused_entry(fill_refused_entry),
    .slots_freed(slots_freed),
    .fill_sent_v(fill_sent_v),
    .fill_sent_entry(fill_sent_entry),
    .read_open(read_open),
    .fill_done_v(fill_done_v),
    .fill_done_entry(fill_done_entry),
    .flit_sent_v(flit_sent_v),
    .flit_sent_entry(flit_sent_entry),
    .data_expected(data_expected),
    .entry_dest(entry_dest),
    .entry_dest_east(entry_dest_east),
    .entry_txn(entry_txn),
    .tracker_empty(tracker_empty),
    .open_entries(open_entries),
    .event_lookup(event_lookup),
    .event_replay(event_replay),
    .event_backinv(event_backinv),
    .event_snoop_hit(event_snoop_hit),
    .event_snoop_miss(event_snoop_miss),
    .error_v(tracker_error_v),
    .error_code(tracker_error_code),
    .error_info(tracker_error_info)
  );

  // filter banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    filter_bank #(
      .BANK_INDEX(bank)
    ) u_bank (
      .clk(ring_clk),
      .rst(rst),
      .scan_en(scan_en),
      .issue_v(issue_v),
      .issue_bank(issue_bank),
      .issue_kind(issue_kind),
      .issue_line(issue_line),
      .issue_core(issue_core),
      .issue_unique(issue_unique),
      .issue_busy_ways(issue_busy_ways),
      .issue_id(issue_id),
      .bank_ready(bank_ready[bank]),
      .clearing(bank_clearing[bank]),
      .backinv_available(backinv_available),
      .snoop_available(snoop_available),
      .hash_mask(hash_mask),
      .result_v(result_v[bank]),
      .result_kind(result_kind[bank]),
      .result_id(result_id[bank]),
      .result_line(result_line[bank]),
      .result_core(result_core[bank]),
      .result_replay(result_replay[bank]),
      .result_hit(result_hit[bank]),
      .result_way(result_way[bank]),
      .result_presence(result_presence[bank]),
      .result_unique(result_unique[bank]),
      .result_victim_v(result_victim_v[bank]),
      .result_victim_line(result_victim_line[bank]),
      .result_victim_presence(result_victim_presence[bank]),
      .result_victim_unique(result_victim_unique[bank]),
      .valid_count(valid_count[bank])
    );
  end

  // Register ring ready a cycle ahead from the banks' clearing flags, because
  // it gates every eject and grant of the ring stops.
  assign ring_ready_next = ~|bank_clearing;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= ring_ready_next;
    end
  end

  // total valid entries
  always_comb begin
    valid_count_total = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      valid_count_total = valid_count_total + 15'(valid_count[bank]);
    end
  end

  // inbound data
  inbound_buffer #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_inbound_buffer (
    .clk(ring_clk),
    .rst(rst),
    .scan_en(scan_en),
    .eb_eject_v(gr_eb_eject_dat_v),
    .eb_eject(gr_eb_eject_dat),
    .eb_eject_ready(gr_eb_eject_dat_ready),
    .wb_eject_v(gr_wb_eject_dat_v),
    .wb_eject(gr_wb_eject_dat),
    .wb_eject_ready(gr_wb_eject_dat_ready),
    .cw_inject_v(cr_cw_inject_dat_v),
    .cw_inject(cr_cw_inject_dat),
    .cw_inject_grant(cr_cw_inject_dat_grant),
    .cw_inject_grant_held(cr_cw_inject_dat_grant_held),
    .cw_inject_grant_taken(cr_cw_inject_dat_grant_taken),
    .cw_eject_ready(cr_cw_eject_dat_ready),
    .ccw_inject_v(cr_ccw_inject_dat_v),
    .ccw_inject(cr_ccw_inject_dat),
    .ccw_inject_grant(cr_ccw_inject_dat_grant),
    .ccw_inject_grant_held(cr_ccw_inject_dat_grant_held),
    .ccw_inject_grant_taken(cr_ccw_inject_dat_grant_taken),
    .ccw_eject_ready(cr_ccw_eject_dat_ready),
    .read_open(read_open),
    .fill_done_v(fill_done_v),
    .fill_done_entry(fill_done_entry),
    .fill_arrived_v(fill_arrived_v),
    .fill_arrived_entry(fill_arrived_entry),
    .fill_arrived_unique(fill_arrived_unique),
    .fill_refused_v(fill_refused_v),
    .fill_refused_entry(fill_refused_entry),
    .slots_freed(slots_freed),
    .fill_sent_v(fill_sent_v),
    .fill_sent_entry(fill_sent_entry),
    .error_v(inbound_error_v),
    .error_code(inbound_error_code),
    .error_info(inbound_error_info)
  );

  // outbound data
  outbound_staging #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_outbound_staging (
    .clk(ring_clk),
    .rst(rst),
    .scan_en(scan_en),
    .stop_id(strap_stop_id),
    .data_expected(data_expected),
    .entry_dest(entry_dest),
    .entry_dest_east(entry_dest_east),
    .entry_txn(entry_txn),
    .cw_eject_v(cr_cw_eject_dat_v),
    .cw_eject(cr_cw_eject_dat),
    .cw_eject_ready(cr_cw_eject_dat_ready),
    .ccw_eject_v(cr_ccw_eject_dat_v),
    .ccw_eject(cr_ccw_eject_dat),
    .ccw_eject_ready(cr_ccw_eject_dat_ready),
    .eb_inject_v(gr_eb_inject_dat_v),
    .eb_inject(gr_eb_inject_dat),
    .eb_inject_grant(gr_eb_inject_dat_grant),
    .wb_inject_v(gr_wb_inject_dat_v),
    .wb_inject(gr_wb_inject_dat),
    .wb_inject_grant(gr_wb_inject_dat_grant),
    .flit_sent_v(flit_sent_v),
    .flit_sent_entry(flit_sent_entry),
    .error_v(staging_error_v),
    .error_code(staging_error_code),
    .error_info(staging_error_info)
  );

  // count flits and circulations
  assign event_inbound = 2'(fill_sent_v[0]) + 2'(fill_sent_v[1]);
  assign event_outbound = 2'(flit_sent_v[0]) + 2'(flit_sent_v[1]);
  assign event_circulation = 5'(gr_eb_circulated) + 5'(gr_wb_circulated) + 5'(cr_cw_circulated) + 5'(cr_ccw_circulated);

  // pick one error a cycle
  always_comb begin
    if (tracker_error_v) begin
      error_v = 1'b1;
      error_code = tracker_error_code;
      error_info = tracker_error_info;
    end else if (inbound_error_v) begin
      error_v = 1'b1;
      error_code = inbound_error_code;
      error_info = inbound_error_info;
    end else begin
      error_v = staging_error_v;
      error_code = staging_error_code;
      error_info = staging_error_info;
    end
  end

  // configuration registers
  config_regs u_config_regs (
    .clk(ring_clk),
    .rst(rst),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_offset(access_offset),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .access_ready(access_ready),
    .ring_ready(ring_ready),
    .valid_count_total(valid_count_total),
    .tracker_empty(tracker_empty),
    .open_entries(open_entries),
    .event_lookup(event_lookup),
    .event_replay(event_replay),
    .event_inbound(event_inbound),
    .event_outbound(event_outbound),
    .event_backinv(event_backinv),
    .event_snoop_hit(event_snoop_hit),
    .event_snoop_miss(event_snoop_miss),
    .event_circulation(event_circulation),
    .error_v(error_v),
    .error_code(error_code),
    .error_info(error_info),
    .hash_mask(hash_mask)
  );

  // AHB-Lite slave
  ahb_slave u_ahb_slave (
    .hclk(ahb_clk),
    .hrst(hrst),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[7:2]),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .access_ready(access_ready),
    .access_request(access_request),
    .access_offset(access_offset),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

endmodule
