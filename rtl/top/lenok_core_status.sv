// =================================================================
// lenok_core_status.sv  core counters, snapshot and control crossings
// =================================================================

module lenok_core_status
  import lenok_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Events, one cycle each
  input  logic [1:0]           request_event,
  input  logic [1:0]           response_event,
  input  logic [1:0]           retry_event,
  input  logic                 pull_event,
  input  logic                 reply_event,
  input  logic [NUM_BANKS-1:0][2:0] bank_ecc_corrected,
  input  logic [NUM_BANKS-1:0][2:0] bank_ecc_fatal,
  input  logic                 banks_ready,

  // Snapshot handshake with the register block
  input  logic                 snapshot_request,
  output logic                 snapshot_ack,
  output logic [6:0][31:0]     snapshot_count,
  output logic                 snapshot_ready,

  // Clear and injection requests from the register block
  input  logic                 clear_request,
  output logic                 clear_ack,
  input  logic                 inject_request,
  output logic                 inject_ack,
  input  logic [2:0]           inject_setting_bank,
  input  logic [5:0]           inject_setting_bit_a,
  input  logic [5:0]           inject_setting_bit_b,
  input  logic                 inject_setting_double,

  // Injection broadcast to the banks
  output logic                 inject_valid,
  output logic [2:0]           inject_bank,
  output logic [5:0]           inject_bit_a,
  output logic [5:0]           inject_bit_b,
  output logic                 inject_double
);

  // Counter order: ECC_CORRECTED, ECC_FATAL, REQ, RSP, PULL, REPLY, RETRY
  logic [6:0][31:0]     count;
  logic [NUM_BANKS-1:0][2:0] corrected;
  logic [NUM_BANKS-1:0][2:0] fatal;
  logic [5:0]           corrected_total;
  logic [5:0]           fatal_total;
  logic [5:0]           corrected_added;
  logic [5:0]           fatal_added;
  logic [32:0]          corrected_sum;
  logic [32:0]          fatal_sum;
  logic                 snapshot_sync;
  logic                 snapshot_capture;
  logic                 snapshot_clk;
  logic                 clear_sync;
  logic                 clear_pulse;
  logic                 inject_sync;
  logic                 inject_start;

  // Requests from the fabric domain
  lenok_sync u_snapshot_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_sync)
  );

  lenok_sync u_clear_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_sync)
  );

  lenok_sync u_inject_sync (
    .clk (clk),
    .d   (inject_request),
    .q   (inject_sync)
  );

  // Rising edges of clear and inject
  // The edge registers follow the request through a core reset, so a request
  // that is high when the reset ends is acknowledged without acting.
  always_ff @(posedge clk) begin
    clear_ack  <= clear_sync;
    inject_ack <= inject_sync;
  end

  assign inject_start = inject_sync & ~inject_ack & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pulse  <= 1'b0;
      inject_valid <= 1'b0;
    end else begin
      clear_pulse  <= clear_sync & ~clear_ack;
      inject_valid <= inject_start;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_start) begin
      inject_bank   <= inject_setting_bank;
      inject_bit_a  <= inject_setting_bit_a;
      inject_bit_b  <= inject_setting_bit_b;
      inject_double <= inject_setting_double;
    end
  end

  // Error reports from the banks, up to four of each kind a cycle each
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= '0;
      fatal     <= '0;
    end else begin
      corrected <= bank_ecc_corrected;
      fatal     <= bank_ecc_fatal;
    end
  end

  always_comb begin
    corrected_total = 6'd0;
    fatal_total     = 6'd0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      corrected_total = corrected_total + {3'd0, corrected[k]};
      fatal_total     = fatal_total + {3'd0, fatal[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_added <= '0;
      fatal_added     <= '0;
    end else begin
      corrected_added <= corrected_total;
      fatal_added     <= fatal_total;
    end
  end

  assign corrected_sum = {1'b0, count[0]} + {27'd0, corrected_added};
  assign fatal_sum     = {1'b0, count[1]} + {27'd0, fatal_added};

  // Saturating error counters
  always_ff @(posedge clk) begin
    if (rst || clear_pulse) begin
      count[0] <= '0;
      count[1] <= '0;
    end else begin
      count[0] <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      count[1] <= fatal_sum[32] ? '1 : fatal_sum[31:0];
    end
  end

  // Wrapping event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count[2] <= '0;
      count[3] <= '0;
      count[4] <= '0;
      count[5] <= '0;
      count[6] <= '0;
    end else begin
      count[2] <= count[2] + {31'd0, request_event[0]} + {31'd0, request_event[1]};
      count[3] <= count[3] + {31'd0, response_event[0]} + {31'd0, response_event[1]};
      count[4] <= count[4] + {31'd0, pull_event};
      count[5] <= count[5] + {31'd0, reply_event};
      count[6] <= count[6] + {31'd0, retry_event[0]} + {31'd0, retry_event[1]};
    end
  end

  // Snapshot, captured on the request's rising edge and held until the next
  // The acknowledge stays low through a core reset, so the register block
  // never copies a value captured before the reset.
  assign snapshot_capture = snapshot_sync & ~snapshot_ack & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_sync;
    end
  end

  lenok_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_count <= count;
    snapshot_ready <= banks_ready;
  end

endmodule
