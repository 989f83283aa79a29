// =================================================================
// lenok_request_hub.sv  request lanes and bank request credits
// =================================================================

module lenok_request_hub
  import lenok_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Request ports
  input  logic                 req0_valid,
  input  logic [REQ_BITS-1:0]  req0_msg,
  output logic                 req0_ready,
  input  logic                 req1_valid,
  input  logic [REQ_BITS-1:0]  req1_msg,
  output logic                 req1_ready,

  // Bank side
  input  logic [NUM_BANKS-1:0] bank_ready,
  input  logic [NUM_BANKS-1:0] bank_credit,
  output logic                 lane0_valid,
  output logic [REQ_BITS-1:0]  lane0_msg,
  output logic                 lane1_valid,
  output logic [REQ_BITS-1:0]  lane1_msg,

  // Status
  output logic                 banks_ready,
  output logic [1:0]           accept_event
);

  localparam int BANK_LSB = REQ_LINE_LSB + LINE_BANK_LSB;

  logic                 candidate0_valid;
  logic [REQ_BITS-1:0]  candidate0_msg;
  logic                 candidate1_valid;
  logic [REQ_BITS-1:0]  candidate1_msg;
  logic [2:0]           bank0;
  logic [2:0]           bank1;
  logic                 same_bank;
  logic                 contest;
  logic                 lane1_turn;
  logic                 go0;
  logic                 go1;
  logic [NUM_BANKS-1:0] credit_return;
  logic [NUM_BANKS-1:0] credit_one;
  logic [NUM_BANKS-1:0] credit_two;
  logic [NUM_BANKS-1:0] turn;
  logic [3:0]           credit_count [NUM_BANKS];

  // Lanes
  lenok_dispatch_lane #(.WIDTH(REQ_BITS)) u_lane0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (req0_valid),
    .in_data         (req0_msg),
    .in_ready        (req0_ready),
    .admit           (banks_ready),
    .candidate_valid (candidate0_valid),
    .candidate_data  (candidate0_msg),
    .go              (go0),
    .out_valid       (lane0_valid),
    .out_data        (lane0_msg)
  );

  lenok_dispatch_lane #(.WIDTH(REQ_BITS)) u_lane1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (req1_valid),
    .in_data         (req1_msg),
    .in_ready        (req1_ready),
    .admit           (banks_ready),
    .candidate_valid (candidate1_valid),
    .candidate_data  (candidate1_msg),
    .go              (go1),
    .out_valid       (lane1_valid),
    .out_data        (lane1_msg)
  );

  // Dispatch
  // When both lanes want a bank that has one credit, the lanes take turns
  // for it, so that a flood from one port cannot hold the other back. With
  // two credits both go, and lane 0's request is first in the bank.
  assign bank0      = candidate0_msg[BANK_LSB +: 3];
  assign bank1      = candidate1_msg[BANK_LSB +: 3];
  assign same_bank  = candidate0_valid && candidate1_valid && bank0 == bank1;
  assign contest    = same_bank & credit_one[bank0] & ~credit_two[bank0];
  assign lane1_turn = turn[bank0];
  assign go0        = candidate0_valid & credit_one[bank0] & ~(contest & lane1_turn);
  assign go1        = candidate1_valid & (same_bank ? credit_two[bank1] | (contest & lane1_turn)
                                                    : credit_one[bank1]);

  // Turn of each bank, passed on at every contest for its last credit
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (contest) begin
      turn[bank0] <= ~lane1_turn;
    end
  end

  // Bank credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_credit;
    end
  end

  // The count and flags for taking none, one or two credits are formed from
  // registers alone, so the late dispatch decision only selects among them.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    logic       take0;
    logic       take1;
    logic [3:0] available;
    logic [3:0] after_one;
    logic [3:0] after_two;

    assign take0     = go0 && bank0 == 3'(b);
    assign take1     = go1 && bank1 == 3'(b);
    assign available = credit_count[b] + {3'd0, credit_return[b]};
    assign after_one = available - 4'd1;
    assign after_two = available - 4'd2;

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[b] <= 4'(REQ_QUEUE_DEPTH);
        credit_one[b]   <= 1'b1;
        credit_two[b]   <= 1'b1;
      end else if (take0 && take1) begin
        credit_count[b] <= after_two;
        credit_one[b]   <= after_two != 4'd0;
        credit_two[b]   <= after_two >= 4'd2;
      end else if (take0 || take1) begin
        credit_count[b] <= after_one;
        credit_one[b]   <= after_one != 4'd0;
        credit_two[b]   <= after_one >= 4'd2;
      end else begin
        credit_count[b] <= available;
        credit_one[b]   <= available != 4'd0;
        credit_two[b]   <= available >= 4'd2;
      end
    end
  end

  // All banks cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      banks_ready  <= 1'b0;
      accept_event <= 2'b00;
    end else begin
      banks_ready  <= &bank_ready;
      accept_event <= {req1_valid & req1_ready, req0_valid & req0_ready};
    end
  end

endmodule
