// =================================================================
// dir_outcome.sv  lookup stage L3 request outcome
// =================================================================

module dir_outcome
  import lenok_pkg::*;
(
  // Request in L3
  input  logic [REQ_BITS-1:0]       request,
  input  logic [NUM_L2-1:0]         source_bit,
  input  logic                      replay,
  input  logic [1:0]                replay_kind,
  input  logic [1:0]                replay_way,
  input  logic                      replay_flag,

  // Corrected ways
  input  logic [3:0]                way_valid,
  input  logic [3:0]                way_hit,
  input  logic [3:0]                way_seen_equal,
  input  logic [3:0]                way_version_max,
  input  logic [4*TAG_BITS-1:0]     way_tag,
  input  logic [4*VERSION_BITS-1:0] way_version,
  input  logic [4*NUM_L2-1:0]       way_owners,
  input  logic [4*4-1:0]            way_count,

  // In-flight table state
  input  logic                      region_held,
  input  logic [3:0]                way_held,
  input  logic                      table_full,
  input  logic [ENTRY_BITS-1:0]     free_entry,
  input  logic [1:0]                victim_start,

  // Response message without its routing fields, and its destinations
  output logic [RSP_BITS-1:0]       response_item,
  output logic [NUM_L2-1:0]         response_dest,

  // Directory write-back
  output logic                      write,
  output logic [1:0]                write_way,
  output logic [VERSION_BITS-1:0]   write_version,
  output logic [NUM_L2-1:0]         write_owners,
  output logic [3:0]                write_count,

  // In-flight entry allocation
  output logic                      allocate,
  output logic [1:0]                allocate_kind,
  output logic [1:0]                allocate_way,
  output logic [NUM_L2-1:0]         allocate_others,
  output logic                      allocate_flag,
  output logic                      evict,
  output logic [1:0]                victim_way
);

  localparam logic [1:0] KIND_OWNER = 2'd0;
  localparam logic [1:0] KIND_WRAP  = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;
  localparam logic [1:0] KIND_MERGE = 2'd3;

  logic [1:0]              request_op;
  logic [3:0]              request_source;
  logic [TXN_BITS-1:0]     request_txn;
  logic [5:0]              request_offset;
  logic [SET_BITS-1:0]     request_set;
  logic [TAG_BITS-1:0]     request_tag;
  logic [VERSION_BITS-1:0] request_seen;

  logic [3:0]              chosen;
  logic                    held;
  logic                    hit_any;
  logic [1:0]              hit_way;

  logic [3:0]              way_free;
  logic                    free_any;
  logic [1:0]              free_way;
  logic [3:0]              victim_candidate;
  logic                    victim_any;

  logic [VERSION_BITS-1:0] next_version_way [4];
  logic [NUM_L2-1:0]       others_way       [4];
  logic [3:0]              next_count_way   [4];
  logic [3:0]              observed_way;
  logic [3:0]              others_none_way;
  logic [3:0]              others_many_way;

  logic [VERSION_BITS-1:0] entry_version;
  logic [VERSION_BITS-1:0] entry_next_version;
  logic [NUM_L2-1:0]       entry_owners;
  logic [NUM_L2-1:0]       entry_others;
  logic [3:0]              entry_count;
  logic [3:0]              entry_next_count;
  logic                    entry_version_max;
  logic                    entry_seen_equal;
  logic                    entry_observed;
  logic                    entry_others_none;
  logic                    entry_others_many;
  logic [TAG_BITS-1:0]     victim_tag;

  logic [3:0]              response_op;
  logic [VERSION_BITS-1:0] response_version;
  logic [NUM_L2-1:0]       response_owners;
  logic [TAG_BITS-1:0]     response_tag;
  logic                    response_region;
  logic                    response_cause;
  logic                    response_entry;
  logic                    response_flag_a;
  logic                    response_flag_b;

  // At least two set bits, as a tree of (any, two) pairs
  function automatic logic at_least_two(input logic [15:0] mask);
    logic [15:0] any;
    logic [15:0] two;
    any = mask;
    two = '0;
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return two[0];
  endfunction

  // Request fields
  assign request_op     = request[REQ_OP_LSB +: 2];
  assign request_source = request[REQ_SRC_LSB +: 4];
  assign request_txn    = request[REQ_TXN_LSB +: TXN_BITS];
  assign request_offset = request[REQ_LINE_LSB +: 6];
  assign request_set    = request[REQ_LINE_LSB + LINE_SET_LSB +: SET_BITS];
  assign request_tag    = request[REQ_LINE_LSB + LINE_TAG_LSB +: TAG_BITS];
  assign request_seen   = request[REQ_SEEN_LSB +: VERSION_BITS];

  // Per-way owner conditions, evaluated before the hit way is known
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [VERSION_BITS-1:0] version;
    logic [NUM_L2-1:0]       owners;
    logic [3:0]              count;

    assign version = way_version[w*VERSION_BITS +: VERSION_BITS];
    assign owners  = way_owners[w*NUM_L2 +: NUM_L2];
    assign count   = way_count[w*4 +: 4];

    assign others_way[w]       = owners & ~source_bit;
    assign others_none_way[w]  = (others_way[w] == '0);
    assign others_many_way[w]  = at_least_two(others_way[w]);
    assign next_version_way[w] = version + 1'b1;
    assign next_count_way[w]   = (owners == '0) ? 4'd1 : (&count) ? count : count + 1'b1;

    // seen > V - C, written as seen + C > V to avoid a borrow
    assign observed_way[w]     = (&count) | (({1'b0, request_seen} + {9'b0, count}) > {1'b0, version});
  end

  // Hit way, compared at the end of L1, or the stored way of a replay.
  // A replay is never held by its own entry.
  assign hit_any = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  assign chosen  = replay ? (4'b0001 << replay_way) : way_hit;
  assign held    = region_held | |(way_hit & way_held);

  always_comb begin
    entry_version      = '0;
    entry_next_version = '0;
    entry_owners       = '0;
    entry_others       = '0;
    entry_count        = '0;
    entry_next_count   = '0;
    entry_version_max  = 1'b0;
    entry_seen_equal   = 1'b0;
    entry_observed     = 1'b0;
    entry_others_none  = 1'b0;
    entry_others_many  = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (chosen[w]) begin
        entry_version      = entry_version      | way_version[w*VERSION_BITS +: VERSION_BITS];
        entry_next_version = entry_next_version | next_version_way[w];
        entry_owners       = entry_owners       | way_owners[w*NUM_L2 +: NUM_L2];
        entry_others       = entry_others       | others_way[w];
        entry_count        = entry_count        | way_count[w*4 +: 4];
        entry_next_count   = entry_next_count   | next_count_way[w];
        entry_version_max  = entry_version_max  | way_version_max[w];
        entry_seen_equal   = entry_seen_equal   | way_seen_equal[w];
        entry_observed     = entry_observed     | observed_way[w];
        entry_others_none  = entry_others_none  | others_none_way[w];
        entry_others_many  = entry_others_many  | others_many_way[w];
      end
    end
  end

  // Lowest free way
  assign way_free = ~way_valid & ~way_held;
  assign free_any = |way_free;
  assign free_way = way_free[0] ? 2'd0 :
                    way_free[1] ? 2'd1 :
                    way_free[2] ? 2'd2 :
                                  2'd3;

  // Victim, the first way not held at or after the rotating start
  assign victim_candidate = way_valid & ~way_held;
  assign victim_any       = |victim_candidate;

  always_comb begin
    victim_way = victim_start;
    for (int step = 3; step >= 0; step--) begin
      if (victim_candidate[2'(victim_start + 2'(step))]) begin
        victim_way = 2'(victim_start + 2'(step));
      end
    end
  end

  assign victim_tag = way_tag[victim_way*TAG_BITS +: TAG_BITS];

  // Outcome
  always_comb begin
    response_op      = RSP_RETRY;
    response_version = '0;
    response_owners  = '0;
    response_tag     = request_tag;
    response_region  = 1'b0;
    response_cause   = 1'b1;
    response_entry   = 1'b0;
    response_flag_a  = 1'b0;
    response_flag_b  = 1'b0;
    response_dest    = source_bit;
    write            = 1'b0;
    write_way        = hit_way;
    write_count      = '0;
    allocate         = 1'b0;
    allocate_kind    = KIND_OWNER;
    allocate_way     = hit_way;
    allocate_others  = entry_others;
    allocate_flag    = 1'b0;
    evict            = 1'b0;

    if (replay) begin
      // Release held by a finished recall
      response_op = RSP_REL_ACK;
      write       = 1'b1;
      write_way   = replay_way;
      case (replay_kind)
        KIND_WRAP: begin
          response_version = VERSION_BITS'(1);
          response_flag_b  = 1'b1;
          write_count      = 4'd0;
        end
        KIND_EVICT: begin
          response_version = VERSION_BITS'(1);
          response_owners  = source_bit;
          response_flag_a  = replay_flag;
          write_count      = 4'd1;
        end
        // A releaser that was already an owner keeps the dirty bytes of
        // its earlier releases, so the count goes on rather than restart.
        default: begin
          response_version = entry_next_version;
          response_owners  = source_bit;
          response_flag_a  = replay_flag;
          response_flag_b  = 1'b1;
          write_count      = |(entry_owners & source_bit) ? entry_next_count : 4'd1;
        end
      endcase
    end else if (held) begin
      // Region held by an in-flight entry
      response_op = RSP_RETRY;
    end else begin
      case (request_op)
        OP_ACQUIRE: begin
          if (!hit_any) begin
            response_op     = RSP_ACQ_STALE;
            response_flag_a = 1'b1;
          end else begin
            response_op      = entry_seen_equal ? RSP_ACQ_CURRENT : RSP_ACQ_STALE;
            response_version = entry_version;
            response_owners  = entry_owners;
          end
        end

        OP_RELEASE: begin
          if (!hit_any) begin
            if (free_any) begin
              response_op      = RSP_REL_ACK;
              response_version = VERSION_BITS'(1);
              response_owners  = source_bit;
              response_flag_a  = (request_seen == '0);
              write            = 1'b1;
              write_way        = free_way;
              write_count      = 4'd1;
            end else if (victim_any && !table_full) begin
              response_op     = RSP_RECALL;
              response_tag    = victim_tag;
              response_region = 1'b1;
              response_cause  = 1'b0;
              response_entry  = 1'b1;
              response_flag_a = 1'b1;
              response_dest   = '1;
              allocate        = 1'b1;
              allocate_kind   = KIND_EVICT;
              allocate_way    = victim_way;
              allocate_flag   = (request_seen == '0);
              evict           = 1'b1;
            end
          end else if (entry_version_max) begin
            if (!table_full) begin
              response_op     = RSP_RECALL;
              response_region = 1'b1;
              response_cause  = 1'b0;
              response_entry  = 1'b1;
              response_flag_a = 1'b1;
              response_dest   = '1;
              allocate        = 1'b1;
              allocate_kind   = KIND_WRAP;
            end
          end else if (entry_others_none) begin
            response_op      = RSP_REL_ACK;
            response_version = entry_next_version;
            response_owners  = source_bit;
            response_flag_a  = entry_seen_equal;
            write            = 1'b1;
            write_count      = entry_next_count;
          end else if (entry_observed) begin
            if (!table_full) begin
              response_op     = RSP_RECALL;
              response_region = 1'b1;
              response_cause  = 1'b0;
              response_entry  = 1'b1;
              response_dest   = entry_others;
              allocate        = 1'b1;
              allocate_kind   = KIND_OWNER;
              allocate_flag   = entry_seen_equal;
            end
          end else begin
            response_op      = RSP_REL_ACK;
            response_version = entry_next_version;
            response_owners  = entry_owners | source_bit;
            write            = 1'b1;
            write_count      = entry_next_count;
          end
        end

        OP_READ: begin
          if (!hit_any || entry_others_none) begin
            response_op = RSP_READ_MEMORY;
          end else if (!entry_others_many) begin
            response_op   = RSP_FORWARD;
            response_dest = entry_others;
          end else if (!table_full) begin
            response_op    = RSP_PULL;
            response_entry = 1'b1;
            response_dest  = entry_others;
            allocate       = 1'b1;
            allocate_kind  = KIND_MERGE;
          end
        end

        default: begin
          response_op = RSP_CLEAN_ACK;
          if (hit_any) begin
            response_version = entry_version;
            response_owners  = entry_owners & ~source_bit;
            write            = 1'b1;
            write_count      = (response_owners == '0) ? 4'd0 : entry_count;
          end
        end
      endcase
    end
  end

  // Written word carries the request's tag and the acknowledged state
  assign write_version = response_version;
  assign write_owners  = response_owners;

  // Message with zero routing fields; the response queue adds dest and bank.
  // A RECALL names only its region, so its req and txn fields stay 0.
  always_comb begin
    response_item = '0;
    response_item[RSP_OP_LSB      +: 4]            = response_op;
    response_item[RSP_REQ_LSB     +: 4]            = response_cause ? request_source : 4'd0;
    response_item[RSP_TXN_LSB     +: TXN_BITS]     = response_cause ? request_txn : '0;
    response_item[RSP_LINE_LSB    +: 6]            = response_region ? 6'd0 : request_offset;
    response_item[RSP_LINE_LSB + LINE_SET_LSB +: SET_BITS] = request_set;
    response_item[RSP_LINE_LSB + LINE_TAG_LSB +: TAG_BITS] = response_tag;
    response_item[RSP_VERSION_LSB +: VERSION_BITS] = response_version;
    response_item[RSP_OWNERS_LSB  +: NUM_L2]       = response_owners;
    response_item[RSP_TAG_LSB     +: ENTRY_BITS]   = response_entry ? free_entry : '0;
    response_item[RSP_FLAG_A_BIT]                  = response_flag_a;
    response_item[RSP_FLAG_B_BIT]                  = response_flag_b;
  end

endmodule
