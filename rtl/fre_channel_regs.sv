// Register node of a channel with its control crossing into clk and its status snapshot from clk.
module fre_channel_regs (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk_reset_ring,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_reset_clk,
  output logic       capture_en,
  output logic       flush_req,
  output logic       flush_end_row,
  input  logic       flush_ack,
  input  logic       stat_dropped,
  input  logic       stat_lane_stall,
  input  logic       stat_rect_closed,
  input  logic       stat_full_row,
  input  logic       stat_flush_done,
  input  logic       idle
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h01;
  localparam logic [7:0] ADDR_CTRL        = 8'h02;
  localparam logic [7:0] ADDR_CMD         = 8'h03;
  localparam logic [7:0] ADDR_BAD_PACKETS = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_DROPPED     = 8'h11;
  localparam logic [7:0] ADDR_FULL_ROWS   = 8'h12;
  localparam logic [7:0] ADDR_RECTS       = 8'h13;
  localparam logic [7:0] ADDR_LANE_STALLS = 8'h14;
  localparam logic [15:0] NODE_ID         = 16'hFC01;

  // Command bits as carried by the crossing.
  localparam int CMD_FLUSH   = 0;
  localparam int CMD_END_ROW = 1;
  localparam int CMD_CLEAR   = 2;

  // Status snapshot: idle, list_full, flush_done and four counters.
  localparam int SNAP_W = 3 + 4 * 16;

  // RING NODE
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] bad_packets;

  fre_ring_node u_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .bad_packets (bad_packets)
  );

  // RING REGISTERS
  logic [15:0] scratch;
  logic        ctrl_capture;
  logic [2:0]  cmd_queued;        // written, not yet sent
  logic        transfer_owed;
  logic        write_ctrl;
  logic        write_cmd;
  logic [2:0]  cmd_written;

  assign write_ctrl  = reg_write && (reg_addr == ADDR_CTRL);
  assign write_cmd   = reg_write && (reg_addr == ADDR_CMD);

  // End of row counts only together with a flush.
  assign cmd_written[CMD_FLUSH]   = write_cmd && reg_wdata[0];
  assign cmd_written[CMD_END_ROW] = write_cmd && reg_wdata[0] && reg_wdata[1];
  assign cmd_written[CMD_CLEAR]   = write_cmd && reg_wdata[2];

  // CONTROL CROSSING, RING HALF
  logic       ctrl_req;
  logic       ctrl_start;
  logic       ctrl_ack;
  logic [3:0] ctrl_payload;       // capture_en and the command bits, stable while ctrl_req is high
  logic [2:0] cmd_waiting;        // not yet taken by clk

  fre_handshake_req u_ctrl_req (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .clear (clk_reset_ring),
    .send  (transfer_owed),
    .ack   (ctrl_ack),
    .req   (ctrl_req),
    .start (ctrl_start),
    .done  ()
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch      <= 16'h0000;
      ctrl_capture <= 1'b1;
    end else begin
      if (reg_write && (reg_addr == ADDR_SCRATCH)) begin
        scratch <= reg_wdata;
      end
      if (write_ctrl) begin
        ctrl_capture <= reg_wdata[0];
      end
    end
  end

  // While clk is in reset, commands are dropped and CTRL is owed for the release.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cmd_queued    <= 3'b000;
      transfer_owed <= 1'b0;
    end else if (clk_reset_ring) begin
      cmd_queued    <= 3'b000;
      transfer_owed <= 1'b1;
    end else if (ctrl_start) begin
      cmd_queued    <= cmd_written;
      transfer_owed <= write_ctrl || write_cmd;
    end else begin
      cmd_queued    <= cmd_queued | cmd_written;
      transfer_owed <= transfer_owed || write_ctrl || write_cmd;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ctrl_start) begin
      ctrl_payload <= {ctrl_capture, cmd_queued};
    end
  end

  assign cmd_waiting = cmd_queued | (ctrl_payload[2:0] & {3{ctrl_req}});

  // CONTROL CROSSING, CLK HALF
  logic ctrl_take;

  fre_handshake_ack u_ctrl_ack (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (ring_reset_clk),
    .req    (ctrl_req),
    .accept (!flush_req),
    .finish (!flush_req || flush_ack),
    .take   (ctrl_take),
    .ack    (ctrl_ack)
  );

  // A flush already under way is finished through a ring reset, because the input stage holds it until flush_ack.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en    <= 1'b1;
      flush_req     <= 1'b0;
      flush_end_row <= 1'b0;
    end else begin
      if (ring_reset_clk) begin
        capture_en <= 1'b1;
      end else if (ctrl_take) begin
        capture_en <= ctrl_payload[3];
      end
      if (ctrl_take && ctrl_payload[CMD_FLUSH]) begin
        flush_req     <= 1'b1;
        flush_end_row <= ctrl_payload[CMD_END_ROW];
      end else if (flush_ack) begin
        flush_req     <= 1'b0;
        flush_end_row <= 1'b0;
      end
    end
  end

  // COUNTERS
  logic        flush_taken;
  logic        clear_counters;
  logic [15:0] dropped_words;
  logic [15:0] full_rows;
  logic [15:0] rects;
  logic [15:0] lane_stalls;

  assign flush_taken    = ctrl_take && ctrl_payload[CMD_FLUSH];
  assign clear_counters = ctrl_take && ctrl_payload[CMD_CLEAR];

  fre_ctrl_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_dropped_words (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .count (stat_dropped),
    .value (dropped_words)
  );

  fre_ctrl_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_full_rows (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .count (stat_full_row),
    .value (full_rows)
  );

  fre_ctrl_counter #(
    .WIDTH    (16),
    .SATURATE (1'b0)
  ) u_rects (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .count (stat_rect_closed),
    .value (rects)
  );

  fre_ctrl_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_lane_stalls (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear_counters),
    .count (stat_lane_stall),
    .value (lane_stalls)
  );

  // STICKY STATUS
  // Markers in flight are counted from the take of each flush command, so that flush_done waits for the last one.
  logic       list_full;
  logic       flush_done;
  logic [3:0] markers;
  logic       marker_passed;
  logic [1:0] quiet_cycles;

  assign marker_passed = stat_flush_done && (markers != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_full <= 1'b0;
    end else if (clear_counters) begin
      list_full <= 1'b0;
    end else if (stat_full_row) begin
      list_full <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else if (flush_taken) begin
      flush_done <= 1'b0;
    end else if (marker_passed && (markers == 4'd1)) begin
      flush_done <= 1'b1;
    end
  end

  // A marker wiped by the restart after BIST would stay counted, so the count is dropped after four idle cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= 2'd0;
    end else if (!idle || flush_req || flush_taken) begin
      quiet_cycles <= 2'd0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      markers <= 4'd0;
    end else if (flush_taken && !marker_passed) begin
      markers <= markers + 4'd1;
    end else if (marker_passed && !flush_taken) begin
      markers <= markers - 4'd1;
    end else if ((quiet_cycles == 2'd3) && idle && !flush_req && !flush_taken) begin
      markers <= 4'd0;
    end
  end

  // STATUS SNAPSHOT, CLK HALF
  logic              snap_req;
  logic              snap_ack;
  logic              snap_take;
  logic [SNAP_W-1:0] snap_hold;   // stable while snap_ack is high

  fre_handshake_ack u_snap_ack (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (ring_reset_clk),
    .req    (snap_req),
    .accept (1'b1),
    .finish (1'b1),
    .take   (snap_take),
    .ack    (snap_ack)
  );

  // Not reset, so that an assertion of rst_n never changes it under a ring capture.
  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_hold <= {idle, list_full, flush_done, lane_stalls, rects, full_rows, dropped_words};
    end
  end

  // STATUS SNAPSHOT, RING HALF
  logic              snap_done;
  logic              snap_valid;
  logic [SNAP_W-1:0] snap_copy;

  fre_handshake_req u_snap_req (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .clear (clk_reset_ring),
    .send  (1'b1),
    .ack   (snap_ack),
    .req   (snap_req),
    .start (),
    .done  (snap_done)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_valid <= 1'b0;
      snap_copy  <= '0;
    end else if (clk_reset_ring) begin
      snap_valid <= 1'b0;
      snap_copy  <= '0;
    end else if (snap_done) begin
      snap_valid <= 1'b1;
      snap_copy  <= snap_hold;
    end
  end

  // READ
  always_comb begin
    case (reg_addr)
      ADDR_ID:          reg_rdata = NODE_ID;
      ADDR_SCRATCH:     reg_rdata = scratch;
      ADDR_CTRL:        reg_rdata = {15'h0000, ctrl_capture};
      ADDR_CMD:         reg_rdata = {|cmd_waiting, 12'h000, cmd_waiting};
      ADDR_BAD_PACKETS: reg_rdata = bad_packets;
      ADDR_STATUS:      reg_rdata = {12'h000, snap_copy[66], snap_copy[65], snap_copy[64], snap_valid};
      ADDR_DROPPED:     reg_rdata = snap_copy[15:0];
      ADDR_FULL_ROWS:   reg_rdata = snap_copy[31:16];
      ADDR_RECTS:       reg_rdata = snap_copy[47:32];
      ADDR_LANE_STALLS: reg_rdata = snap_copy[63:48];
      default:          reg_rdata = 16'h0000;
    endcase
  end

endmodule
