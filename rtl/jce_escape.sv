// Escape decoder of the string path.
// Every lane finds out from the backslash runs before it whether it is escaped.
// That chain is worked out for both carry-in values one stage ahead, so the
// loop from beat to beat is the single 2:1 mux on the carry. The next stage
// places \u digits, joins surrogate pairs, encodes UTF-8 and flags errors on
// each lane. After a string's first error its lanes may decode wrongly, which
// is harmless because the compactor drops every byte of a malformed string.
module jce_escape (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         str_valid,
  output logic         str_ready,
  input  logic [127:0] str_data,
  input  logic [15:0]  str_lane,
  input  logic [15:0]  str_first,
  input  logic [15:0]  str_last,
  input  logic         str_empty,
  input  logic [2:0]   str_trail,
  input  logic [5:0]   str_tag,
  input  logic         str_pad,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [511:0] dec_bytes,
  output logic [47:0]  dec_count,
  output logic [15:0]  dec_first,
  output logic [15:0]  dec_last,
  output logic         dec_empty,
  output logic [2:0]   dec_trail,
  output logic [15:0]  dec_bad_end,
  output logic [15:0]  dec_drop,
  output logic [15:0]  dec_void_end,
  output logic [15:0]  dec_void_split,
  output logic [5:0]   dec_tag,
  output logic         dec_pad,

  output logic         busy
);

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  lane;
    logic [15:0]  first;
    logic [15:0]  last;
    logic         empty;
    logic [2:0]   trail;
    logic [5:0]   tag;
    logic         pad;
  } beat_t;

  logic  advance;
  beat_t port_beat;
  beat_t skid;
  logic  skid_valid;
  beat_t beat1;
  logic  valid1;
  beat_t beat2;
  logic  valid2;

  assign advance = ~dec_valid | dec_ready;
  assign port_beat = {str_data, str_lane, str_first, str_last, str_empty, str_trail, str_tag, str_pad};

  // Input skid, so that str_ready comes from a flop
  assign str_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (str_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && !skid_valid) begin
      skid <= port_beat;
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1 <= skid_valid | str_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat1 <= skid_valid ? skid : port_beat;
    end
  end

  // Escaped lanes for carry-in 0 and 1
  logic [15:0] backslash1;
  logic [15:0] escaped_if0;
  logic [15:0] escaped_if1;
  logic        carry_if0;
  logic        carry_if1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      backslash1[i] = beat1.data[8*i +: 8] == 8'h5c;
    end
  end

  always_comb begin
    logic run0;
    logic run1;
    run0 = 1'b0;
    run1 = 1'b1;
    for (int i = 0; i < 16; i++) begin
      escaped_if0[i] = run0 & ~beat1.first[i];
      escaped_if1[i] = run1 & ~beat1.first[i];
      run0 = backslash1[i] & ~escaped_if0[i];
      run1 = backslash1[i] & ~escaped_if1[i];
    end
    carry_if0 = run0;
    carry_if1 = run1;
  end

  // Stage 2
  logic [15:0] escaped0_q;
  logic [15:0] escaped1_q;
  logic        carry0_q;
  logic        carry1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat2 <= beat1;
      escaped0_q <= escaped_if0;
      escaped1_q <= escaped_if1;
      carry0_q <= carry_if0;
      carry1_q <= carry_if1;
    end
  end

  // State carried from the previous presentation
  logic        carry;
  logic [15:0] prev_escaped_u;
  logic [15:0] prev_high_end;
  logic [63:0] prev_nibbles;
  logic        open_bad;

  logic        take2;
  logic [15:0] escaped;

  assign take2 = advance & valid2;
  assign escaped = carry ? escaped1_q : escaped0_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry <= 1'b0;
    end else if (take2) begin
      carry <= carry ? carry1_q : carry0_q;
    end
  end

  // Lane classes
  logic [7:0]  char_of [16];
  logic [15:0] is_backslash;
  logic [15:0] is_u;
  logic [15:0] is_control;
  logic [15:0] is_hex;
  logic [15:0] escape_ok;
  logic [3:0]  nibble [16];
  logic [7:0]  escape_byte [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      char_of[i] = beat2.data[8*i +: 8];
      is_backslash[i] = char_of[i] == 8'h5c;
      is_u[i] = char_of[i] == 8'h75;
      is_control[i] = char_of[i] < 8'h20;
      is_hex[i] = (char_of[i][7:4] == 4'h3 && char_of[i][3:0] <= 4'h9)
                | ((char_of[i][7:4] == 4'h4 || char_of[i][7:4] == 4'h6)
                   && char_of[i][3:0] >= 4'h1 && char_of[i][3:0] <= 4'h6);
      nibble[i] = char_of[i][3:0] + (char_of[i][6] ? 4'd9 : 4'd0);

      escape_ok[i] = 1'b1;
      case (char_of[i])
        8'h22: escape_byte[i] = 8'h22;
        8'h5c: escape_byte[i] = 8'h5c;
        8'h2f: escape_byte[i] = 8'h2f;
        8'h62: escape_byte[i] = 8'h08;
        8'h66: escape_byte[i] = 8'h0c;
        8'h6e: escape_byte[i] = 8'h0a;
        8'h72: escape_byte[i] = 8'h0d;
        8'h74: escape_byte[i] = 8'h09;
        8'h75: escape_byte[i] = 8'h00;
        default: begin
          escape_byte[i] = 8'h00;
          escape_ok[i] = 1'b0;
        end
      endcase
    end
  end

  // Lanes from the last string start on
  logic [15:0] start_after;
  logic [15:0] in_last;
  logic [15:0] escaped_u;

  always_comb begin
    logic later;
    later = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      start_after[i] = later;
      later = later | beat2.first[i];
    end
  end

  assign in_last = ~start_after;

  // Lane i may look back k lanes only within its own string, that is, when
  // no string starts after the lane looked at. Lanes of the previous
  // presentation belong to the string carried into this one.
  function automatic logic same_string(input logic [15:0] first, input int i, input int k);
    same_string = 1'b1;
    for (int j = i - k + 1; j <= i; j++) begin
      if (j >= 0 && first[j]) begin
        same_string = 1'b0;
      end
    end
  endfunction

  assign escaped_u = escaped & is_u & beat2.lane;

  // Look-back window: entries 0 to 15 are the previous presentation, 16 to 31
  // this one. We rely on a string that goes on past a presentation holding its
  // lanes up to 15 there, so an escape cut by the beat edge finds its first
  // bytes in the previous presentation.
  logic [31:0] window_escaped_u;
  logic [3:0]  window_nibble [32];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      window_escaped_u[w] = prev_escaped_u[w];
      window_nibble[w] = prev_nibbles[4*w +: 4];
      window_escaped_u[w+16] = escaped_u[w];
      window_nibble[w+16] = nibble[w];
    end
  end

  // Digit position of each lane inside a \u escape, one-hot
  logic [15:0] digit1;
  logic [15:0] digit2;
  logic [15:0] digit3;
  logic [15:0] digit4;
  logic [15:0] no_digit;
  logic [15:0] is_high;
  logic [15:0] is_low;
  logic [15:0] high_end;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:1] link;
      for (int k = 1; k <= 4; k++) begin
        link[k] = window_escaped_u[i+16-k] & same_string(beat2.first, i, k);
      end
      digit1[i] = link[1];
      digit2[i] = ~link[1] & link[2];
      digit3[i] = ~link[1] & ~link[2] & link[3];
      digit4[i] = ~link[1] & ~link[2] & ~link[3] & link[4];
      no_digit[i] = ~|link;

      is_high[i] = window_nibble[i+13] == 4'hd && window_nibble[i+14][3:2] == 2'b10;
      is_low[i] = window_nibble[i+13] == 4'hd && window_nibble[i+14][3:2] == 2'b11;
      high_end[i] = beat2.lane[i] & digit4[i] & is_high[i];
    end
  end

  logic [31:0] window_high_end;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      window_high_end[w] = prev_high_end[w];
      window_high_end[w+16] = high_end[w];
    end
  end

  // Errors and output bytes of each lane
  logic [15:0] lane_error;
  logic [15:0] open_at_end;
  logic [7:0]  out_byte [16][4];
  logic [2:0]  out_count [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic        after_high1;
      logic        after_high2;
      logic        pair;
      logic [15:0] unit;
      logic [9:0]  high;
      logic [10:0] plane;
      logic        error;

      after_high1 = window_high_end[i+15] & same_string(beat2.first, i, 1);
      after_high2 = window_high_end[i+14] & same_string(beat2.first, i, 2);
      pair = window_high_end[i+10] & same_string(beat2.first, i, 6);
      unit = {window_nibble[i+13], window_nibble[i+14], window_nibble[i+15], window_nibble[i+16]};
      high = {window_nibble[i+8][1:0], window_nibble[i+9], window_nibble[i+10]};
      plane = {1'b0, high} + 11'h040;

      error = is_control[i]
            | (~no_digit[i] & ~is_hex[i])
            | (no_digit[i] & escaped[i] & ~escape_ok[i])
            | (after_high1 & ~is_backslash[i])
            | (after_high2 & ~is_u[i])
            | (digit4[i] & (is_low[i] ^ pair));
      lane_error[i] = beat2.lane[i] & error;

      // String would end inside an escape or right after a high surrogate
      open_at_end[i] = (no_digit[i] & ~escaped[i] & is_backslash[i])
                     | (no_digit[i] & escaped[i] & is_u[i])
                     | digit1[i] | digit2[i] | digit3[i]
                     | high_end[i];

      out_byte[i][0] = char_of[i];
      out_byte[i][1] = 8'h00;
      out_byte[i][2] = 8'h00;
      out_byte[i][3] = 8'h00;
      out_count[i] = 3'd0;
      if (!beat2.lane[i]) begin
        out_count[i] = 3'd0;
      end else if (digit4[i]) begin
        if (is_low[i] && pair) begin
          out_byte[i][0] = {5'b11110, plane[10:8]};
          out_byte[i][1] = {2'b10, plane[7:2]};
          out_byte[i][2] = {2'b10, plane[1:0], unit[9:6]};
          out_byte[i][3] = {2'b10, unit[5:0]};
          out_count[i] = 3'd4;
        end else if (is_high[i]) begin
          out_count[i] = 3'd0;
        end else if (unit < 16'h0080) begin
          out_byte[i][0] = unit[7:0];
          out_count[i] = 3'd1;
        end else if (unit < 16'h0800) begin
          out_byte[i][0] = {3'b110, unit[10:6]};
          out_byte[i][1] = {2'b10, unit[5:0]};
          out_count[i] = 3'd2;
        end else begin
          out_byte[i][0] = {4'b1110, unit[15:12]};
          out_byte[i][1] = {2'b10, unit[11:6]};
          out_byte[i][2] = {2'b10, unit[5:0]};
          out_count[i] = 3'd3;
        end
      end else if (!no_digit[i]) begin
        out_count[i] = 3'd0;
      end else if (escaped[i]) begin
        out_byte[i][0] = escape_byte[i];
        out_count[i] = is_u[i] ? 3'd0 : 3'd1;
      end else begin
        out_count[i] = is_backslash[i] ? 3'd0 : 3'd1;
      end
    end
  end

  // Errors of each string, marked on its last lane
  // A string's errors gather from its first lane, or from lane 0 with those
  // carried from earlier presentations, by a segmented prefix OR. An end of a
  // string that adds no bytes, malformed or empty, pads, and the compactor
  // moves the strings after it to the next beat. An empty rider ends on a lane
  // that holds none of its bytes. Every lane of a malformed string that ends
  // here is dropped, found from its end by a segmented suffix OR.
  logic [15:0] string_error;
  logic [15:0] bad_end;
  logic [15:0] void_end;
  logic        open_bad_next;

  always_comb begin
    logic [15:0] reset;
    logic [15:0] value;
    logic [15:0] reset_next;
    logic [15:0] value_next;
    reset = beat2.first;
    value = lane_error;
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= step) begin
          reset_next[i] = reset[i] | reset[i-step];
          value_next[i] = value[i] | (~reset[i] & value[i-step]);
        end else begin
          reset_next[i] = reset[i];
          value_next[i] = value[i];
        end
      end
      reset = reset_next;
      value = value_next;
    end
    for (int i = 0; i < 16; i++) begin
      string_error[i] = value[i] | (~reset[i] & open_bad);
    end
  end

  assign bad_end = beat2.empty ? 16'd0 : beat2.last & (string_error | (open_at_end & beat2.lane));
  assign void_end = bad_end | (beat2.empty ? 16'd0 : beat2.first & beat2.last & ~beat2.lane);

  logic [15:0] drop;

  always_comb begin
    logic [15:0] stop;
    logic [15:0] value;
    logic [15:0] stop_next;
    logic [15:0] value_next;
    stop = beat2.last;
    value = bad_end;
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 0; i < 16; i++) begin
        if (i + step < 16) begin
          stop_next[i] = stop[i] | stop[i+step];
          value_next[i] = value[i] | (~stop[i] & value[i+step]);
        end else begin
          stop_next[i] = stop[i];
          value_next[i] = value[i];
        end
      end
      stop = stop_next;
      value = value_next;
    end
    drop = value;
  end

  always_comb begin
    if (beat2.empty) begin
      open_bad_next = open_bad;
    end else if (|beat2.last & ~|beat2.first) begin
      open_bad_next = 1'b0;
    end else begin
      open_bad_next = string_error[15];
    end
  end

  // Carry the tail of the string left open into the next presentation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_escaped_u <= '0;
      prev_high_end <= '0;
      open_bad <= 1'b0;
    end else if (take2) begin
      prev_escaped_u <= escaped_u & in_last;
      prev_high_end <= high_end & in_last;
      open_bad <= open_bad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take2) begin
      for (int i = 0; i < 16; i++) begin
        prev_nibbles[4*i +: 4] <= nibble[i];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (advance) begin
      dec_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 16; i++) begin
        for (int k = 0; k < 4; k++) begin
          dec_bytes[32*i + 8*k +: 8] <= out_byte[i][k];
        end
        dec_count[3*i +: 3] <= out_count[i];
      end
      dec_first <= beat2.first;
      dec_last <= beat2.last;
      dec_empty <= beat2.empty;
      dec_trail <= beat2.trail;
      dec_bad_end <= bad_end;
      dec_drop <= drop;
      dec_void_end <= void_end;
      dec_void_split <= void_end & start_after;
      dec_tag <= beat2.tag;
      dec_pad <= beat2.pad;
    end
  end

  assign busy = skid_valid | valid1 | valid2 | dec_valid;

endmodule
