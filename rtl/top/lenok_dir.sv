// =================================================================
// lenok_dir.sv  directory slice top level
// =================================================================

module lenok_dir
  import lenok_pkg::*;
(
  // Request ports
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [95:0]  req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [95:0]  req1_data,

  // Response ports
  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [95:0]  rsp0_data,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [95:0]  rsp1_data,

  // Pull port
  input  logic         pull_valid,
  output logic         pull_ready,
  input  logic [255:0] pull_data,
  input  logic [31:0]  pull_mask,
  input  logic [7:0]   pull_tag,
  input  logic         pull_beat,
  input  logic         pull_last,
  input  logic         pull_done,

  // Reply port
  output logic         reply_valid,
  input  logic         reply_ready,
  output logic [255:0] reply_data,
  output logic [31:0]  reply_mask,
  output logic [3:0]   reply_dest,
  output logic [7:0]   reply_txn,
  output logic [37:0]  reply_addr,
  output logic         reply_beat,
  output logic         reply_last,

  // Forwarded core clock
  output logic         core_clk_north,
  output logic         core_clk_east,

  // AHB-Lite register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         ahb_hresetn,

  // Clocks, reset and test
  input  logic         fabric_clk,
  input  logic         ref_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                 pll_clk;
  logic                 pll_lock;
  logic [6:0]           pll_fbdiv;
  logic [1:0]           pll_postdiv;
  logic                 core_clk;
  logic                 register_clk;
  logic                 core_rst_sync_n;
  logic                 rst;

  logic                 req0_ready_internal;
  logic                 req1_ready_internal;
  logic                 rsp0_valid_internal;
  logic                 rsp1_valid_internal;
  logic                 pull_ready_internal;
  logic                 reply_valid_internal;
  logic [346:0]         reply_record;

  logic                 lane0_valid;
  logic [REQ_BITS-1:0]  lane0_msg;
  logic                 lane1_valid;
  logic [REQ_BITS-1:0]  lane1_msg;
  logic                 pull_bus_valid;
  logic [298:0]         pull_bus_record;
  logic                 reply_done_valid;
  logic [7:0]           reply_done_tag;
  logic                 inject_valid;
  logic [2:0]           inject_bank;
  logic [5:0]           inject_bit_a;
  logic [5:0]           inject_bit_b;
  logic                 inject_double;

  logic [NUM_BANKS-1:0] bank_req_credit;
  logic [NUM_BANKS-1:0] bank_rsp_valid;
  logic [RSP_BITS-1:0]  bank_rsp_msg [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_rsp_credit0;
  logic [NUM_BANKS-1:0] bank_rsp_credit1;
  logic [NUM_BANKS-1:0] bank_pull_credit;
  logic [NUM_BANKS-1:0] bank_reply_valid;
  logic [344:0]         bank_reply_record [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_reply_credit;
  logic [NUM_BANKS-1:0][2:0] bank_ecc_corrected;
  logic [NUM_BANKS-1:0][2:0] bank_ecc_fatal;
  logic [NUM_BANKS-1:0] bank_ready;
  logic [8:0][7:0]      scan_thread;

  logic                 banks_ready;
  logic [1:0]           request_event;
  logic [1:0]           response_event;
  logic [1:0]           retry_event;
  logic                 pull_event;
  logic                 reply_event;

  logic                 snapshot_request;
  logic                 snapshot_ack;
  logic [6:0][31:0]     snapshot_count;
  logic                 snapshot_ready;
  logic                 clear_request;
  logic                 clear_ack;
  logic                 inject_request;
  logic                 inject_ack;
  logic [2:0]           inject_setting_bank;
  logic [5:0]           inject_setting_bit_a;
  logic [5:0]           inject_setting_bit_b;
  logic                 inject_setting_double;

  // =================================================================
  // Clocks and resets
  // =================================================================

  core_pll u_pll (
    .ref_clk (ref_clk),
    .reset_n (core_rst_n),
    .fbdiv   (pll_fbdiv),
    .postdiv (pll_postdiv),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  lenok_clock_mux u_core_clock_mux (
    .func_clk  (pll_clk),
    .test_clk  (ref_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  lenok_clock_mux u_fabric_clock_mux (
    .func_clk  (fabric_clk),
    .test_clk  (ref_clk),
    .test_mode (test_mode),
    .clk_out   (register_clk)
  );

  assign core_clk_north = core_clk;
  assign core_clk_east  = core_clk;

  lenok_reset_control u_reset_control (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .pll_lock        (pll_lock),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .rst             (rst)
  );

  // Port handshakes fall at once when the core reset asserts
  lenok_port_gate #(
    .WIDTH (4)
  ) u_north_port_gate (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .handshake_in  ({rsp1_valid_internal, rsp0_valid_internal, req1_ready_internal, req0_ready_internal}),
    .handshake_out ({rsp1_valid, rsp0_valid, req1_ready, req0_ready})
  );

  lenok_port_gate #(
    .WIDTH (2)
  ) u_east_port_gate (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .handshake_in  ({reply_valid_internal, pull_ready_internal}),
    .handshake_out ({reply_valid, pull_ready})
  );

  // =================================================================
  // Request and response hub
  // =================================================================

  // Bits 95:64 of a request are reserved and not carried
  lenok_request_hub u_request_hub (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req0_valid   (req0_valid),
    .req0_msg     (req0_data[REQ_BITS-1:0]),
    .req0_ready   (req0_ready_internal),
    .req1_valid   (req1_valid),
    .req1_msg     (req1_data[REQ_BITS-1:0]),
    .req1_ready   (req1_ready_internal),
    .bank_ready   (bank_ready),
    .bank_credit  (bank_req_credit),
    .lane0_valid  (lane0_valid),
    .lane0_msg    (lane0_msg),
    .lane1_valid  (lane1_valid),
    .lane1_msg    (lane1_msg),
    .banks_ready  (banks_ready),
    .accept_event (request_event)
  );

  lenok_response_hub u_response_hub (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank_valid   (bank_rsp_valid),
    .bank_msg     (bank_rsp_msg),
    .bank_credit0 (bank_rsp_credit0),
    .bank_credit1 (bank_rsp_credit1),
    .rsp0_valid   (rsp0_valid_internal),
    .rsp0_msg     (rsp0_data),
    .rsp0_ready   (rsp0_ready),
    .rsp1_valid   (rsp1_valid_internal),
    .rsp1_msg     (rsp1_data),
    .rsp1_ready   (rsp1_ready),
    .sent_event   (response_event),
    .retry_event  (retry_event)
  );

  // =================================================================
  // Data hub
  // =================================================================

  lenok_data_hub u_data_hub (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pull_valid        (pull_valid),
    .pull_record       ({pull_done, pull_last, pull_beat, pull_tag, pull_mask, pull_data}),
    .pull_ready        (pull_ready_internal),
    .bus_valid         (pull_bus_valid),
    .bus_record        (pull_bus_record),
    .bank_pull_credit  (bank_pull_credit),
    .bank_reply_valid  (bank_reply_valid),
    .bank_reply_record (bank_reply_record),
    .bank_reply_credit (bank_reply_credit),
    .reply_valid       (reply_valid_internal),
    .reply_record      (reply_record),
    .reply_ready       (reply_ready),
    .reply_done_valid  (reply_done_valid),
    .reply_done_tag    (reply_done_tag),
    .pull_event        (pull_event),
    .reply_event       (reply_event)
  );

  assign reply_data = reply_record[255:0];
  assign reply_mask = reply_record[287:256];
  assign reply_dest = reply_record[291:288];
  assign reply_txn  = reply_record[299:292];
  assign reply_addr = reply_record[337:300];
  assign reply_beat = reply_record[338];
  assign reply_last = reply_record[338];

  // =================================================================
  // Registers and core status
  // =================================================================

  lenok_register_block u_register_block (
    .clk                 (register_clk),
    .scan_en             (scan_en),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .pll_fbdiv           (pll_fbdiv),
    .pll_postdiv         (pll_postdiv),
    .pll_lock            (pll_lock),
    .core_rst_sync_n     (core_rst_sync_n),
    .snapshot_request    (snapshot_request),
    .snapshot_ack        (snapshot_ack),
    .core_snapshot_count (snapshot_count),
    .core_snapshot_ready (snapshot_ready),
    .clear_request       (clear_request),
    .clear_ack           (clear_ack),
    .inject_request      (inject_request),
    .inject_ack          (inject_ack),
    .inject_bank         (inject_setting_bank),
    .inject_bit_a        (inject_setting_bit_a),
    .inject_bit_b        (inject_setting_bit_b),
    .inject_double       (inject_setting_double)
  );

  lenok_core_status u_core_status (
    .clk                   (core_clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .request_event         (request_event),
    .response_event        (response_event),
    .retry_event           (retry_event),
    .pull_event            (pull_event),
    .reply_event           (reply_event),
    .bank_ecc_corrected    (bank_ecc_corrected),
    .bank_ecc_fatal        (bank_ecc_fatal),
    .banks_ready           (banks_ready),
    .snapshot_request      (snapshot_request),
    .snapshot_ack          (snapshot_ack),
    .snapshot_count        (snapshot_count),
    .snapshot_ready        (snapshot_ready),
    .clear_request         (clear_request),
    .clear_ack             (clear_ack),
    .inject_request        (inject_request),
    .inject_ack            (inject_ack),
    .inject_setting_bank   (inject_setting_bank),
    .inject_setting_bit_a  (inject_setting_bit_a),
    .inject_setting_bit_b  (inject_setting_bit_b),
    .inject_setting_double (inject_setting_double),
    .inject_valid          (inject_valid),
    .inject_bank           (inject_bank),
    .inject_bit_a          (inject_bit_a),
    .inject_bit_b          (inject_bit_b),
    .inject_double         (inject_double)
  );

  // =================================================================
  // Banks
  // =================================================================

  // Scan chains 0 to 7 thread the banks in order. Chains 8 to 11 hold the
  // top's own flops and are stitched after placement.
  assign scan_thread[0]  = scan_in[7:0];
  assign scan_out[7:0]   = scan_thread[8];
  assign scan_out[11:8]  = 4'd0;

  dir_bank u_bank0 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd0),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[0]),
    .out_rsp_valid       (bank_rsp_valid[0]),
    .out_rsp_msg         (bank_rsp_msg[0]),
    .in_rsp_credit0      (bank_rsp_credit0[0]),
    .in_rsp_credit1      (bank_rsp_credit1[0]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[0]),
    .out_reply_valid     (bank_reply_valid[0]),
    .out_reply_data      (bank_reply_record[0][255:0]),
    .out_reply_mask      (bank_reply_record[0][287:256]),
    .out_reply_dest      (bank_reply_record[0][291:288]),
    .out_reply_txn       (bank_reply_record[0][299:292]),
    .out_reply_addr      (bank_reply_record[0][337:300]),
    .out_reply_beat      (bank_reply_record[0][338]),
    .out_reply_last      (bank_reply_record[0][339]),
    .out_reply_entry     (bank_reply_record[0][344:340]),
    .in_reply_credit     (bank_reply_credit[0]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[0]),
    .out_ecc_fatal       (bank_ecc_fatal[0]),
    .out_ready           (bank_ready[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[0]),
    .scan_out            (scan_thread[1])
  );

  dir_bank u_bank1 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd1),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[1]),
    .out_rsp_valid       (bank_rsp_valid[1]),
    .out_rsp_msg         (bank_rsp_msg[1]),
    .in_rsp_credit0      (bank_rsp_credit0[1]),
    .in_rsp_credit1      (bank_rsp_credit1[1]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[1]),
    .out_reply_valid     (bank_reply_valid[1]),
    .out_reply_data      (bank_reply_record[1][255:0]),
    .out_reply_mask      (bank_reply_record[1][287:256]),
    .out_reply_dest      (bank_reply_record[1][291:288]),
    .out_reply_txn       (bank_reply_record[1][299:292]),
    .out_reply_addr      (bank_reply_record[1][337:300]),
    .out_reply_beat      (bank_reply_record[1][338]),
    .out_reply_last      (bank_reply_record[1][339]),
    .out_reply_entry     (bank_reply_record[1][344:340]),
    .in_reply_credit     (bank_reply_credit[1]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[1]),
    .out_ecc_fatal       (bank_ecc_fatal[1]),
    .out_ready           (bank_ready[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[1]),
    .scan_out            (scan_thread[2])
  );

  dir_bank u_bank2 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd2),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[2]),
    .out_rsp_valid       (bank_rsp_valid[2]),
    .out_rsp_msg         (bank_rsp_msg[2]),
    .in_rsp_credit0      (bank_rsp_credit0[2]),
    .in_rsp_credit1      (bank_rsp_credit1[2]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[2]),
    .out_reply_valid     (bank_reply_valid[2]),
    .out_reply_data      (bank_reply_record[2][255:0]),
    .out_reply_mask      (bank_reply_record[2][287:256]),
    .out_reply_dest      (bank_reply_record[2][291:288]),
    .out_reply_txn       (bank_reply_record[2][299:292]),
    .out_reply_addr      (bank_reply_record[2][337:300]),
    .out_reply_beat      (bank_reply_record[2][338]),
    .out_reply_last      (bank_reply_record[2][339]),
    .out_reply_entry     (bank_reply_record[2][344:340]),
    .in_reply_credit     (bank_reply_credit[2]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[2]),
    .out_ecc_fatal       (bank_ecc_fatal[2]),
    .out_ready           (bank_ready[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[2]),
    .scan_out            (scan_thread[3])
  );

  dir_bank u_bank3 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd3),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[3]),
    .out_rsp_valid       (bank_rsp_valid[3]),
    .out_rsp_msg         (bank_rsp_msg[3]),
    .in_rsp_credit0      (bank_rsp_credit0[3]),
    .in_rsp_credit1      (bank_rsp_credit1[3]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[3]),
    .out_reply_valid     (bank_reply_valid[3]),
    .out_reply_data      (bank_reply_record[3][255:0]),
    .out_reply_mask      (bank_reply_record[3][287:256]),
    .out_reply_dest      (bank_reply_record[3][291:288]),
    .out_reply_txn       (bank_reply_record[3][299:292]),
    .out_reply_addr      (bank_reply_record[3][337:300]),
    .out_reply_beat      (bank_reply_record[3][338]),
    .out_reply_last      (bank_reply_record[3][339]),
    .out_reply_entry     (bank_reply_record[3][344:340]),
    .in_reply_credit     (bank_reply_credit[3]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[3]),
    .out_ecc_fatal       (bank_ecc_fatal[3]),
    .out_ready           (bank_ready[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[3]),
    .scan_out            (scan_thread[4])
  );

  dir_bank u_bank4 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd4),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[4]),
    .out_rsp_valid       (bank_rsp_valid[4]),
    .out_rsp_msg         (bank_rsp_msg[4]),
    .in_rsp_credit0      (bank_rsp_credit0[4]),
    .in_rsp_credit1      (bank_rsp_credit1[4]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[4]),
    .out_reply_valid     (bank_reply_valid[4]),
    .out_reply_data      (bank_reply_record[4][255:0]),
    .out_reply_mask      (bank_reply_record[4][287:256]),
    .out_reply_dest      (bank_reply_record[4][291:288]),
    .out_reply_txn       (bank_reply_record[4][299:292]),
    .out_reply_addr      (bank_reply_record[4][337:300]),
    .out_reply_beat      (bank_reply_record[4][338]),
    .out_reply_last      (bank_reply_record[4][339]),
    .out_reply_entry     (bank_reply_record[4][344:340]),
    .in_reply_credit     (bank_reply_credit[4]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[4]),
    .out_ecc_fatal       (bank_ecc_fatal[4]),
    .out_ready           (bank_ready[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[4]),
    .scan_out            (scan_thread[5])
  );

  dir_bank u_bank5 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd5),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[5]),
    .out_rsp_valid       (bank_rsp_valid[5]),
    .out_rsp_msg         (bank_rsp_msg[5]),
    .in_rsp_credit0      (bank_rsp_credit0[5]),
    .in_rsp_credit1      (bank_rsp_credit1[5]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[5]),
    .out_reply_valid     (bank_reply_valid[5]),
    .out_reply_data      (bank_reply_record[5][255:0]),
    .out_reply_mask      (bank_reply_record[5][287:256]),
    .out_reply_dest      (bank_reply_record[5][291:288]),
    .out_reply_txn       (bank_reply_record[5][299:292]),
    .out_reply_addr      (bank_reply_record[5][337:300]),
    .out_reply_beat      (bank_reply_record[5][338]),
    .out_reply_last      (bank_reply_record[5][339]),
    .out_reply_entry     (bank_reply_record[5][344:340]),
    .in_reply_credit     (bank_reply_credit[5]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[5]),
    .out_ecc_fatal       (bank_ecc_fatal[5]),
    .out_ready           (bank_ready[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[5]),
    .scan_out            (scan_thread[6])
  );

  dir_bank u_bank6 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd6),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[6]),
    .out_rsp_valid       (bank_rsp_valid[6]),
    .out_rsp_msg         (bank_rsp_msg[6]),
    .in_rsp_credit0      (bank_rsp_credit0[6]),
    .in_rsp_credit1      (bank_rsp_credit1[6]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[6]),
    .out_reply_valid     (bank_reply_valid[6]),
    .out_reply_data      (bank_reply_record[6][255:0]),
    .out_reply_mask      (bank_reply_record[6][287:256]),
    .out_reply_dest      (bank_reply_record[6][291:288]),
    .out_reply_txn       (bank_reply_record[6][299:292]),
    .out_reply_addr      (bank_reply_record[6][337:300]),
    .out_reply_beat      (bank_reply_record[6][338]),
    .out_reply_last      (bank_reply_record[6][339]),
    .out_reply_entry     (bank_reply_record[6][344:340]),
    .in_reply_credit     (bank_reply_credit[6]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[6]),
    .out_ecc_fatal       (bank_ecc_fatal[6]),
    .out_ready           (bank_ready[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[6]),
    .scan_out            (scan_thread[7])
  );

  dir_bank u_bank7 (
    .clk                 (core_clk),
    .rst                 (rst),
    .bank_id             (3'd7),
    .in_req0_valid       (lane0_valid),
    .in_req0_msg         (lane0_msg),
    .in_req1_valid       (lane1_valid),
    .in_req1_msg         (lane1_msg),
    .out_req_credit      (bank_req_credit[7]),
    .out_rsp_valid       (bank_rsp_valid[7]),
    .out_rsp_msg         (bank_rsp_msg[7]),
    .in_rsp_credit0      (bank_rsp_credit0[7]),
    .in_rsp_credit1      (bank_rsp_credit1[7]),
    .in_pull_valid       (pull_bus_valid),
    .in_pull_tag         (pull_bus_record[295:288]),
    .in_pull_data        (pull_bus_record[255:0]),
    .in_pull_mask        (pull_bus_record[287:256]),
    .in_pull_beat        (pull_bus_record[296]),
    .in_pull_last        (pull_bus_record[297]),
    .in_pull_done        (pull_bus_record[298]),
    .out_pull_credit     (bank_pull_credit[7]),
    .out_reply_valid     (bank_reply_valid[7]),
    .out_reply_data      (bank_reply_record[7][255:0]),
    .out_reply_mask      (bank_reply_record[7][287:256]),
    .out_reply_dest      (bank_reply_record[7][291:288]),
    .out_reply_txn       (bank_reply_record[7][299:292]),
    .out_reply_addr      (bank_reply_record[7][337:300]),
    .out_reply_beat      (bank_reply_record[7][338]),
    .out_reply_last      (bank_reply_record[7][339]),
    .out_reply_entry     (bank_reply_record[7][344:340]),
    .in_reply_credit     (bank_reply_credit[7]),
    .in_reply_done_valid (reply_done_valid),
    .in_reply_done_tag   (reply_done_tag),
    .in_inject_valid     (inject_valid),
    .in_inject_bank      (inject_bank),
    .in_inject_bit_a     (inject_bit_a),
    .in_inject_bit_b     (inject_bit_b),
    .in_inject_double    (inject_double),
    .out_ecc_corrected   (bank_ecc_corrected[7]),
    .out_ecc_fatal       (bank_ecc_fatal[7]),
    .out_ready           (bank_ready[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_thread[7]),
    .scan_out            (scan_thread[8])
  );

endmodule
