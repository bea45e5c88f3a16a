`timescale 1ns/1ps

// SRAM FAULTS
// The SRAM modules below stand in for the kit's macro views. Each wraps the kit's behavioural core and can
// return chosen read-data bits stuck at one address of one port, as a stuck-at cell or a faulty sense amplifier
// would. The bench arms the faults through this package, because it may not reach into the design.
package swingle_fre_tb_faults;

  localparam int SLOTS = 8;
  localparam int MACROS = 14;

  bit       armed [SLOTS];
  int       macro [SLOTS];
  bit [1:0] ports [SLOTS];      // bit 0 port A, bit 1 port B
  int       address [SLOTS];
  int       position [SLOTS];
  bit       value [SLOTS];

  function automatic bit contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Macro m as BIST_STATUS numbers it: channel m / 3 (list A, list B, queue), then the top's banks 0 and 1. A
  // netlist keeps a flattened hierarchy in escaped names, which simulators spell in their own ways, so the escapes
  // and spaces go first and the macro's own instance names are sought after the channel's.
  function automatic int macro_at(input string raw);
    string path;
    string name;
    path = "";
    for (int i = 0; i < raw.len(); i++)
      if (raw[i] != "\\" && raw[i] != " ") path = {path, raw.substr(i, i)};
    for (int m = 0; m < MACROS; m++) begin
      if (m >= 12) begin
        if (contains(path, $sformatf("u_bank%0d.u_macro.", m - 12))) return m;
      end else begin
        case (m % 3)
          0: name = "u_list_a.u_macro.";
          1: name = "u_list_b.u_macro.";
          default: name = "u_queue.u_macro.";
        endcase
        if (contains(path, $sformatf("u_channel%0d.", m / 3)) && contains(path, name)) return m;
      end
    end
    return -1;
  endfunction

  function automatic void stuck(input int m, input int port, input int at, output logic [63:0] mask,
                                output logic [63:0] bits);
    mask = '0;
    bits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (armed[s] && macro[s] == m && ports[s][port] && address[s] == at) begin
        mask[position[s]] = 1'b1;
        bits[position[s]] = value[s];
      end
    end
  endfunction

endpackage

// Read data of one port, with the stuck bits of the address last read
module swingle_fre_tb_read_port #(
  parameter int DATA = 48,
  parameter int ADDRESS = 8,
  parameter int PORT = 0
) (
  input  logic               clk,
  input  logic               men,
  input  logic               ren,
  input  logic [ADDRESS-1:0] addr,
  input  logic [DATA-1:0]    raw,
  output logic [DATA-1:0]    dout
);

  import swingle_fre_tb_faults::*;

  int macro_number = -1;
  logic [DATA-1:0] mask = '0;
  logic [DATA-1:0] bits = '0;

  initial begin
    macro_number = macro_at($sformatf("%m"));
    if (macro_number < 0) $fatal(1, "BENCH FAIL: SRAM %m matches no macro of BIST_STATUS, so no fault can reach it");
  end

  always @(posedge clk) begin
    if (men && ren) begin
      logic [63:0] stuck_mask;
      logic [63:0] stuck_bits;
      stuck(macro_number, PORT, int'(addr), stuck_mask, stuck_bits);
      mask <= stuck_mask[DATA-1:0];
      bits <= stuck_bits[DATA-1:0];
    end
  end

  assign dout = (raw & ~mask) | (bits & mask);

endmodule

module swingle_fre_tb_sram_1p #(
  parameter int DATA = 48,
  parameter int ADDRESS = 8
) (
  input  logic               A_CLK,
  input  logic               A_MEN,
  input  logic               A_WEN,
  input  logic               A_REN,
  input  logic [ADDRESS-1:0] A_ADDR,
  input  logic [DATA-1:0]    A_DIN,
  input  logic               A_DLY,
  output logic [DATA-1:0]    A_DOUT,
  input  logic [DATA-1:0]    A_BM,
  input  logic               A_BIST_CLK,
  input  logic               A_BIST_EN,
  input  logic               A_BIST_MEN,
  input  logic               A_BIST_WEN,
  input  logic               A_BIST_REN,
  input  logic [ADDRESS-1:0] A_BIST_ADDR,
  input  logic [DATA-1:0]    A_BIST_DIN,
  input  logic [DATA-1:0]    A_BIST_BM
);

  wire [DATA-1:0] read_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (DATA),
    .P_ADDR_WIDTH (ADDRESS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (read_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  swingle_fre_tb_read_port #(
    .DATA    (DATA),
    .ADDRESS (ADDRESS),
    .PORT    (0)
  ) u_port_a (
    .clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .raw  (read_data),
    .dout (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  swingle_fre_tb_sram_1p #(.DATA(48), .ADDRESS(8)) u_sram (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  swingle_fre_tb_sram_1p #(.DATA(64), .ADDRESS(9)) u_sram (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  wire [31:0] read_a;
  wire [31:0] read_b;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (read_a),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (read_b),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  swingle_fre_tb_read_port #(
    .DATA    (32),
    .ADDRESS (8),
    .PORT    (0)
  ) u_port_a (
    .clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .raw  (read_a),
    .dout (A_DOUT)
  );

  swingle_fre_tb_read_port #(
    .DATA    (32),
    .ADDRESS (8),
    .PORT    (1)
  ) u_port_b (
    .clk  (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .men  (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .ren  (B_BIST_EN ? B_BIST_REN : B_REN),
    .addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .raw  (read_b),
    .dout (B_DOUT)
  );

endmodule

module swingle_fre_tb;

  // RUN FILES AND OPERATIONS

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int CHANNEL_DEPTH = 16384;
  localparam int MARKS = 256;

  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_SEGMENT = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_TREADY = 8'h06;
  localparam logic [7:0] OP_RING = 8'h07;
  localparam logic [7:0] OP_RING_RAW = 8'h08;
  localparam logic [7:0] OP_RING_CUT = 8'h09;
  localparam logic [7:0] OP_RING_RESET = 8'h0A;
  localparam logic [7:0] OP_BIST_START = 8'h0B;
  localparam logic [7:0] OP_BIST_WAIT = 8'h0C;
  localparam logic [7:0] OP_TAP = 8'h0D;
  localparam logic [7:0] OP_FIGURE = 8'h0E;
  localparam logic [7:0] OP_LATENCY = 8'h0F;
  localparam logic [7:0] OP_END = 8'h10;
  localparam logic [7:0] OP_RING_IDLE = 8'h11;
  localparam logic [7:0] OP_ROTATION = 8'h12;
  localparam logic [7:0] OP_FAULT = 8'h13;
  localparam logic [7:0] OP_BIST_MACRO = 8'h14;
  localparam logic [7:0] OP_HEADER = 8'hFF;

  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_DONE = 2'b11;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1F4E0001;

  localparam real RING_PERIOD = 33.333;
  localparam real TCK_PERIOD = 66.666;

  // DESIGN TIMING

  // The rising clk edge, counted from the rise of rst_n, after which fail<n>_ready first reads high. It
  // is the same on every channel (Swingle-FRE interface, Clocks and resets).
  localparam int READY_RELEASE_EDGE = 4;

  // clk cycles of a BIST started on an idle datapath, from the Update-DR of the start to the first
  // BIST_CTRL capture that reads 0, as measured on the RTL. The tolerance is about one poll either side.
  localparam int BIST_IDLE_CYCLES = 10357;
  localparam int BIST_IDLE_TOLERANCE = 64;

  // CLOCKS

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b1;
  logic clk_run = 1'b1;
  real clk_period = 8.695;

  // CLK can be held low through a reset in test mode
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    forever begin
      #(clk_period / 2.0);
      clk = clk_run ? ~clk : 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // TCK can be held low for the start from trst_n
  initial begin
    #7.7;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic [3:0] fail_valid = '0;
  logic [3:0] fail_row_start = '0;
  logic [63:0] fail_data [4];
  logic [13:0] fail_row [4];
  wire [3:0] fail_ready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  logic m_axis_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  swingle_fre dut (
    .clk(clk),
    .rst_n(rst_n),
    .fail0_valid(fail_valid[0]),
    .fail0_data(fail_data[0]),
    .fail0_row(fail_row[0]),
    .fail0_row_start(fail_row_start[0]),
    .fail0_ready(fail_ready[0]),
    .fail1_valid(fail_valid[1]),
    .fail1_data(fail_data[1]),
    .fail1_row(fail_row[1]),
    .fail1_row_start(fail_row_start[1]),
    .fail1_ready(fail_ready[1]),
    .fail2_valid(fail_valid[2]),
    .fail2_data(fail_data[2]),
    .fail2_row(fail_row[2]),
    .fail2_row_start(fail_row_start[2]),
    .fail2_ready(fail_ready[2]),
    .fail3_valid(fail_valid[3]),
    .fail3_data(fail_data[3]),
    .fail3_row(fail_row[3]),
    .fail3_row_start(fail_row_start[3]),
    .fail3_ready(fail_ready[3]),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tready(m_axis_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE

  string test_name = "workload";
  logic [127:0] stim [STIM_DEPTH];
  logic [63:0] expect_file [EXPECT_DEPTH];
  int command_count = 0;
  int unsigned seed = 1;
  int watchdog_us = 1000;
  bit random_start = 1'b0;

  logic [63:0] expected [4][CHANNEL_DEPTH];
  int expected_count [4] = '{0, 0, 0, 0};
  longint unsigned appear_at [4][CHANNEL_DEPTH];
  int got [4] = '{0, 0, 0, 0};
  int limit [4] = '{0, 0, 0, 0};
  int lost [4] = '{0, 0, 0, 0};

  int pending [4][$];
  bit head_loaded [4] = '{0, 0, 0, 0};
  bit head_offered [4] = '{0, 0, 0, 0};
  int gap_left [4] = '{0, 0, 0, 0};
  int accepted [4] = '{0, 0, 0, 0};
  int held [4] = '{0, 0, 0, 0};
  longint unsigned mark_offer [MARKS];
  longint unsigned mark_accept [MARKS];

  int ready_mode = 0;
  int ready_longest = 1;
  int ready_permille = 0;
  int ready_low_left = 0;
  bit hold_valid = 1'b0;
  logic [63:0] hold_data = '0;
  longint unsigned appear_cycle = 0;
  int words_sent = 0;
  int stall_cycles = 0;

  bit finished = 1'b0;
  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;
  bit tap_checks = 1'b0;
  int since_release = 0;
  int errors = 0;
  longint unsigned latency_worst = 0;
  bit latency_seen = 1'b0;
  longint unsigned bist_start_cycle = 0;
  longint unsigned capture_cycle = 0;
  logic [9:0] bist_expected [14];

  bit rotation_on = 1'b0;
  int rotation_from [4] = '{0, 0, 0, 0};
  int rotation_to [4] = '{0, 0, 0, 0};
  int rotation_last = -1;
  int rotation_checked = 0;

  logic [8:0] ring_tx [$];
  logic [7:0] ring_flits [$];
  logic [71:0] ring_rx [$];
  longint unsigned ring_driven = 0;

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_state_t;
  tap_state_t tap_state = TLR;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic string rect_text(input logic [63:0] word);
    return $sformatf("%016h (channel %0d rows %0d..%0d columns %0d..%0d count %0d)", word, word[63:62],
                     word[61:48], word[47:34], word[33:24], word[23:14], word[13:0]);
  endfunction

  // FAIL INPUT DRIVERS

  // Words are presented after the falling edge and ready is read then, which is the value that the
  // rising edge will see because ready comes from a register.
  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      bit offer;
      offer = 1'b0;
      if (pending[n].size() != 0) begin
        int index;
        index = pending[n][0];
        if (!head_loaded[n]) begin
          gap_left[n] = int'(stim[index][95:80]);
          head_loaded[n] = 1'b1;
        end
        if (gap_left[n] != 0) begin
          gap_left[n]--;
        end else begin
          int mark;
          mark = int'(stim[index][79:64]);
          offer = 1'b1;
          fail_valid[n] = 1'b1;
          fail_data[n] = stim[index][63:0];
          fail_row[n] = stim[index][109:96];
          fail_row_start[n] = stim[index][111];
          if (!head_offered[n] && mark != 0) mark_offer[mark] = cycle + 1;
          head_offered[n] = 1'b1;
          if (fail_ready[n] === 1'b1) begin
            if (mark != 0) mark_accept[mark] = cycle + 1;
            accepted[n]++;
            void'(pending[n].pop_front());
            head_loaded[n] = 1'b0;
            head_offered[n] = 1'b0;
          end else begin
            held[n]++;
          end
        end
      end
      if (!offer) begin
        fail_valid[n] = 1'b0;
        fail_data[n] = {$urandom, $urandom};
        fail_row[n] = 14'($urandom);
        fail_row_start[n] = 1'($urandom);
      end
      if (core_checks && (!rst_n || (since_release < 2 && !scan_mode)) && fail_ready[n] !== 1'b0)
        fail($sformatf("fail%0d_ready high while the datapath is in reset", n));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) since_release <= 0;
    else if (since_release < 8) since_release <= since_release + 1;
  end

  // READY AFTER THE RELEASE OF RST_N

  realtime clk_rise_at = 0.0;
  bit release_open = 1'b0;
  int release_edge = 0;
  int release_ready_edge [4] = '{0, 0, 0, 0};
  bit [3:0] release_seen = '0;
  int releases_checked = 0;

  always @(posedge clk) begin
    clk_rise_at = $realtime;
    if (release_open && rst_n) release_edge++;
  end

  // The count holds outside test mode only. Until the TAP has been reset, from a random start, test mode may be
  // on, and the reset synchronizers are then bypassed.
  bit tap_known = 1'b0;
  bit scan_mode = 1'b0;

  always @(negedge trst_n) tap_known = 1'b1;

  // The edge count is exact only with the release well clear of a rising clk edge
  always @(posedge rst_n) begin
    if (core_checks && tap_known && !scan_mode) begin
      if ($realtime - clk_rise_at < 1.0 || clk_rise_at + clk_period - $realtime < 1.0)
        fail($sformatf("rst_n released %0.3f ns after a rising clk edge, too close to count edges",
                       $realtime - clk_rise_at));
      release_open = 1'b1;
      release_edge = 0;
      release_seen = '0;
    end
  end

  always @(negedge rst_n) release_open = 1'b0;

  always @(negedge clk) begin
    if (release_open && rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (!release_seen[n] && fail_ready[n] === 1'b1) begin
          release_seen[n] = 1'b1;
          release_ready_edge[n] = release_edge;
        end
      end
      if (release_seen == 4'hF) begin
        release_open = 1'b0;
        releases_checked++;
        if (release_ready_edge[0] != READY_RELEASE_EDGE || release_ready_edge[1] != READY_RELEASE_EDGE ||
            release_ready_edge[2] != READY_RELEASE_EDGE || release_ready_edge[3] != READY_RELEASE_EDGE)
          fail($sformatf("fail_ready rose after clk edges %0d %0d %0d %0d from the rst_n release, not %0d",
                         release_ready_edge[0], release_ready_edge[1], release_ready_edge[2],
                         release_ready_edge[3], READY_RELEASE_EDGE));
      end else if (release_edge > 64) begin
        release_open = 1'b0;
        fail($sformatf("fail_ready still low on channels %b 64 clk edges after the rst_n release", ~release_seen));
      end
    end
  end

  // STREAM SINK AND CHECKER

  // While all four channels have words waiting at the arbiter, each word must come from the channel after
  // the one before. The stimulus gives the window of word indices, per channel, in which that holds.
  task automatic check_rotation(input int n);
    if (got[n] < rotation_from[n] || got[n] >= rotation_to[n]) begin
      rotation_last = -1;
    end else begin
      if (rotation_last >= 0) begin
        if (n != (rotation_last + 1) % 4)
          fail($sformatf("stream word %0d of channel %0d follows a word of channel %0d, out of round-robin turn",
                         got[n], n, rotation_last));
        rotation_checked++;
      end
      rotation_last = n;
    end
  endtask

  task automatic take(input logic [63:0] word, input longint unsigned appeared);
    int n;
    n = int'(word[63:62]);
    if (got[n] >= limit[n]) begin
      fail($sformatf("unexpected stream word %s, channel %0d already gave its %0d expected words",
                     rect_text(word), n, limit[n]));
    end else begin
      if (word !== expected[n][got[n]])
        fail($sformatf("stream word %0d of channel %0d is %s, expected %s", got[n], n, rect_text(word),
                       rect_text(expected[n][got[n]])));
      appear_at[n][got[n]] = appeared;
      if (rotation_on) check_rotation(n);
      got[n]++;
    end
    words_sent++;
  endtask

  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: begin
        if (ready_low_left != 0) begin
          ready_low_left--;
          m_axis_tready = 1'b0;
        end else if ($urandom_range(999) < ready_permille) begin
          ready_low_left = $urandom_range(ready_longest, 1) - 1;
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
      2: m_axis_tready = 1'b0;
      default: m_axis_tready = 1'($urandom);
    endcase

    if (core_checks) begin
      if (!rst_n || (since_release < 2 && !scan_mode)) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the datapath is in reset");
        hold_valid = 1'b0;
      end else if (m_axis_tvalid === 1'b1) begin
        if (!hold_valid) appear_cycle = cycle;
        else if (m_axis_tdata !== hold_data)
          fail($sformatf("m_axis_tdata changed from %016h to %016h while not taken", hold_data, m_axis_tdata));
        if (m_axis_tready) begin
          take(m_axis_tdata, appear_cycle);
          hold_valid = 1'b0;
        end else begin
          hold_valid = 1'b1;
          hold_data = m_axis_tdata;
          if (stall_cycles < 65535) stall_cycles++;
        end
      end else begin
        if (hold_valid) fail("m_axis_tvalid fell before its word was taken");
        hold_valid = 1'b0;
      end
    end
  end

  // REGISTER RING DRIVER AND MONITOR

  always @(negedge ring_clk) begin
    if (ring_tx.size() != 0) begin
      logic [8:0] flit;
      flit = ring_tx.pop_front();
      ring_in_valid = flit[8];
      ring_in_data = flit[8] ? flit[7:0] : 8'($urandom);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
    ring_driven++;

    if (ring_checks && ring_rst_n) begin
      if (ring_out_valid === 1'b1) begin
        ring_flits.push_back(ring_out_data);
      end else if (ring_flits.size() != 0) begin
        logic [71:0] packet;
        packet = '0;
        packet[71:64] = 8'(ring_flits.size());
        for (int i = 0; i < 8 && i < ring_flits.size(); i++) packet[8*i +: 8] = ring_flits[i];
        ring_rx.push_back(packet);
        ring_flits.delete();
      end
    end else begin
      ring_flits.delete();
    end
  end

  task automatic ring_wait_driven();
    while (ring_tx.size() != 0) @(negedge ring_clk);
  endtask

  task automatic ring_send(input logic [1:0] op, input logic [2:0] hop, input logic [7:0] addr,
                           input logic [15:0] data, input bit leading_idle = 1'b1);
    if (leading_idle) ring_tx.push_back(9'h000);
    ring_tx.push_back({1'b1, op, hop, 3'b000});
    ring_tx.push_back({1'b1, addr});
    ring_tx.push_back({1'b1, data[15:8]});
    ring_tx.push_back({1'b1, data[7:0]});
    ring_tx.push_back(9'h000);
  endtask

  task automatic ring_receive(input int timeout, output bit found, output logic [71:0] packet);
    int waited;
    waited = 0;
    found = 1'b0;
    packet = '0;
    while (ring_rx.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx.size() != 0) begin
      packet = ring_rx.pop_front();
      found = 1'b1;
    end
  endtask

  task automatic ring_check(input logic [71:0] packet, input int node, input logic [1:0] op,
                            input logic [7:0] addr, input logic [15:0] sent, input bit served,
                            input logic [15:0] expect_data, input logic [15:0] mask, input string what);
    logic [1:0] out_op;
    logic [2:0] out_hop;
    logic [15:0] data;
    out_op = packet[7:6];
    out_hop = packet[5:3];
    data = {packet[23:16], packet[31:24]};
    if (packet[71:64] != 8'd4) begin
      fail($sformatf("%s: %0d flits came back from the ring, not 4", what, packet[71:64]));
    end else begin
      if (out_hop != 3'(node - 5) || packet[2:0] != 3'b000)
        fail($sformatf("%s: header %02h came back, hop count should be %0d", what, packet[7:0], 3'(node - 5)));
      if (packet[15:8] != addr)
        fail($sformatf("%s: address %02h came back for %02h", what, packet[15:8], addr));
      if (served) begin
        if (out_op != RING_DONE) fail($sformatf("%s: node %0d did not serve the packet (op %b)", what, node, out_op));
        if ((data & mask) != (expect_data & mask))
          fail($sformatf("%s: node %0d register %02h reads %04h, expected %04h (mask %04h)", what, node, addr,
                         data, expect_data, mask));
      end else begin
        if (out_op != op) fail($sformatf("%s: op %b came back for an unserved %b", what, out_op, op));
        if (data != sent) fail($sformatf("%s: unserved packet data changed to %04h", what, data));
      end
    end
  endtask

  task automatic ring_access(input int node, input logic [1:0] op, input logic [7:0] addr, input logic [15:0] sent,
                             input int flags, input logic [15:0] expect_data, input logic [15:0] mask);
    bit found;
    logic [71:0] packet;
    string what;
    what = $sformatf("ring %s node %0d address %02h", op == RING_WRITE ? "write" : (op == RING_READ ? "read" : "packet"),
                     node, addr);
    if ((flags & 4) != 0) expect_data = 16'(words_sent);
    if ((flags & 8) != 0) expect_data = 16'(stall_cycles);
    ring_rx.delete();
    ring_send(op, 3'(node), addr, sent, (flags & 32) == 0);
    ring_wait_driven();
    if ((flags & 64) != 0) return;
    ring_receive(200, found, packet);
    if ((flags & 128) != 0) begin
      if (found) fail($sformatf("%s: %0d flits came back, though the ring was in reset", what, packet[71:64]));
    end else if (!found) begin
      if ((flags & 1) == 0) fail($sformatf("%s: nothing came back from the ring", what));
    end else if ((flags & 16) == 0) begin
      ring_check(packet, node, op, addr, sent, (flags & 2) == 0, expect_data, mask, what);
    end
    repeat (2) @(negedge ring_clk);
  endtask

  // TAP

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SEL_DR : RTI;
      SEL_DR: return mode ? SEL_IR : CAP_DR;
      CAP_DR: return mode ? EX1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EX1_DR : SHIFT_DR;
      EX1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EX2_DR : PAUSE_DR;
      EX2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR: return mode ? SEL_DR : RTI;
      SEL_IR: return mode ? TLR : CAP_IR;
      CAP_IR: return mode ? EX1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EX1_IR : SHIFT_IR;
      EX1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EX2_IR : PAUSE_IR;
      EX2_IR: return mode ? UPD_IR : SHIFT_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  // TMS and TDI change after the falling edge, and TDO, which changes on the falling edge, is read at the rising one
  task automatic tap_cycle(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo is %b outside a shift state", tdo));
    if (tap_state == CAP_DR) capture_cycle = cycle;
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_move(input logic mode);
    logic unused;
    tap_cycle(mode, 1'b0, unused);
  endtask

  task automatic tap_reset_tms();
    repeat (5) tap_move(1'b1);
    if (tap_state != TLR) fail("TAP model not in Test-Logic-Reset");
    tap_move(1'b0);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    if (tap_state == TLR) tap_move(1'b0);
    if (tap_state != RTI) fail("TAP not in Run-Test/Idle before an IR scan");
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, code[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [143:0] data_in, output logic [143:0] data_out);
    if (tap_state == TLR) tap_move(1'b0);
    if (tap_state != RTI) fail("TAP not in Run-Test/Idle before a DR scan");
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // The same scan, left through Exit1-DR, Pause-DR and Exit2-DR before each listed bit. The data
  // register must hold in those states, so the bits read must not change.
  task automatic tap_dr_paused(input int length, input int pause_before [$], input int pause_cycles,
                               output logic [143:0] data_out);
    if (tap_state == TLR) tap_move(1'b0);
    if (tap_state != RTI) fail("TAP not in Run-Test/Idle before a DR scan");
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(0 inside {pause_before});
    if (0 inside {pause_before}) tap_pause(pause_cycles);
    for (int i = 0; i < length; i++) begin
      bit pause_next;
      pause_next = i < length - 1 && (i + 1) inside {pause_before};
      tap_cycle(i == length - 1 || pause_next, 1'b0, data_out[i]);
      if (pause_next) tap_pause(pause_cycles);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_pause(input int pause_cycles);
    if (tap_state != EX1_DR) fail("TAP model not in Exit1-DR before a pause");
    repeat (pause_cycles) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    if (tap_state != SHIFT_DR) fail("TAP model not back in Shift-DR after a pause");
  endtask

  always @(tdo) begin
    if (tap_checks && trst_n && tck === 1'b1) fail("tdo changed while tck was high");
  end

  task automatic check_idcode(input string when);
    logic [143:0] value;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE reads %08h %s", value[31:0], when));
  endtask

  task automatic tap_check(input int which);
    logic [143:0] value;
    logic [143:0] pattern;
    case (which)
      0: begin
        tap_reset_tms();
        check_idcode("after five TMS ones");
        tap_ir(IR_IDCODE);
        check_idcode("after loading IDCODE");
      end
      1: begin
        pattern = 144'h1B5;
        foreach (value[i]) value[i] = 1'b0;
        for (int k = 0; k < 3; k++) begin
          tap_ir(k == 0 ? IR_BYPASS : (k == 1 ? 4'b0101 : IR_SCAN_MODE));
          tap_dr(10, pattern, value);
          if (value[0] !== 1'b0 || value[9:1] !== pattern[8:0])
            fail($sformatf("bypass path under instruction %0d gave %03h for %03h", k, value[9:0], pattern[9:0]));
        end
        tap_reset_tms();
        check_idcode("after bypass");
      end
      2: begin
        // release trst_n with TCK stopped, then Shift-IR must follow TMS 0,1,1,0,0 with no preamble
        logic [3:0] captured;
        tck_run = 1'b0;
        wait (tck == 1'b0);
        #(TCK_PERIOD);
        tms = 1'b1;
        trst_n = 1'b0;
        tap_checks = 1'b1;
        #(TCK_PERIOD);
        trst_n = 1'b1;
        tap_state = TLR;
        #(TCK_PERIOD);
        if (tdo !== 1'b0) fail("tdo not low after trst_n");
        tms = 1'b0;
        tck_run = 1'b1;
        @(posedge tck);
        tap_state = tap_next(tap_state, 1'b0);
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        if (tap_state != SHIFT_IR) fail("TAP model not in Shift-IR");
        for (int i = 0; i < 4; i++) tap_cycle(i == 3, IR_IDCODE[i], captured[i]);
        if (captured !== 4'b0001)
          fail($sformatf("after trst_n and TMS 0,1,1,0,0 the IR scan gave %b, not the captured 0001", captured));
        tap_move(1'b1);
        tap_move(1'b0);
        check_idcode("after the start from trst_n");
      end
      3: begin
        tap_ir(IR_BIST_STATUS);
        tap_dr(144, '0, value);
        if (value !== '0) fail($sformatf("BIST_STATUS reads %036h, expected zero", value));
      end
      4: begin
        // trst_n in the middle of a DR scan, then TMS low at the first rising edge after the release
        logic [9:0] shifted;
        if (tap_state == TLR) tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 10; i++) tap_cycle(1'b0, 1'b1, shifted[i]);
        if (tap_state != SHIFT_DR || shifted !== IDCODE[9:0])
          fail($sformatf("IDCODE scan before trst_n gave %03h", shifted));
        @(posedge tck);
        #1;
        tms = 1'b1;
        trst_n = 1'b0;
        #35;
        trst_n = 1'b1;
        tap_state = TLR;
        #0.1;
        tms = 1'b0;
        @(posedge tck);
        tap_state = tap_next(tap_state, 1'b0);
        check_idcode("after trst_n during a scan");
      end
      5: begin
        tap_ir(IR_BIST_CTRL);
        tap_dr(1, '0, value);
        if (value[0] !== 1'b0) fail("BIST_CTRL captures 1 with no request outstanding");
      end
      6: begin
        tap_ir(IR_SCAN_MODE);
        scan_mode = 1'b1;
      end
      7: begin
        tap_reset_tms();
        scan_mode = 1'b0;
        check_idcode("after test mode");
      end
      default: fail($sformatf("unknown TAP check %0d", which));
    endcase
  endtask

  // RESETS

  task automatic core_reset_cut();
    for (int n = 0; n < 4; n++) begin
      if (got[n] > limit[n]) fail($sformatf("channel %0d sent more words than its segment holds", n));
      lost[n] += limit[n] - got[n];
      got[n] = limit[n];
    end
    hold_valid = 1'b0;
    words_sent = 0;
    stall_cycles = 0;
    core_checks = 1'b1;
  endtask

  task automatic assert_resets(input int which);
    if ((which & 1) != 0) begin
      rst_n = 1'b0;
      core_reset_cut();
    end
    if ((which & 2) != 0) begin
      ring_rst_n = 1'b0;
      ring_checks = 1'b1;
      ring_rx.delete();
    end
    if ((which & 4) != 0) begin
      tms = 1'b1;
      trst_n = 1'b0;
      tap_checks = 1'b1;
      scan_mode = 1'b0;
    end
  endtask

  task automatic release_resets(input int which);
    if ((which & 1) != 0) rst_n = 1'b1;
    if ((which & 2) != 0) ring_rst_n = 1'b1;
    if ((which & 4) != 0) begin
      trst_n = 1'b1;
      tap_state = TLR;
    end
  endtask

  task automatic apply_resets(input int which, input real core_ns, input real ring_ns, input real tap_ns);
    assert_resets(which);
    fork
      if ((which & 1) != 0) begin
        #(core_ns);
        release_resets(1);
      end
      if ((which & 2) != 0) begin
        #(ring_ns);
        release_resets(2);
      end
      if ((which & 4) != 0) begin
        #(tap_ns);
        release_resets(4);
      end
    join
  endtask

  task automatic sync_inputs();
    int waited;
    waited = 0;
    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited == 2000000) begin
        fail($sformatf("fail words not taken: %0d %0d %0d %0d still waiting", pending[0].size(),
                       pending[1].size(), pending[2].size(), pending[3].size()));
        $finish;
      end
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_words(input logic [63:0] counts, input int timeout, input string what);
    int waited;
    waited = 0;
    while (waited < timeout && (got[0] < int'(counts[15:0]) || got[1] < int'(counts[31:16]) ||
                                got[2] < int'(counts[47:32]) || got[3] < int'(counts[63:48]))) begin
      @(negedge clk);
      waited++;
    end
    for (int n = 0; n < 4; n++) begin
      if (got[n] < int'(counts[16*n +: 16]))
        fail($sformatf("%s: channel %0d gave %0d stream words of %0d in %0d cycles, next expected %s", what, n,
                       got[n], counts[16*n +: 16], timeout, rect_text(expected[n][got[n]])));
    end
  endtask

  // MEMORY BIST OVER THE TAP

  // A repeated start finds the request outstanding and must be ignored
  task automatic bist_start(input bit repeated);
    logic [143:0] value;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 144'h1, value);
    if (!repeated) bist_start_cycle = cycle;
    if (value[0] !== repeated) fail($sformatf("BIST_CTRL captured %b before a %s start", value[0],
                                              repeated ? "repeated" : "first"));
  endtask

  // A start from an idle datapath is polled back to back, so its duration is known to one poll
  task automatic bist_wait(input int timeout, input logic [3:0] expect_bits, input logic [3:0] mask,
                           input bit macros_pass, input longint unsigned least, input bit from_idle,
                           input bit macros_listed);
    logic [143:0] value;
    logic [143:0] paused;
    longint unsigned elapsed;
    longint unsigned duration;
    tap_ir(IR_BIST_CTRL);
    forever begin
      tap_dr(1, '0, value);
      if (value[0] === 1'b0) break;
      if (cycle - bist_start_cycle > longint'(timeout)) begin
        fail($sformatf("BIST request still outstanding after %0d clk cycles", timeout));
        break;
      end
      if (!from_idle) repeat (8) tap_move(1'b0);
    end
    elapsed = cycle - bist_start_cycle;
    duration = capture_cycle - bist_start_cycle;
    if (from_idle) begin
      $display("FIGURE bist_idle_cycles %0d", duration);
      if (duration + BIST_IDLE_TOLERANCE < BIST_IDLE_CYCLES || duration > BIST_IDLE_CYCLES + BIST_IDLE_TOLERANCE)
        fail($sformatf("BIST from idle answered after %0d clk cycles, outside %0d +- %0d", duration,
                       BIST_IDLE_CYCLES, BIST_IDLE_TOLERANCE));
    end
    tap_ir(IR_BIST_STATUS);
    tap_dr(144, '0, value);
    tap_dr_paused(144, '{0, 1, 2, 3, 4, 71, 143}, 3, paused);
    if (paused !== value)
      fail($sformatf("BIST_STATUS read through Pause-DR gave %036h, a plain read %036h", paused, value));
    $display("BIST answered after %0d clk cycles: done %b refused %b aborted %b fail %b", elapsed, value[0],
             value[1], value[2], value[3]);
    if ((value[3:0] & mask) !== (expect_bits & mask))
      fail($sformatf("BIST_STATUS bits 3:0 are %b, expected %b under mask %b", value[3:0], expect_bits, mask));
    if (macros_pass && value[143:4] !== '0) begin
      for (int m = 0; m < 14; m++)
        if (value[4 + 10*m +: 10] !== '0)
          fail($sformatf("BIST macro %0d reports fail %b at address %0d", m, value[4 + 10*m],
                         value[5 + 10*m +: 9]));
    end
    if (macros_listed) begin
      for (int m = 0; m < 14; m++) begin
        if (value[4 + 10*m +: 10] !== bist_expected[m])
          fail($sformatf("BIST macro %0d reports fail %b at address %0d, expected fail %b at address %0d", m,
                         value[4 + 10*m], value[5 + 10*m +: 9], bist_expected[m][0], bist_expected[m][9:1]));
        else if (bist_expected[m][0])
          $display("BIST macro %0d fails at address %0d as expected", m, bist_expected[m][9:1]);
        bist_expected[m] = '0;
      end
    end
    if (elapsed < least) fail($sformatf("BIST answered after %0d clk cycles, before %0d", elapsed, least));
    if (value[1] === 1'b1) $display("FIGURE bist_refused_cycles %0d", elapsed);
  endtask

  // MAIN SEQUENCE

  task automatic run_command(input int pc);
    logic [7:0] op;
    logic [7:0] unit;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [63:0] d;
    {op, unit, a, b, c, d} = stim[pc];
    case (op)
      OP_WORD: pending[unit[1:0]].push_back(pc);
      OP_WAIT: begin
        sync_inputs();
        repeat (int'(a)) @(negedge clk);
      end
      OP_DRAIN: begin
        sync_inputs();
        wait_words(d, int'(a) * 256, "drain");
      end
      OP_SEGMENT: begin
        for (int n = 0; n < 4; n++) limit[n] = int'(d[16*n +: 16]);
      end
      OP_RESET: begin
        if (!a[0]) sync_inputs();
        if (a[2]) begin
          // Moved off time zero, so that a minimum-length rst_n is released 2 ns clear of a clk edge
          #2.0;
        end else if (a[1]) begin
          repeat (int'(b) + 1) @(posedge ring_clk);
          #0.2;
        end else begin
          // Asserted just after a rising edge, so that a minimum-length reset ends before the next
          // falling edge, where the bench can already offer the first access after the reset. A
          // release alone comes a quarter period after the edge, clear of it for the release count.
          repeat (int'(b) + 1) @(posedge clk);
          if (a[4]) #(clk_period / 4.0);
          else #0.2;
        end
        if (a[5]) begin
          @(negedge clk);
          clk_run = 1'b0;
          #(clk_period / 4.0);
        end
        if (a[3]) assert_resets(int'(unit));
        else if (a[4]) release_resets(int'(unit));
        else apply_resets(int'(unit), real'(d[15:0]), real'(d[31:16]), real'(d[47:32]));
        if (a[5]) begin
          #(2.0 * clk_period);
          clk_run = 1'b1;
        end
      end
      OP_TREADY: begin
        ready_mode = int'(a);
        ready_longest = b == 0 ? 1 : int'(b);
        ready_permille = int'(c);
        ready_low_left = 0;
      end
      OP_RING: ring_access(int'(unit), a[9:8], a[7:0], c, int'(b), d[15:0], d[31:16]);
      OP_RING_RAW: begin
        bit found;
        logic [71:0] packet;
        // b further runs follow, each after one idle cycle
        ring_rx.delete();
        ring_tx.push_back(9'h000);
        for (int r = 0; r <= int'(b); r++) begin
          for (int i = 0; i < int'(a); i++)
            ring_tx.push_back(i == 0 ? {1'b1, RING_WRITE, 3'd0, 3'd0} : (i == 1 ? 9'h101 : 9'h1EE));
          ring_tx.push_back(9'h000);
        end
        ring_wait_driven();
        ring_receive(80, found, packet);
        if (found) fail($sformatf("a run of %0d flits came out of the ring as %0d flits", a, packet[71:64]));
      end
      OP_RING_IDLE: begin
        repeat (int'(a)) ring_tx.push_back(9'h000);
        ring_wait_driven();
      end
      OP_RING_CUT: begin
        // a write cut by ring_rst_n after a flits, with valid held through the reset and b cycles past it
        int flits;
        flits = int'(d[15:0]) / 33 + 1 + int'(b);
        ring_rx.delete();
        ring_tx.push_back(9'h000);
        ring_tx.push_back({1'b1, RING_WRITE, 3'(unit), 3'd0});
        ring_tx.push_back(9'h101);
        ring_tx.push_back(9'h1DE);
        ring_tx.push_back(9'h1AD);
        while (ring_tx.size() > 4 - int'(a)) @(negedge ring_clk);
        repeat (int'(flits)) ring_tx.push_back(9'h1A5);
        @(posedge ring_clk);
        #1;
        apply_resets(2, 0.0, real'(d[15:0]), 0.0);
        ring_wait_driven();
        ring_tx.push_back(9'h000);
        ring_tx.push_back(9'h000);
        repeat (60) @(negedge ring_clk);
        ring_rx.delete();
      end
      OP_RING_RESET: begin
        // a write, with one reset asserted b cycles of its own clock after the first flit is driven
        longint unsigned first_flit;
        bit core;
        bit found;
        logic [71:0] packet;
        core = d[16];
        sync_inputs();
        ring_rx.delete();
        first_flit = ring_driven + 2;
        ring_send(RING_WRITE, 3'(unit), a[7:0], c);
        while (ring_driven < first_flit) @(negedge ring_clk);
        if (core) begin
          repeat (int'(b) + 1) @(posedge clk);
          #1;
          apply_resets(1, real'(d[15:0]), 0.0, 0.0);
          ring_receive(200, found, packet);
          if (!found) fail($sformatf("ring write to node %0d got no answer across rst_n", unit));
          else if (d[17]) ring_check(packet, int'(unit), RING_WRITE, a[7:0], c, 1'b1, c, 16'hFFFF, "write across rst_n");
        end else begin
          repeat (int'(b) + 1) @(posedge ring_clk);
          #1;
          apply_resets(2, 0.0, real'(d[15:0]), 0.0);
          repeat (80) @(negedge ring_clk);
          ring_rx.delete();
        end
      end
      OP_BIST_START: begin
        if (!a[0]) sync_inputs();
        bist_start(a[1]);
      end
      OP_BIST_WAIT: bist_wait(int'(a) * 1024, b[3:0], b[7:4], c[0], longint'(d), c[1], c[2]);
      OP_BIST_MACRO: bist_expected[unit] = a[9:0];
      OP_FAULT: begin
        swingle_fre_tb_faults::armed[unit] = a[15];
        swingle_fre_tb_faults::macro[unit] = int'(a[7:0]);
        swingle_fre_tb_faults::address[unit] = int'(b);
        swingle_fre_tb_faults::position[unit] = int'(c[7:0]);
        swingle_fre_tb_faults::value[unit] = c[8];
        swingle_fre_tb_faults::ports[unit] = c[13:12];
        if (a[15]) begin
          string port_text;
          port_text = c[13:12] == 2'b11 ? "ports A and B" : "port A";
          if (c[13:12] == 2'b10) port_text = "port B";
          $display("macro %0d: bit %0d of address %0d reads %b on %s", a[7:0], c[7:0], b, c[8], port_text);
        end
      end
      OP_ROTATION: begin
        if (a[0]) begin
          for (int n = 0; n < 4; n++) begin
            rotation_from[n] = got[n];
            rotation_to[n] = int'(d[16*n +: 16]);
          end
          rotation_last = -1;
          rotation_checked = 0;
          rotation_on = 1'b1;
        end else begin
          rotation_on = 1'b0;
          $display("round robin: %0d stream words checked in turn", rotation_checked);
          if (rotation_checked == 0) fail("round robin: no stream words checked");
        end
      end
      OP_TAP: tap_check(int'(a));
      OP_FIGURE: begin
        real worst;
        real least;
        string name;
        sync_inputs();
        case (a)
          0: name = "cycles_per_row";
          1: name = "capacity_cycles_per_row";
          2: name = "lane_cycles_per_row_5";
          3: name = "lane_cycles_per_row_9";
          4: name = "lane_cycles_per_row_13";
          5: name = "bound_cycles_per_row";
          6: name = "lane_drop_cycles_per_row";
          7: name = "lane_keep_cycles_per_row";
          default: name = "unnamed";
        endcase
        worst = 0.0;
        least = 1.0e9;
        for (int n = 0; n < 4; n++) begin
          if (unit[n]) begin
            real value;
            value = real'(mark_accept[int'(c) + n] - mark_accept[int'(b) + n]) / real'(d[15:0]);
            if (mark_accept[int'(c) + n] == 0 || mark_accept[int'(b) + n] == 0)
              fail($sformatf("%s: marked words of channel %0d not taken", name, n));
            $display("%s channel %0d: %0.3f", name, n, value);
            if (value > worst) worst = value;
            if (value < least) least = value;
          end
        end
        $display("FIGURE %s %0.2f", name, worst);
        if (d[31:16] != 0 && worst > real'(d[31:16]) / 100.0 + 1.0e-6)
          fail($sformatf("%s is %0.3f, over %0.2f", name, worst, real'(d[31:16]) / 100.0));
        if (d[47] && least < real'(d[46:32]) / 100.0 - 1.0e-6)
          fail($sformatf("%s is %0.3f, under %0.2f", name, least, real'(d[46:32]) / 100.0));
      end
      OP_LATENCY: begin
        int n;
        int index;
        longint unsigned latency;
        n = int'(unit[1:0]);
        index = int'(b);
        sync_inputs();
        wait_words({48'h0, 16'(index + 1)} << (16 * n), 2000, "latency");
        if (got[n] > index) begin
          latency = appear_at[n][index] - mark_offer[int'(a)];
          $display("latency channel %0d word %0d: %0d cycles", n, index, latency);
          if (latency > latency_worst) latency_worst = latency;
          latency_seen = 1'b1;
          assert (latency <= longint'(c))
          else $error("closed rectangle of channel %0d reached m_axis %0d cycles after its row's last word, over %0d",
                      n, latency, c);
        end
      end
      OP_END: begin
        sync_inputs();
        wait_words(d, 100000, "end of run");
        repeat (300) @(negedge clk);
        for (int n = 0; n < 4; n++) begin
          if (got[n] != expected_count[n])
            fail($sformatf("channel %0d: %0d stream words checked of %0d expected", n, got[n], expected_count[n]));
          $display("channel %0d: %0d words accepted, %0d cycles held off, %0d rectangles checked, %0d lost to rst_n",
                   n, accepted[n], held[n], got[n] - lost[n], lost[n]);
        end
        if (latency_seen) $display("FIGURE latency_cycles %0d", latency_worst);
        $display("rst_n releases: %0d, fail_ready high on every channel after clk edge %0d", releases_checked,
                 READY_RELEASE_EDGE);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        finished = 1'b1;
        $finish;
      end
      default: fail($sformatf("unknown operation %02h at line %0d", op, pc));
    endcase
  endtask

  initial begin : main
    int total;
    for (int n = 0; n < 4; n++) begin
      fail_data[n] = '0;
      fail_row[n] = '0;
    end
    for (int m = 0; m < MARKS; m++) begin
      mark_offer[m] = 0;
      mark_accept[m] = 0;
    end
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_file[i] = '0;
    for (int m = 0; m < 14; m++) bist_expected[m] = '0;
    for (int s = 0; s < swingle_fre_tb_faults::SLOTS; s++) swingle_fre_tb_faults::armed[s] = 1'b0;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_file);
    if (stim[0][127:120] != OP_HEADER) begin
      $display("BENCH FAIL: no stimulus for run %s", test_name);
      $finish;
    end
    command_count = int'(stim[0][31:0]);
    seed = stim[0][63:32];
    random_start = stim[0][112];
    watchdog_us = int'(stim[0][111:96]);
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    total = int'(expect_file[0][31:0]);
    for (int i = 1; i <= total; i++) begin
      int n;
      n = int'(expect_file[i][63:62]);
      expected[n][expected_count[n]] = expect_file[i];
      expected_count[n]++;
    end
    $display("run %s: %0d commands, %0d stream words expected (%0d %0d %0d %0d), seed %0d", test_name,
             command_count, total, expected_count[0], expected_count[1], expected_count[2], expected_count[3], seed);

    if (!random_start) begin
      tms = 1'b1;
      apply_resets(7, 200.0, 200.0, 200.0);
      repeat (8) @(negedge ring_clk);
    end

    for (int pc = 1; pc <= command_count && !finished; pc++) run_command(pc);
    if (!finished) begin
      fail("stimulus ended without an end command");
      $finish;
    end
  end

  initial begin : watchdog
    #1;
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us, words waiting %0d %0d %0d %0d, stream words %0d %0d %0d %0d", watchdog_us,
             pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size(), got[0], got[1], got[2], got[3]);
    $finish;
  end

endmodule
