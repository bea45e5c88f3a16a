// Memory BIST engine of a channel: March C- on both rectangle lists and the interval queue.
module fre_bist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_result,
  output logic        hold,
  input  logic        held,
  input  logic        drained,
  output logic        clear,
  output logic        la_bist_en,
  output logic        la_bist_men,
  output logic        la_bist_wen,
  output logic        la_bist_ren,
  output logic [7:0]  la_bist_addr,
  output logic [47:0] la_bist_din,
  input  logic [47:0] la_dout,
  output logic        lb_bist_en,
  output logic        lb_bist_men,
  output logic        lb_bist_wen,
  output logic        lb_bist_ren,
  output logic [7:0]  lb_bist_addr,
  output logic [47:0] lb_bist_din,
  input  logic [47:0] lb_dout,
  output logic        qa_bist_en,
  output logic        qa_bist_men,
  output logic        qa_bist_wen,
  output logic        qa_bist_ren,
  output logic [7:0]  qa_bist_addr,
  output logic [31:0] qa_bist_din,
  input  logic [31:0] qa_dout,
  output logic        qb_bist_en,
  output logic        qb_bist_men,
  output logic        qb_bist_wen,
  output logic        qb_bist_ren,
  output logic [7:0]  qb_bist_addr,
  output logic [31:0] qb_bist_din,
  input  logic [31:0] qb_dout
);

  import fre_pkg::*;

  localparam int RESULT_W = CHANNEL_RESULT_W;

  // PORT REGISTER
  logic request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= bist_req;
    end
  end

  // MARCH
  // Pass A tests both lists and the queue through port A in lockstep, pass B the queue through port B.
  logic        march_start;
  logic        march_busy;
  logic        march_en;
  logic        march_men;
  logic        march_wen;
  logic        march_ren;
  logic [7:0]  march_addr;
  logic [47:0] march_din;
  logic        capture;
  logic        check;
  logic        check_value;
  logic [7:0]  check_addr;
  logic        pass_b;

  fre_march #(
    .ADDR_W (8),
    .DATA_W (48)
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

  assign la_bist_en   = march_en && !pass_b;
  assign la_bist_men  = march_men && !pass_b;
  assign la_bist_wen  = march_wen && !pass_b;
  assign la_bist_ren  = march_ren && !pass_b;
  assign la_bist_addr = march_addr;
  assign la_bist_din  = march_din;

  assign lb_bist_en   = march_en && !pass_b;
  assign lb_bist_men  = march_men && !pass_b;
  assign lb_bist_wen  = march_wen && !pass_b;
  assign lb_bist_ren  = march_ren && !pass_b;
  assign lb_bist_addr = march_addr;
  assign lb_bist_din  = march_din;

  assign qa_bist_en   = march_en && !pass_b;
  assign qa_bist_men  = march_men && !pass_b;
  assign qa_bist_wen  = march_wen && !pass_b;
  assign qa_bist_ren  = march_ren && !pass_b;
  assign qa_bist_addr = march_addr;
  assign qa_bist_din  = march_din[31:0];

  assign qb_bist_en   = march_en && pass_b;
  assign qb_bist_men  = march_men && pass_b;
  assign qb_bist_wen  = march_wen && pass_b;
  assign qb_bist_ren  = march_ren && pass_b;
  assign qb_bist_addr = march_addr;
  assign qb_bist_din  = march_din[31:0];

  // COMPARE
  // Without a scan enable here the capture registers cannot be clock gated, so they load every cycle.
  logic       clear_checks;
  logic       la_fail;
  logic [7:0] la_fail_addr;
  logic       lb_fail;
  logic [7:0] lb_fail_addr;
  logic       qa_fail;
  logic [7:0] qa_fail_addr;
  logic       qb_fail;
  logic [7:0] qb_fail_addr;

  fre_ctrl_check #(
    .ADDR_W (8),
    .DATA_W (48),
    .GATED  (1'b0)
  ) u_check_la (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .clear       (clear_checks),
    .capture     (capture),
    .check       (check && !pass_b),
    .check_value (check_value),
    .check_addr  (check_addr),
    .dout        (la_dout),
    .fail        (la_fail),
    .fail_addr   (la_fail_addr)
  );

  fre_ctrl_check #(
    .ADDR_W (8),
    .DATA_W (48),
    .GATED  (1'b0)
  ) u_check_lb (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .clear       (clear_checks),
    .capture     (capture),
    .check       (check && !pass_b),
    .check_value (check_value),
    .check_addr  (check_addr),
    .dout        (lb_dout),
    .fail        (lb_fail),
    .fail_addr   (lb_fail_addr)
  );

  fre_ctrl_check #(
    .ADDR_W (8),
    .DATA_W (32),
    .GATED  (1'b0)
  ) u_check_qa (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .clear       (clear_checks),
    .capture     (capture),
    .check       (check && !pass_b),
    .check_value (check_value),
    .check_addr  (check_addr),
    .dout        (qa_dout),
    .fail        (qa_fail),
    .fail_addr   (qa_fail_addr)
  );

  fre_ctrl_check #(
    .ADDR_W (8),
    .DATA_W (32),
    .GATED  (1'b0)
  ) u_check_qb (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .clear       (clear_checks),
    .capture     (capture),
    .check       (check && pass_b),
    .check_value (check_value),
    .check_addr  (check_addr),
    .dout        (qb_dout),
    .fail        (qb_fail),
    .fail_addr   (qb_fail_addr)
  );

  // RESULT
  // The queue reports its first failure over both passes, port A first.
  // Padded to 32 entries so that the serial index never reads past the end.
  logic [31:0] result_bits;
  logic [7:0]  queue_fail_addr;

  assign queue_fail_addr = qa_fail ? qa_fail_addr : qb_fail_addr;
  assign result_bits     = {5'b00000, queue_fail_addr, qa_fail || qb_fail, lb_fail_addr, lb_fail, la_fail_addr, la_fail};

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    HOLD,       // input held, waiting until the channel has drained
    TEST_A,
    TEST_B,
    RESTART,    // clear pulse to the datapath
    ANSWER
  } state_t;

  state_t     state;
  logic       withdrawn;
  logic [4:0] result_index;

  // The idle flags are registered and lag the flush marker that hold pushes, so the channel counts as
  // drained only after they have stayed true for four cycles in a row.
  logic [2:0] settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 3'd0;
    end else if ((state != HOLD) || !held || !drained) begin
      settled <= 3'd0;
    end else if (settled != 3'd4) begin
      settled <= settled + 3'd1;
    end
  end

  assign march_start  = ((state == HOLD) && request && held && drained && (settled == 3'd4)) || ((state == TEST_A) && !march_busy);
  assign clear_checks = (state == HOLD) && march_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      hold         <= 1'b0;
      pass_b       <= 1'b0;
      withdrawn    <= 1'b0;
      clear        <= 1'b0;
      bist_ack     <= 1'b0;
      bist_result  <= 1'b0;
      result_index <= 5'd0;
    end else begin
      clear <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            hold  <= 1'b1;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!request) begin
            hold  <= 1'b0;
            state <= IDLE;
          end else if (march_start) begin
            pass_b    <= 1'b0;
            withdrawn <= 1'b0;
            state     <= TEST_A;
          end
        end
        TEST_A: begin
          if (!request) begin
            withdrawn <= 1'b1;
          end
          if (march_start) begin
            pass_b <= 1'b1;
            state  <= TEST_B;
          end
        end
        TEST_B: begin
          if (!request) begin
            withdrawn <= 1'b1;
          end
          if (!march_busy) begin
            clear <= 1'b1;
            state <= RESTART;
          end
        end
        RESTART: begin
          pass_b <= 1'b0;
          if (withdrawn || !request) begin
            hold  <= 1'b0;
            state <= IDLE;
          end else begin
            bist_ack     <= 1'b1;
            bist_result  <= result_bits[0];
            result_index <= 5'd1;
            state        <= ANSWER;
          end
        end
        default: begin
          if (result_index != 5'(RESULT_W)) begin
            bist_result  <= result_bits[result_index];
            result_index <= result_index + 5'd1;
          end else begin
            bist_result <= 1'b0;
            if (!request) begin
              bist_ack <= 1'b0;
              hold     <= 1'b0;
              state    <= IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
