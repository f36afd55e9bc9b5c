// Compactor and string store.
// Lane bytes from the escape decoder are packed by a tree of pairwise merges
// and appended to a three-beat accumulator, whose lowest beat goes to the store
// (O0 even beats, O1 odd beats) as soon as it is full. The reader sends a beat
// on east_str once it is written and all its bytes are committed. A malformed
// string moves the write pointer back to its start and restores its start beat,
// either from the accumulator or from the copy taken when that beat was written.
// A presentation that closes two strings pushes both results in one cycle.
module jce_compact (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [511:0] dec_bytes,
  input  logic [47:0]  dec_count,
  input  logic [15:0]  dec_first,
  input  logic [15:0]  dec_last,
  input  logic         dec_empty,
  input  logic         dec_bad,
  input  logic         dec_next_bad,
  input  logic [5:0]   dec_tag,
  input  logic [5:0]   dec_column,
  input  logic [5:0]   dec_end_column,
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

  // Split a presentation whose first ending string is malformed and is
  // followed by a new string. The rollback and padding move the new string's
  // start, so its lanes go through one cycle later. The ending string may
  // also start here (a whole one), and the first half then starts it as well.
  // The new string may end here too, and the second half then finishes it.
  // The pad mark belongs to the last string that ends here, so it never
  // splits a presentation.
  logic [15:0] dec_in_new;
  logic        dec_old_then_new;
  logic        dec_whole_then_new;
  logic        dec_new_ends;
  logic        dec_two_ends;
  logic        split;
  logic        second_half;
  logic [15:0] keep_lanes;
  logic [15:0] held_in_new;

  // Lanes of the last string that starts here
  always_comb begin
    logic seen;
    logic later;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      seen = seen | dec_first[i];
      dec_in_new[i] = seen;
    end
    later = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      dec_in_new[i] = dec_in_new[i] & ~later;
      later = later | dec_first[i];
    end
  end

  assign dec_old_then_new = |dec_first & |(dec_last & ~dec_in_new);
  assign dec_whole_then_new = |(dec_first & ~dec_in_new);
  assign dec_new_ends = |(dec_last & dec_in_new);
  assign dec_two_ends = dec_old_then_new & dec_new_ends;
  assign split = dec_valid & dec_old_then_new & dec_bad;
  assign keep_lanes = second_half ? held_in_new : 16'hffff;
  assign dec_ready = advance & ~(split & ~second_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else if (advance && split) begin
      second_half <= ~second_half;
    end
  end

  // The new string's lanes, kept from the first half to keep the mask off the
  // count path
  always_ff @(posedge clk) begin
    held_in_new <= dec_in_new;
  end

  // Lane groups: pairs, then quads
  logic [2:0]   lane_count [16];
  logic [151:0] pair_bytes [8];
  logic [4:0]   pair_count [8];
  logic [151:0] quad_bytes [4];
  logic [4:0]   quad_count [4];
  logic [2:0]   quad_old_count [4];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_count[i] = keep_lanes[i] ? dec_count[3*i +: 3] : 3'd0;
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
    for (int k = 0; k < 4; k++) begin
      quad_old_count[k] = '0;
      for (int i = 4 * k; i < 4 * k + 4; i++) begin
        if (!dec_in_new[i]) begin
          quad_old_count[k] = quad_old_count[k] + dec_count[3*i +: 3];
        end
      end
    end
  end

  // Stage P
  logic        p_valid;
  logic [55:0] p_quad [4];
  logic [2:0]  p_quad_count [4];
  logic [3:0]  p_half_count [2];
  logic [2:0]  p_quad_old_count [4];
  logic        p_start;
  logic        p_finish;
  logic        p_before;
  logic        p_bad;
  logic        p_pad;
  logic        p_whole;
  logic        p_second;
  logic        p_next_bad;
  logic [5:0]  p_tag;
  logic [5:0]  p_column;
  logic [5:0]  p_end_column;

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
      for (int k = 0; k < 4; k++) begin
        p_quad_old_count[k] <= quad_old_count[k];
      end
      p_start <= (|dec_first | dec_empty) & ~(split & ~second_half & ~dec_whole_then_new);
      p_finish <= (|dec_last | dec_empty) & ~(split & second_half & ~dec_new_ends);
      p_before <= dec_old_then_new & ~split;
      p_bad <= (split & second_half) ? dec_new_ends & dec_next_bad : dec_bad;
      p_pad <= dec_pad;
      p_whole <= dec_whole_then_new & ~split;
      p_second <= dec_valid & dec_two_ends & ~split;
      p_next_bad <= dec_next_bad;
      p_tag <= (split & ~second_half & dec_whole_then_new) ? dec_tag - 6'd1 : dec_tag;
      p_column <= (split & ~second_half & dec_whole_then_new) ? dec_end_column : dec_column;
      p_end_column <= dec_end_column;
    end
  end

  // Lane groups: halves, then the whole beat
  logic [151:0] half_bytes [2];
  logic [4:0]   half_count [2];
  logic [151:0] beat_bytes;
  logic [4:0]   beat_count;
  logic [4:0]   old_count;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      half_bytes[k] = merge({96'b0, p_quad[2*k]}, {2'b0, p_quad_count[2*k]},
                            {96'b0, p_quad[2*k+1]}, 7, 11);
      half_count[k] = {1'b0, p_half_count[k]};
    end
    beat_bytes = merge({64'b0, half_bytes[0][87:0]}, half_count[0],
                       {64'b0, half_bytes[1][87:0]}, 11, 19);
    beat_count = half_count[0] + half_count[1];
    old_count = {2'b0, p_quad_old_count[0]} + {2'b0, p_quad_old_count[1]}
              + {2'b0, p_quad_old_count[2]} + {2'b0, p_quad_old_count[3]};
  end

  // Stage Q
  logic         q_valid;
  logic [151:0] q_bytes;
  logic [4:0]   q_count;
  logic [4:0]   q_old_count;
  logic         q_start;
  logic         q_finish;
  logic         q_before;
  logic         q_bad;
  logic         q_pad;
  logic         q_whole;
  logic         q_second;
  logic         q_next_bad;
  logic [5:0]   q_tag;
  logic [5:0]   q_column;
  logic [5:0]   q_end_column;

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
      q_count <= (p_second & p_next_bad) ? old_count : beat_count;
      q_old_count <= old_count;
      q_start <= p_start;
      q_finish <= p_finish;
      q_before <= p_before;
      q_bad <= p_bad;
      q_pad <= p_pad;
      q_whole <= p_whole;
      q_second <= p_second;
      q_next_bad <= p_next_bad;
      q_tag <= p_tag;
      q_column <= p_column;
      q_end_column <= p_end_column;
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
  logic [5:0]   open_column;
  logic [127:0] saved;

  logic [9:0]   commit_beat_next;
  logic [9:0]   write_beat_next;
  logic [9:0]   read_beat_next;
  logic         store_full_next;
  logic [1:0]   out_count;
  logic         in_flight;
  logic         in_flight_odd;

  // Read and write requests. O0 and O1 each take one access a cycle, so a read
  // and a write of the same parity collide. The read wins unless the
  // accumulator is past 29 bytes, where the write must go for the room check
  // below to hold. Both pointer compares come from flops, because the write
  // decision heads the accumulator's long path.
  logic readable;
  logic store_full;
  logic out_room;
  logic read_want;
  logic write_want;
  logic write_first;
  logic collide;
  logic read_en;
  logic write_en;

  assign read_want = readable && out_room;
  assign write_want = fill >= 6'd16 && !store_full;
  assign write_first = fill > 6'd29;
  assign collide = read_want && write_want && (read_beat[0] == write_beat[0]);
  assign read_en = read_want && !(collide && write_first);
  assign write_en = write_want && !(collide && !write_first);

  // Events of the presentation in stage Q
  logic       take;
  logic       same;
  logic       closes_open;
  logic       rollback;
  logic       drop;
  logic       append;
  logic       pad_now;

  assign take = q_valid & advance;
  assign same = q_start & q_finish & ~q_before;
  assign closes_open = q_finish & ~same;
  assign rollback = take & closes_open & q_bad;
  assign drop = take & same & q_bad;
  assign append = take & ~rollback & ~drop;

  // A string that adds no bytes (empty or malformed) pads as well, so that
  // the beat holding the string before it is never held by it
  assign pad_now = take & q_finish & (q_pad | q_bad | (q_second & q_next_bad) | (same & (q_count == 5'd0)));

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

  assign start_beat = start_offset[13:4];
  assign start_distance = start_beat - write_beat_shifted;
  assign start_in_acc = start_distance[9:2] == 8'd0 && start_distance[1:0] != 2'd3;
  assign restore = (write_en && write_beat == start_beat) ? acc[127:0] : saved;

  // Place the new bytes at the fill level
  logic [8:0] placed [6][48];

  always_comb begin
    for (int p = 0; p < 48; p++) begin
      placed[0][p] = p < 19 ? {p < q_count, q_bytes[8*(p < 19 ? p : 0) +: 8]} : 9'd0;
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

  // Fill level and padding
  logic [5:0]  fill_before_pad;
  logic [5:0]  fill_next;
  logic [47:0] pad_zero;

  always_comb begin
    if (rollback) begin
      fill_before_pad = start_in_acc ? {start_distance[1:0], start_offset[3:0]} : {2'b00, start_offset[3:0]};
    end else if (append) begin
      fill_before_pad = base + {1'b0, q_count};
    end else begin
      fill_before_pad = base;
    end

    fill_next = fill_before_pad;
    if (pad_now) begin
      fill_next = {fill_before_pad[5:4] + {1'b0, |fill_before_pad[3:0]}, 4'b0000};
    end

    for (int p = 0; p < 48; p++) begin
      pad_zero[p] = pad_now && fill_before_pad[3:0] != 4'd0
                 && p[5:4] == fill_before_pad[5:4] && p[3:0] >= fill_before_pad[3:0];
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
      if (append && placed[5][p][8]) begin
        acc_next[8*p +: 8] = placed[5][p][7:0];
      end else if (pad_zero[p]) begin
        acc_next[8*p +: 8] = 8'h00;
      end else begin
        acc_next[8*p +: 8] = source;
      end
    end
  end

  always_ff @(posedge clk) begin
    acc <= acc_next;
  end

  // Offsets on the string stream
  logic [31:0] offset_before_pad;
  logic [31:0] write_offset_next;
  logic [31:0] old_end;
  logic [31:0] result_start;
  logic [15:0] length;

  always_comb begin
    if (rollback) begin
      offset_before_pad = start_offset;
    end else if (append) begin
      offset_before_pad = write_offset + {27'b0, q_count};
    end else begin
      offset_before_pad = write_offset;
    end

    write_offset_next = offset_before_pad;
    if (pad_now) begin
      write_offset_next = {offset_before_pad[31:4] + {27'b0, |offset_before_pad[3:0]}, 4'b0000};
    end
  end

  assign commit_beat_next = !(take && q_finish) ? commit_beat
                          : (q_before && !q_second) ? old_end[13:4] : write_offset_next[13:4];
  assign old_end = write_offset + {27'b0, q_before ? q_old_count : q_count};
  assign result_start = q_whole ? write_offset : start_offset;
  assign length = same ? {11'b0, q_count} : old_end[15:0] - result_start[15:0];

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
      start_offset <= q_before ? old_end : write_offset;
      open_tag <= q_tag;
      open_column <= q_column;
    end
    if (write_en && write_beat == start_beat) begin
      saved <= acc[127:0];
    end
  end

  // Result queue, three entries
  // A presentation that closes two strings pushes both results, the second
  // one from the new string's bytes after the old string's end. The room
  // flag looks at the presentation that stage Q holds next cycle, which needs
  // two free entries when it closes two strings. For that flag p_second is
  // kept clear in stage P's idle cycles.
  typedef struct packed {
    logic [5:0]  tag;
    logic [5:0]  column;
    logic        bad;
    logic [15:0] length;
    logic [31:0] offset;
  } result_t;

  logic        result_push;
  logic        result_push_second;
  logic        result_pop;
  result_t     result_new;
  result_t     result_second;
  result_t     result_entry [3];
  logic [1:0]  result_count;
  logic [1:0]  result_count_next;
  logic [1:0]  result_slot;

  assign result_push = take & q_finish;
  assign result_push_second = take & q_second;
  assign result_pop = result_count != 2'd0 && sres_ready;
  assign result_count_next = result_count + {1'b0, result_push} + {1'b0, result_push_second} - {1'b0, result_pop};
  assign result_slot = result_count - {1'b0, result_pop};

  always_comb begin
    if (same) begin
      result_new.tag = q_tag;
      result_new.column = q_column;
    end else if (q_whole) begin
      result_new.tag = q_tag - 6'd1;
      result_new.column = q_end_column;
    end else begin
      result_new.tag = open_tag;
      result_new.column = open_column;
    end
    result_new.bad = q_bad;
    result_new.length = q_bad ? 16'd0 : length;
    result_new.offset = q_bad ? 32'd0 : same ? write_offset : result_start;

    result_second.tag = q_tag;
    result_second.column = q_column;
    result_second.bad = q_next_bad;
    result_second.length = q_next_bad ? 16'd0 : {11'd0, q_count - q_old_count};
    result_second.offset = q_next_bad ? 32'd0 : old_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
      result_room <= 1'b1;
    end else begin
      result_count <= result_count_next;
      result_room <= (result_count_next <= 2'd1)
                   | ((result_count_next == 2'd2) & ~(advance ? p_second : q_second));
    end
  end

  always_ff @(posedge clk) begin
    if (result_pop) begin
      result_entry[0] <= result_entry[1];
      result_entry[1] <= result_entry[2];
    end
    if (result_push) begin
      result_entry[result_slot] <= result_new;
    end
    if (result_push_second) begin
      result_entry[result_slot + 2'd1] <= result_second;
    end
  end

  assign sres_valid = result_count != 2'd0;
  assign sres_tag = result_entry[0].tag;
  assign sres_column = result_entry[0].column;
  assign sres_status = {1'b0, result_entry[0].bad};
  assign sres_data = {16'd0, result_entry[0].length, result_entry[0].offset};

  // Room for the next presentation of up to 19 bytes. Above 29 bytes there is
  // room only if next cycle's write is certain, that is, the store is not full.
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
      room <= fill_next <= 6'd29 || (fill_next <= 6'd45 && !store_full_next);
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

  assign busy = p_valid | q_valid | second_half | (fill != 6'd0)
              | (write_beat != read_beat) | in_flight | (out_count != 2'd0)
              | (result_count != 2'd0);

endmodule
