// Merge engine: one step a cycle between a row's runs and the rectangles left open by the row before.
module fre_merge
  import fre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_en,

  // RUN HEAD
  input  logic              run_valid,
  input  logic [COL_W-1:0]  run_start,
  input  logic [COL_W-1:0]  run_end,
  input  logic              run_eor,
  input  logic              run_empty,
  output logic              run_pop,

  // ROW DESCRIPTOR HEAD
  input  logic              desc_valid,
  input  logic [ROW_W-1:0]  desc_row,
  input  logic              desc_flush,
  input  logic              desc_jump,
  output logic              desc_pop,

  // CLOSED RECTANGLES
  input  logic              close_ready,
  output logic              close_valid,
  output logic [RECT_W-1:0] close_data,

  // RECTANGLE LISTS
  output logic              la_men,
  output logic              la_wen,
  output logic              la_ren,
  output logic [7:0]        la_addr,
  output logic [ACT_W-1:0]  la_din,
  input  logic [ACT_W-1:0]  la_dout,
  output logic              lb_men,
  output logic              lb_wen,
  output logic              lb_ren,
  output logic [7:0]        lb_addr,
  output logic [ACT_W-1:0]  lb_din,
  input  logic [ACT_W-1:0]  lb_dout,

  // STATUS
  output logic              idle,
  output logic              full_row,
  output logic              flush_done
);

  localparam int LENGTH_W = COL_W + 1;

  // PASS STATE
  // A pass merges one run list against one rectangle list. A row is one pass. An index jump is a pass
  // without runs that closes the old list, then the row's own pass. A flush marker is a pass without runs.
  logic             pass_q;
  logic             side_q;               // 1 while list A is read and list B is written
  logic             run_expected_q;       // runs of this pass not yet all taken
  logic [8:0]       rects_left_q;         // old rectangles not yet taken, the pending entry included
  logic [8:0]       old_length_q;         // old entries written so far
  logic             old_full_q;
  logic [8:0]       new_count_q;
  logic [8:0]       read_index_q;
  logic             prev_group_q;         // the group still open belongs to the previous pass
  logic             prev_group_writes_q;  // that group will write the last entry of the old list
  logic [ROW_W-1:0] row_q;
  logic [ROW_W-1:0] last_row_q;
  logic [ROW_W-1:0] prev_last_row_q;
  logic             jump_done_q;
  logic             flush_pass_q;
  logic             flush_wait_q;
  logic             refused_new_q;
  logic             refused_old_q;

  // GROUP STATE
  logic                group_valid_q;
  logic [1:0]          group_runs_q;   // 0, 1, or 2 for two and more
  logic                group_acc_q;    // the group holds old rectangles
  logic [COL_W-1:0]    group_start_q;
  logic [COL_W-1:0]    group_end_q;
  logic [COL_W-1:0]    acc_start_q;
  logic [COL_W-1:0]    rect_reach_q;
  logic [ROW_W-1:0]    acc_first_q;
  logic [CNT_W-1:0]    acc_count_q;
  logic [COL_W-1:0]    held_start_q;
  logic [COL_W-1:0]    held_end_q;
  logic [LENGTH_W-1:0] held_length_q;
  logic                held_closed_q;  // the held run was closed ahead as a refused entry

  // OLD LIST BUFFERS
  logic             inflight_a_q;
  logic             inflight_b_q;
  logic             capture_valid_a_q;
  logic             capture_valid_b_q;
  logic [ACT_W-1:0] capture_a_q;
  logic [ACT_W-1:0] capture_b_q;
  logic             capture_a_gclk;
  logic             capture_b_gclk;
  logic [1:0]       count_a;
  logic [1:0]       count_b;
  logic [ACT_W-1:0] front_a;
  logic [ACT_W-1:0] front_b;

  // ROW VALUES OF THE OPEN GROUP
  logic [ROW_W-1:0] group_row;
  logic [ROW_W-1:0] group_last_row;

  assign group_row      = prev_group_q ? last_row_q : row_q;
  assign group_last_row = prev_group_q ? prev_last_row_q : last_row_q;

  // ENTRIES THE GROUP CAN WRITE OR CLOSE
  logic [LENGTH_W-1:0] run_length;
  logic [CNT_W:0]      merged_sum;
  logic [CNT_W-1:0]    merged_count;
  logic                merged_select;
  logic [ACT_W-1:0]    held_entry;
  logic [ACT_W-1:0]    merged_entry;
  logic [ACT_W-1:0]    finish_entry;
  logic [RECT_W-1:0]   held_rect;
  logic [RECT_W-1:0]   acc_rect;
  logic [RECT_W-1:0]   merged_rect;
  logic [RECT_W-1:0]   finish_rect;

  assign run_length    = {1'b0, run_end} - {1'b0, run_start} + LENGTH_W'(1);
  assign merged_sum    = {1'b0, acc_count_q} + (CNT_W + 1)'(held_length_q);
  assign merged_count  = merged_sum[CNT_W] ? CNT_W'(CNT_MAX) : merged_sum[CNT_W-1:0];
  assign merged_select = group_runs_q == 2'd1 && group_acc_q;

  assign held_entry   = {CNT_W'(held_length_q), group_row, held_end_q, held_start_q};
  assign merged_entry = {merged_count, acc_first_q, group_end_q, group_start_q};
  assign finish_entry = merged_select ? merged_entry : held_entry;

  assign held_rect   = {group_row, group_row, held_start_q, held_end_q, CNT_W'(held_length_q)};
  assign acc_rect    = {acc_first_q, group_last_row, acc_start_q, rect_reach_q, acc_count_q};
  assign merged_rect = {acc_first_q, group_row, group_start_q, group_end_q, merged_count};
  assign finish_rect = group_runs_q == 2'd1 ? (group_acc_q ? merged_rect : held_rect) : acc_rect;

  // RECTANGLE HEAD
  // The head comes from the buffer of the list being read, its capture register, or, in the first cycle of a
  // pass whose old list is only the pending entry, from the open group's registers. Joins never use the
  // pending entry, so their adder and age compare take the shorter head without it.
  logic             old_is_a;
  logic [1:0]       old_count;
  logic             old_capture_valid;
  logic             old_inflight;
  logic [ACT_W-1:0] old_entry;
  logic             head_pending;
  logic             rect_ok;
  logic [ACT_W-1:0] rect_head;
  logic [COL_W-1:0] rect_start;
  logic [COL_W-1:0] rect_end;
  logic [ROW_W-1:0] join_first;
  logic [CNT_W-1:0] join_count;

  assign old_is_a          = side_q;
  assign old_count         = old_is_a ? count_a : count_b;
  assign old_capture_valid = old_is_a ? capture_valid_a_q : capture_valid_b_q;
  assign old_inflight      = old_is_a ? inflight_a_q : inflight_b_q;

  always_comb begin
    if (old_is_a && count_a != 2'd0) begin
      old_entry = front_a;
    end else if (old_is_a) begin
      old_entry = capture_a_q;
    end else if (count_b != 2'd0) begin
      old_entry = front_b;
    end else begin
      old_entry = capture_b_q;
    end
  end

  assign head_pending = prev_group_q && prev_group_writes_q && old_length_q == 9'd0;
  assign rect_ok      = head_pending || old_count != 2'd0 || old_capture_valid;
  assign rect_head    = head_pending ? finish_entry : old_entry;
  assign rect_start   = rect_head[ACT_START_LSB +: COL_W];
  assign rect_end     = rect_head[ACT_END_LSB +: COL_W];
  assign join_first   = old_entry[ACT_FIRST_LSB +: ROW_W];
  assign join_count   = old_entry[ACT_COUNT_LSB +: CNT_W];

  // STEP DECISION
  logic rect_expected;
  logic run_wait;
  logic run_present;
  logic empty_seen;
  logic step_ready;
  logic take_run;
  logic join_run;
  logic join_rect;
  logic joins;
  logic full_group;
  logic split_hold;
  logic finish_alone;
  logic finish_want;
  logic finish;
  logic step;
  logic hold_close;
  logic finish_block;

  assign rect_expected = rects_left_q != 9'd0;
  assign run_wait      = run_expected_q && !run_valid;
  assign run_present   = run_expected_q && run_valid && !run_empty;
  assign empty_seen    = run_expected_q && run_valid && run_empty;
  assign step_ready    = pass_q && close_ready && !run_wait && !(rect_expected && !rect_ok)
                         && (run_present || rect_expected);

  // Runs go first on equal start columns.
  assign take_run  = run_present && (!rect_expected || run_start <= rect_start);
  assign join_run  = group_valid_q && !prev_group_q && group_acc_q && run_start <= rect_reach_q;
  assign join_rect = group_valid_q && !prev_group_q && group_runs_q != 2'd0 && rect_start <= held_end_q;
  assign joins     = take_run ? join_run : join_rect;

  // A splitting group in a full list closes its held run and its joined rectangles, two closures. The held
  // run is closed first in a cycle of its own, and the step that ends the group waits one cycle.
  assign full_group   = prev_group_q ? old_full_q : new_count_q[8];
  assign split_hold   = group_valid_q && group_runs_q == 2'd2 && !held_closed_q && full_group;
  assign finish_alone = group_valid_q && (prev_group_q || !pass_q);
  assign finish_want  = step_ready ? (group_valid_q && !joins) : finish_alone;
  assign finish       = close_ready && finish_want && !split_hold;
  assign step         = step_ready && (joins || !split_hold);
  assign hold_close   = close_ready && split_hold;
  assign finish_block = prev_group_q && group_valid_q && !(close_ready && !split_hold);

  // WRITES AND CLOSURES
  logic             run_join;
  logic             attempt;
  logic             write_any;
  logic             refuse;
  logic             close_finish;
  logic             close_join;
  logic [ACT_W-1:0] write_data;

  assign run_join     = step && take_run && joins;
  assign attempt      = !split_hold && group_runs_q != 2'd0 && (finish || run_join);
  assign write_any    = attempt && !full_group;
  assign refuse       = attempt && full_group;
  assign close_finish = finish && (group_runs_q != 2'd1 || full_group);
  assign close_join   = run_join && group_runs_q == 2'd1 && full_group;
  assign write_data   = (finish && merged_select) ? merged_entry : held_entry;

  assign close_valid = hold_close || close_finish || close_join;
  assign close_data  = finish ? finish_rect : held_rect;

  // PASS END AND LOAD
  logic pop_run;
  logic pop_rect;
  logic pop_empty;
  logic run_left;
  logic rect_left;
  logic pass_end;
  logic load;
  logic jump_first;
  logic has_runs;

  assign pop_run   = step && take_run;
  assign pop_rect  = step && !take_run;
  assign pop_empty = empty_seen && close_ready && !finish_block;
  assign run_left  = run_expected_q && !(pop_run && run_eor) && !pop_empty;
  assign rect_left = rect_expected && !(pop_rect && rects_left_q == 9'd1);
  assign pass_end  = pass_q && !finish_block && !run_left && !rect_left;
  assign load      = (!pass_q || pass_end) && desc_valid;

  assign jump_first = desc_jump && !jump_done_q;
  assign has_runs   = !desc_flush && !jump_first;

  assign run_pop  = pop_run || pop_empty;
  assign desc_pop = load && !jump_first;

  // GROUP NEXT STATE
  logic                group_valid_d;
  logic [1:0]          group_runs_d;
  logic                group_acc_d;
  logic [COL_W-1:0]    group_start_d;
  logic [COL_W-1:0]    group_end_d;
  logic [COL_W-1:0]    acc_start_d;
  logic [COL_W-1:0]    rect_reach_d;
  logic [ROW_W-1:0]    acc_first_d;
  logic [CNT_W-1:0]    acc_count_d;
  logic [COL_W-1:0]    held_start_d;
  logic [COL_W-1:0]    held_end_d;
  logic [LENGTH_W-1:0] held_length_d;
  logic                held_closed_d;

  // Earlier first row of two, by age counted back from the pass row modulo 16,384: a first row above the
  // pass row has wrapped and is older than any at or below it.
  logic             acc_wrapped;
  logic             head_wrapped;
  logic             keep_acc_first;
  logic [CNT_W:0]   join_sum;
  logic [CNT_W-1:0] join_sum_saturated;

  assign acc_wrapped        = acc_first_q > row_q;
  assign head_wrapped       = join_first > row_q;
  assign keep_acc_first     = (acc_wrapped && !head_wrapped)
                              || (acc_wrapped == head_wrapped && acc_first_q <= join_first);
  assign join_sum           = {1'b0, acc_count_q} + {1'b0, join_count};
  assign join_sum_saturated = join_sum[CNT_W] ? CNT_W'(CNT_MAX) : join_sum[CNT_W-1:0];

  always_comb begin
    group_valid_d = group_valid_q;
    group_runs_d  = group_runs_q;
    group_acc_d   = group_acc_q;
    group_start_d = group_start_q;
    group_end_d   = group_end_q;
    acc_start_d   = acc_start_q;
    rect_reach_d  = rect_reach_q;
    acc_first_d   = acc_first_q;
    acc_count_d   = acc_count_q;
    held_start_d  = held_start_q;
    held_end_d    = held_end_q;
    held_length_d = held_length_q;
    held_closed_d = held_closed_q || hold_close;

    if (step && joins && take_run) begin
      // run joins
      group_runs_d  = group_runs_q == 2'd0 ? 2'd1 : 2'd2;
      held_start_d  = run_start;
      held_end_d    = run_end;
      held_length_d = run_length;
      held_closed_d = 1'b0;
      if (run_end > group_end_q) begin
        group_end_d = run_end;
      end
    end else if (step && joins) begin
      // rectangle joins
      group_acc_d  = 1'b1;
      rect_reach_d = rect_end;
      if (rect_end > group_end_q) begin
        group_end_d = rect_end;
      end
      if (group_acc_q) begin
        acc_first_d = keep_acc_first ? acc_first_q : join_first;
        acc_count_d = join_sum_saturated;
      end else begin
        acc_start_d = rect_start;
        acc_first_d = join_first;
        acc_count_d = join_count;
      end
    end else if (step && take_run) begin
      // new group from a run
      group_valid_d = 1'b1;
      group_runs_d  = 2'd1;
      group_acc_d   = 1'b0;
      group_start_d = run_start;
      group_end_d   = run_end;
      held_start_d  = run_start;
      held_end_d    = run_end;
      held_length_d = run_length;
      held_closed_d = 1'b0;
    end else if (step) begin
      // new group from a rectangle
      group_valid_d = 1'b1;
      group_runs_d  = 2'd0;
      group_acc_d   = 1'b1;
      group_start_d = rect_start;
      group_end_d   = rect_end;
      acc_start_d   = rect_start;
      rect_reach_d  = rect_end;
      acc_first_d   = rect_head[ACT_FIRST_LSB +: ROW_W];
      acc_count_d   = rect_head[ACT_COUNT_LSB +: CNT_W];
      held_closed_d = 1'b0;
    end else if (finish) begin
      group_valid_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      group_runs_q  <= 2'd0;
      group_acc_q   <= 1'b0;
      held_closed_q <= 1'b0;
    end else if (clear) begin
      group_valid_q <= 1'b0;
      group_runs_q  <= 2'd0;
      group_acc_q   <= 1'b0;
      held_closed_q <= 1'b0;
    end else begin
      group_valid_q <= group_valid_d;
      group_runs_q  <= group_runs_d;
      group_acc_q   <= group_acc_d;
      held_closed_q <= held_closed_d;
    end
  end

  // Group fields are read only while group_valid_q is set, so they need no reset.
  always_ff @(posedge clk) begin
    group_start_q <= group_start_d;
    group_end_q   <= group_end_d;
    acc_start_q   <= acc_start_d;
    rect_reach_q  <= rect_reach_d;
    acc_first_q   <= acc_first_d;
    acc_count_q   <= acc_count_d;
    held_start_q  <= held_start_d;
    held_end_q    <= held_end_d;
    held_length_q <= held_length_d;
  end

  // LIST ACCESS
  // Entries 0 to 2 of a list live only in its buffer, which collects them while the list is written and
  // hands them out while it is read. Later entries go through the SRAM. The open group of the previous pass
  // writes the last entry of the list that the new pass reads, in the pass's first step.
  logic       write_new;
  logic       write_old;
  logic       write_to_a;
  logic       write_to_buffer;
  logic       read_old;
  logic       write_a;
  logic       write_b;
  logic       read_a;
  logic       read_b;
  logic       push_a;
  logic       push_b;
  logic [8:0] new_count_next;
  logic       group_writes_next;

  assign write_new       = write_any && !prev_group_q;
  assign write_old       = write_any && prev_group_q;
  assign write_to_a      = prev_group_q ? old_is_a : !old_is_a;
  assign write_to_buffer = prev_group_q ? old_length_q < 9'd3 : new_count_q < 9'd3;

  assign read_old = pass_q && read_index_q < old_length_q
                    && ({1'b0, old_count} + {2'b00, old_capture_valid} + {2'b00, old_inflight} < 3'd3);

  assign write_a = write_any && write_to_a && !write_to_buffer;
  assign write_b = write_any && !write_to_a && !write_to_buffer;
  assign read_a  = read_old && old_is_a;
  assign read_b  = read_old && !old_is_a;
  assign push_a  = capture_valid_a_q || (write_any && write_to_a && write_to_buffer);
  assign push_b  = capture_valid_b_q || (write_any && !write_to_a && write_to_buffer);

  assign la_men  = write_a || read_a;
  assign la_wen  = write_a;
  assign la_ren  = read_a;
  assign la_addr = old_is_a ? (prev_group_q ? old_length_q[7:0] : read_index_q[7:0]) : new_count_q[7:0];
  assign la_din  = write_data;
  assign lb_men  = write_b || read_b;
  assign lb_wen  = write_b;
  assign lb_ren  = read_b;
  assign lb_addr = !old_is_a ? (prev_group_q ? old_length_q[7:0] : read_index_q[7:0]) : new_count_q[7:0];
  assign lb_din  = write_data;

  fre_merge_prefetch #(
    .WIDTH (ACT_W)
  ) u_buffer_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .test_en   (test_en),
    .push      (push_a),
    .push_data (capture_valid_a_q ? capture_a_q : write_data),
    .pop       (pop_rect && old_is_a),
    .count     (count_a),
    .front     (front_a)
  );

  fre_merge_prefetch #(
    .WIDTH (ACT_W)
  ) u_buffer_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .test_en   (test_en),
    .push      (push_b),
    .push_data (capture_valid_b_q ? capture_b_q : write_data),
    .pop       (pop_rect && !old_is_a),
    .count     (count_b),
    .front     (front_b)
  );

  // CAPTURE REGISTERS
  fre_clock_gate u_capture_a_gate (
    .clk     (clk),
    .en      (inflight_a_q),
    .test_en (test_en),
    .gclk    (capture_a_gclk)
  );

  fre_clock_gate u_capture_b_gate (
    .clk     (clk),
    .en      (inflight_b_q),
    .test_en (test_en),
    .gclk    (capture_b_gclk)
  );

  always_ff @(posedge capture_a_gclk) begin
    capture_a_q <= la_dout;
  end

  always_ff @(posedge capture_b_gclk) begin
    capture_b_q <= lb_dout;
  end

  // PASS REGISTERS
  assign new_count_next    = new_count_q + {8'd0, write_new};
  assign group_writes_next = group_valid_d && group_runs_d != 2'd0 && !new_count_next[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q              <= 1'b0;
      side_q              <= 1'b0;
      run_expected_q      <= 1'b0;
      rects_left_q        <= 9'd0;
      old_length_q        <= 9'd0;
      old_full_q          <= 1'b0;
      new_count_q         <= 9'd0;
      read_index_q        <= 9'd3;
      prev_group_q        <= 1'b0;
      prev_group_writes_q <= 1'b0;
      row_q               <= '0;
      last_row_q          <= '0;
      prev_last_row_q     <= '0;
      jump_done_q         <= 1'b0;
      flush_pass_q        <= 1'b0;
      refused_new_q       <= 1'b0;
      refused_old_q       <= 1'b0;
      inflight_a_q        <= 1'b0;
      inflight_b_q        <= 1'b0;
      capture_valid_a_q   <= 1'b0;
      capture_valid_b_q   <= 1'b0;
    end else if (clear) begin
      pass_q              <= 1'b0;
      side_q              <= 1'b0;
      run_expected_q      <= 1'b0;
      rects_left_q        <= 9'd0;
      old_length_q        <= 9'd0;
      old_full_q          <= 1'b0;
      new_count_q         <= 9'd0;
      read_index_q        <= 9'd3;
      prev_group_q        <= 1'b0;
      prev_group_writes_q <= 1'b0;
      row_q               <= '0;
      last_row_q          <= '0;
      prev_last_row_q     <= '0;
      jump_done_q         <= 1'b0;
      flush_pass_q        <= 1'b0;
      refused_new_q       <= 1'b0;
      refused_old_q       <= 1'b0;
      inflight_a_q        <= 1'b0;
      inflight_b_q        <= 1'b0;
      capture_valid_a_q   <= 1'b0;
      capture_valid_b_q   <= 1'b0;
    end else begin
      inflight_a_q      <= read_a;
      inflight_b_q      <= read_b;
      capture_valid_a_q <= inflight_a_q;
      capture_valid_b_q <= inflight_b_q;

      if (load) begin
        pass_q              <= 1'b1;
        side_q              <= !side_q;
        run_expected_q      <= has_runs;
        rects_left_q        <= new_count_next + {8'd0, group_writes_next};
        old_length_q        <= new_count_next;
        old_full_q          <= new_count_next[8];
        new_count_q         <= 9'd0;
        read_index_q        <= 9'd3;
        prev_group_q        <= group_valid_d;
        prev_group_writes_q <= group_writes_next;
        last_row_q          <= row_q;
        prev_last_row_q     <= last_row_q;
        jump_done_q         <= jump_first;
        flush_pass_q        <= desc_flush;
        refused_old_q       <= refused_new_q || ((refuse || hold_close) && !prev_group_q);
        refused_new_q       <= 1'b0;
        if (has_runs) begin
          row_q <= desc_row;
        end
      end else begin
        if (pass_end) begin
          pass_q <= 1'b0;
        end
        run_expected_q <= run_expected_q && run_left;
        rects_left_q   <= rects_left_q - {8'd0, pop_rect};
        old_length_q   <= old_length_q + {8'd0, write_old};
        new_count_q    <= new_count_next;
        read_index_q   <= read_index_q + {8'd0, read_old};
        prev_group_q   <= prev_group_q && !finish;
        if (refuse || hold_close) begin
          refused_new_q <= refused_new_q || !prev_group_q;
          refused_old_q <= refused_old_q || prev_group_q;
        end
      end
    end
  end

  // STATUS
  logic full_row_q;
  logic flush_done_q;
  logic engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_row_q   <= 1'b0;
      flush_done_q <= 1'b0;
      flush_wait_q <= 1'b0;
    end else if (clear) begin
      full_row_q   <= 1'b0;
      flush_done_q <= 1'b0;
      flush_wait_q <= 1'b0;
    end else begin
      full_row_q   <= (refuse || hold_close) && !(prev_group_q ? refused_old_q : refused_new_q);
      flush_done_q <= flush_wait_q && (!group_valid_q || finish);
      if (pass_end && flush_pass_q) begin
        flush_wait_q <= 1'b1;
      end else if (!group_valid_q || finish) begin
        flush_wait_q <= 1'b0;
      end
    end
  end

  assign engine_busy = pass_q || group_valid_q || flush_wait_q || inflight_a_q || inflight_b_q
                       || capture_valid_a_q || capture_valid_b_q;

  assign idle       = !engine_busy;
  assign full_row   = full_row_q;
  assign flush_done = flush_done_q;

endmodule
