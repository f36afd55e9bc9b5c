// Compactor and string store.
// Lane bytes from the escape decoder are packed by a tree of pairwise merges
// and appended to a three-beat accumulator, whose lowest beat goes to the store
// (O0 even beats, O1 odd beats) as soon as it is full. The reader sends a beat
// on east_str once it is written and all its bytes are committed. The lanes of
// a malformed string are dropped, and one that began in an earlier presentation
// moves the write pointer back to its start and restores its start beat, either
// from the accumulator or from the copy taken when that beat was written. Every
// presentation that ends strings queues one record for all of them, and the
// records are unpacked into one string result a cycle.
module jce_compact (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         col_valid,
  input  logic [5:0]   col_tag,
  input  logic [5:0]   col_column,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [511:0] dec_bytes,
  input  logic [47:0]  dec_count,
  input  logic [15:0]  dec_first,
  input  logic [15:0]  dec_last,
  input  logic         dec_empty,
  input  logic [2:0]   dec_trail,
  input  logic [15:0]  dec_bad_end,
  input  logic [15:0]  dec_drop,
  input  logic [15:0]  dec_void_end,
  input  logic [15:0]  dec_void_split,
  input  logic [5:0]   dec_tag,
  input  logic         dec_pad,

  output logic         east_str_valid,
  input  logic         east_str_ready,
  output logic [127:0] east_str_data,

  output logic         sres_valid,
  input  logic         sres_ready,
  output logic [63:0]  sres_data,
  output logic [5:0]   sres_tag,
  output logic [5:0]   sres_column,
  output logic [1:0]   sres_status,

  output logic         busy
);

  // Bytes of a group of lanes, packed from byte 0. A group of n lanes holds at
  // most n + 3 bytes, because a 3- or 4-byte lane follows five empty lanes.
  function automatic logic [151:0] merge(input logic [151:0] left, input logic [4:0] left_count,
                                         input logic [151:0] right, input int left_width,
                                         input int out_width);
    logic [151:0] result;
    result = '0;
    for (int j = 0; j < 19; j++) begin
      for (int c = 0; c <= 19; c++) begin
        if (j < out_width && c <= left_width && left_count == c[4:0]) begin
          if (j < c) begin
            result[8*j +: 8] = left[8*j +: 8];
          end else begin
            result[8*j +: 8] = right[8*(j >= c ? j - c : 0) +: 8];
          end
        end
      end
    end
    return result;
  endfunction

  logic advance;
  logic room;
  logic result_room;

  assign advance = room & result_room;

  // Passes
  // A string that adds no bytes (malformed or empty) pads, so the strings
  // after it in the presentation start on the next beat. The pass places them
  // there beside the bytes ahead of it. A second such point that bytes part
  // from the first ends the pass, and the next pass keeps the lanes after it.
  // So does a first point on lane 14 with bytes on lane 15, where the bytes
  // ahead could leave the next beat too little room.
  logic [15:0] keep;
  logic [15:0] kept;
  logic [15:0] lane_has;
  logic [15:0] points;
  logic [15:0] first_point;
  logic [15:0] after_first;
  logic [15:0] bytes_after_first;
  logic [15:0] split_ends;
  logic [15:0] split_lane;
  logic [15:0] after_split;
  logic [15:0] pass_lanes;
  logic        split;
  logic        in_split;
  logic [3:0]  point_index;

  assign kept = keep & ~dec_drop;
  assign points = dec_void_split & keep;
  assign first_point = points & (~points + 16'd1);
  assign after_first = ~((first_point << 1) - 16'd1);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_has[i] = kept[i] & (dec_count[3*i +: 3] != 3'd0);
    end
    bytes_after_first = lane_has & after_first;
    for (int step = 1; step < 16; step = step * 2) begin
      bytes_after_first = bytes_after_first | (bytes_after_first << step);
    end
    point_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (first_point[i]) begin
        point_index = 4'(i);
      end
    end
  end

  assign split_ends = (points & after_first & bytes_after_first) | (first_point[14] & lane_has[15] ? first_point : 16'd0);
  assign split = dec_valid & |split_ends;
  assign split_lane = split_ends & (~split_ends + 16'd1);
  assign after_split = ~((split_lane << 1) - 16'd1);
  assign pass_lanes = keep & ~after_split;
  assign in_split = |(points & pass_lanes & ~split_lane);
  assign dec_ready = advance & ~split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 16'hffff;
    end else if (advance && dec_valid) begin
      keep <= split ? after_split : 16'hffff;
    end
  end

  // Strings of the pass
  logic [15:0] pass_first;
  logic [15:0] pass_last;
  logic [15:0] pass_bad;
  logic [15:0] in_new;
  logic [15:0] before_first;
  logic [4:0]  starts_kept;
  logic [2:0]  pass_trail;
  logic        end_void;

  assign pass_first = dec_first & pass_lanes;
  assign pass_last = dec_last & pass_lanes;
  assign pass_bad = dec_bad_end & pass_lanes;
  assign pass_trail = split ? 3'd0 : dec_trail;
  assign end_void = split | |(dec_void_end & ~dec_void_split & pass_lanes) | (pass_trail != 3'd0);

  // Lanes from the last start of the pass on, and lanes ahead of its first start
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      in_new[i] = |(pass_first & (16'hffff >> (15 - i))) & ~|(pass_first & ~(16'hffff >> (15 - i)));
      before_first[i] = ~|(pass_first & (16'hffff >> (15 - i)));
    end
    starts_kept = '0;
    for (int i = 0; i < 16; i++) begin
      starts_kept = starts_kept + {4'd0, dec_first[i] & keep[i]};
    end
  end

  // Lane groups: pairs, then quads
  logic [2:0]   lane_count [16];
  logic [151:0] pair_bytes [8];
  logic [4:0]   pair_count [8];
  logic [151:0] quad_bytes [4];
  logic [4:0]   quad_count [4];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_count[i] = kept[i] ? dec_count[3*i +: 3] : 3'd0;
    end
    for (int k = 0; k < 8; k++) begin
      pair_bytes[k] = merge({120'b0, dec_bytes[64*k +: 32]}, {2'b0, lane_count[2*k]},
                            {120'b0, dec_bytes[64*k+32 +: 32]}, 4, 5);
      pair_count[k] = {2'b0, lane_count[2*k]} + {2'b0, lane_count[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quad_bytes[k] = merge({112'b0, pair_bytes[2*k][39:0]}, pair_count[2*k],
                            {112'b0, pair_bytes[2*k+1][39:0]}, 5, 7);
      quad_count[k] = pair_count[2*k] + pair_count[2*k+1];
    end
  end

  // Stage P
  logic        p_valid;
  logic [55:0] p_quad [4];
  logic [2:0]  p_quad_count [4];
  logic [3:0]  p_half_count [2];
  logic [15:0] p_in_new;
  logic [15:0] p_pass_lanes;
  logic [47:0] p_lane_count;
  logic [15:0] p_first;
  logic [15:0] p_last;
  logic [15:0] p_bad_lanes;
  logic        p_start;
  logic        p_finish;
  logic        p_open;
  logic        p_end_void;
  logic        p_rollback;
  logic        p_in_split;
  logic [3:0]  p_point;
  logic [2:0]  p_trail;
  logic        p_old_ends;
  logic        p_trail_padded;
  logic        p_empty;
  logic        p_pad;
  logic [5:0]  p_tag;
  logic [5:0]  p_new_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        p_quad[k] <= quad_bytes[k][55:0];
        p_quad_count[k] <= quad_count[k][2:0];
      end
      for (int k = 0; k < 2; k++) begin
        p_half_count[k] <= quad_count[2*k][3:0] + quad_count[2*k+1][3:0];
      end
      p_in_new <= in_new;
      p_pass_lanes <= pass_lanes;
      for (int i = 0; i < 16; i++) begin
        p_lane_count[3*i +: 3] <= lane_count[i];
      end
      p_first <= pass_first;
      p_last <= pass_last;
      p_bad_lanes <= pass_bad;
      p_start <= |pass_first | dec_empty;
      p_finish <= |pass_last | dec_empty | (pass_trail != 3'd0);
      p_open <= |pass_first & ~|(pass_last & in_new);
      p_end_void <= end_void;
      p_rollback <= |(pass_bad & before_first);
      p_in_split <= in_split;
      p_point <= point_index;
      p_trail <= pass_trail;
      p_trail_padded <= dec_last[15] & dec_void_end[15];
      p_old_ends <= |(pass_last & before_first);
      p_empty <= dec_empty;
      p_pad <= dec_pad;
      p_tag <= dec_tag;
      p_new_tag <= dec_empty ? dec_tag - {3'd0, pass_trail} : dec_tag + 6'd1 - {1'b0, starts_kept} - {3'd0, pass_trail};
    end
  end

  // Lane groups: halves, then the whole beat
  logic [151:0] half_bytes [2];
  logic [4:0]   half_count [2];
  logic [151:0] beat_bytes;
  logic [4:0]   old_count;
  logic [4:0]   pass_count;
  logic [4:0]   pre_count;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      half_bytes[k] = merge({96'b0, p_quad[2*k]}, {2'b0, p_quad_count[2*k]},
                            {96'b0, p_quad[2*k+1]}, 7, 11);
      half_count[k] = {1'b0, p_half_count[k]};
    end
    beat_bytes = merge({64'b0, half_bytes[0][87:0]}, half_count[0],
                       {64'b0, half_bytes[1][87:0]}, 11, 19);
    old_count = '0;
    pass_count = '0;
    pre_count = '0;
    for (int i = 0; i < 16; i++) begin
      if (!p_in_new[i]) begin
        old_count = old_count + {2'b0, p_lane_count[3*i +: 3]};
      end
      if (p_pass_lanes[i]) begin
        pass_count = pass_count + {2'b0, p_lane_count[3*i +: 3]};
      end
      if (i <= p_point) begin
        pre_count = pre_count + {2'b0, p_lane_count[3*i +: 3]};
      end
    end
  end

  // Stage Q
  logic         q_valid;
  logic [151:0] q_bytes;
  logic [4:0]   q_count;
  logic [4:0]   q_old_count;
  logic [47:0]  q_lane_count;
  logic [15:0]  q_first;
  logic [15:0]  q_last;
  logic [15:0]  q_bad_lanes;
  logic         q_start;
  logic         q_finish;
  logic         q_open;
  logic         q_end_void;
  logic         q_rollback;
  logic         q_in_split;
  logic [3:0]   q_point;
  logic [4:0]   q_pre_count;
  logic [2:0]   q_trail;
  logic         q_old_ends;
  logic         q_trail_padded;
  logic         q_empty;
  logic         q_pad;
  logic [5:0]   q_tag;
  logic [5:0]   q_new_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else if (advance) begin
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      q_bytes <= beat_bytes;
      q_count <= pass_count;
      q_old_count <= old_count;
      q_lane_count <= p_lane_count;
      q_first <= p_first;
      q_last <= p_last;
      q_bad_lanes <= p_bad_lanes;
      q_start <= p_start;
      q_finish <= p_finish;
      q_open <= p_open;
      q_end_void <= p_end_void;
      q_rollback <= p_rollback;
      q_in_split <= p_in_split;
      q_point <= p_point;
      q_pre_count <= p_in_split ? pre_count : pass_count;
      q_trail <= p_trail;
      q_trail_padded <= p_trail_padded;
      q_old_ends <= p_old_ends;
      q_empty <= p_empty;
      q_pad <= p_pad;
      q_tag <= p_tag;
      q_new_tag <= p_new_tag;
    end
  end

  // Store pointers, in beats modulo 1024
  logic [383:0] acc;
  logic [5:0]   fill;
  logic [9:0]   write_beat;
  logic [9:0]   read_beat;
  logic [9:0]   commit_beat;
  logic [31:0]  write_offset;
  logic [31:0]  start_offset;
  logic [5:0]   open_tag;
  logic [127:0] saved;

  logic [9:0]   commit_beat_next;
  logic [9:0]   write_beat_next;
  logic [9:0]   read_beat_next;
  logic         store_full_next;
  logic [1:0]   out_count;
  logic         in_flight;
  logic         in_flight_odd;

  // Read and write requests. O0 and O1 each take one access a cycle, so a read
  // and a write of the same parity collide, and the write wins. A read that
  // won let the accumulator fill past the room check behind padding, which
  // stalled the decoder on streams that pad after every empty string. The
  // lost read goes in the next cycle, when the pointers differ in parity.
  // Both pointer compares come from flops, because the write decision heads
  // the accumulator's long path.
  logic readable;
  logic store_full;
  logic out_room;
  logic read_want;
  logic write_want;
  logic collide;
  logic read_en;
  logic write_en;

  assign read_want = readable && out_room;
  assign write_want = fill >= 6'd16 && !store_full;
  assign collide = read_want && write_want && (read_beat[0] == write_beat[0]);
  assign read_en = read_want && !collide;
  assign write_en = write_want;

  // Events of the pass in stage Q
  // A malformed string that started in an earlier presentation rolls back to
  // its start. The bytes ahead of the pass's pad go at the fill and the rest
  // from the next beat.
  logic take;
  logic rollback;
  logic append;
  logic pad_now;

  assign take = q_valid & advance;
  assign rollback = take & q_rollback;
  assign append = take & ~rollback;

  // A string that adds no bytes (empty or malformed) pads as well, so that
  // the beat holding the string before it is never held by it
  assign pad_now = take & q_finish & (q_pad | q_end_void | q_empty);

  // Beat written out this cycle leaves the accumulator
  logic [383:0] acc_shifted;
  logic [5:0]   base;
  logic [9:0]   write_beat_shifted;

  assign acc_shifted = write_en ? {128'b0, acc[383:128]} : acc;
  assign base = write_en ? fill - 6'd16 : fill;
  assign write_beat_shifted = write_beat + {9'b0, write_en};

  // Rollback target
  logic [9:0]   start_beat;
  logic [9:0]   start_distance;
  logic         start_in_acc;
  logic [127:0] restore;
  logic [5:0]   rollback_fill;

  assign start_beat = start_offset[13:4];
  assign start_distance = start_beat - write_beat_shifted;
  assign start_in_acc = start_distance[9:2] == 8'd0 && start_distance[1:0] != 2'd3;
  assign restore = (write_en && write_beat == start_beat) ? acc[127:0] : saved;
  assign rollback_fill = start_in_acc ? {start_distance[1:0], start_offset[3:0]} : {2'b00, start_offset[3:0]};

  // Pad ahead of the strings after the split, and where they go
  logic [5:0] split_at;
  logic [3:0] split_low;
  logic [3:0] split_pad;
  logic [5:0] post_at;
  logic [4:0] main_count;
  logic [4:0] post_count;

  assign split_at = rollback ? rollback_fill : base + {1'b0, q_pre_count};
  assign split_low = q_rollback ? start_offset[3:0] : fill[3:0] + q_pre_count[3:0];
  assign split_pad = q_in_split ? 4'd0 - split_low : 4'd0;
  assign post_at = split_at + {2'b0, split_pad};
  assign main_count = q_pre_count;
  assign post_count = q_count - q_pre_count;

  // Bytes ahead of the split, placed at the fill level
  logic [8:0] placed [6][48];

  always_comb begin
    for (int p = 0; p < 48; p++) begin
      placed[0][p] = p < 19 ? {p < main_count, q_bytes[8*(p < 19 ? p : 0) +: 8]} : 9'd0;
    end
    for (int b = 0; b < 5; b++) begin
      for (int p = 0; p < 48; p++) begin
        if (base[b] && p >= (1 << b)) begin
          placed[b+1][p] = placed[b][p >= (1 << b) ? p - (1 << b) : 0];
        end else if (base[b]) begin
          placed[b+1][p] = 9'd0;
        end else begin
          placed[b+1][p] = placed[b][p];
        end
      end
    end
  end

  // Bytes after the split, from the next beat. Those lanes follow a string
  // end in the same beat, so they hold at most 15 bytes.
  logic [7:0] post [6][19];
  logic [8:0] post_placed [48];

  always_comb begin
    for (int t = 0; t < 19; t++) begin
      post[0][t] = q_bytes[8*t +: 8];
    end
    for (int b = 0; b < 5; b++) begin
      for (int t = 0; t < 19; t++) begin
        if (!q_pre_count[b]) begin
          post[b+1][t] = post[b][t];
        end else if (t + (1 << b) < 19) begin
          post[b+1][t] = post[b][(t + (1 << b) < 19) ? t + (1 << b) : 0];
        end else begin
          post[b+1][t] = 8'd0;
        end
      end
    end
    for (int p = 0; p < 48; p++) begin
      logic [5:0] t;
      t = 6'(p) - {post_at[5:4], 4'b0000};
      post_placed[p] = (6'(p) >= {post_at[5:4], 4'b0000} && t < {1'b0, post_count})
                     ? {1'b1, post[5][{1'b0, t[3:0]}]} : 9'd0;
    end
  end

  // Fill level and padding
  logic [5:0]  added;
  logic [5:0]  fill_before_pad;
  logic [5:0]  fill_next;
  logic [47:0] pad_zero;
  logic [47:0] split_zero;

  assign added = take ? {1'b0, q_count} + {2'b0, split_pad} : 6'd0;

  always_comb begin
    fill_before_pad = (rollback ? rollback_fill : base) + added;
    fill_next = fill_before_pad;
    if (pad_now) begin
      fill_next = {fill_before_pad[5:4] + {1'b0, |fill_before_pad[3:0]}, 4'b0000};
    end

    for (int p = 0; p < 48; p++) begin
      pad_zero[p] = pad_now && fill_before_pad[3:0] != 4'd0
                 && p[5:4] == fill_before_pad[5:4] && p[3:0] >= fill_before_pad[3:0];
      split_zero[p] = take && split_pad != 4'd0
                   && p[5:4] == split_at[5:4] && p[3:0] >= split_at[3:0];
    end
  end

  // Accumulator update
  logic [383:0] acc_next;

  always_comb begin
    for (int p = 0; p < 48; p++) begin
      logic [7:0] source;
      source = acc_shifted[8*p +: 8];
      if (p < 16 && rollback && !start_in_acc) begin
        source = restore[8*(p < 16 ? p : 0) +: 8];
      end
      if (pad_zero[p]) begin
        acc_next[8*p +: 8] = 8'h00;
      end else if (take && q_in_split && post_placed[p][8]) begin
        acc_next[8*p +: 8] = post_placed[p][7:0];
      end else if (split_zero[p]) begin
        acc_next[8*p +: 8] = 8'h00;
      end else if (append && placed[5][p][8]) begin
        acc_next[8*p +: 8] = placed[5][p][7:0];
      end else begin
        acc_next[8*p +: 8] = source;
      end
    end
  end

  always_ff @(posedge clk) begin
    acc <= acc_next;
  end

  // Offsets on the string stream
  logic [31:0] offset_origin;
  logic [31:0] offset_before_pad;
  logic [31:0] write_offset_next;
  logic [31:0] old_end;

  assign offset_origin = q_rollback ? start_offset : write_offset;
  assign old_end = offset_origin + {27'b0, q_old_count} + {28'b0, split_pad};

  always_comb begin
    offset_before_pad = (rollback ? start_offset : write_offset) + {26'b0, added};
    write_offset_next = offset_before_pad;
    if (pad_now) begin
      write_offset_next = {offset_before_pad[31:4] + {27'b0, |offset_before_pad[3:0]}, 4'b0000};
    end
  end

  // Bytes up to a string left open at the end of the pass are committed
  assign commit_beat_next = !(take && q_finish) ? commit_beat
                          : q_open ? old_end[13:4] : write_offset_next[13:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      write_beat <= '0;
      write_offset <= '0;
      commit_beat <= '0;
    end else begin
      fill <= fill_next;
      write_beat <= write_beat_next;
      write_offset <= write_offset_next;
      commit_beat <= commit_beat_next;
    end
  end

  // Open string and the copy of its start beat, taken whenever that beat is
  // written
  always_ff @(posedge clk) begin
    if (take && q_start) begin
      start_offset <= old_end;
      open_tag <= q_tag;
    end
    if (write_en && write_beat == start_beat) begin
      saved <= acc[127:0];
    end
  end

  // Result records
  // A record keeps what the strings that end in one pass need: the write
  // offset ahead of the pass, the open string's start, the lanes where strings
  // start and end, the malformed ends, the bytes up to each lane, the split
  // lane and its pad, the empty strings after lane 15 and the tag of the first
  // result. The room flag looks at the pass that stage Q holds next cycle.
  // Four records let the unpacker fall behind by the ends of a few beats of
  // short strings without stalling the pass.
  localparam int RECORDS = 4;
  localparam int RECORD_BITS = $clog2(RECORDS);

  typedef struct packed {
    logic [31:0] write_offset;
    logic [31:0] start_offset;
    logic [15:0] first;
    logic [15:0] last;
    logic [15:0] bad;
    logic [79:0] bytes_through;
    logic        split;
    logic [3:0]  point;
    logic [3:0]  pad;
    logic [2:0]  trail;
    logic        trail_padded;
    logic [5:0]  tag;
    logic        empty;
  } record_t;

  record_t    record [RECORDS];
  record_t    record_new;
  record_t    record_head;
  logic [RECORD_BITS-1:0] record_read;
  logic [RECORD_BITS-1:0] record_write;
  logic [RECORD_BITS:0]   record_count;
  logic [RECORD_BITS:0]   record_count_next;
  logic       record_push;
  logic       record_pop;

  assign record_push = take & q_finish;
  assign record_head = record[record_read];

  always_comb begin
    record_new.write_offset = offset_origin;
    record_new.start_offset = start_offset;
    record_new.split = q_in_split;
    record_new.point = q_point;
    record_new.pad = split_pad;
    record_new.trail = q_trail;
    record_new.trail_padded = q_trail_padded;
    record_new.first = q_first;
    record_new.last = q_last;
    record_new.bad = q_bad_lanes;
    for (int i = 0; i < 16; i++) begin
      logic [4:0] total;
      total = '0;
      for (int j = 0; j <= i; j++) begin
        total = total + {2'd0, q_lane_count[3*j +: 3]};
      end
      record_new.bytes_through[5*i +: 5] = total;
    end
    record_new.tag = q_old_ends ? open_tag : q_new_tag;
    record_new.empty = q_empty;
  end

  assign record_count_next = record_count + (RECORD_BITS+1)'(record_push) - (RECORD_BITS+1)'(record_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read <= '0;
      record_write <= '0;
      record_count <= '0;
      result_room <= 1'b1;
    end else begin
      if (record_pop) begin
        record_read <= record_read == RECORD_BITS'(RECORDS - 1) ? '0 : record_read + 1'b1;
      end
      if (record_push) begin
        record_write <= record_write == RECORD_BITS'(RECORDS - 1) ? '0 : record_write + 1'b1;
      end
      record_count <= record_count_next;
      result_room <= record_count_next < (RECORD_BITS+1)'(RECORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record[record_write] <= record_new;
    end
  end

  // Unpacking, lowest end first
  // A string that starts in the record's lanes begins at the write offset
  // plus the bytes of the lanes before its start, and after the split lane
  // plus the split's pad. One that started earlier begins at the open string's
  // start. The empty strings after lane 15 come last, the first at the end
  // of the pass and the others at the next beat. When the string that ends
  // on lane 15 adds no bytes, or they follow an empty string that is a
  // presentation of its own, they all go at the next beat, after its pad. Ends of one record belong to
  // strings accepted one after the other, so their tags count up. The result
  // register keeps the byte counts, and the offset and length are summed
  // behind it.
  logic [15:0] unpacked;
  logic [2:0]  trailed;
  logic [15:0] ends_left;
  logic        in_lanes;
  logic [15:0] end_lane;
  logic [15:0] up_to_end;
  logic [15:0] starts_up_to_end;
  logic [15:0] start_lane;
  logic [15:0] after_point;
  logic        whole;
  logic        after_split_lane;
  logic        end_bad;
  logic        record_done;
  logic [4:0]  bytes_to_end;
  logic [4:0]  bytes_to_start;
  logic [5:0]  result_tag;
  logic [5:0]  next_tag;
  logic        result_load;

  assign ends_left = record_head.last & ~unpacked;
  assign in_lanes = |ends_left;
  assign end_lane = ends_left & (~ends_left + 16'd1);
  assign up_to_end = 16'((({1'b0, end_lane} << 1) - 17'd1));
  assign starts_up_to_end = in_lanes ? record_head.first & up_to_end : 16'd0;
  assign after_point = 16'hfffe << record_head.point;
  assign whole = |starts_up_to_end | ~in_lanes;
  assign after_split_lane = record_head.split & (~in_lanes | |(start_lane & after_point));
  assign end_bad = |(record_head.bad & end_lane);
  assign record_done = record_head.empty ? trailed == record_head.trail
                     : in_lanes ? ~|(ends_left & ~end_lane) & (record_head.trail == 3'd0)
                     : trailed + 3'd1 == record_head.trail;
  assign result_tag = (unpacked == 16'd0 && trailed == 3'd0) ? record_head.tag : next_tag;

  // Highest start up to the end, and the byte counts through the lanes
  // before it and through the end
  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      start_lane[i] = starts_up_to_end[i] & ~higher;
      higher = higher | starts_up_to_end[i];
    end
    if (in_lanes) begin
      bytes_to_end = '0;
      bytes_to_start = '0;
    end else begin
      bytes_to_end = record_head.bytes_through[75 +: 5];
      bytes_to_start = record_head.bytes_through[75 +: 5];
    end
    for (int i = 0; i < 16; i++) begin
      bytes_to_end = bytes_to_end | (end_lane[i] ? record_head.bytes_through[5*i +: 5] : 5'd0);
      if (i > 0) begin
        bytes_to_start = bytes_to_start | (start_lane[i] ? record_head.bytes_through[5*(i-1) +: 5] : 5'd0);
      end
    end
  end

  assign result_load = (record_count != '0) & (~sres_valid | sres_ready);
  assign record_pop = result_load & record_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpacked <= '0;
      trailed <= '0;
      sres_valid <= 1'b0;
    end else begin
      if (result_load) begin
        unpacked <= record_done ? 16'd0 : unpacked | end_lane;
        trailed <= record_done ? 3'd0 : trailed + {2'b0, ~in_lanes};
      end
      if (result_load) begin
        sres_valid <= 1'b1;
      end else if (sres_ready) begin
        sres_valid <= 1'b0;
      end
    end
  end

  // Column of each accepted string, by tag. A tag comes back only after its
  // result has left, because acceptance keeps fewer than 32 fields younger
  // than the oldest one without a result, so the table needs 32 rows.
  logic [5:0]  column_table [32];
  logic        result_empty;
  logic        result_bad;
  logic        result_whole;
  logic        result_align;
  logic [4:0]  result_to_start;
  logic [4:0]  result_to_end;
  logic [3:0]  result_pad;
  logic [31:0] result_write_offset;
  logic [31:0] result_start_offset;
  logic [31:0] result_offset;
  logic [31:0] result_sum;
  logic [15:0] result_end;
  logic [15:0] result_length;

  always_ff @(posedge clk) begin
    if (col_valid) begin
      column_table[col_tag[4:0]] <= col_column;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      sres_tag <= result_tag;
      sres_column <= column_table[result_tag[4:0]];
      result_empty <= record_head.empty & (trailed == 3'd0);
      result_bad <= end_bad & ~record_head.empty;
      result_whole <= whole;
      result_align <= ~in_lanes & ((trailed != 3'd0) | record_head.trail_padded);
      result_to_start <= bytes_to_start;
      result_to_end <= bytes_to_end;
      result_pad <= after_split_lane ? record_head.pad : 4'd0;
      result_write_offset <= record_head.write_offset;
      result_start_offset <= record_head.start_offset;
      next_tag <= result_tag + 6'd1;
    end
  end

  assign result_end = result_write_offset[15:0] + {11'd0, result_to_end};
  assign result_sum = result_write_offset + {26'd0, {1'b0, result_to_start} + {2'b0, result_pad}};

  always_comb begin
    if (result_empty) begin
      result_offset = result_write_offset;
      result_length = 16'd0;
    end else if (result_bad) begin
      result_offset = 32'd0;
      result_length = 16'd0;
    end else if (result_align) begin
      result_offset = {result_sum[31:4] + {27'd0, |result_sum[3:0]}, 4'b0000};
      result_length = 16'd0;
    end else if (result_whole) begin
      result_offset = result_sum;
      result_length = {11'd0, result_to_end - result_to_start};
    end else begin
      result_offset = result_start_offset;
      result_length = result_end - result_start_offset[15:0];
    end
  end

  assign sres_status = {1'b0, result_bad};
  assign sres_data = {16'd0, result_length, result_offset};

  // Room for the next presentation of up to 19 bytes. Above 29 bytes there is
  // room only if next cycle's write is certain, that is, the store is not full.
  // A pass with bytes after its split also needs the beat after the split to
  // lie in the accumulator, which holds for a base of up to 32 less the bytes
  // ahead of the split.
  logic       next_split;
  logic [4:0] next_pre;
  logic [5:0] base_limit;
  logic       write_next;
  logic [5:0] base_next;
  logic       split_room;

  assign next_split = advance ? p_valid & p_in_split & (pass_count != pre_count)
                              : q_valid & q_in_split & (q_count != q_pre_count);
  assign next_pre = advance ? pre_count : q_pre_count;
  assign base_limit = 6'd32 - {1'b0, next_pre};
  assign write_next = fill_next >= 6'd16 && !store_full_next;
  assign base_next = write_next ? fill_next - 6'd16 : fill_next;
  assign split_room = !next_split || base_next <= base_limit;

  assign write_beat_next = rollback && !start_in_acc ? start_beat : write_beat_shifted;
  assign read_beat_next = read_beat + {9'b0, read_en};
  assign store_full_next = (write_beat_next[8:0] == read_beat_next[8:0])
                        && (write_beat_next[9] != read_beat_next[9]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
      readable <= 1'b0;
      store_full <= 1'b0;
    end else begin
      room <= (fill_next <= 6'd29 || (fill_next <= 6'd45 && !store_full_next)) && split_room;
      readable <= read_beat_next != write_beat_next && read_beat_next != commit_beat_next;
      store_full <= store_full_next;
    end
  end

  // String store
  logic         o0_ce;
  logic         o0_we;
  logic [7:0]   o0_addr;
  logic [127:0] o0_rdata;
  logic         o1_ce;
  logic         o1_we;
  logic [7:0]   o1_addr;
  logic [127:0] o1_rdata;

  assign o0_we = write_en & ~write_beat[0];
  assign o0_ce = o0_we | (read_en & ~read_beat[0]);
  assign o0_addr = o0_we ? write_beat[8:1] : read_beat[8:1];
  assign o1_we = write_en & write_beat[0];
  assign o1_ce = o1_we | (read_en & read_beat[0]);
  assign o1_addr = o1_we ? write_beat[8:1] : read_beat[8:1];

  jce_sram_256x128 u_o0 (
    .clk   (clk),
    .ce    (o0_ce),
    .we    (o0_we),
    .addr  (o0_addr),
    .wdata (acc[127:0]),
    .rdata (o0_rdata)
  );

  jce_sram_256x128 u_o1 (
    .clk   (clk),
    .ce    (o1_ce),
    .we    (o1_we),
    .addr  (o1_addr),
    .wdata (acc[127:0]),
    .rdata (o1_rdata)
  );

  // Output queue, three entries, so that reads are issued from flops alone
  logic         out_pop;
  logic [127:0] out_entry [3];
  logic [127:0] read_data;
  logic [1:0]   out_slot;
  logic [1:0]   out_count_next;

  assign out_pop = east_str_valid && east_str_ready;
  assign read_data = in_flight_odd ? o1_rdata : o0_rdata;
  assign out_slot = out_count - {1'b0, out_pop};

  assign out_count_next = out_count + {1'b0, in_flight} - {1'b0, out_pop};

  // Room for one more read, worked out both ways ahead of east_str_ready
  logic [2:0] out_committed;
  logic       room_after_pop;
  logic       room_without_pop;

  assign out_committed = {1'b0, out_count} + {2'b0, in_flight} + {2'b0, read_en};
  assign room_after_pop = out_committed < 3'd4;
  assign room_without_pop = out_committed < 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= '0;
      in_flight <= 1'b0;
      out_count <= '0;
      east_str_valid <= 1'b0;
      out_room <= 1'b1;
    end else begin
      read_beat <= read_beat_next;
      in_flight <= read_en;
      out_count <= out_count_next;
      east_str_valid <= out_count_next != 2'd0;
      out_room <= out_pop ? room_after_pop : room_without_pop;
    end
  end

  always_ff @(posedge clk) begin
    in_flight_odd <= read_beat[0];
    if (out_pop) begin
      out_entry[0] <= out_entry[1];
      out_entry[1] <= out_entry[2];
    end
    if (in_flight) begin
      out_entry[out_slot] <= read_data;
    end
  end

  assign east_str_data = out_entry[0];

  assign busy = p_valid | q_valid | (fill != 6'd0)
              | (write_beat != read_beat) | in_flight | (out_count != 2'd0)
              | (record_count != '0) | sres_valid;

endmodule
