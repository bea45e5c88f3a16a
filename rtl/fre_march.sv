// March C- sequencer for the BIST ports of SRAMs tested in lockstep.
module fre_march #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 48
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,          // while busy is low
  output logic              busy,           // until the last compare has been made
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_din,
  output logic              capture,        // read data on dout this cycle
  output logic              check,          // the capture registers hold read data
  output logic              check_value,    // expected background
  output logic [ADDR_W-1:0] check_addr
);

  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_W-1:0] TOP_ADDR = {ADDR_W{1'b1}};

  typedef enum logic [1:0] {
    IDLE,
    ENABLE,     // BIST_EN rises with BIST_MEN low
    RUN,
    DISABLE     // BIST_MEN low before BIST_EN falls
  } phase_t;

  // SEQUENCE
  phase_t            phase;
  logic [2:0]        element;
  logic [ADDR_W-1:0] addr;
  logic              second;          // write half of a read-write element
  logic              element_down;
  logic              next_down;
  logic              two_ops;
  logic              op_write;
  logic              op_value;
  logic              element_end;

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign next_down    = (element == 3'd2) || (element == 3'd3);
  assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign op_write     = (element == 3'd0) || second;
  assign op_value     = second ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign element_end  = (!two_ops || second) && (addr == (element_down ? '0 : TOP_ADDR));

  // Up to up wraps to address 0 and a change of direction keeps the end address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= IDLE;
      element <= 3'd0;
      addr    <= '0;
      second  <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase   <= ENABLE;
            element <= 3'd0;
            addr    <= '0;
            second  <= 1'b0;
          end
        end
        ENABLE: begin
          phase <= RUN;
        end
        RUN: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT) begin
                phase <= DISABLE;
              end
              if (next_down == element_down) begin
                addr <= element_down ? addr - 1'b1 : addr + 1'b1;
              end
            end else begin
              addr <= element_down ? addr - 1'b1 : addr + 1'b1;
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // SRAM PINS
  logic data_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      data_bit  <= 1'b0;
    end else begin
      bist_en   <= (phase != IDLE);
      bist_men  <= (phase == RUN);
      bist_wen  <= (phase == RUN) && op_write;
      bist_ren  <= (phase == RUN) && !op_write;
      bist_addr <= addr;
      data_bit  <= op_value;
    end
  end

  assign bist_din = {DATA_W{data_bit}};

  // COMPARE PIPELINE
  // The read data arrive in the cycle after the read and go into capture registers, so the compare is one cycle later.
  logic [ADDR_W-1:0] capture_addr;
  logic              capture_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture       <= 1'b0;
      capture_value <= 1'b0;
      capture_addr  <= '0;
      check         <= 1'b0;
      check_value   <= 1'b0;
      check_addr    <= '0;
    end else begin
      capture       <= bist_ren;
      capture_value <= data_bit;
      capture_addr  <= bist_addr;
      check         <= capture;
      check_value   <= capture_value;
      check_addr    <= capture_addr;
    end
  end

  assign busy = (phase != IDLE) || bist_en || capture || check;

endmodule
