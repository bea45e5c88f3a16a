// Closed-rectangle queue in two interleaved single-port banks, taking one write and one read a cycle.
module fre_rect_queue
  import fre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                hold,           // bank BIST enabled
  input  logic                in_valid,
  input  logic [STREAM_W-1:0] in_data,
  output logic                in_ready,
  output logic                out_valid,
  output logic [STREAM_W-1:0] out_data,
  input  logic                out_ready,
  output logic                bank0_men,
  output logic                bank0_wen,
  output logic                bank0_ren,
  output logic [8:0]          bank0_addr,
  output logic [63:0]         bank0_din,
  input  logic [63:0]         bank0_dout,
  output logic                bank1_men,
  output logic                bank1_wen,
  output logic                bank1_ren,
  output logic [8:0]          bank1_addr,
  output logic [63:0]         bank1_din,
  input  logic [63:0]         bank1_dout,
  output logic                idle
);

  localparam int COUNT_W = $clog2(TOP_QUEUE_DEPTH);
  localparam int LEVEL_W = COUNT_W + 1;

  // Words read and not yet handed on can wait in the two output buffer entries and, while the
  // buffer is full, in one capture register, so a read is issued only while fewer than three are
  // out. Three also covers the round trip from a take at the output to the next read's data.
  localparam int PIPE_LIMIT = 3;

  // BANK HOLD
  // Accesses stop while BIST owns the banks and for one cycle after, so MEN stays low around the
  // falling edge of BIST_EN.
  logic hold_delayed;
  logic stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_delayed <= 1'b0;
    end else begin
      hold_delayed <= hold;
    end
  end

  assign stopped = hold || hold_delayed;

  // ACCESS CHOICE
  logic               queue_empty;
  logic               queue_full;
  logic [COUNT_W-1:0] write_count;
  logic [COUNT_W-1:0] read_count;
  logic [1:0]         staged_count;
  logic [1:0]         pipe_count;
  logic               read_go;
  logic               write_go;
  logic               read_bank;
  logic               write_bank;

  assign read_bank  = read_count[0];
  assign write_bank = write_count[0];

  // The read wins a bank conflict. The write then waits one cycle, after which the two counts sit
  // in different banks for as long as both keep moving.
  assign read_go  = !queue_empty && pipe_count != 2'(PIPE_LIMIT) && !stopped;
  assign write_go = staged_count != 2'd0 && !queue_full && !stopped && !(read_go && read_bank == write_bank);
  assign in_ready = staged_count != 2'd2 || write_go;

  // WRITE BUFFER
  logic                staged_in_ptr;
  logic                staged_out_ptr;
  logic [STREAM_W-1:0] staged_word [2];

  for (genvar i = 0; i < 2; i++) begin : g_staged
    logic                gclk;
    logic [STREAM_W-1:0] word;

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (in_valid && staged_in_ptr == 1'(i)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= in_data;
    end

    assign staged_word[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_in_ptr  <= 1'b0;
      staged_out_ptr <= 1'b0;
      staged_count   <= 2'd0;
    end else begin
      if (in_valid) begin
        staged_in_ptr <= !staged_in_ptr;
      end
      if (write_go) begin
        staged_out_ptr <= !staged_out_ptr;
      end
      if (in_valid && !write_go) begin
        staged_count <= staged_count + 2'd1;
      end else if (write_go && !in_valid) begin
        staged_count <= staged_count - 2'd1;
      end
    end
  end

  // QUEUE COUNTS
  // The flags are set from compares on the present level, so the access choice of this cycle only
  // steers a final multiplexer.
  logic [LEVEL_W-1:0] level;
  logic               level_one;
  logic               level_below_full;

  assign level_one        = level == LEVEL_W'(1);
  assign level_below_full = level == LEVEL_W'(TOP_QUEUE_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count  <= '0;
      level       <= '0;
      queue_empty <= 1'b1;
      queue_full  <= 1'b0;
    end else begin
      if (write_go) begin
        write_count <= write_count + 1'b1;
      end
      if (read_go) begin
        read_count <= read_count + 1'b1;
      end
      if (write_go && !read_go) begin
        level       <= level + 1'b1;
        queue_empty <= 1'b0;
        queue_full  <= level_below_full;
      end else if (read_go && !write_go) begin
        level       <= level - 1'b1;
        queue_empty <= level_one;
        queue_full  <= 1'b0;
      end
    end
  end

  // BANK PORTS
  logic read0;
  logic read1;
  logic write0;
  logic write1;

  assign read0  = read_go && !read_bank;
  assign read1  = read_go && read_bank;
  assign write0 = write_go && !write_bank;
  assign write1 = write_go && write_bank;

  assign bank0_men  = read0 || write0;
  assign bank0_wen  = write0;
  assign bank0_ren  = read0;
  assign bank0_addr = read0 ? read_count[COUNT_W-1:1] : write_count[COUNT_W-1:1];
  assign bank0_din  = staged_word[staged_out_ptr];

  assign bank1_men  = read1 || write1;
  assign bank1_wen  = write1;
  assign bank1_ren  = read1;
  assign bank1_addr = read1 ? read_count[COUNT_W-1:1] : write_count[COUNT_W-1:1];
  assign bank1_din  = staged_word[staged_out_ptr];

  // CAPTURE
  // Read data arrive late in the cycle after the read, so each bank output goes straight into its
  // own capture register, loaded through a clock gate rather than a multiplexer.
  logic          read0_done;
  logic          read1_done;
  logic          capture0_gclk;
  logic          capture1_gclk;
  logic [63:0]   capture0;
  logic [63:0]   capture1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_done <= 1'b0;
      read1_done <= 1'b0;
    end else begin
      read0_done <= read0;
      read1_done <= read1;
    end
  end

  fre_clock_gate u_capture0_gate (
    .clk     (clk),
    .en      (read0_done),
    .test_en (test_en),
    .gclk    (capture0_gclk)
  );

  fre_clock_gate u_capture1_gate (
    .clk     (clk),
    .en      (read1_done),
    .test_en (test_en),
    .gclk    (capture1_gclk)
  );

  always_ff @(posedge capture0_gclk) begin
    capture0 <= bank0_dout;
  end

  always_ff @(posedge capture1_gclk) begin
    capture1 <= bank1_dout;
  end

  // OUTPUT BUFFER
  // A captured word goes straight on when the buffer is empty and the output takes it, into the
  // buffer otherwise, and stays in its capture register only while the buffer is full. The credit
  // in pipe_count ensures no read of that bank is issued until it has left.
  logic                pending;
  logic                pending_bank;
  logic [STREAM_W-1:0] pending_word;
  logic                output_write_ptr;
  logic                output_read_ptr;
  logic [1:0]          output_count;
  logic [STREAM_W-1:0] output_word [2];
  logic                output_pop;
  logic                pending_direct;
  logic                pending_store;

  assign pending_word   = pending_bank ? capture1 : capture0;
  assign output_pop     = output_count != 2'd0 && out_ready;
  assign pending_direct = pending && output_count == 2'd0 && out_ready;
  assign pending_store  = pending && !pending_direct && (output_count != 2'd2 || output_pop);

  for (genvar i = 0; i < 2; i++) begin : g_output
    logic                gclk;
    logic [STREAM_W-1:0] word;

    fre_clock_gate u_gate (
      .clk     (clk),
      .en      (pending_store && output_write_ptr == 1'(i)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= pending_word;
    end

    assign output_word[i] = word;
  end

  assign out_valid = output_count != 2'd0 || pending;
  assign out_data  = output_count != 2'd0 ? output_word[output_read_ptr] : pending_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      pending_bank     <= 1'b0;
      output_write_ptr <= 1'b0;
      output_read_ptr  <= 1'b0;
      output_count     <= 2'd0;
      pipe_count       <= 2'd0;
    end else begin
      if (read0_done || read1_done) begin
        pending      <= 1'b1;
        pending_bank <= read1_done;
      end else if (pending_direct || pending_store) begin
        pending <= 1'b0;
      end
      if (pending_store) begin
        output_write_ptr <= !output_write_ptr;
      end
      if (output_pop) begin
        output_read_ptr <= !output_read_ptr;
      end
      if (pending_store && !output_pop) begin
        output_count <= output_count + 2'd1;
      end else if (output_pop && !pending_store) begin
        output_count <= output_count - 2'd1;
      end
      if (read_go && !(out_valid && out_ready)) begin
        pipe_count <= pipe_count + 2'd1;
      end else if (out_valid && out_ready && !read_go) begin
        pipe_count <= pipe_count - 2'd1;
      end
    end
  end

  assign idle = queue_empty && staged_count == 2'd0 && pipe_count == 2'd0;

  // CHECKS
  no_staging_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && !in_ready));
  no_capture_overwrite : assert property (@(posedge clk) disable iff (!rst_n) !((read0_done || read1_done) && pending && !pending_direct && !pending_store));
  idle_banks_off : assert property (@(posedge clk) disable iff (!rst_n) !(idle && (bank0_men || bank1_men)));

endmodule
