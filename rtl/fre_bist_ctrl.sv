// Memory BIST controller of the top: channel requests, March C- on the queue banks, and the status.
module fre_bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trst_clear,
  input  logic         test_en,
  input  logic         start_req,
  output logic         start_ack,
  output logic [143:0] status,
  output logic [3:0]   chan_bist_req,
  input  logic [3:0]   chan_bist_ack,
  input  logic [3:0]   chan_bist_result,
  input  logic         top_idle,
  output logic         bank0_bist_en,
  output logic         bank0_bist_men,
  output logic         bank0_bist_wen,
  output logic         bank0_bist_ren,
  output logic [8:0]   bank0_bist_addr,
  output logic [63:0]  bank0_bist_din,
  input  logic [63:0]  bank0_dout,
  output logic         bank1_bist_en,
  output logic         bank1_bist_men,
  output logic         bank1_bist_wen,
  output logic         bank1_bist_ren,
  output logic [8:0]   bank1_bist_addr,
  output logic [63:0]  bank1_bist_din,
  input  logic [63:0]  bank1_dout
);

  import fre_pkg::*;

  localparam int RESULT_W = CHANNEL_RESULT_W;
  localparam int MACRO_W  = 1 + BIST_ADDR_W;

  // PORT REGISTERS
  logic [CHANNELS-1:0] channel_ack;
  logic [CHANNELS-1:0] channel_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_ack    <= '0;
      channel_result <= '0;
    end else begin
      channel_ack    <= chan_bist_ack;
      channel_result <= chan_bist_result;
    end
  end

  // START HANDSHAKE
  logic start_seen;

  fre_sync u_start_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_seen)
  );

  // BANK MARCH
  logic        march_start;
  logic        march_busy;
  logic        march_en;
  logic        march_men;
  logic        march_wen;
  logic        march_ren;
  logic [8:0]  march_addr;
  logic [63:0] march_din;
  logic        capture;
  logic        check;
  logic        check_value;
  logic [8:0]  check_addr;

  fre_march #(
    .ADDR_W (9),
    .DATA_W (64)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (march_start),
    .busy        (march_busy),
    .bist_en     (march_en),
    .bist_men    (march_men),
    .bist_wen    (march_wen),
    .bist_ren    (march_ren),
    .bist_addr   (march_addr),
    .bist_din    (march_din),
    .capture     (capture),
    .check       (check),
    .check_value (check_value),
    .check_addr  (check_addr)
  );

  assign bank0_bist_en   = march_en;
  assign bank0_bist_men  = march_men;
  assign bank0_bist_wen  = march_wen;
  assign bank0_bist_ren  = march_ren;
  assign bank0_bist_addr = march_addr;
  assign bank0_bist_din  = march_din;

  assign bank1_bist_en   = march_en;
  assign bank1_bist_men  = march_men;
  assign bank1_bist_wen  = march_wen;
  assign bank1_bist_ren  = march_ren;
  assign bank1_bist_addr = march_addr;
  assign bank1_bist_din  = march_din;

  logic       clear_results;
  logic       bank0_fail;
  logic [8:0] bank0_fail_addr;
  logic       bank1_fail;
  logic [8:0] bank1_fail_addr;

  fre_ctrl_check #(
    .ADDR_W (9),
    .DATA_W (64),
    .GATED  (1'b1)
  ) u_check_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .clear       (clear_results),
    .capture     (capture),
    .check       (check),
    .check_value (check_value),
    .check_addr  (check_addr),
    .dout        (bank0_dout),
    .fail        (bank0_fail),
    .fail_addr   (bank0_fail_addr)
  );

  fre_ctrl_check #(
    .ADDR_W (9),
    .DATA_W (64),
    .GATED  (1'b1)
  ) u_check_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .clear       (clear_results),
    .capture     (capture),
    .check       (check),
    .check_value (check_value),
    .check_addr  (check_addr),
    .dout        (bank1_dout),
    .fail        (bank1_fail),
    .fail_addr   (bank1_fail_addr)
  );

  // CONTROL
  typedef enum logic [2:0] {
    SETTLE,     // after rst_n, until the start synchronizer holds the port's level
    IDLE,
    DRAIN,      // channels asked, waiting for their results and an empty top
    TEST,
    ANSWER
  } state_t;

  state_t              state;
  logic [1:0]          settle_count;
  logic [15:0]         drain_count;
  logic                quiet;           // trst_n seen during the bank test, no answer
  logic                done;
  logic                refused;
  logic                aborted;
  logic [CHANNELS-1:0] channel_done;
  logic                results_in;
  logic                refuse;

  assign results_in    = (&channel_done) && top_idle;
  assign refuse        = (drain_count == 16'hFFFF) && !results_in;
  assign march_start   = (state == DRAIN) && !trst_clear && results_in;
  assign clear_results = (state == IDLE) && start_seen && !trst_clear && !start_ack && (channel_ack == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SETTLE;
      settle_count  <= 2'd0;
      drain_count   <= 16'h0000;
      quiet         <= 1'b0;
      done          <= 1'b0;
      refused       <= 1'b0;
      aborted       <= 1'b0;
      start_ack     <= 1'b0;
      chan_bist_req <= '0;
    end else begin
      case (state)
        // A request still up after rst_n is answered as aborted and never starts a test.
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (trst_clear) begin
            state <= IDLE;
          end else if (settle_count == 2'd2) begin
            if (start_seen) begin
              done      <= 1'b1;
              aborted   <= 1'b1;
              start_ack <= 1'b1;
              state     <= ANSWER;
            end else begin
              state <= IDLE;
            end
          end
        end
        IDLE: begin
          if (clear_results) begin
            done          <= 1'b0;
            refused       <= 1'b0;
            aborted       <= 1'b0;
            quiet         <= 1'b0;
            drain_count   <= 16'h0000;
            chan_bist_req <= '1;
            state         <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 16'd1;
          if (trst_clear) begin
            chan_bist_req <= '0;
            state         <= IDLE;
          end else if (march_start) begin
            state <= TEST;
          end else if (refuse) begin
            chan_bist_req <= '0;
            done          <= 1'b1;
            refused       <= 1'b1;
            start_ack     <= 1'b1;
            state         <= ANSWER;
          end
        end
        // The bank test runs to its end through trst_n, so that the banks return to normal operation.
        TEST: begin
          if (trst_clear) begin
            quiet <= 1'b1;
          end
          if (!march_busy) begin
            chan_bist_req <= '0;
            if (quiet || trst_clear) begin
              state <= IDLE;
            end else begin
              done      <= 1'b1;
              start_ack <= 1'b1;
              state     <= ANSWER;
            end
          end
        end
        default: begin
          if (trst_clear || !start_seen) begin
            start_ack <= 1'b0;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // CHANNEL RESULTS
  // Each result shifts in behind a marker bit, which reaches bit 0 when all 27 bits are in.
  logic [RESULT_W:0] channel_bits [CHANNELS];

  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_bits[n] <= '0;
      end else if (clear_results) begin
        channel_bits[n] <= {1'b1, {RESULT_W{1'b0}}};
      end else if ((state == DRAIN) && refuse) begin
        channel_bits[n] <= '0;
      end else if ((state == DRAIN) && channel_ack[n] && !channel_done[n]) begin
        channel_bits[n] <= {channel_result[n], channel_bits[n][RESULT_W:1]};
      end
    end

    assign channel_done[n] = channel_bits[n][0];
  end

  // STATUS
  logic [BIST_MACROS-1:0] macro_fail;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel_status
    for (genvar k = 0; k < CHANNEL_MACROS; k++) begin : g_macro
      localparam int M = CHANNEL_MACROS * n + k;
      assign macro_fail[M]                      = channel_bits[n][1 + 9 * k];
      assign status[4 + MACRO_W * M]            = channel_bits[n][1 + 9 * k];
      assign status[5 + MACRO_W * M +: 8]       = channel_bits[n][2 + 9 * k +: 8];
      assign status[4 + MACRO_W * M + 9]        = 1'b0;
    end
  end

  assign macro_fail[12]                   = bank0_fail;
  assign macro_fail[13]                   = bank1_fail;
  assign status[4 + MACRO_W * 12]         = bank0_fail;
  assign status[5 + MACRO_W * 12 +: 9]    = bank0_fail_addr;
  assign status[4 + MACRO_W * 13]         = bank1_fail;
  assign status[5 + MACRO_W * 13 +: 9]    = bank1_fail_addr;
  assign status[3:0]                      = {|macro_fail, aborted, refused, done};

endmodule
