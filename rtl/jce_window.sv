// Record window: 512 beats of packed records over W0 (even) and W1 (odd).
// Beats land in a six-beat write skid straight from the port. The two oldest
// beats fall in different banks, and each is written in a cycle where the
// fetch is not reading its bank, so reads cost no input cycles. A table of up
// to eight records gives the fetch the start, written byte count and end of
// the record it is working on, and a record's beats are released once the
// fetch has read its last field and the record has ended.
module jce_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         table_load,

  input  logic         west_data_valid,
  output logic         west_data_ready,
  input  logic [127:0] west_data,
  input  logic         west_data_last,
  input  logic [3:0]   west_data_end,
  input  logic         west_data_flush,

  output logic         load_valid,
  output logic [127:0] load_data,

  output logic         rec_valid,
  output logic [12:0]  rec_start,
  output logic [12:0]  rec_count,
  output logic         rec_ended,
  input  logic         rec_next,
  input  logic         rec_free,

  input  logic         rd_en,
  input  logic [8:0]   rd_beat,
  output logic [127:0] rd_data,

  output logic         idle
);

  localparam int RECORDS = 8;
  localparam logic [12:0] RECORD_LIMIT = 13'd4096;

  // Write skid
  // Two reads in a row in the head's bank hold the writes for two cycles, and
  // with a read every cycle the skid drains only when the read port rests, so
  // it holds six beats.
  localparam int SKID = 6;

  logic [127:0] skid_data [SKID];
  logic [3:0]   skid_end [SKID];
  logic [SKID-1:0] skid_last;
  logic [SKID-1:0] skid_flush;
  logic [SKID-1:0] skid_load;
  logic [2:0]   skid_head;
  logic [2:0]   skid_tail;
  logic [3:0]   skid_count;

  function automatic logic [2:0] skid_step(input logic [2:0] slot, input logic [1:0] count);
    logic [3:0] sum;
    sum = {1'b0, slot} + {2'b0, count};
    skid_step = sum >= 4'(SKID) ? 3'(sum - 4'(SKID)) : sum[2:0];
  endfunction
  logic         ready_q;
  logic         push;
  logic         pop;

  assign west_data_ready = ready_q;
  assign push = west_data_valid & ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_tail] <= west_data;
      skid_end[skid_tail] <= west_data_end;
      skid_last[skid_tail] <= west_data_last;
      skid_flush[skid_tail] <= west_data_flush;
      skid_load[skid_tail] <= table_load;
    end
  end

  // Skid head and the beat behind it
  logic [2:0]   second_slot;
  logic [3:0]   head_end;
  logic         head_last;
  logic         head_flush;
  logic         head_load;
  logic         head_valid;
  logic [3:0]   second_end;
  logic         second_last;
  logic         second_flush;
  logic         second_load;
  logic         second_valid;

  assign second_slot = skid_step(skid_head, 2'd1);
  assign head_end = skid_end[skid_head];
  assign head_last = skid_last[skid_head];
  assign head_flush = skid_flush[skid_head];
  assign head_load = skid_load[skid_head];
  assign head_valid = skid_count != 4'd0;
  assign second_end = skid_end[second_slot];
  assign second_last = skid_last[second_slot];
  assign second_flush = skid_flush[second_slot];
  assign second_load = skid_load[second_slot];
  assign second_valid = skid_count >= 4'd2;

  // Record table
  logic [12:0] rec_start_table [RECORDS];
  logic [12:0] rec_count_table [RECORDS];
  logic [RECORDS-1:0] rec_ended_table;
  logic [3:0]  head_ptr;
  logic [3:0]  view_ptr;
  logic [3:0]  tail_ptr;
  logic [3:0]  free_pending;
  logic [12:0] tail_count;
  logic [8:0]  write_beat;

  // Write scheduling
  // When a read holds the head's bank, the second beat is written ahead and
  // the pair retires once the head follows. With no read both go at once.
  // One write a cycle could never drain the skid while beats arrive every
  // cycle, so each read in the writes' bank would cost an input cycle. Pairs
  // stay below the record's byte limit. A pair may also close a record with
  // its first beat and open the next with its second, so that short records
  // cost no input cycle either, but it never closes two.
  logic        second_done;
  logic        tail_full;
  logic        head_write;
  logic        pair_ok;
  logic        head_busy;
  logic        other_busy;
  logic        write_head;
  logic        write_second;
  logic        retire_two;

  assign tail_full = tail_count[12];
  assign head_write = ~head_load & (~tail_full | (head_last & ~head_flush & (head_end != 4'd15)));
  assign pair_ok = second_valid & ~head_load & ~second_load
                 & (head_last ? ~second_last & ~tail_full : tail_count < 13'd4080);
  assign head_busy = rd_en & (rd_beat[0] == write_beat[0]);
  assign other_busy = rd_en & (rd_beat[0] != write_beat[0]);

  always_comb begin
    write_head = 1'b0;
    write_second = 1'b0;
    retire_two = 1'b0;
    pop = 1'b0;
    if (second_done) begin
      write_head = ~head_busy;
      retire_two = ~head_busy;
      pop = ~head_busy;
    end else if (head_valid) begin
      if (~head_write) begin
        pop = 1'b1;
      end else if (~head_busy) begin
        write_head = 1'b1;
        write_second = pair_ok & ~other_busy;
        retire_two = pair_ok & ~other_busy;
        pop = 1'b1;
      end else begin
        write_second = pair_ok;
      end
    end
  end

  // Beats retired in this cycle, classified by the one that closes a record,
  // or else by the last of them
  logic        closes_first;
  logic        retire_last;
  logic [3:0]  retire_end;
  logic        retire_flush;
  logic        retire_written;
  logic [8:0]  retire_beat;
  logic [5:0]  beat_bytes;
  logic [13:0] count_sum;
  logic [12:0] count_after;
  logic        next_in_beat;
  logic        record_end;
  logic [12:0] next_start;
  logic [12:0] next_count;

  assign closes_first = retire_two & head_last;
  assign retire_last = closes_first | (retire_two ? second_last : head_last);
  assign retire_end = retire_two & ~closes_first ? second_end : head_end;
  assign retire_flush = retire_two & ~closes_first ? second_flush : head_flush;
  assign retire_written = write_head;
  assign retire_beat = write_beat + {8'd0, retire_two & ~closes_first};
  assign beat_bytes = {1'b0, retire_two & ~closes_first, 4'd0} + (retire_last ? {2'd0, retire_end} + 6'd1 : 6'd16);
  assign count_sum = {1'b0, tail_count} + {8'd0, beat_bytes};
  assign count_after = count_sum > {1'b0, RECORD_LIMIT} ? RECORD_LIMIT : count_sum[12:0];
  assign next_in_beat = retire_last & ~retire_flush & (retire_end != 4'd15);
  assign record_end = pop & ~head_load & retire_last;
  assign next_start = next_in_beat ? {retire_beat, retire_end + 4'd1}
                                   : {retire_beat + {8'd0, retire_written}, 4'd0};
  assign next_count = (next_in_beat ? {9'd0, 4'd15 - retire_end} : 13'd0) + {8'd0, closes_first, 4'd0};

  assign load_valid = pop & head_load;

  // Release of the oldest record
  logic release_head;

  assign release_head = (free_pending != 4'd0) & rec_ended_table[head_ptr[2:0]];

  // Next state of the table
  logic [12:0] start_next [RECORDS];
  logic [12:0] count_next [RECORDS];
  logic [RECORDS-1:0] ended_next;
  logic [3:0]  head_next;
  logic [3:0]  view_next;
  logic [3:0]  tail_next;
  logic [3:0]  tail_after;

  assign tail_after = tail_ptr + 4'd1;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      start_next[i] = rec_start_table[i];
      count_next[i] = rec_count_table[i];
      ended_next[i] = rec_ended_table[i];
    end
    if (pop & ~head_load) begin
      count_next[tail_ptr[2:0]] = count_after;
    end
    if (record_end) begin
      ended_next[tail_ptr[2:0]] = 1'b1;
      start_next[tail_after[2:0]] = next_start;
      count_next[tail_after[2:0]] = next_count;
      ended_next[tail_after[2:0]] = 1'b0;
    end
  end

  assign head_next = head_ptr + {3'd0, release_head};
  assign view_next = view_ptr + {3'd0, rec_next};
  assign tail_next = record_end ? tail_after : tail_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RECORDS; i++) begin
        rec_start_table[i] <= 13'd0;
        rec_count_table[i] <= 13'd0;
      end
      rec_ended_table <= '0;
      head_ptr <= 4'd0;
      view_ptr <= 4'd0;
      tail_ptr <= 4'd0;
      tail_count <= 13'd0;
      write_beat <= 9'd0;
      second_done <= 1'b0;
      free_pending <= 4'd0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        rec_start_table[i] <= start_next[i];
        rec_count_table[i] <= count_next[i];
      end
      rec_ended_table <= ended_next;
      head_ptr <= head_next;
      view_ptr <= view_next;
      tail_ptr <= tail_next;
      if (record_end) begin
        tail_count <= next_count;
      end else if (pop & ~head_load) begin
        tail_count <= count_after;
      end
      write_beat <= write_beat + {8'd0, write_head} + {8'd0, retire_two};
      second_done <= (second_done | write_second) & ~pop;
      free_pending <= free_pending + {3'd0, rec_free} - {3'd0, release_head};
    end
  end

  // Record seen by the fetch
  // Written from the table as it stands, so a count or end mark reaches the
  // fetch a cycle after the write that made it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b1;
      rec_start <= 13'd0;
      rec_count <= 13'd0;
      rec_ended <= 1'b0;
    end else begin
      rec_valid <= view_next != tail_after;
      rec_start <= rec_start_table[view_next[2:0]];
      rec_count <= rec_count_table[view_next[2:0]];
      rec_ended <= rec_ended_table[view_next[2:0]];
    end
  end

  // Skid pointers
  logic [3:0] skid_count_next;

  assign skid_count_next = skid_count + {3'd0, push} - {3'd0, pop} - {3'd0, retire_two};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 3'd0;
      skid_tail <= 3'd0;
      skid_count <= 4'd0;
    end else begin
      skid_head <= skid_step(skid_head, {1'b0, pop} + {1'b0, retire_two});
      skid_tail <= skid_step(skid_tail, {1'b0, push});
      skid_count <= skid_count_next;
    end
  end

  // Port ready
  // The skid needs a place for the beat that the next cycle may bring. For
  // the table and the ring, the record ends and beats in the skid, the beat
  // that may be taken in this cycle and the next one are all counted, so
  // neither can overflow.
  logic [8:0] used_beats;
  logic [3:0] records_held;
  logic [2:0] skid_ends;
  logic       ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_ends <= 3'd0;
    end else begin
      skid_ends <= skid_ends + {2'd0, push & west_data_last & ~table_load} - {2'd0, record_end};
    end
  end

  assign used_beats = write_beat - rec_start_table[head_ptr[2:0]][12:4];
  assign records_held = tail_ptr - head_ptr + 4'd1;
  assign ready_next = enable
                    & (skid_count_next <= 4'(SKID - 1))
                    & ({1'b0, used_beats} + {6'd0, skid_count} <= 10'd506)
                    & ({1'b0, records_held} + {2'd0, skid_ends} <= 5'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // SRAM banks
  // Each bank takes its beat from its own skid slot. A table-load beat is
  // read through W0's slot, which then points at the head.
  logic         read0;
  logic         read1;
  logic         write0;
  logic         write1;
  logic [2:0]   slot0;
  logic [2:0]   slot1;
  logic [127:0] wdata0;
  logic [127:0] wdata1;
  logic [7:0]   waddr0;
  logic [127:0] rdata0;
  logic [127:0] rdata1;
  logic         read_bank;

  assign read0 = rd_en & ~rd_beat[0];
  assign read1 = rd_en & rd_beat[0];
  assign write0 = write_beat[0] ? write_second : write_head;
  assign write1 = write_beat[0] ? write_head : write_second;
  assign slot0 = (write_beat[0] & ~head_load) ? second_slot : skid_head;
  assign slot1 = ~write_beat[0] ? second_slot : skid_head;
  assign wdata0 = skid_data[slot0];
  assign wdata1 = skid_data[slot1];
  assign waddr0 = write_beat[8:1] + {7'd0, write_beat[0]};
  assign load_data = wdata0;

  jce_sram_256x128 u_w0 (
    .clk   (clk),
    .ce    (read0 | write0),
    .we    (write0),
    .addr  (read0 ? rd_beat[8:1] : waddr0),
    .wdata (wdata0),
    .rdata (rdata0)
  );

  jce_sram_256x128 u_w1 (
    .clk   (clk),
    .ce    (read1 | write1),
    .we    (write1),
    .addr  (read1 ? rd_beat[8:1] : write_beat[8:1]),
    .wdata (wdata1),
    .rdata (rdata1)
  );

  always_ff @(posedge clk) begin
    read_bank <= rd_beat[0];
  end

  assign rd_data = read_bank ? rdata1 : rdata0;

  assign idle = (skid_count == 4'd0) & (head_ptr == tail_ptr) & (tail_count == 13'd0);

endmodule
