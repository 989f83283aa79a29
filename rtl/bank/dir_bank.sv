// =================================================================
// dir_bank.sv  directory bank partition
// =================================================================

module dir_bank
  import lenok_pkg::*;
#(
  parameter int IFT_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2:0]            bank_id,

  // Request lanes from the hub, broadcast to every bank
  input  logic                  in_req0_valid,
  input  logic [REQ_BITS-1:0]   in_req0_msg,
  input  logic                  in_req1_valid,
  input  logic [REQ_BITS-1:0]   in_req1_msg,
  output logic                  out_req_credit,

  // Responses to the hub
  output logic                  out_rsp_valid,
  output logic [RSP_BITS-1:0]   out_rsp_msg,
  input  logic                  in_rsp_credit0,
  input  logic                  in_rsp_credit1,

  // Owner answers from the data hub, broadcast
  input  logic                  in_pull_valid,
  input  logic [7:0]            in_pull_tag,
  input  logic [BEAT_BITS-1:0]  in_pull_data,
  input  logic [MASK_BITS-1:0]  in_pull_mask,
  input  logic                  in_pull_beat,
  input  logic                  in_pull_last,
  input  logic                  in_pull_done,
  output logic                  out_pull_credit,

  // Merged reply beats to the reply chain
  output logic                  out_reply_valid,
  output logic [BEAT_BITS-1:0]  out_reply_data,
  output logic [MASK_BITS-1:0]  out_reply_mask,
  output logic [3:0]            out_reply_dest,
  output logic [TXN_BITS-1:0]   out_reply_txn,
  output logic [LINE_BITS-1:0]  out_reply_addr,
  output logic                  out_reply_beat,
  output logic                  out_reply_last,
  output logic [ENTRY_BITS-1:0] out_reply_entry,
  input  logic                  in_reply_credit,

  // Reply accepted at the slice's port, broadcast
  input  logic                  in_reply_done_valid,
  input  logic [7:0]            in_reply_done_tag,

  // Error injection, broadcast
  input  logic                  in_inject_valid,
  input  logic [2:0]            in_inject_bank,
  input  logic [5:0]            in_inject_bit_a,
  input  logic [5:0]            in_inject_bit_b,
  input  logic                  in_inject_double,

  // Status
  output logic [2:0]            out_ecc_corrected,
  output logic [2:0]            out_ecc_fatal,
  output logic                  out_ready,

  // Scan
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // Bank number, registered like every other input
  logic [2:0]                bank_number;

  // Request queue to lookup
  logic                      head_valid;
  logic [REQ_BITS-1:0]       head_request;
  logic                      head_pop;

  // In-flight table to lookup
  logic                      replay_valid;
  logic [REQ_BITS-1:0]       replay_request;
  logic [1:0]                replay_kind;
  logic [ENTRY_BITS-1:0]     replay_entry;
  logic [1:0]                replay_way;
  logic                      replay_flag;
  logic                      replay_issue;
  logic [SET_BITS-1:0]       search_set;
  logic [TAG_BITS-1:0]       search_tag;
  logic                      search_hit;
  logic [3:0]                search_held;
  logic                      table_full;
  logic [ENTRY_BITS-1:0]     free_entry;
  logic                      allocate_valid;
  logic [1:0]                allocate_kind;
  logic [1:0]                allocate_way;
  logic [NUM_L2-1:0]         allocate_others;
  logic                      allocate_flag;
  logic [REQ_BITS-1:0]       allocate_request;
  logic                      release_valid;
  logic [ENTRY_BITS-1:0]     release_entry;
  logic                      start_valid;
  logic [ENTRY_BITS-1:0]     start_entry;

  // Lookup to response queue
  logic [2:0]                response_free0;
  logic [2:0]                response_free1;
  logic                      response_push;
  logic [RSP_BITS-1:0]       response_item;
  logic [NUM_L2-1:0]         response_dest;

  // Merge buffer and in-flight table
  logic                      answer_valid;
  logic [ENTRY_BITS-1:0]     answer_entry;
  logic                      reply_valid;
  logic [ENTRY_BITS-1:0]     reply_entry;
  logic [3:0]                reply_dest;
  logic [TXN_BITS-1:0]       reply_txn;
  logic [LINE_BITS-1:0]      reply_addr;
  logic                      reply_start;

  // =================================================================
  // Units
  // =================================================================

  always_ff @(posedge clk) begin
    bank_number <= bank_id;
  end

  dir_request_queue u_request_queue (
    .clk            (clk),
    .rst            (rst),
    .bank_id        (bank_number),
    .scan_en        (scan_en),
    .in_req0_valid  (in_req0_valid),
    .in_req0_msg    (in_req0_msg),
    .in_req1_valid  (in_req1_valid),
    .in_req1_msg    (in_req1_msg),
    .out_req_credit (out_req_credit),
    .head_valid     (head_valid),
    .head_request   (head_request),
    .head_pop       (head_pop)
  );

  dir_lookup u_lookup (
    .clk               (clk),
    .rst               (rst),
    .bank_id           (bank_number),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_request      (head_request),
    .head_pop          (head_pop),
    .replay_valid      (replay_valid),
    .replay_request    (replay_request),
    .replay_kind       (replay_kind),
    .replay_entry      (replay_entry),
    .replay_way        (replay_way),
    .replay_flag       (replay_flag),
    .replay_issue      (replay_issue),
    .search_set        (search_set),
    .search_tag        (search_tag),
    .search_hit        (search_hit),
    .search_held       (search_held),
    .table_full        (table_full),
    .free_entry        (free_entry),
    .allocate_valid    (allocate_valid),
    .allocate_kind     (allocate_kind),
    .allocate_way      (allocate_way),
    .allocate_others   (allocate_others),
    .allocate_flag     (allocate_flag),
    .allocate_request  (allocate_request),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .response_free0    (response_free0),
    .response_free1    (response_free1),
    .response_push     (response_push),
    .response_item     (response_item),
    .response_dest     (response_dest),
    .in_inject_valid   (in_inject_valid),
    .in_inject_bank    (in_inject_bank),
    .in_inject_bit_a   (in_inject_bit_a),
    .in_inject_bit_b   (in_inject_bit_b),
    .in_inject_double  (in_inject_double),
    .out_ecc_corrected (out_ecc_corrected),
    .out_ecc_fatal     (out_ecc_fatal),
    .out_ready         (out_ready)
  );

  dir_inflight #(
    .DEPTH (IFT_DEPTH)
  ) u_inflight (
    .clk                 (clk),
    .rst                 (rst),
    .bank_id             (bank_number),
    .scan_en             (scan_en),
    .search_set          (search_set),
    .search_tag          (search_tag),
    .search_hit          (search_hit),
    .search_held         (search_held),
    .table_full          (table_full),
    .free_entry          (free_entry),
    .allocate_valid      (allocate_valid),
    .allocate_kind       (allocate_kind),
    .allocate_way        (allocate_way),
    .allocate_others     (allocate_others),
    .allocate_flag       (allocate_flag),
    .allocate_request    (allocate_request),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .start_valid         (start_valid),
    .start_entry         (start_entry),
    .answer_valid        (answer_valid),
    .answer_entry        (answer_entry),
    .replay_valid        (replay_valid),
    .replay_request      (replay_request),
    .replay_kind         (replay_kind),
    .replay_entry        (replay_entry),
    .replay_way          (replay_way),
    .replay_flag         (replay_flag),
    .replay_issue        (replay_issue),
    .reply_valid         (reply_valid),
    .reply_entry         (reply_entry),
    .reply_dest          (reply_dest),
    .reply_txn           (reply_txn),
    .reply_addr          (reply_addr),
    .reply_start         (reply_start),
    .in_reply_done_valid (in_reply_done_valid),
    .in_reply_done_tag   (in_reply_done_tag)
  );

  dir_merge_buffer #(
    .DEPTH (IFT_DEPTH)
  ) u_merge_buffer (
    .clk             (clk),
    .rst             (rst),
    .bank_id         (bank_number),
    .scan_en         (scan_en),
    .in_pull_valid   (in_pull_valid),
    .in_pull_tag     (in_pull_tag),
    .in_pull_data    (in_pull_data),
    .in_pull_mask    (in_pull_mask),
    .in_pull_beat    (in_pull_beat),
    .in_pull_last    (in_pull_last),
    .in_pull_done    (in_pull_done),
    .out_pull_credit (out_pull_credit),
    .answer_valid    (answer_valid),
    .answer_entry    (answer_entry),
    .start_valid     (start_valid),
    .start_entry     (start_entry),
    .reply_valid     (reply_valid),
    .reply_entry     (reply_entry),
    .reply_dest      (reply_dest),
    .reply_txn       (reply_txn),
    .reply_addr      (reply_addr),
    .reply_start     (reply_start),
    .out_reply_valid (out_reply_valid),
    .out_reply_data  (out_reply_data),
    .out_reply_mask  (out_reply_mask),
    .out_reply_dest  (out_reply_dest),
    .out_reply_txn   (out_reply_txn),
    .out_reply_addr  (out_reply_addr),
    .out_reply_beat  (out_reply_beat),
    .out_reply_last  (out_reply_last),
    .out_reply_entry (out_reply_entry),
    .in_reply_credit (in_reply_credit)
  );

  dir_response_queue u_response_queue (
    .clk            (clk),
    .rst            (rst),
    .bank_id        (bank_number),
    .scan_en        (scan_en),
    .push           (response_push),
    .push_item      (response_item),
    .push_dest      (response_dest),
    .free0          (response_free0),
    .free1          (response_free1),
    .out_rsp_valid  (out_rsp_valid),
    .out_rsp_msg    (out_rsp_msg),
    .in_rsp_credit0 (in_rsp_credit0),
    .in_rsp_credit1 (in_rsp_credit1)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
