// Page sequencer
//
// The sequencer decides at each group's first header which gather half the
// group reads, and queues page copies for a miss and for the looked-ahead next
// page. The copy engine reads one library row per cycle, two rows ahead of the
// gather write, and replays the row behind the copy register while the first
// write waits for the last reader of its half. A group that needs a copy
// waits for exactly that copy, named by its queue slot. Fills wait while a
// queued copy still has to read their page, and a fill that meets a copy of
// its page marks that copy stale, so the copy ends with its half invalid.

module cbd_page_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // group start header, valid in the cycle it leaves the input FIFO
  input  logic       group_start,
  input  logic [1:0] start_page,
  input  logic [1:0] start_next_page,
  input  logic       start_next_valid,
  input  logic       stream_open,

  // readers in the issue path
  input  logic       issue_valid,
  input  logic       issue_half,
  input  logic       held_valid,
  input  logic       held_half,
  input  logic [1:0] held_page,
  input  logic       held_ready,

  // newest group
  output logic       group_half,
  output logic [1:0] group_page,
  output logic       group_ready,
  output logic       group_wait,
  output logic [1:0] group_slot,

  // copy completing in this cycle with valid contents
  output logic       complete,
  output logic       complete_half,
  output logic [1:0] complete_page,
  output logic [1:0] complete_slot,

  // repeat copy queued for the code register's beat
  output logic       held_repeat,
  output logic [1:0] repeat_slot,

  // fill holding register
  input  logic       fill_pending,
  input  logic [1:0] fill_page,
  output logic       fill_write,

  // library reads and copy register
  output logic       library_read,
  output logic [1:0] library_page,
  output logic [7:0] library_row,
  output logic       copy_load,
  output logic [1:0] copy_select,

  // gather writes
  output logic       gather_write,
  output logic       gather_write_half,
  output logic [7:0] gather_write_row,

  // status
  output logic [2:0] half0_tag,
  output logic [2:0] half1_tag,
  output logic       copy_busy,
  output logic       copy_done_event
);

  localparam int SLOTS = 4;

  typedef enum logic [1:0] {
    WRITE_EMPTY,
    WRITE_HELD,
    WRITE_ISSUED
  } write_state_t;

  // Half tags
  logic       tag_valid [2];
  logic [1:0] tag_page [2];

  // Newest group
  logic       group_seen_q;
  logic       group_half_q;
  logic [1:0] group_page_q;
  logic       group_ready_q;
  logic       group_wait_q;
  logic [1:0] group_slot_q;

  // Copy queue
  logic       slot_valid [SLOTS];
  logic [1:0] slot_page [SLOTS];
  logic       slot_half [SLOTS];
  logic       slot_stale [SLOTS];
  logic       slot_read_done [SLOTS];
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [2:0] count_q;

  // Library read pointer
  logic [1:0] read_slot_q;
  logic [7:0] read_row_q;

  // Library read in flight (address stage)
  logic       library_read_q;
  logic [1:0] library_page_q;
  logic       library_half_q;
  logic [7:0] library_row_q;
  logic [1:0] library_slot_q;

  // Library read data (data stage)
  logic       data_valid_q;
  logic [1:0] data_page_q;
  logic       data_half_q;
  logic [7:0] data_row_q;
  logic [1:0] data_slot_q;
  logic       data_last_q;

  // Copy register state
  write_state_t write_state_q;
  logic         write_half_q;

  logic fill_write_q;
  logic copy_done_q;

  // Pages that each half will hold once the queue has drained
  logic [1:0] newest_slot_q [2];
  logic       future_valid [2];
  logic [1:0] future_page [2];
  logic       future_queued [2];
  logic       future_stale [2];

  // A held fill counts against a queued copy from the edge that transferred
  // it, one edge before slot_stale shows it, as in the completion test.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      future_queued[half] = slot_valid[newest_slot_q[half]] && slot_half[newest_slot_q[half]] == 1'(half);
      future_stale[half] = slot_stale[newest_slot_q[half]] || (fill_pending && fill_page == slot_page[newest_slot_q[half]]);
      future_valid[half] = future_queued[half] ? !future_stale[half] : tag_valid[half];
      future_page[half] = future_queued[half] ? slot_page[newest_slot_q[half]] : tag_page[half];
    end
  end

  // Copy completion
  logic write_load;
  logic write_issue;
  logic write_held_next;
  logic write_half;
  logic [7:0] write_row;
  logic complete_now;
  logic complete_stale;

  assign write_load = data_valid_q && write_state_q != WRITE_HELD;
  assign complete_now = write_load && data_last_q;
  assign complete_stale = slot_stale[data_slot_q] || (fill_pending && fill_page == data_page_q);

  assign complete = complete_now && !complete_stale;
  assign complete_half = data_half_q;
  assign complete_page = data_page_q;
  assign complete_slot = data_slot_q;

  // Only the copy that the group waits for makes it ready. An earlier copy
  // of the same page into the same half is overwritten by a later one.
  logic group_copy_done;

  assign group_copy_done = complete && group_wait_q && data_slot_q == group_slot_q
                        && complete_half == group_half_q && complete_page == group_page_q;
  assign group_half = group_half_q;
  assign group_page = group_page_q;
  assign group_ready = group_ready_q || group_copy_done;

  // A half is free for its first copy write once no ready reader of it is
  // left ahead of the SRAM read. A waiting reader does not count, because it
  // reads only after a later copy into that half. The newest group stops
  // counting once the stream closes, since it has no code beat left to take.
  logic released [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      released[half] = !(issue_valid && issue_half == 1'(half))
                    && !(held_valid && held_ready && held_half == 1'(half))
                    && !(group_ready_q && stream_open && group_half_q == 1'(half));
    end
  end

  assign write_half = write_load ? data_half_q : write_half_q;
  assign write_row = write_load ? data_row_q : 8'd0;
  assign write_issue = write_load ? (data_row_q != 8'd0 || released[data_half_q])
                                  : (write_state_q == WRITE_HELD && released[write_half_q]);
  assign write_held_next = (write_load || write_state_q == WRITE_HELD) && !write_issue;

  assign copy_load = write_load;
  assign copy_select = data_page_q;
  assign gather_write = write_issue;
  assign gather_write_half = write_half;
  assign gather_write_row = write_row;

  // Group start: half choice, miss copy and lookahead copy
  logic       previous_half;
  logic       hold_previous;
  logic       hold_other;
  logic       start_half;
  logic       start_miss;
  logic       start_ready;
  logic       lookahead_half;
  logic       lookahead_needed;

  assign previous_half = group_half_q;
  assign hold_previous = future_valid[previous_half] && future_page[previous_half] == start_page;
  assign hold_other = future_valid[!previous_half] && future_page[!previous_half] == start_page;
  assign start_half = hold_previous ? previous_half : !previous_half;
  assign start_miss = !hold_previous && !hold_other;
  assign start_ready = !start_miss
                    && (!future_queued[start_half] || (complete && data_slot_q == newest_slot_q[start_half]));

  assign lookahead_half = !start_half;
  assign lookahead_needed = start_next_valid
                         && start_next_page != start_page
                         && !(future_valid[lookahead_half] && future_page[lookahead_half] == start_next_page);

  // Repeat a copy that a fill made stale
  logic queued_held;
  logic queued_group;
  logic retry_held;
  logic retry_group;

  always_comb begin
    queued_held = 1'b0;
    queued_group = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] && slot_half[slot] == held_half && slot_page[slot] == held_page) begin
        queued_held = 1'b1;
      end
      if (slot_valid[slot] && slot_half[slot] == group_half_q && slot_page[slot] == group_page_q) begin
        queued_group = 1'b1;
      end
    end
  end

  // A repeat waits while a fill of its page is held, since a copy started
  // before that row is written would end stale as well.
  assign retry_held = held_valid && !held_ready && !queued_held
                   && !(fill_pending && fill_page == held_page);
  assign retry_group = group_seen_q && !group_ready_q && !queued_group
                    && !(fill_pending && fill_page == group_page_q);

  // New copies for this cycle, oldest first
  logic       first_valid;
  logic [1:0] first_page;
  logic       first_half;
  logic       second_valid;
  logic [1:0] second_page;
  logic       second_half;
  logic [2:0] free_slots;

  assign free_slots = 3'(SLOTS) - count_q;

  always_comb begin
    first_valid = 1'b0;
    first_page = start_page;
    first_half = start_half;
    second_valid = 1'b0;
    second_page = start_next_page;
    second_half = lookahead_half;

    if (group_start) begin
      if (start_miss) begin
        first_valid = free_slots != 3'd0;
        second_valid = lookahead_needed && free_slots >= 3'd2;
      end else begin
        first_valid = lookahead_needed && free_slots != 3'd0;
        first_page = start_next_page;
        first_half = lookahead_half;
      end
    end else if (free_slots != 3'd0) begin
      if (retry_held) begin
        first_valid = 1'b1;
        first_page = held_page;
        first_half = held_half;
      end else if (retry_group) begin
        first_valid = 1'b1;
        first_page = group_page_q;
        first_half = group_half_q;
      end
    end
  end

  // A repeat copy is the one that its waiting group or beat waits for from now
  logic group_repeat;

  assign held_repeat = first_valid && !group_start && retry_held;
  assign repeat_slot = tail_q;
  assign group_repeat = first_valid && !group_start && !group_ready_q
                     && first_page == group_page_q && first_half == group_half_q;
  assign group_wait = group_repeat || group_wait_q;
  assign group_slot = group_repeat ? tail_q : group_slot_q;

  // Library read side
  logic       read_pending;
  logic       read_job_valid;
  logic [1:0] read_job_page;
  logic       read_job_half;
  logic       read_replay;
  logic       read_go;

  assign read_pending = slot_valid[read_slot_q] && !slot_read_done[read_slot_q];
  assign read_job_valid = read_pending || first_valid;
  assign read_job_page = read_pending ? slot_page[read_slot_q] : first_page;
  assign read_job_half = read_pending ? slot_half[read_slot_q] : first_half;

  // While the copy register waits, the row behind it is read again each
  // cycle, so the first write can follow the release without a gap.
  assign read_replay = library_read_q && write_held_next;
  assign read_go = read_job_valid && !read_replay;

  // Fill arbitration
  logic fill_busy;

  always_comb begin
    fill_busy = (first_valid && first_page == fill_page)
             || (second_valid && second_page == fill_page)
             || (read_go && read_job_page == fill_page);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] && !slot_read_done[slot] && slot_page[slot] == fill_page) begin
        fill_busy = 1'b1;
      end
    end
  end

  // Copy queue
  logic [2:0] created;

  assign created = 3'(first_valid) + 3'(second_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] <= 1'b0;
        slot_page[slot] <= '0;
        slot_half[slot] <= 1'b0;
        slot_stale[slot] <= 1'b0;
        slot_read_done[slot] <= 1'b0;
      end
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      newest_slot_q[0] <= '0;
      newest_slot_q[1] <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] && fill_pending && fill_page == slot_page[slot]) begin
          slot_stale[slot] <= 1'b1;
        end
      end

      if (read_go && read_row_q == 8'd255) begin
        slot_read_done[read_slot_q] <= 1'b1;
      end

      if (complete_now) begin
        slot_valid[head_q] <= 1'b0;
        head_q <= head_q + 2'd1;
      end

      if (first_valid) begin
        slot_valid[tail_q] <= 1'b1;
        slot_page[tail_q] <= first_page;
        slot_half[tail_q] <= first_half;
        slot_stale[tail_q] <= fill_pending && !fill_write_q && fill_page == first_page;
        slot_read_done[tail_q] <= 1'b0;
        newest_slot_q[first_half] <= tail_q;
      end

      if (second_valid) begin
        slot_valid[tail_q + 2'd1] <= 1'b1;
        slot_page[tail_q + 2'd1] <= second_page;
        slot_half[tail_q + 2'd1] <= second_half;
        slot_stale[tail_q + 2'd1] <= fill_pending && !fill_write_q && fill_page == second_page;
        slot_read_done[tail_q + 2'd1] <= 1'b0;
        newest_slot_q[second_half] <= tail_q + 2'd1;
      end

      tail_q <= tail_q + created[1:0];
      count_q <= count_q + created - 3'(complete_now);
    end
  end

  // Library address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= '0;
      read_row_q <= '0;
      library_read_q <= 1'b0;
      library_page_q <= '0;
      library_half_q <= 1'b0;
      library_row_q <= '0;
      library_slot_q <= '0;
    end else if (read_go) begin
      library_read_q <= 1'b1;
      library_page_q <= read_job_page;
      library_half_q <= read_job_half;
      library_row_q <= read_row_q;
      library_slot_q <= read_slot_q;
      read_row_q <= read_row_q + 8'd1;
      if (read_row_q == 8'd255) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
    end else if (!read_replay) begin
      library_read_q <= 1'b0;
    end
  end

  // Library data stage and copy register state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_page_q <= '0;
      data_half_q <= 1'b0;
      data_row_q <= '0;
      data_slot_q <= '0;
      data_last_q <= 1'b0;
      write_state_q <= WRITE_EMPTY;
      write_half_q <= 1'b0;
    end else begin
      data_valid_q <= library_read_q;
      data_page_q <= library_page_q;
      data_half_q <= library_half_q;
      data_row_q <= library_row_q;
      data_slot_q <= library_slot_q;
      data_last_q <= library_read_q && library_row_q == 8'd255;

      if (write_issue) begin
        write_state_q <= WRITE_ISSUED;
      end else if (write_held_next) begin
        write_state_q <= WRITE_HELD;
      end else begin
        write_state_q <= WRITE_EMPTY;
      end

      if (write_load) begin
        write_half_q <= data_half_q;
      end
    end
  end

  // Half tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        tag_valid[half] <= 1'b0;
        tag_page[half] <= '0;
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (fill_pending && tag_page[half] == fill_page) begin
          tag_valid[half] <= 1'b0;
        end
        if (write_issue && write_row == 8'd0 && write_half == 1'(half)) begin
          tag_valid[half] <= 1'b0;
        end
        if (complete_now && complete_half == 1'(half)) begin
          tag_valid[half] <= !complete_stale;
          tag_page[half] <= complete_page;
        end
      end
    end
  end

  // Newest group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_seen_q <= 1'b0;
      group_half_q <= 1'b1;
      group_page_q <= '0;
      group_ready_q <= 1'b0;
      group_wait_q <= 1'b0;
      group_slot_q <= '0;
    end else if (group_start) begin
      group_seen_q <= 1'b1;
      group_half_q <= start_half;
      group_page_q <= start_page;
      group_ready_q <= start_ready;
      group_wait_q <= start_miss ? first_valid : future_queued[start_half];
      group_slot_q <= start_miss ? tail_q : newest_slot_q[start_half];
    end else begin
      group_ready_q <= group_ready;
      group_wait_q <= group_wait;
      group_slot_q <= group_slot;
    end
  end

  // Fill write and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_q <= 1'b0;
      copy_done_q <= 1'b0;
    end else begin
      fill_write_q <= fill_pending && !fill_write_q && !fill_busy;
      copy_done_q <= complete_now;
    end
  end

  assign fill_write = fill_write_q;
  assign library_read = library_read_q;
  assign library_page = library_page_q;
  assign library_row = library_row_q;

  assign half0_tag = {tag_page[0], tag_valid[0]};
  assign half1_tag = {tag_page[1], tag_valid[1]};
  assign copy_busy = count_q != 3'd0;
  assign copy_done_event = copy_done_q;

endmodule
