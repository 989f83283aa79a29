// =================================================================
// dir_lookup.sv  four-stage directory lookup pipeline
// =================================================================

module dir_lookup
  import lenok_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [2:0]                bank_id,
  input  logic                      scan_en,

  // New requests
  input  logic                      head_valid,
  input  logic [REQ_BITS-1:0]       head_request,
  output logic                      head_pop,

  // Replays from the in-flight table
  input  logic                      replay_valid,
  input  logic [REQ_BITS-1:0]       replay_request,
  input  logic [1:0]                replay_kind,
  input  logic [ENTRY_BITS-1:0]     replay_entry,
  input  logic [1:0]                replay_way,
  input  logic                      replay_flag,
  output logic                      replay_issue,

  // Region search in the in-flight table during L1
  output logic [SET_BITS-1:0]       search_set,
  output logic [TAG_BITS-1:0]       search_tag,
  input  logic                      search_hit,
  input  logic [3:0]                search_held,

  // In-flight table updates at L3
  input  logic                      table_full,
  input  logic [ENTRY_BITS-1:0]     free_entry,
  output logic                      allocate_valid,
  output logic [1:0]                allocate_kind,
  output logic [1:0]                allocate_way,
  output logic [NUM_L2-1:0]         allocate_others,
  output logic                      allocate_flag,
  output logic [REQ_BITS-1:0]       allocate_request,
  output logic                      release_valid,
  output logic [ENTRY_BITS-1:0]     release_entry,

  // Response queue
  input  logic [2:0]                response_free0,
  input  logic [2:0]                response_free1,
  output logic                      response_push,
  output logic [RSP_BITS-1:0]       response_item,
  output logic [NUM_L2-1:0]         response_dest,

  // Error injection and status
  input  logic                      in_inject_valid,
  input  logic [2:0]                in_inject_bank,
  input  logic [5:0]                in_inject_bit_a,
  input  logic [5:0]                in_inject_bit_b,
  input  logic                      in_inject_double,
  output logic [2:0]                out_ecc_corrected,
  output logic [2:0]                out_ecc_fatal,
  output logic                      out_ready
);

  localparam int WORD_BITS = 57;
  localparam int SET_LSB   = REQ_LINE_LSB + LINE_SET_LSB;
  localparam int TAG_LSB   = REQ_LINE_LSB + LINE_TAG_LSB;

  // Reset clear
  logic                      clear_active;
  logic [SET_BITS-1:0]       clear_set;

  // L0 choice
  logic [SET_BITS-1:0]       new_set;
  logic [SET_BITS-1:0]       replay_set;
  logic                      new_blocked;
  logic                      replay_blocked;
  logic [1:0]                inflight;
  logic                      room;
  logic                      slot_free;
  logic                      lookup_issue;
  logic                      replay_ready;
  logic                      lookup_offered;

  // Directory SRAMs
  logic [3:0]                way_enable;
  logic                      way_write;
  logic [SET_BITS-1:0]       way_address;
  logic [63:0]               way_write_data;
  logic [63:0]               way_read_data [4];

  // L1
  logic                      stage1_valid;
  logic                      stage1_writer;
  logic [REQ_BITS-1:0]       stage1_request;
  logic                      stage1_replay;
  logic [1:0]                stage1_kind;
  logic [ENTRY_BITS-1:0]     stage1_entry;
  logic [1:0]                stage1_way;
  logic                      stage1_flag;
  logic                      stage1_clk;
  logic [SET_BITS-1:0]       stage1_set;
  logic [VERSION_BITS-1:0]   stage1_seen;
  logic [3:0]                decode_valid;
  logic [WORD_BITS-1:0]      decode_data [4];
  logic [3:0]                decode_corrected;
  logic [3:0]                decode_fatal;
  logic [3:0]                decode_hit;
  logic [3:0]                decode_seen_equal;
  logic [3:0]                decode_version_max;

  // L2
  logic                      stage2_valid;
  logic                      stage2_writer;
  logic [REQ_BITS-1:0]       stage2_request;
  logic                      stage2_replay;
  logic [1:0]                stage2_kind;
  logic [ENTRY_BITS-1:0]     stage2_entry;
  logic [1:0]                stage2_way;
  logic                      stage2_flag;
  logic [3:0]                stage2_way_valid;
  logic [3:0]                stage2_way_hit;
  logic [3:0]                stage2_way_seen_equal;
  logic [3:0]                stage2_way_version_max;
  logic                      stage2_region_held;
  logic [4*TAG_BITS-1:0]     stage2_way_tag;
  logic [4*VERSION_BITS-1:0] stage2_way_version;
  logic [4*NUM_L2-1:0]       stage2_way_owners;
  logic [4*4-1:0]            stage2_way_count;
  logic [3:0]                stage2_corrected;
  logic [3:0]                stage2_fatal;
  logic [3:0]                stage2_way_held;
  logic                      stage2_clk;
  logic [NUM_L2-1:0]         stage2_source_bit;
  logic [SET_BITS-1:0]       stage2_set;

  // L3
  logic                      outcome_write;
  logic [1:0]                outcome_write_way;
  logic [VERSION_BITS-1:0]   outcome_write_version;
  logic [NUM_L2-1:0]         outcome_write_owners;
  logic [3:0]                outcome_write_count;
  logic                      outcome_allocate;
  logic                      outcome_evict;
  logic [1:0]                outcome_victim_way;
  logic [1:0]                victim_start;

  // Write-back register
  logic                      write_valid;
  logic [SET_BITS-1:0]       write_set;
  logic [1:0]                write_way;
  logic [WORD_BITS-5:0]      write_fields;
  logic [WORD_BITS-1:0]      write_word;
  logic                      write_clk;
  logic                      write_load;
  logic [63:0]               write_code;
  logic [63:0]               write_flip;

  // Error injection
  logic                      inject_valid;
  logic [2:0]                inject_bank;
  logic [5:0]                inject_bit_a;
  logic [5:0]                inject_bit_b;
  logic                      inject_double;
  logic                      inject_armed;
  logic [5:0]                armed_bit_a;
  logic [5:0]                armed_bit_b;
  logic                      armed_double;

  // Error reports
  logic [2:0]                corrected_found;
  logic [2:0]                fatal_found;

  // =================================================================
  // L0: reset clear, write-back, replay, new request
  // =================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_set    <= '0;
      out_ready    <= 1'b0;
    end else begin
      if (clear_active) begin
        clear_set <= clear_set + 1'b1;
      end
      if (clear_active && (clear_set == '1)) begin
        clear_active <= 1'b0;
      end
      out_ready <= ~clear_active;
    end
  end

  // A lookup waits while a request that can write its set is in L1 or L2.
  // Acquires never write, so only other requests and replays block.
  assign new_set    = head_request[SET_LSB +: SET_BITS];
  assign stage1_set = stage1_request[SET_LSB +: SET_BITS];
  assign stage2_set = stage2_request[SET_LSB +: SET_BITS];
  assign replay_set = replay_request[SET_LSB +: SET_BITS];

  assign new_blocked    = (stage1_valid & stage1_writer & (stage1_set == new_set)) |
                          (stage2_valid & stage2_writer & (stage2_set == new_set));
  assign replay_blocked = (stage1_valid & stage1_writer & (stage1_set == replay_set)) |
                          (stage2_valid & stage2_writer & (stage2_set == replay_set));

  // Every lookup pushes one response item at L3, so each port queue keeps
  // a slot for every lookup already in L1 and L2 and for this one.
  assign inflight  = {1'b0, stage1_valid} + {1'b0, stage2_valid};
  assign room      = (response_free0 > {1'b0, inflight}) & (response_free1 > {1'b0, inflight});
  assign slot_free = ~clear_active & ~write_valid & room;

  assign replay_ready = replay_valid & ~replay_blocked;
  assign replay_issue = slot_free & replay_ready;
  assign head_pop     = slot_free & ~replay_issue & head_valid & ~new_blocked;
  assign lookup_issue = replay_issue | head_pop;

  // SRAM access
  assign way_write   = clear_active | write_valid;
  assign way_address = clear_active ? clear_set  :
                       write_valid  ? write_set  :
                       replay_ready ? replay_set :
                                      new_set;

  // The ways are read whenever a lookup is offered and the slot is free.
  // A read that the hazard check then holds back is ignored, which keeps
  // the hazard compare out of the SRAM enable path.
  assign lookup_offered = slot_free & (head_valid | replay_valid);

  for (genvar w = 0; w < 4; w++) begin : g_sram
    assign way_enable[w] = clear_active | lookup_offered | (write_valid & (write_way == 2'(w)));

    lenok_sram_dir u_way (
      .clk        (clk),
      .enable     (way_enable[w]),
      .write      (way_write),
      .address    (way_address),
      .write_data (way_write_data),
      .read_data  (way_read_data[w])
    );
  end

  // Write-back word, with the armed error injection
  dir_ecc_encode u_encode (
    .data (write_word),
    .code (write_code)
  );

  assign write_flip     = inject_armed ? ((64'd1 << armed_bit_a) | (armed_double ? (64'd1 << armed_bit_b) : 64'd0)) : 64'd0;
  assign way_write_data = clear_active ? 64'd0 : (write_code ^ write_flip);

  // =================================================================
  // L1: SRAM read, region search, decode
  // =================================================================

  lenok_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (lookup_issue),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_issue;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_request <= replay_ready ? replay_request : head_request;
    stage1_writer  <= replay_ready | (head_request[REQ_OP_LSB +: 2] != OP_ACQUIRE);
    stage1_replay  <= replay_ready;
    stage1_kind    <= replay_kind;
    stage1_entry   <= replay_entry;
    stage1_way     <= replay_way;
    stage1_flag    <= replay_flag;
  end

  assign search_set = stage1_request[SET_LSB +: SET_BITS];
  assign search_tag = stage1_request[TAG_LSB +: TAG_BITS];

  for (genvar w = 0; w < 4; w++) begin : g_decode
    logic [VERSION_BITS-1:0] way_version;

    dir_ecc_decode u_decode (
      .code      (way_read_data[w]),
      .data      (decode_data[w]),
      .corrected (decode_corrected[w]),
      .fatal     (decode_fatal[w])
    );

    // A word with a double error is a free way
    assign decode_valid[w] = (decode_data[w][1:0] == 2'b01) & ~decode_fatal[w];

    // Equality compares at the end of L1, to shorten L3
    assign way_version = decode_data[w][23 +: VERSION_BITS];

    assign decode_hit[w]         = decode_valid[w] & (decode_data[w][2 +: TAG_BITS] == stage1_request[TAG_LSB +: TAG_BITS]);
    assign decode_seen_equal[w]  = (stage1_seen == way_version);
    assign decode_version_max[w] = &way_version;
  end

  assign stage1_seen = stage1_request[REQ_SEEN_LSB +: VERSION_BITS];
  // =================================================================
  // L2: corrected ways
  // =================================================================

  lenok_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_request         <= stage1_request;
    stage2_source_bit      <= NUM_L2'(1) << stage1_request[REQ_SRC_LSB +: 4];
    stage2_writer          <= stage1_writer;
    stage2_replay          <= stage1_replay;
    stage2_kind            <= stage1_kind;
    stage2_entry           <= stage1_entry;
    stage2_way             <= stage1_way;
    stage2_flag            <= stage1_flag;
    stage2_corrected       <= decode_corrected;
    stage2_fatal           <= decode_fatal;
    stage2_way_held        <= search_held;
    stage2_way_valid       <= decode_valid;
    stage2_way_hit         <= decode_hit;
    stage2_way_seen_equal  <= decode_seen_equal;
    stage2_way_version_max <= decode_version_max;
    stage2_region_held     <= search_hit;
    for (int w = 0; w < 4; w++) begin
      stage2_way_tag[w*TAG_BITS +: TAG_BITS]             <= decode_data[w][2  +: TAG_BITS];
      stage2_way_version[w*VERSION_BITS +: VERSION_BITS] <= decode_data[w][23 +: VERSION_BITS];
      stage2_way_owners[w*NUM_L2 +: NUM_L2]              <= decode_data[w][35 +: NUM_L2];
      stage2_way_count[w*4 +: 4]                         <= decode_data[w][51 +: 4];
    end
  end

  // =================================================================
  // L3: outcome, response, write-back and in-flight updates
  // =================================================================

  dir_outcome u_outcome (
    .request         (stage2_request),
    .source_bit      (stage2_source_bit),
    .replay          (stage2_replay),
    .replay_kind     (stage2_kind),
    .replay_way      (stage2_way),
    .replay_flag     (stage2_flag),
    .way_valid       (stage2_way_valid),
    .way_hit         (stage2_way_hit),
    .way_seen_equal  (stage2_way_seen_equal),
    .way_version_max (stage2_way_version_max),
    .way_tag         (stage2_way_tag),
    .way_version     (stage2_way_version),
    .way_owners      (stage2_way_owners),
    .way_count       (stage2_way_count),
    .region_held     (stage2_region_held),
    .way_held        (stage2_way_held),
    .table_full      (table_full),
    .free_entry      (free_entry),
    .victim_start    (victim_start),
    .response_item   (response_item),
    .response_dest   (response_dest),
    .write           (outcome_write),
    .write_way       (outcome_write_way),
    .write_version   (outcome_write_version),
    .write_owners    (outcome_write_owners),
    .write_count     (outcome_write_count),
    .allocate        (outcome_allocate),
    .allocate_kind   (allocate_kind),
    .allocate_way    (allocate_way),
    .allocate_others (allocate_others),
    .allocate_flag   (allocate_flag),
    .evict           (outcome_evict),
    .victim_way      (outcome_victim_way)
  );

  assign response_push    = stage2_valid;
  assign allocate_valid   = stage2_valid & outcome_allocate;
  assign allocate_request = stage2_request;
  assign release_valid    = stage2_valid & stage2_replay;
  assign release_entry    = stage2_entry;

  // Victim rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_start <= '0;
    end else if (stage2_valid && outcome_evict) begin
      victim_start <= outcome_victim_way + 1'b1;
    end
  end

  // Write-back register, written to its way in the next L0 slot
  assign write_load = stage2_valid & outcome_write;

  lenok_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  always_ff @(posedge write_clk) begin
    write_set    <= stage2_set;
    write_way    <= outcome_write_way;
    write_fields <= {outcome_write_count,
                     outcome_write_owners,
                     outcome_write_version,
                     stage2_request[TAG_LSB +: TAG_BITS]};
  end

  // Word: reserved 56:55, count 54:51, owners 50:35, version 34:23, tag 22:2, state 1:0.
  // The constant fields are kept out of the register, because synthesis
  // removes flip-flops with a constant input and the RTL would keep them.
  assign write_word = {2'b00, write_fields, 2'b01};

  // =================================================================
  // Error injection and reports
  // =================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_valid <= 1'b0;
    end else begin
      inject_valid <= in_inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    inject_bank   <= in_inject_bank;
    inject_bit_a  <= in_inject_bit_a;
    inject_bit_b  <= in_inject_bit_b;
    inject_double <= in_inject_double;
  end

  // A new injection replaces one that is still armed
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
    end else if (inject_valid && (inject_bank == bank_id)) begin
      inject_armed <= 1'b1;
    end else if (write_valid && !clear_active) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid && (inject_bank == bank_id)) begin
      armed_bit_a  <= inject_bit_a;
      armed_bit_b  <= inject_bit_b;
      armed_double <= inject_double;
    end
  end

  // Words in error found by each lookup, up to four of each kind
  always_comb begin
    corrected_found = '0;
    fatal_found     = '0;
    for (int w = 0; w < 4; w++) begin
      corrected_found = corrected_found + {2'b00, stage2_valid & stage2_corrected[w]};
      fatal_found     = fatal_found     + {2'b00, stage2_valid & stage2_fatal[w]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_ecc_corrected <= '0;
      out_ecc_fatal     <= '0;
    end else begin
      out_ecc_corrected <= corrected_found;
      out_ecc_fatal     <= fatal_found;
    end
  end

endmodule
