// Run extractor: fragments of each fail word over lanes, joined into whole-row intervals.
module fre_run_extract #(
  parameter int LANES   = 4,
  parameter int FREE_W  = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     test_en,
  input  logic                     load,
  input  logic                     present,     // load carries a word, not only a row end
  input  logic                     end_row,
  input  logic                     last,
  input  logic                     carry,
  input  logic [3:0]               index,
  input  logic [63:0]              data,
  output logic                     stall,
  output logic                     lane_stall,
  output logic [$clog2(LANES+2)-1:0] push_count,
  output logic [LANES:0][21:0]     push_data,
  input  logic [FREE_W-1:0]        free,
  output logic                     busy
);

  localparam int COUNT_W = $clog2(LANES + 2);
  localparam int GROUP   = LANES;

  logic advance;
  logic stall_tail;
  logic more;

  // STAGE 1: EDGES AND BYTE COUNTS
  logic [63:0]     starts_in;
  logic [7:0][2:0] byte_count_in;
  logic            valid1;
  logic            present1;
  logic            end_row1;
  logic            last1;
  logic            carry1;
  logic [3:0]      index1;
  logic [63:0]     data1;
  logic [7:0][2:0] byte_count1;
  logic            gclk1;

  assign starts_in = data & ~{data[62:0], 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_count_in[k] = '0;
      for (int i = 0; i < 8; i++) begin
        byte_count_in[k] = byte_count_in[k] + 3'(starts_in[8*k+i]);
      end
    end
  end

  fre_clock_gate u_gate1 (
    .clk     (clk),
    .en      (advance & load & present),
    .test_en (test_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk1) begin
    data1       <= data;
    byte_count1 <= byte_count_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1   <= 1'b0;
      present1 <= 1'b0;
      end_row1 <= 1'b0;
      last1    <= 1'b0;
      carry1   <= 1'b0;
      index1   <= '0;
    end else if (clear) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1   <= load;
      present1 <= present;
      end_row1 <= end_row;
      last1    <= last;
      carry1   <= carry;
      index1   <= index;
    end
  end

  // STAGE 2: FRAGMENT PREFIX COUNTS
  // base[k] counts the fragments that start before byte k. For each further lane group of a word both
  // base and remain drop by LANES, so the lanes always look for fragments 0 to LANES-1.
  logic [7:0][6:0] base_in;
  logic [5:0]      total_in;
  logic [3:0]      pair01;
  logic [3:0]      pair23;
  logic [3:0]      pair45;
  logic [3:0]      pair67;
  logic [4:0]      quad0123;
  logic [4:0]      quad4567;
  logic            valid2;
  logic            end_row2;
  logic            last2;
  logic            carry2;
  logic [3:0]      index2;
  logic [5:0]      remain2;
  logic [63:0]     data2;
  logic [7:0][6:0] base2;
  logic            word_gclk2;
  logic            base_gclk2;

  assign pair01   = 4'(byte_count1[0]) + 4'(byte_count1[1]);
  assign pair23   = 4'(byte_count1[2]) + 4'(byte_count1[3]);
  assign pair45   = 4'(byte_count1[4]) + 4'(byte_count1[5]);
  assign pair67   = 4'(byte_count1[6]) + 4'(byte_count1[7]);
  assign quad0123 = 5'(pair01) + 5'(pair23);
  assign quad4567 = 5'(pair45) + 5'(pair67);

  assign base_in[0] = 7'd0;
  assign base_in[1] = 7'(byte_count1[0]);
  assign base_in[2] = 7'(pair01);
  assign base_in[3] = 7'(pair01) + 7'(byte_count1[2]);
  assign base_in[4] = 7'(quad0123);
  assign base_in[5] = 7'(quad0123) + 7'(byte_count1[4]);
  assign base_in[6] = 7'(quad0123) + 7'(pair45);
  assign base_in[7] = 7'(quad0123) + 7'(pair45) + 7'(byte_count1[6]);
  assign total_in   = 6'(quad0123) + 6'(quad4567);

  assign more = valid2 & (remain2 > 6'(GROUP));

  fre_clock_gate u_word_gate2 (
    .clk     (clk),
    .en      (advance & valid1 & present1),
    .test_en (test_en),
    .gclk    (word_gclk2)
  );

  fre_clock_gate u_base_gate2 (
    .clk     (clk),
    .en      ((advance & valid1 & present1) | (more & !stall_tail)),
    .test_en (test_en),
    .gclk    (base_gclk2)
  );

  always_ff @(posedge word_gclk2) begin
    data2 <= data1;
  end

  always_ff @(posedge base_gclk2) begin
    for (int k = 0; k < 8; k++) begin
      base2[k] <= more ? base2[k] - 7'(GROUP) : base_in[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2   <= 1'b0;
      end_row2 <= 1'b0;
      last2    <= 1'b0;
      carry2   <= 1'b0;
      index2   <= '0;
      remain2  <= '0;
    end else if (clear) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2   <= valid1;
      end_row2 <= end_row1;
      last2    <= last1;
      carry2   <= carry1;
      index2   <= index1;
      remain2  <= present1 ? total_in : 6'd0;
    end else if (more & !stall_tail) begin
      end_row2 <= 1'b0;
      carry2   <= 1'b0;
      remain2  <= remain2 - 6'(GROUP);
    end
  end

  // STAGE 3: LANE SELECTION
  // Lane j takes the fragment whose start, and whose end, has j+1 fragment starts at or before it.
  logic [63:0]           starts2;
  logic [63:0]           ends2;
  logic [63:0][2:0]      inclusive;
  logic [LANES-1:0][7:0][6:0] offset;
  logic [LANES-1:0][5:0] start_pos;
  logic [LANES-1:0][5:0] end_pos;
  logic [COUNT_W-1:0]    lanes_used;
  logic                  valid3;
  logic                  end_row3;
  logic                  last3;
  logic                  carry3;
  logic [3:0]            index3;
  logic [COUNT_W-1:0]    lanes3;
  logic [LANES-1:0][5:0] start_pos3;
  logic [LANES-1:0][5:0] end_pos3;
  logic                  gclk3;

  assign starts2 = data2 & ~{data2[62:0], 1'b0};
  assign ends2   = data2 & ~{1'b0, data2[63:1]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        inclusive[8*k+i] = '0;
        for (int m = 0; m <= i; m++) begin
          inclusive[8*k+i] = inclusive[8*k+i] + 3'(starts2[8*k+m]);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < 8; k++) begin
        offset[j][k] = 7'(j + 1) - base2[k];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      start_pos[j] = '0;
      end_pos[j]   = '0;
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (offset[j][k] <= 7'd4 && inclusive[8*k+i] == offset[j][k][2:0]) begin
            start_pos[j] = start_pos[j] | (starts2[8*k+i] ? 6'(8*k+i) : 6'd0);
            end_pos[j]   = end_pos[j] | (ends2[8*k+i] ? 6'(8*k+i) : 6'd0);
          end
        end
      end
    end
  end

  assign lanes_used = more ? COUNT_W'(GROUP) : COUNT_W'(remain2);

  fre_clock_gate u_gate3 (
    .clk     (clk),
    .en      (!stall_tail & valid2),
    .test_en (test_en),
    .gclk    (gclk3)
  );

  always_ff @(posedge gclk3) begin
    start_pos3 <= start_pos;
    end_pos3   <= end_pos;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3   <= 1'b0;
      end_row3 <= 1'b0;
      last3    <= 1'b0;
      carry3   <= 1'b0;
      index3   <= '0;
      lanes3   <= '0;
    end else if (clear) begin
      valid3 <= 1'b0;
    end else if (!stall_tail) begin
      valid3   <= valid2;
      end_row3 <= valid2 & end_row2;
      last3    <= valid2 & last2 & !more;
      carry3   <= valid2 & carry2;
      index3   <= index2;
      lanes3   <= valid2 ? lanes_used : '0;
    end
  end

  // TAIL
  // The latest interval of a row is held back until the next fragment or the row end shows whether it
  // is the last, because only the last entry of a row carries the end-of-row flag.
  logic                   pending;
  logic [9:0]             pending_start;
  logic [9:0]             pending_end;
  logic [LANES-1:0][9:0]  lane_start;
  logic [LANES-1:0][9:0]  lane_end;
  logic [LANES-1:0][21:0] lane_entry;
  logic [21:0]            held_entry;
  logic                   held_push;
  logic                   held_eor;
  logic [COUNT_W-1:0]     lanes_out;
  logic [COUNT_W-1:0]     needed;
  logic [9:0]             last_start;
  logic [9:0]             last_end;
  logic                   take_tail;
  logic                   pending_gclk;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_start[k] = {index3, start_pos3[k]};
      lane_end[k]   = {index3, end_pos3[k]};
    end
    if (carry3) begin
      lane_start[0] = pending_start;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k] = {1'b0, last3 & (lanes3 == COUNT_W'(k + 1)), lane_end[k], lane_start[k]};
    end
  end

  assign held_eor   = end_row3 | (last3 & (lanes3 == '0));
  assign held_push  = valid3 & (held_eor | (pending & (lanes3 != '0) & !carry3));
  assign held_entry = pending ? {1'b0, held_eor, pending_end, pending_start} : {held_eor, held_eor, 20'd0};
  assign lanes_out  = (lanes3 == '0) ? '0 : (last3 ? lanes3 : lanes3 - COUNT_W'(1));

  always_comb begin
    push_data = '0;
    if (held_push) begin
      push_data[0] = held_entry;
      for (int k = 0; k < LANES; k++) begin
        push_data[k+1] = lane_entry[k];
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        push_data[k] = lane_entry[k];
      end
    end
  end

  assign needed     = valid3 ? COUNT_W'(held_push) + lanes_out : '0;
  assign stall_tail = (FREE_W'(needed) > free);
  assign take_tail  = valid3 & !stall_tail & !clear;
  assign push_count = take_tail ? needed : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (clear) begin
      pending <= 1'b0;
    end else if (take_tail) begin
      if (lanes3 != '0) begin
        pending <= !last3;
      end else if (held_eor) begin
        pending <= 1'b0;
      end
    end
  end

  always_comb begin
    last_start = lane_start[0];
    last_end   = lane_end[0];
    for (int k = 1; k < LANES; k++) begin
      if (lanes3 == COUNT_W'(k + 1)) begin
        last_start = lane_start[k];
        last_end   = lane_end[k];
      end
    end
  end

  fre_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (take_tail & (lanes3 != '0)),
    .test_en (test_en),
    .gclk    (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_start <= last_start;
    pending_end   <= last_end;
  end

  // PIPELINE CONTROL
  assign stall   = stall_tail | more;
  assign advance = !stall;
  assign busy    = valid1 | valid2 | valid3 | pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_stall <= 1'b0;
    end else begin
      lane_stall <= more & !stall_tail & !clear;
    end
  end

endmodule
