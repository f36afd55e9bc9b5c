// Unit testbench of the string path (escape decoder and compactor)
module tb_string_path;

  typedef byte unsigned bytes_t[$];

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  lane;
    logic [15:0]  first;
    logic [15:0]  last;
    logic         empty;
    logic [2:0]   trail;
    logic [5:0]   tag;
    logic         pad;
  } present_t;

  typedef struct packed {
    logic [5:0]  tag;
    logic [5:0]  column;
    logic [1:0]  status;
    logic [63:0] data;
  } result_t;

  // Clock and the string path's own clock gate
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic string_clk;
  logic escape_busy;
  logic compact_busy;

  always #5 clk = ~clk;

  logic         col_valid;
  logic [5:0]   col_tag;
  logic [5:0]   col_column;
  logic         str_valid;
  logic         str_ready;
  present_t     str;
  logic         dec_valid;
  logic         dec_ready;
  logic [511:0] dec_bytes;
  logic [47:0]  dec_count;
  logic [15:0]  dec_first;
  logic [15:0]  dec_last;
  logic         dec_empty;
  logic [2:0]   dec_trail;
  logic [15:0]  dec_bad_end;
  logic [15:0]  dec_drop;
  logic [15:0]  dec_void_end;
  logic [15:0]  dec_void_split;
  logic [5:0]   dec_tag;
  logic         dec_pad;
  logic         east_str_valid;
  logic         east_str_ready;
  logic [127:0] east_str_data;
  logic         sres_valid;
  logic         sres_ready;
  logic [63:0]  sres_data;
  logic [5:0]   sres_tag;
  logic [5:0]   sres_column;
  logic [1:0]   sres_status;

  jce_clock_gate u_gate (
    .clk     (clk),
    .enable  (str_valid | col_valid | escape_busy | compact_busy | ~rst_n),
    .test_en (1'b0),
    .gclk    (string_clk)
  );

  jce_escape u_escape (
    .clk        (string_clk),
    .rst_n      (rst_n),
    .str_valid  (str_valid),
    .str_ready  (str_ready),
    .str_data   (str.data),
    .str_lane   (str.lane),
    .str_first  (str.first),
    .str_last   (str.last),
    .str_empty  (str.empty),
    .str_trail  (str.trail),
    .str_tag    (str.tag),
    .str_pad    (str.pad),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_bytes  (dec_bytes),
    .dec_count  (dec_count),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_empty  (dec_empty),
    .dec_trail  (dec_trail),
    .dec_bad_end (dec_bad_end),
    .dec_drop   (dec_drop),
    .dec_void_end (dec_void_end),
    .dec_void_split (dec_void_split),
    .dec_tag    (dec_tag),
    .dec_pad    (dec_pad),
    .busy       (escape_busy)
  );

  jce_compact u_compact (
    .clk            (string_clk),
    .rst_n          (rst_n),
    .col_valid      (col_valid),
    .col_tag        (col_tag),
    .col_column     (col_column),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_bytes      (dec_bytes),
    .dec_count      (dec_count),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_empty      (dec_empty),
    .dec_trail      (dec_trail),
    .dec_bad_end    (dec_bad_end),
    .dec_drop       (dec_drop),
    .dec_void_end   (dec_void_end),
    .dec_void_split (dec_void_split),
    .dec_tag        (dec_tag),
    .dec_pad        (dec_pad),
    .east_str_valid (east_str_valid),
    .east_str_ready (east_str_ready),
    .east_str_data  (east_str_data),
    .sres_valid     (sres_valid),
    .sres_ready     (sres_ready),
    .sres_data      (sres_data),
    .sres_tag       (sres_tag),
    .sres_column    (sres_column),
    .sres_status    (sres_status),
    .busy           (compact_busy)
  );

  // Reference decoder
  function automatic int hex_value(byte unsigned c);
    if (c >= "0" && c <= "9") return int'(c) - 'h30;
    if (c >= "a" && c <= "f") return int'(c) - 'h57;
    if (c >= "A" && c <= "F") return int'(c) - 'h37;
    return -1;
  endfunction

  function automatic int read_unit(const ref bytes_t raw, input int at);
    int value;
    value = 0;
    if (at + 4 > raw.size()) return -1;
    for (int k = 0; k < 4; k++) begin
      int digit;
      digit = hex_value(raw[at+k]);
      if (digit < 0) return -1;
      value = value * 16 + digit;
    end
    return value;
  endfunction

  function automatic bit reference_decode(const ref bytes_t raw, ref bytes_t out);
    int i;
    out = {};
    i = 0;
    while (i < raw.size()) begin
      byte unsigned c;
      c = raw[i];
      if (c < 8'h20) return 1'b0;
      if (c != 8'h5c) begin
        out.push_back(c);
        i++;
      end else begin
        if (i + 1 >= raw.size()) return 1'b0;
        case (raw[i+1])
          8'h22: out.push_back(8'h22);
          8'h5c: out.push_back(8'h5c);
          8'h2f: out.push_back(8'h2f);
          8'h62: out.push_back(8'h08);
          8'h66: out.push_back(8'h0c);
          8'h6e: out.push_back(8'h0a);
          8'h72: out.push_back(8'h0d);
          8'h74: out.push_back(8'h09);
          8'h75: ;
          default: return 1'b0;
        endcase
        if (raw[i+1] != 8'h75) begin
          i += 2;
        end else begin
          int code;
          code = read_unit(raw, i + 2);
          if (code < 0) return 1'b0;
          i += 6;
          if (code >= 'hdc00 && code <= 'hdfff) return 1'b0;
          if (code >= 'hd800 && code <= 'hdbff) begin
            int low;
            if (i + 2 > raw.size() || raw[i] != 8'h5c || raw[i+1] != 8'h75) return 1'b0;
            low = read_unit(raw, i + 2);
            if (low < 'hdc00 || low > 'hdfff) return 1'b0;
            code = 'h10000 + ((code - 'hd800) << 10) + (low - 'hdc00);
            i += 6;
          end
          if (code < 'h80) begin
            out.push_back(code);
          end else if (code < 'h800) begin
            out.push_back(8'hc0 | (code >> 6));
            out.push_back(8'h80 | (code & 'h3f));
          end else if (code < 'h10000) begin
            out.push_back(8'he0 | (code >> 12));
            out.push_back(8'h80 | ((code >> 6) & 'h3f));
            out.push_back(8'h80 | (code & 'h3f));
          end else begin
            out.push_back(8'hf0 | (code >> 18));
            out.push_back(8'h80 | ((code >> 12) & 'h3f));
            out.push_back(8'h80 | ((code >> 6) & 'h3f));
            out.push_back(8'h80 | (code & 'h3f));
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // Record bytes, string fields and the expected outputs, built in field order
  // A field is direct when the field accepted before it was a string, and
  // only then may it share the presentation of the string before it. The
  // index counts every tag taken, those of other fields included.
  typedef struct {
    int start;
    int length;
    bit pad;
    bit ok;
    bit direct;
    bit share;
    int index;
    logic [5:0] tag;
    logic [5:0] column;
  } field_t;

  bytes_t   record;
  field_t   fields[$];
  result_t  expected_results[$];
  bytes_t   expected_stream;
  int       next_tag = 0;
  bit       after_other = 1'b0;
  int       ride_share = 100;
  int       good_count = 0;
  int       bad_count = 0;
  int       empty_count = 0;

  function automatic void pad_stream();
    while (expected_stream.size() % 16 != 0) expected_stream.push_back(8'h00);
  endfunction

  function automatic void add_gap(int count);
    // Bytes outside strings are never looked at, so make them awkward
    for (int k = 0; k < count; k++) begin
      case ($urandom_range(0, 5))
        0: record.push_back(8'h5c);
        1: record.push_back(8'h22);
        2: record.push_back(8'h75);
        3: record.push_back(8'h0a);
        default: record.push_back(8'h2c);
      endcase
    end
  endfunction

  function automatic void add_string(bytes_t content, int gap, bit pad);
    field_t field;
    bytes_t decoded;
    result_t result;
    bit ok;
    add_gap(gap);
    ok = reference_decode(content, decoded);
    field.start = record.size();
    field.length = content.size();
    field.pad = pad;
    field.ok = ok;
    field.direct = !after_other;
    field.share = $urandom_range(0, 99) < ride_share;
    field.index = next_tag;
    field.tag = next_tag[5:0];
    field.column = $urandom_range(0, 63);
    next_tag++;
    after_other = 1'b0;
    foreach (content[k]) record.push_back(content[k]);
    fields.push_back(field);

    result.tag = field.tag;
    result.column = field.column;
    if (ok) begin
      result.status = 2'd0;
      result.data = {32'(decoded.size()), 32'(expected_stream.size())};
      foreach (decoded[k]) expected_stream.push_back(decoded[k]);
      if (content.size() == 0) empty_count++;
      good_count++;
    end else begin
      result.status = 2'd1;
      result.data = '0;
      bad_count++;
    end
    // A string that adds no bytes pads as well
    if (pad || !ok || content.size() == 0) pad_stream();
    expected_results.push_back(result);
  endfunction

  // Fields of other kinds between strings take tags, and the string before
  // them is padded, because the field after it is not a string
  function automatic void add_other_fields(int count);
    if (fields.size() > 0) fields[fields.size() - 1].pad = 1'b1;
    pad_stream();
    next_tag += count;
    after_other = 1'b1;
  endfunction

  // Gap that puts the next string's first byte on the given lane
  function automatic int gap_to_lane(int lane);
    int gap;
    gap = (lane - record.size()) % 16;
    if (gap < 0) gap += 16;
    if (gap < 2) gap += 16;
    return gap;
  endfunction

  // String pieces
  function automatic byte unsigned hex_char(int value, bit upper);
    if (value < 10) return "0" + value;
    return (upper ? "A" : "a") + value - 10;
  endfunction

  function automatic void push_unit(ref bytes_t text, input int code);
    bit upper;
    upper = $urandom_range(0, 1);
    text.push_back(8'h5c);
    text.push_back(8'h75);
    for (int k = 3; k >= 0; k--) text.push_back(hex_char((code >> (4 * k)) & 15, upper));
  endfunction

  function automatic void push_plain(ref bytes_t text, input int count);
    for (int k = 0; k < count; k++) begin
      byte unsigned c;
      if ($urandom_range(0, 7) == 0) begin
        c = $urandom_range(8'h80, 8'hff);
      end else begin
        do c = $urandom_range(8'h20, 8'h7e); while (c == 8'h22 || c == 8'h5c);
      end
      text.push_back(c);
    end
  endfunction

  function automatic void push_escape(ref bytes_t text, input int kind);
    byte unsigned simple [8] = '{8'h22, 8'h5c, 8'h2f, "b", "f", "n", "r", "t"};
    case (kind)
      0: begin
        text.push_back(8'h5c);
        text.push_back(simple[$urandom_range(0, 7)]);
      end
      1: push_unit(text, $urandom_range(0, 'h7f));
      2: push_unit(text, $urandom_range('h80, 'h7ff));
      3: push_unit(text, $urandom_range(0, 1) ? $urandom_range('h800, 'hd7ff) : $urandom_range('he000, 'hffff));
      default: begin
        push_unit(text, $urandom_range('hd800, 'hdbff));
        push_unit(text, $urandom_range('hdc00, 'hdfff));
      end
    endcase
  endfunction

  // One fault of each kind, by number
  function automatic void push_fault(ref bytes_t text, input int kind);
    byte unsigned wrong [8] = '{"x", "U", "a", "0", 8'h27, " ", "v", 8'hc3};
    case (kind)
      0: begin
        text.push_back(8'h5c);
        text.push_back(wrong[$urandom_range(0, 7)]);
      end
      1: begin
        push_unit(text, $urandom_range(0, 'hffff));
        text[text.size() - 1 - $urandom_range(0, 3)] = $urandom_range(0, 1) ? "g" : ":";
      end
      2: begin
        push_unit(text, $urandom_range('hd800, 'hdbff));
        text.push_back("a");
      end
      3: push_unit(text, $urandom_range('hdc00, 'hdfff));
      4: begin
        push_unit(text, $urandom_range('hdc00, 'hdfff));
        push_unit(text, $urandom_range('hd800, 'hdbff));
      end
      5: begin
        push_unit(text, $urandom_range('hd800, 'hdbff));
        push_unit(text, $urandom_range('h20, 'hd7ff));
      end
      6: begin
        push_unit(text, $urandom_range('hd800, 'hdbff));
        text.push_back(8'h5c);
        text.push_back("n");
      end
      7: text.push_back($urandom_range(8'h00, 8'h1f));
      default: begin
        push_unit(text, $urandom_range('hd800, 'hdbff));
        push_unit(text, $urandom_range('hd800, 'hdbff));
      end
    endcase
  endfunction

  // Endings inside an escape, which must stay at the very end
  function automatic void push_bad_end(ref bytes_t text, input int kind);
    case (kind)
      0: text.push_back(8'h5c);
      1: begin
        text.push_back(8'h5c);
        text.push_back("u");
      end
      2: begin
        push_unit(text, 'h1234);
        void'(text.pop_back());
      end
      3: push_unit(text, $urandom_range('hd800, 'hdbff));
      default: begin
        push_unit(text, $urandom_range('hd800, 'hdbff));
        text.push_back(8'h5c);
      end
    endcase
  endfunction

  function automatic bytes_t random_text(int pieces, bit malformed);
    bytes_t text;
    int fault_at;
    fault_at = malformed ? $urandom_range(0, pieces) : -1;
    for (int k = 0; k < pieces; k++) begin
      if (k == fault_at) push_fault(text, $urandom_range(0, 8));
      if ($urandom_range(0, 2) == 0) push_escape(text, $urandom_range(0, 4));
      else push_plain(text, $urandom_range(1, 6));
    end
    if (fault_at == pieces) push_bad_end(text, $urandom_range(0, 4));
    return text;
  endfunction

  function automatic bytes_t plain_text(int count);
    bytes_t text;
    push_plain(text, count);
    return text;
  endfunction

  // Directed cases
  function automatic void directed_cases();
    bytes_t text;

    // Every escape on its own
    for (int kind = 0; kind < 5; kind++) begin
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        text = {};
        push_escape(text, kind);
        add_string(text, 3, 1'b0);
      end
    end
    text = {8'h5c, 8'h22, 8'h5c, 8'h5c, 8'h5c, 8'h2f, 8'h5c, "b", 8'h5c, "f", 8'h5c, "n", 8'h5c, "r", 8'h5c, "t"};
    add_string(text, 3, 1'b1);
    text = {};
    push_unit(text, 'h0000);
    push_unit(text, 'h007f);
    push_unit(text, 'h0080);
    push_unit(text, 'h07ff);
    push_unit(text, 'h0800);
    push_unit(text, 'hffff);
    push_unit(text, 'hd800);
    push_unit(text, 'hdc00);
    push_unit(text, 'hdbff);
    push_unit(text, 'hdfff);
    add_string(text, 3, 1'b1);

    // Each escape kind starting at every lane, split across beats
    for (int kind = 0; kind < 5; kind++) begin
      for (int lane = 0; lane < 16; lane++) begin
        text = plain_text(lane);
        push_escape(text, kind);
        push_plain(text, 3);
        add_string(text, gap_to_lane(0), $urandom_range(0, 1));
      end
    end

    // Runs of backslashes of every length across a beat boundary
    for (int run = 1; run <= 20; run++) begin
      text = plain_text(15 - (run % 8));
      for (int k = 0; k < run; k++) text.push_back(8'h5c);
      text.push_back("n");
      add_string(text, gap_to_lane(0), 1'b0);
    end

    // Every fault kind at every lane, and every bad ending at every lane
    for (int kind = 0; kind < 9; kind++) begin
      for (int lane = 0; lane < 16; lane++) begin
        text = plain_text(lane);
        push_fault(text, kind);
        push_plain(text, 2);
        add_string(text, gap_to_lane(0), 1'b0);
        add_string(plain_text(4), 3, 1'b0);
      end
    end
    for (int kind = 0; kind < 5; kind++) begin
      for (int lane = 0; lane < 16; lane++) begin
        text = plain_text(lane);
        push_bad_end(text, kind);
        add_string(text, gap_to_lane(0), 1'b0);
        add_string(plain_text(3), 3, 1'b0);
      end
    end

    // Partial beat of 15 bytes, then a beat of 19 bytes: a pair ending on
    // lane 0 and 15 plain lanes
    add_string(plain_text(1), 3, 1'b1);
    add_string(plain_text(15), 3, 1'b0);
    text = {};
    push_escape(text, 4);
    push_plain(text, 15);
    add_string(text, gap_to_lane(5), 1'b1);

    // A long malformed string that shares its start beat with a short good
    // one, with the fault early, late, and at the very end
    for (int where = 0; where < 3; where++) begin
      add_string(plain_text(5), 3, 1'b1);
      add_string(plain_text(5), 3, 1'b0);
      text = plain_text(where == 0 ? 20 : 300);
      push_fault(text, 0);
      push_plain(text, where == 2 ? 0 : 200);
      add_string(text, 3, 1'b0);
      add_string(plain_text(7), 3, 1'b0);
    end
    add_string(plain_text(9), 3, 1'b0);
    text = plain_text(500);
    push_fault(text, 7);
    add_string(text, 3, 1'b1);

    // Empty strings alone and between others
    add_string(plain_text(0), 3, 1'b1);
    add_string(plain_text(0), 3, 1'b0);
    add_string(plain_text(0), 3, 1'b0);
    add_string(plain_text(6), 3, 1'b0);
    add_string(plain_text(0), 3, 1'b0);
    add_string(plain_text(6), 3, 1'b0);
    add_string(plain_text(0), 3, 1'b1);
    add_string(plain_text(0), 3, 1'b1);

    // Two strings in one presentation, both ways round
    add_string(plain_text(20), gap_to_lane(0), 1'b0);
    add_string(plain_text(5), 3, 1'b0);
    add_string(plain_text(30), 3, 1'b0);
    add_string(plain_text(3), 2, 1'b0);
    add_string(random_text(3, 1'b1), 2, 1'b0);
    add_string(plain_text(30), 2, 1'b0);
    text = plain_text(30);
    push_fault(text, 2);
    add_string(text, 3, 1'b0);
    add_string(plain_text(30), 3, 1'b0);
    add_string(plain_text(14), gap_to_lane(0), 1'b1);
    add_string(plain_text(30), 2, 1'b1);

    // A string lying wholly in the last beat of the string before it, each
    // of them good or malformed, then a third string starting in that beat
    for (int kind = 0; kind < 4; kind++) begin
      for (int lane = 0; lane < 12; lane++) begin
        text = {};
        if (kind[0]) push_fault(text, 0);
        push_plain(text, 17 + lane - text.size());
        add_string(text, gap_to_lane(0), 1'b0);
        text = {};
        if (kind[1]) push_bad_end(text, 0);
        else push_plain(text, $urandom_range(1, 12 - lane));
        add_string(text, 2, $urandom_range(0, 1));
        add_string(plain_text($urandom_range(1, 30)), 2, $urandom_range(0, 1));
      end
    end

    // Two whole strings in one beat, then a third that starts there
    for (int kind = 0; kind < 4; kind++) begin
      text = {};
      if (kind[0]) push_fault(text, 0);
      push_plain(text, 3);
      add_string(text, gap_to_lane(0), 1'b0);
      text = {};
      if (kind[1]) push_fault(text, 0);
      push_plain(text, 2);
      add_string(text, 2, 1'b0);
      add_string(plain_text(20), 2, 1'b0);
      add_string(plain_text(5), 3, 1'b1);
    end

    // Longest strings
    add_string(plain_text(4096), 5, 1'b0);
    text = {};
    while (text.size() < 4084) push_escape(text, 4);
    add_string(text, 5, 1'b1);
  endfunction

  // Short string contents that fit the given number of lanes
  function automatic bytes_t short_text(int room, bit malformed);
    bytes_t text;
    int choice;
    if (malformed) begin
      choice = $urandom_range(0, room >= 6 ? 5 : (room >= 2 ? 3 : 1));
      case (choice)
        0: push_bad_end(text, 0);
        1: push_fault(text, 7);
        2: push_fault(text, 0);
        3: push_bad_end(text, 1);
        4: push_fault(text, 3);
        default: push_bad_end(text, 3);
      endcase
    end else begin
      choice = $urandom_range(0, room >= 6 ? 3 : (room >= 2 ? 2 : 1));
      case (choice)
        0: push_plain(text, 1);
        1: push_plain(text, $urandom_range(1, room > 3 ? 3 : room));
        2: push_escape(text, 0);
        default: push_escape(text, $urandom_range(1, 3));
      endcase
    end
    return text;
  endfunction

  // Strings in one beat
  // A group starts with the end of a string from earlier beats (lead) or
  // with a string whole in the beat, goes on with whole strings as long as
  // the beat has room for up to the given count, and may end with a string
  // that starts in the beat and goes on (tail). Bit k of bad makes the k-th
  // string of the group malformed. With strings of one byte the group starts
  // on lane 0, so that it can hold sixteen.
  function automatic void add_group(bit lead, int count, bit tail, int bad, int gap_limit, int size_limit,
                                    int empty_rate = 0);
    bytes_t text;
    int strings;
    strings = 0;
    text = {};
    if (lead) begin
      int end_lane;
      end_lane = size_limit == 1 ? 0 : $urandom_range(0, 3);
      if (bad[0] && $urandom_range(0, 1)) begin
        push_plain(text, 16 + end_lane);
        push_bad_end(text, 0);
      end else begin
        if (bad[0]) push_fault(text, $urandom_range(0, 1) ? 0 : 7);
        push_plain(text, 17 + end_lane - text.size());
      end
      add_string(text, gap_to_lane(0), 1'b0);
    end else begin
      text = short_text(size_limit < 3 ? size_limit : 3, bad[0]);
      add_string(text, gap_to_lane(size_limit == 1 ? 0 : $urandom_range(0, 2)), 1'b0);
    end
    strings++;

    while (strings < count + 1) begin
      int gap;
      int room;
      int lane;
      lane = record.size() % 16;
      gap = $urandom_range(0, gap_limit);
      room = 16 - lane - gap;
      if (lane == 0 || room < 1) break;
      text = short_text(room < size_limit ? room : size_limit, bad[strings]);
      if ($urandom_range(0, 99) < empty_rate) text = {};
      add_string(text, gap, 1'b0);
      strings++;
    end

    if (tail && record.size() % 16 != 0) begin
      int gap;
      int start_lane;
      gap = $urandom_range(0, gap_limit);
      start_lane = record.size() % 16 + gap;
      if (start_lane > 15) begin
        gap = 0;
        start_lane = record.size() % 16;
      end
      text = {};
      if (!bad[strings]) begin
        push_plain(text, 17 - start_lane + $urandom_range(0, 24));
      end else if ($urandom_range(0, 1)) begin
        push_fault(text, $urandom_range(0, 8));
        push_plain(text, 17 - start_lane + $urandom_range(0, 24));
      end else begin
        push_plain(text, 17 - start_lane + $urandom_range(0, 24));
        push_bad_end(text, $urandom_range(0, 4));
      end
      add_string(text, gap, $urandom_range(0, 1));
    end else begin
      fields[fields.size() - 1].pad = $urandom_range(0, 1);
      if (fields[fields.size() - 1].pad) pad_stream();
    end
  endfunction

  function automatic void multi_string_cases();
    // Every pattern of malformed strings among a lead, three whole strings
    // and a tail, then the same without lead or tail
    for (int shape = 0; shape < 4; shape++) begin
      for (int bad = 0; bad < 32; bad++) begin
        add_group(shape[0], 3, shape[1], bad, 1, 2);
      end
    end

    // Sixteen strings of one byte in one beat, with and without a lead
    for (int kind = 0; kind < 8; kind++) begin
      int bad;
      case (kind % 4)
        0: bad = 0;
        1: bad = 'hffff;
        2: bad = 'h5555;
        default: bad = $urandom_range(0, 'hffff);
      endcase
      add_group(kind >= 4, 15, 1'b0, bad, 0, 1);
    end

    // Abutting strings, where a malformed one ends inside an escape right
    // before the next one starts
    for (int lane = 0; lane < 14; lane++) begin
      bytes_t text;
      text = plain_text(lane);
      push_bad_end(text, lane % 5);
      add_string(text, gap_to_lane(0), 1'b0);
      add_string(short_text(2, 1'b0), 0, 1'b0);
      add_string(short_text(1, 1'b1), 0, 1'b0);
      add_string(plain_text(20), 0, 1'b1);
    end

    // Empty strings after a string ending on every lane, after a malformed
    // one, in runs, and before a rider or a carried start
    for (int lane = 0; lane < 16; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bytes_t text;
        text = {};
        if (kind == 1) begin
          push_plain(text, 16 + lane);
          push_bad_end(text, $urandom_range(0, 4));
        end else begin
          if (kind == 2) push_fault(text, 0);
          push_plain(text, 17 + lane - text.size());
        end
        add_string(text, gap_to_lane(0), 1'b0);
        add_string(plain_text(0), $urandom_range(0, 3), 1'b0);
        if (kind == 3) add_string(plain_text(0), 0, 1'b0);
        if ($urandom_range(0, 1)) add_string(plain_text($urandom_range(1, 2)), $urandom_range(0, 2), 1'b0);
        add_string(plain_text($urandom_range(1, 30)), $urandom_range(0, 2), $urandom_range(0, 1));
      end
    end

    // Groups of every size, some with riders presented again and some with
    // empty strings
    ride_share = 80;
    for (int n = 0; n < 300; n++) begin
      add_group($urandom_range(0, 1), $urandom_range(1, 8), $urandom_range(0, 1),
                $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 'hffff) & $urandom_range(0, 'hffff),
                $urandom_range(0, 3), $urandom_range(1, 6), $urandom_range(0, 1) ? 25 : 0);
      if ($urandom_range(0, 5) == 0) add_other_fields($urandom_range(1, 3));
    end
    ride_share = 100;
  endfunction

  // Gap that puts the next string's first byte on the given lane of the
  // current beat, for cases that must stay in one beat
  function automatic int gap_in_beat(int lane);
    int gap;
    gap = lane - record.size() % 16;
    if (gap < 0) $fatal(1, "lane %0d is behind byte %0d of the beat", lane, record.size() % 16);
    return gap;
  endfunction

  // Pad after the last string, so that the next case starts on a beat
  function automatic void end_case();
    fields[fields.size() - 1].pad = 1'b1;
    pad_stream();
  endfunction

  // A string from lane 0 of a new beat to lane end_lane of the next one, so
  // that the accumulator is empty when that beat comes. A malformed one
  // breaks in its first beat.
  function automatic void add_lead(int end_lane, bit malformed);
    bytes_t text;
    text = {};
    if (malformed) push_fault(text, 7);
    push_plain(text, 17 + end_lane - text.size());
    add_string(text, gap_to_lane(0), 1'b0);
  endfunction

  // A string that adds no bytes, ending on the given lane: an empty rider
  // (kind 0) on the lane after the last mark, or a malformed one of one byte
  // with a raw control byte (kind 1) or a bare backslash (kind 2)
  function automatic void add_void(int kind, int lane);
    bytes_t text;
    text = {};
    if (kind == 0) begin
      add_string(text, 0, 1'b0);
    end else begin
      if (kind == 1) push_fault(text, 7);
      else push_bad_end(text, 0);
      add_string(text, gap_in_beat(lane), 1'b0);
    end
  endfunction

  // Strings that add no bytes ahead of a later start, which the compactor
  // takes in one pass, then a second split point that bytes part from the
  // first, which takes two, and the lane 14 and 15 case
  function automatic void split_cases();
    bytes_t text;

    // Tail, void, later start (...xyz","","ab), for voids of each kind at
    // each lane, the later string whole or going on
    for (int kind = 0; kind < 4; kind++) begin
      for (int lane = 0; lane < (kind == 1 || kind == 2 ? 11 : 13); lane++) begin
        for (int later = 0; later < 2; later++) begin
          add_lead(lane, kind == 3);
          if (kind < 3) add_void(kind, lane + 2);
          text = plain_text(later == 0 ? 15 - (record.size() + 1) % 16 : $urandom_range(17, 40));
          add_string(text, 1, 1'b0);
          end_case();
        end
      end
    end

    // Without a lead: a whole string, a void and a later start
    for (int kind = 0; kind < 3; kind++) begin
      for (int lane = 1; lane < 10; lane++) begin
        add_string(plain_text(lane), gap_to_lane(1), 1'b0);
        add_void(kind, lane + 2);
        add_string(plain_text($urandom_range(1, 30)), 1, 1'b0);
        end_case();
      end
    end

    // Runs of voids before the next byte move the split point along
    for (int lane = 0; lane < 8; lane++) begin
      add_lead(lane, lane % 2);
      add_void(0, 0);
      add_void(1 + lane % 2, lane + 3);
      add_void(0, 0);
      add_void(2 - lane % 2, lane + 5);
      add_string(plain_text($urandom_range(1, 30)), 1, 1'b0);
      end_case();
    end

    // Two, three and four split points with bytes between them
    for (int points = 2; points <= 4; points++) begin
      for (int kind = 0; kind < 3; kind++) begin
        add_lead(kind, 1'b0);
        for (int k = 0; k < points; k++) begin
          add_void(kind, record.size() % 16);
          add_string(plain_text(k == points - 1 ? $urandom_range(1, 20) : 1), kind == 0, 1'b0);
        end
        end_case();
      end
    end

    // A first split point on lane 14 with bytes on lane 15 takes two passes,
    // and one without bytes there (an escape going on), or a point on lane 13,
    // takes one
    for (int kind = 0; kind < 3; kind++) begin
      for (int later = 0; later < 4; later++) begin
        add_lead(kind == 0 ? (later == 3 ? 12 : 13) : 11, 1'b0);
        add_void(kind, later == 3 ? 13 : 14);
        text = {};
        case (later)
          0: push_plain(text, 1);
          1: push_plain(text, $urandom_range(2, 20));
          2: begin
            push_escape(text, 0);
            push_plain(text, 3);
          end
          default: push_plain(text, $urandom_range(2, 20));
        endcase
        add_string(text, gap_in_beat(later == 3 ? 14 : 15), 1'b0);
        end_case();
      end
    end
  endfunction

  // Empty strings after an end on lane 15: one to seven trail the
  // presentation, an eighth is presented alone and those after it trail
  // that token. The lane 15 end is an ok string whose bytes stop short of a
  // beat boundary, an empty rider, a malformed string from the same beat or
  // from an earlier one, or a string after a void in the same beat. Then
  // runs of empty strings after another field, where the first is a token.
  function automatic void trail_cases();
    bytes_t text;
    for (int kind = 0; kind < 6; kind++) begin
      for (int count = 1; count <= 10; count++) begin
        case (kind)
          0: begin
            text = {};
            push_escape(text, 0);
            push_plain(text, 30);
            add_string(text, gap_to_lane(0), 1'b0);
          end
          1: begin
            add_string(plain_text(3), gap_to_lane(2), 1'b1);
            add_string(plain_text(6), gap_to_lane(10), 1'b0);
          end
          2: begin
            add_lead(14, 1'b0);
            add_void(0, 0);
          end
          3: begin
            add_lead(10, 1'b0);
            text = plain_text(2);
            push_fault(text, 0);
            add_string(text, gap_in_beat(12), 1'b0);
          end
          4: add_lead(15, 1'b1);
          default: begin
            add_lead(3, 1'b0);
            add_void(count % 3, 5);
            add_string(plain_text(16 - (record.size() + 1) % 16), 1, 1'b0);
          end
        endcase
        for (int k = 0; k < count; k++) add_string(plain_text(0), $urandom_range(0, 3), k == count - 1 && count % 2 == 0);
        if (count % 2 == 1) add_string(plain_text($urandom_range(1, 30)), $urandom_range(2, 20), 1'b0);
        end_case();
      end
    end
    for (int count = 1; count <= 10; count++) begin
      add_string(plain_text($urandom_range(1, 30)), $urandom_range(2, 20), 1'b0);
      add_other_fields($urandom_range(1, 3));
      for (int k = 0; k < count; k++) add_string(plain_text(0), $urandom_range(0, 3), k == count - 1 && count % 2 == 0);
      if (count % 2 == 1) add_string(plain_text($urandom_range(1, 30)), $urandom_range(2, 20), 1'b0);
      end_case();
    end
  endfunction

  function automatic void random_cases(int count);
    ride_share = 90;
    for (int n = 0; n < count; n++) begin
      int pieces;
      bit malformed;
      int gap;
      if ($urandom_range(0, 15) == 0) begin
        add_group($urandom_range(0, 1), $urandom_range(1, 6), $urandom_range(0, 1),
                  $urandom_range(0, 'hffff) & $urandom_range(0, 'hffff), $urandom_range(0, 3), $urandom_range(1, 6), 15);
        continue;
      end
      if ($urandom_range(0, 19) == 0) add_other_fields($urandom_range(1, 4));
      pieces = $urandom_range(0, 9) == 0 ? $urandom_range(20, 120) : $urandom_range(0, 12);
      malformed = $urandom_range(0, 3) == 0;
      gap = $urandom_range(0, 4) == 0 ? $urandom_range(2, 40) : $urandom_range(2, 6);
      add_string(random_text(pieces, malformed), gap, $urandom_range(0, 4) == 0);
    end
    ride_share = 100;
  endfunction

  // Presentations as the fetch would make them
  // A direct string that starts in the last beat of the string before it
  // joins that presentation, unless the string before was marked to pad,
  // which the fetch does only when no string follows at once. A string lying
  // wholly in the beat rides along, and one that goes on carries its start
  // there and closes the presentation, so a presentation can hold any number
  // of strings. A rider accepted too late for the operation of the string
  // before it is presented again on its own (share clear). An empty string
  // rides in the same way wherever it lies, on the lane after the last mark
  // and with no lane of bytes, so a later string shares the beat only if it
  // starts past that lane. After a last mark on lane 15 up to seven empty
  // strings trail the presentation instead, counted on str_trail, and an
  // eighth is presented alone. An empty string presented alone is a token,
  // and up to seven empty strings after it trail it in the same way. The
  // presentation carries the tag of its last string, and the decoder marks
  // the last lane of each malformed string that ends there and, as void ends,
  // those of empty riders as well. It drops every lane from such a string's
  // end back to the end of the string before it, or to lane 0.
  typedef struct {
    present_t    port;
    logic [15:0] bad_end;
    logic [15:0] drop;
    logic [15:0] void_end;
    logic [15:0] void_split;
    int          need;
    int          strings;
    int          ends;
    int          results_before;
  } presentation_t;

  presentation_t presents[$];
  int            merged_count = 0;
  int            ride_count = 0;
  int            crowded_count = 0;
  int            crowded_ends = 0;
  int            most_strings = 0;
  int            empty_ride_count = 0;
  int            eighth_alone = 0;
  int            results_presented = 0;

  // Highest lane that holds a mark, or -1
  function automatic int top_mark(presentation_t p);
    for (int i = 15; i >= 0; i--) begin
      if (p.port.first[i] || p.port.last[i]) return i;
    end
    return -1;
  endfunction

  function automatic presentation_t new_present(int beat, int field);
    presentation_t p;
    p.port = '0;
    for (int k = 0; k < 16; k++) begin
      int at;
      at = 16 * beat + k;
      p.port.data[8*k +: 8] = at < record.size() ? record[at] : 8'h00;
    end
    p.bad_end = '0;
    p.drop = '0;
    p.void_end = '0;
    p.void_split = '0;
    p.need = field + 1;
    p.strings = 0;
    p.ends = 0;
    return p;
  endfunction

  function automatic void push_present(presentation_t p);
    logic later;
    later = 1'b0;
    p.void_end = p.void_end | p.bad_end;
    for (int i = 15; i >= 0; i--) begin
      p.void_split[i] = p.void_end[i] & later;
      later = later | p.port.first[i];
    end
    if (p.strings >= 3) crowded_count++;
    if (p.ends >= 3) crowded_ends++;
    if (p.strings > most_strings) most_strings = p.strings;
    p.results_before = results_presented;
    results_presented += p.ends;
    presents.push_back(p);
  endfunction

  function automatic void make_presents();
    presentation_t current;
    int current_beat;
    bit have_current;
    bit open_end;
    have_current = 1'b0;
    open_end = 1'b0;
    current_beat = -1;
    foreach (fields[n]) begin
      field_t f;
      int first_beat;
      int last_beat;
      f = fields[n];

      // Empty strings after an end on lane 15, or behind a token, trail the
      // presentation
      if (f.length == 0 && have_current && open_end && f.direct && f.share
          && (top_mark(current) == 15 || current.port.empty) && current.port.trail < 3'd7) begin
        current.port.trail++;
        current.port.tag = f.tag;
        current.port.pad = f.pad;
        current.need = n + 1;
        current.strings++;
        current.ends++;
        open_end = !f.pad;
        continue;
      end

      // An empty string rides on the lane after the last mark, with no lane
      // of bytes, unless the string before it ends on lane 15
      if (f.length == 0 && have_current && open_end && f.direct && f.share && top_mark(current) < 15
          && !current.port.empty) begin
        int lane;
        lane = top_mark(current) + 1;
        current.port.first[lane] = 1'b1;
        current.port.last[lane] = 1'b1;
        current.port.tag = f.tag;
        current.port.pad = f.pad;
        current.void_end[lane] = 1'b1;
        current.need = n + 1;
        current.strings++;
        current.ends++;
        open_end = !f.pad;
        ride_count++;
        empty_ride_count++;
        continue;
      end
      if (f.length == 0) begin
        if (have_current && open_end && f.direct && f.share && current.port.trail == 3'd7) eighth_alone++;
        if (have_current) push_present(current);
        current = new_present(0, n);
        current.port.data = '0;
        current.port.empty = 1'b1;
        current.port.tag = f.tag;
        current.port.pad = f.pad;
        current.strings = 1;
        current.ends = 1;
        current_beat = -1;
        have_current = 1'b1;
        open_end = !f.pad;
        continue;
      end
      first_beat = f.start / 16;
      last_beat = (f.start + f.length - 1) / 16;
      for (int beat = first_beat; beat <= last_beat; beat++) begin
        int lo;
        int hi;
        bit shared;
        lo = beat == first_beat ? f.start % 16 : 0;
        hi = beat == last_beat ? (f.start + f.length - 1) % 16 : 15;
        shared = beat == first_beat && open_end && current_beat == beat && f.direct
            && (first_beat != last_beat || f.share) && lo > top_mark(current);
        if (shared) begin
          if (first_beat == last_beat) ride_count++;
          else merged_count++;
        end else begin
          if (have_current) push_present(current);
          current = new_present(beat, n);
          current_beat = beat;
          have_current = 1'b1;
        end
        current.port.tag = f.tag;
        current.need = n + 1;
        current.strings++;
        for (int k = lo; k <= hi; k++) current.port.lane[k] = 1'b1;
        if (beat == first_beat) current.port.first[lo] = 1'b1;
        if (beat == last_beat) begin
          current.port.last[hi] = 1'b1;
          current.port.pad = f.pad;
          current.bad_end[hi] = !f.ok;
          if (!f.ok) begin
            for (int k = hi; k >= 0 && !(k < hi && current.port.last[k]); k--) current.drop[k] = 1'b1;
          end
          current.ends++;
          open_end = !f.pad;
        end else begin
          push_present(current);
          have_current = 1'b0;
          open_end = 1'b0;
        end
      end
    end
    if (have_current) push_present(current);
  endfunction

  // Stimulus and checks
  int errors = 0;
  int pass_errors = 0;
  int drop_errors = 0;
  bit quiet = 1'b0;
  int quiet_gap = 4;
  int stream_errors = 0;
  int result_errors = 0;
  int decoder_errors = 0;
  int cycle = 0;
  int stall_from = -1;
  int stall_to = -1;
  int valid_gaps = 20;
  int column_rate = 60;
  int east_stalls = 30;
  int result_stalls = 30;
  int results_seen = 0;
  int beats_seen = 0;
  int decoded_seen = 0;
  int columns_written = 0;
  int most_columns_ahead = 0;
  int dec_stall_cycles = 0;
  int largest_present = 0;
  int first_present_cycle = -1;
  int last_present_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Fetch side
  // A presentation waits for the column writes of its strings, which the
  // fetch makes at acceptance. In quiet runs it also waits until the results
  // of every string ended before it have left, and a few cycles more, so that
  // the compactor starts it with room.
  initial begin
    str_valid = 1'b0;
    str = '0;
    wait (rst_n === 1'b1);
    @(negedge clk);
    foreach (presents[n]) begin
      while ($urandom_range(0, 99) < valid_gaps || columns_written < presents[n].need
             || (quiet && results_seen < presents[n].results_before)) begin
        str_valid = 1'b0;
        @(negedge clk);
      end
      if (quiet) begin
        str_valid = 1'b0;
        repeat (quiet_gap) @(negedge clk);
      end
      str = presents[n].port;
      str_valid = 1'b1;
      while (!str_ready) @(negedge clk);
      if (first_present_cycle < 0) first_present_cycle = cycle;
      last_present_cycle = cycle;
      @(negedge clk);
    end
    str_valid = 1'b0;
  end

  // Column writes
  // One acceptance every two cycles at most. A field is written only while it
  // is fewer than 32 younger than the oldest string without a result, as the
  // acceptance limit allows, which is as far ahead as the compactor's table
  // of 32 rows by tag[4:0] can hold.
  initial begin
    col_valid = 1'b0;
    col_tag = '0;
    col_column = '0;
    wait (rst_n === 1'b1);
    @(negedge clk);
    forever begin
      col_valid = 1'b0;
      if (columns_written < fields.size()
          && (results_seen >= fields.size() || fields[columns_written].index < fields[results_seen].index + 32)
          && $urandom_range(0, 99) < column_rate) begin
        col_valid = 1'b1;
        col_tag = fields[columns_written].tag;
        col_column = fields[columns_written].column;
        if (results_seen < fields.size() && fields[columns_written].index - fields[results_seen].index > most_columns_ahead) begin
          most_columns_ahead = fields[columns_written].index - fields[results_seen].index;
        end
        columns_written++;
        @(negedge clk);
        col_valid = 1'b0;
      end
      @(negedge clk);
    end
  end

  // Column writer side
  always @(posedge clk) begin
    if (!rst_n) begin
      east_str_ready <= 1'b0;
      sres_ready <= 1'b0;
    end else begin
      east_str_ready <= (cycle >= stall_from && cycle < stall_to) ? 1'b0
                      : $urandom_range(0, 99) >= east_stalls;
      sres_ready <= $urandom_range(0, 99) >= result_stalls;
    end
  end

  always @(posedge clk) begin
    if (rst_n && east_str_valid && east_str_ready) begin
      for (int k = 0; k < 16; k++) begin
        int at;
        at = 16 * beats_seen + k;
        if (at >= expected_stream.size()) begin
          if (errors - drop_errors < 20) $display("beat %0d: unexpected beat", beats_seen);
          errors++;
          stream_errors++;
          break;
        end else if (east_str_data[8*k +: 8] !== expected_stream[at]) begin
          if (errors - drop_errors < 20) $display("beat %0d byte %0d: got %02x, expected %02x", beats_seen, k,
                                    east_str_data[8*k +: 8], expected_stream[at]);
          errors++;
          stream_errors++;
        end
      end
      beats_seen++;
    end
    if (rst_n && sres_valid && sres_ready) begin
      result_t got;
      got = {sres_tag, sres_column, sres_status, sres_data};
      if (results_seen >= expected_results.size()) begin
        if (errors - drop_errors < 20) $display("result %0d: unexpected", results_seen);
        errors++;
        result_errors++;
      end else if (got !== expected_results[results_seen]) begin
        if (errors - drop_errors < 20) $display("result %0d: got tag %0d column %0d status %0d data %016x, expected tag %0d column %0d status %0d data %016x",
                                  results_seen, sres_tag, sres_column, sres_status, sres_data,
                                  expected_results[results_seen].tag, expected_results[results_seen].column,
                                  expected_results[results_seen].status, expected_results[results_seen].data);
        errors++;
        result_errors++;
      end
      results_seen++;
    end
  end

  // Passes of one decoder output. A pass keeps its first split point, where
  // a string that adds no bytes ends ahead of a later start, and ends at the
  // next point that bytes of kept lanes part from it, or at the first point
  // when that is on lane 14 and lane 15 holds bytes. The exact count of
  // cycles is known only while each pass finds room: the first one must have
  // at most 17 bytes up to its split point (the fill can be 15), and later
  // ones no split point before bytes.
  function automatic int passes_of(logic [15:0] split_lanes, logic [15:0] drop, logic [47:0] count,
                                   output bit exact);
    int passes;
    int low;
    passes = 1;
    low = 0;
    exact = 1'b1;
    forever begin
      int point;
      int split_at;
      int ahead;
      bit bytes_after;
      point = -1;
      for (int i = 15; i >= low; i--) if (split_lanes[i]) point = i;
      if (point < 0) break;
      ahead = 0;
      for (int i = low; i <= point; i++) if (!drop[i]) ahead += count[3*i +: 3];
      bytes_after = 1'b0;
      for (int i = point + 1; i < 16; i++) if (!drop[i] && count[3*i +: 3] != 3'd0) bytes_after = 1'b1;
      if (bytes_after && (passes > 1 || ahead > 17)) exact = 1'b0;
      split_at = -1;
      if (point == 14 && !drop[15] && count[45 +: 3] != 3'd0) begin
        split_at = 14;
      end else begin
        bit seen;
        seen = 1'b0;
        for (int i = point + 1; i < 16 && split_at < 0; i++) begin
          if (!drop[i] && count[3*i +: 3] != 3'd0) seen = 1'b1;
          if (seen && split_lanes[i]) split_at = i;
        end
      end
      if (split_at < 0) break;
      passes++;
      low = split_at + 1;
    end
    return passes;
  endfunction

  // Decoder output against the presentations: marks, tag, pad, trailing
  // empty strings, the malformed and void ends and the dropped lanes, which
  // must hold while the compactor takes its passes. Each output takes a cycle
  // a pass, exactly so when the compactor has room.
  logic         dec_waiting = 1'b0;
  logic [666:0] dec_held;
  int           dec_wait_cycles = 0;
  int           split_presents = 0;
  int           double_splits = 0;
  int           whole_then_new = 0;
  int           empty_splits = 0;
  int           one_pass_splits = 0;
  int           two_pass_presents = 0;
  int           three_pass_presents = 0;
  int           lane_14_splits = 0;
  int           exact_pass_checks = 0;
  int           drop_started = 0;
  int           drop_earlier = 0;
  int           trail_seen [8];
  int           token_trail_seen [8];
  int           trail_after_rider = 0;
  int           trail_after_bad = 0;
  int           trail_after_bad_earlier = 0;

  always @(posedge string_clk) begin
    automatic logic [666:0] marks = {dec_bytes, dec_count, dec_first, dec_last, dec_empty, dec_trail, dec_tag, dec_pad,
                                     dec_bad_end, dec_drop, dec_void_end, dec_void_split};
    if (rst_n && dec_waiting && !(dec_valid && marks == dec_held)) begin
      if (errors - drop_errors < 20) $display("decoder output %0d changed before it was taken", decoded_seen);
      errors++;
      decoder_errors++;
    end
    dec_waiting <= rst_n && dec_valid && !dec_ready;
    dec_held <= marks;
    if (rst_n && dec_valid && !dec_ready) dec_wait_cycles++;
    if (rst_n && dec_valid && dec_ready) begin
      int passes;
      bit exact;
      passes = passes_of(dec_void_split, dec_drop, dec_count, exact);
      if (dec_wait_cycles < passes - 1 || (quiet && exact && dec_wait_cycles != passes - 1)) begin
        if (pass_errors < 10) $display("decoder output %0d taken after %0d cycles, %0d passes expected (exact %0d)",
                                       decoded_seen, dec_wait_cycles + 1, passes, quiet && exact);
        errors++;
        pass_errors++;
      end
      // In quiet runs only the outputs whose cycles were checked exactly count
      if (!quiet || exact) begin
        if (quiet) exact_pass_checks++;
        if (passes == 1 && dec_void_split != '0) one_pass_splits++;
        if (passes == 2) two_pass_presents++;
        if (passes >= 3) three_pass_presents++;
        if (passes >= 2 && dec_void_split[14] && (dec_void_split & 16'h3fff) == '0) lane_14_splits++;
      end
      if (dec_empty) begin
        token_trail_seen[dec_trail]++;
      end else begin
        trail_seen[dec_trail]++;
      end
      // Trailing empty strings after a lane 15 end that adds no bytes
      if (!dec_empty && dec_trail != 3'd0 && dec_void_end[15]) begin
        if (!dec_bad_end[15]) begin
          trail_after_rider++;
        end else begin
          bit started;
          started = 1'b0;
          for (int j = 15; j >= 0 && !(j < 15 && dec_last[j]); j--) if (dec_first[j]) started = 1'b1;
          if (started) trail_after_bad++;
          else trail_after_bad_earlier++;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (dec_bad_end[i] && dec_drop[i]) begin
          bit started;
          started = 1'b0;
          for (int j = i; j >= 0; j--) begin
            if (j < i && dec_last[j]) break;
            if (dec_first[j]) begin
              started = 1'b1;
              break;
            end
          end
          if (started) drop_started++;
          else drop_earlier++;
        end
      end
      dec_wait_cycles = 0;
      if (decoded_seen >= presents.size()) begin
        if (errors - drop_errors < 20) $display("decoder output %0d: unexpected", decoded_seen);
        errors++;
        decoder_errors++;
      end else begin
        presentation_t p;
        p = presents[decoded_seen];
        if (dec_first !== p.port.first || dec_last !== p.port.last || dec_empty !== p.port.empty
            || dec_trail !== p.port.trail || dec_tag !== p.port.tag || dec_pad !== p.port.pad
            || dec_bad_end !== p.bad_end || dec_void_end !== p.void_end || dec_void_split !== p.void_split) begin
          if (errors - drop_errors < 20) $display("decoder output %0d: first %h last %h empty %0d trail %0d tag %0d pad %0d bad end %h void end %h split %h, expected %h %h %0d %0d %0d %0d %h %h %h",
                                    decoded_seen, dec_first, dec_last, dec_empty, dec_trail, dec_tag, dec_pad, dec_bad_end,
                                    dec_void_end, dec_void_split, p.port.first, p.port.last, p.port.empty,
                                    p.port.trail, p.port.tag, p.port.pad, p.bad_end, p.void_end, p.void_split);
          errors++;
          decoder_errors++;
        end
        // Dropped lanes are counted apart, so that a miss here leaves the
        // other reports readable
        if (dec_drop !== p.drop) begin
          if (drop_errors < 5) $display("decoder output %0d: drop %h, expected %h (first %h last %h lanes %h bad end %h)",
                                        decoded_seen, dec_drop, p.drop, dec_first, dec_last, p.port.lane, dec_bad_end);
          errors++;
          drop_errors++;
        end
      end
      if (dec_void_split != '0) split_presents++;
      if (!$onehot0(dec_void_split)) double_splits++;
      if ((dec_void_split & ~dec_bad_end) != '0) empty_splits++;
      begin
        bit open;
        bit whole;
        bit seen;
        open = 1'b0;
        whole = 1'b0;
        seen = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (dec_first[i]) begin
            if (whole) seen = 1'b1;
            open = 1'b1;
          end
          if (dec_last[i]) begin
            whole = whole | open;
            open = 1'b0;
          end
        end
        if (seen) whole_then_new++;
      end
      decoded_seen++;
    end
  end

  // Decoder output bounds that the compactor's packing relies on
  always @(posedge string_clk) begin
    if (rst_n && dec_valid) begin
      int total;
      total = 0;
      for (int i = 0; i < 16; i++) begin
        int group;
        group = 0;
        if (dec_count[3*i +: 3] > 3'd4) begin
          $display("lane %0d count %0d", i, dec_count[3*i +: 3]);
          errors++;
          decoder_errors++;
        end
        for (int j = i; j < 16; j++) begin
          group += dec_count[3*j +: 3];
          if (group > j - i + 4) begin
            $display("lanes %0d to %0d hold %0d bytes", i, j, group);
            errors++;
            decoder_errors++;
          end
        end
        total += dec_count[3*i +: 3];
      end
      if (total > 19) begin
        $display("presentation of %0d bytes", total);
        errors++;
        decoder_errors++;
      end
      if (total > largest_present) largest_present = total;
      if (!dec_ready) dec_stall_cycles++;
    end
  end

  // Coverage of the compactor's rarer events
  int split_count = 0;
  int second_split_count = 0;
  int rollback_in_acc = 0;
  int rollback_restored = 0;
  int restore_bypass = 0;
  int store_full_cycles = 0;
  int collisions = 0;
  int pad_count = 0;
  int no_room_cycles = 0;
  int full_partial_cases = 0;
  int two_result_records = 0;
  int three_result_records = 0;
  int records_full_cycles = 0;
  int records_four_cycles = 0;

  always @(posedge string_clk) begin
    if (rst_n) begin
      if (u_compact.split && u_compact.advance) split_count++;
      if (u_compact.split && u_compact.advance && u_compact.keep != 16'hffff) second_split_count++;
      if (u_compact.rollback && u_compact.start_in_acc) rollback_in_acc++;
      if (u_compact.rollback && !u_compact.start_in_acc) rollback_restored++;
      if (u_compact.rollback && !u_compact.start_in_acc && u_compact.write_en
          && u_compact.write_beat == u_compact.start_beat) restore_bypass++;
      if (u_compact.fill >= 16 && !u_compact.write_want) store_full_cycles++;
      if (u_compact.collide) collisions++;
      // A store write wins a bank collision, and the read goes next cycle
      if (u_compact.collide && (!u_compact.write_en || u_compact.read_en)) begin
        if (errors - drop_errors < 20) $display("collision at cycle %0d: write %0d, read %0d", cycle, u_compact.write_en, u_compact.read_en);
        errors++;
      end
      if (u_compact.pad_now) pad_count++;
      if (!u_compact.room) no_room_cycles++;
      if (u_compact.append && u_compact.q_count == 19 && u_compact.base[3:0] == 15) full_partial_cases++;
      if (u_compact.result_load && !u_compact.record_done && u_compact.unpacked == '0) two_result_records++;
      if (u_compact.result_load && !u_compact.record_done && u_compact.unpacked != '0) three_result_records++;
      if (!u_compact.result_room) records_full_cycles++;
      // The record queue is four deep
      if (u_compact.record_count == 4) records_four_cycles++;
      if (u_compact.record_count > 4) begin
        if (errors - drop_errors < 20) $display("record queue holds %0d records at cycle %0d", u_compact.record_count, cycle);
        errors++;
      end
    end
  end

  initial begin
    int seed;
    int count;
    int wrong_byte;
    string mode;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 3000;
    if (!$value$plusargs("mode=%s", mode)) mode = "mixed";
    void'($urandom(seed));

    if (mode == "rate") begin
      // Long plain strings with no stalls, to measure the rate
      valid_gaps = 0;
      column_rate = 100;
      east_stalls = 0;
      result_stalls = 0;
      for (int n = 0; n < 40; n++) add_string(plain_text(200), 3, n == 39);
    end else if (mode == "passes") begin
      // One presentation at a time, each started with room, so that every
      // one takes exactly a cycle a pass
      quiet = 1'b1;
      valid_gaps = 0;
      column_rate = 100;
      east_stalls = 0;
      result_stalls = 0;
      split_cases();
      trail_cases();
      directed_cases();
      multi_string_cases();
      add_string(plain_text(3), 3, 1'b1);
    end else begin
      directed_cases();
      split_cases();
      trail_cases();
      multi_string_cases();
      random_cases(count);
      // Hold the string stream long enough to fill the store
      stall_from = 3000;
      stall_to = 9000;
      add_string(plain_text(3), 3, 1'b1);
    end
    make_presents();

    // A deliberately wrong expected byte, to see the check fail
    if ($value$plusargs("break=%d", wrong_byte)) expected_stream[wrong_byte] ^= 8'h01;

    $display("%0d presentations, %0d strings (%0d good, %0d empty, %0d malformed), %0d stream bytes",
             presents.size(), fields.size(), good_count, empty_count, bad_count, expected_stream.size());

    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    fork
      wait (results_seen == expected_results.size() && 16 * beats_seen == expected_stream.size());
      begin
        repeat (600000) @(posedge clk);
        $display("timeout: %0d of %0d results, %0d of %0d beats", results_seen, expected_results.size(),
                 beats_seen, expected_stream.size() / 16);
        errors++;
      end
    join_any
    disable fork;

    repeat (20) @(posedge clk);
    if (escape_busy || compact_busy) begin
      $display("busy still high at the end (escape %0d, compactor %0d)", escape_busy, compact_busy);
      errors++;
    end
    if (16 * beats_seen != expected_stream.size()) errors++;
    if (decoded_seen != presents.size()) begin
      $display("%0d of %0d presentations left the decoder", decoded_seen, presents.size());
      errors++;
    end

    $display("presentations with a carried start %0d, with a rider %0d, of three or more strings %0d (three or more ends %0d, most %0d)",
             merged_count, ride_count, crowded_count, crowded_ends, most_strings);
    $display("split passes %0d (after the first split of a presentation %0d), presentations with a void end before a start %0d (two or more %0d, after an empty string %0d)",
             split_count, second_split_count, split_presents, double_splits, empty_splits);
    $display("empty strings riding on the string before them %0d, eighth alone %0d", empty_ride_count, eighth_alone);
    $display("presentations with 1 to 7 empty strings trailing lane 15: %0d %0d %0d %0d %0d %0d %0d",
             trail_seen[1], trail_seen[2], trail_seen[3], trail_seen[4], trail_seen[5], trail_seen[6], trail_seen[7]);
    $display("tokens with 1 to 7 empty strings trailing them: %0d %0d %0d %0d %0d %0d %0d",
             token_trail_seen[1], token_trail_seen[2], token_trail_seen[3], token_trail_seen[4],
             token_trail_seen[5], token_trail_seen[6], token_trail_seen[7]);
    $display("trailing after a lane 15 end without bytes: empty rider %0d, malformed string %0d (begun earlier %0d)",
             trail_after_rider, trail_after_bad, trail_after_bad_earlier);
    $display("outputs by passes (%0d with cycles checked exactly): one pass with a split point %0d, two passes %0d, three or more %0d, two at a lane 14 point %0d",
             exact_pass_checks, one_pass_splits, two_pass_presents, three_pass_presents, lane_14_splits);
    $display("dropped malformed strings that started in the presentation %0d, earlier %0d", drop_started, drop_earlier);
    $display("whole string then a new one %0d, records of two or more results %0d (three or more %0d), record queue full %0d cycles, four records held %0d cycles",
             whole_then_new, two_result_records, three_result_records, records_full_cycles, records_four_cycles);
    $display("decoder stall cycles %0d, largest %0d bytes, presentations from cycle %0d to %0d",
             dec_stall_cycles, largest_present, first_present_cycle, last_present_cycle);
    $display("column writes up to %0d tags ahead of the oldest string without a result", most_columns_ahead);
    $display("rollbacks in the accumulator %0d, from the saved beat %0d (bypass %0d), pads %0d",
             rollback_in_acc, rollback_restored, restore_bypass, pad_count);
    $display("store full %0d cycles, collisions %0d, no room %0d cycles, 19 bytes onto 15 %0d times",
             store_full_cycles, collisions, no_room_cycles, full_partial_cases);
    // The directed cases must have reached the compactor's rarer paths
    if (mode != "rate" && (trail_seen[1] == 0 || trail_seen[2] == 0 || trail_seen[3] == 0 || trail_seen[4] == 0
                           || trail_seen[5] == 0 || trail_seen[6] == 0 || trail_seen[7] == 0 || eighth_alone == 0
                           || token_trail_seen[1] == 0 || token_trail_seen[7] == 0
                           || trail_after_rider == 0 || trail_after_bad == 0 || trail_after_bad_earlier == 0
                           || one_pass_splits == 0 || two_pass_presents == 0 || (!quiet && three_pass_presents == 0)
                           || lane_14_splits == 0 || drop_started == 0 || drop_earlier == 0)) begin
      $display("a directed case of split points, trailing empty strings or dropped lanes missed its event");
      errors++;
    end
    if (mode == "mixed" && (split_count == 0 || second_split_count == 0 || rollback_in_acc == 0
                           || rollback_restored == 0 || restore_bypass == 0 || store_full_cycles == 0
                           || full_partial_cases == 0 || largest_present != 19 || whole_then_new == 0
                           || two_result_records == 0 || three_result_records == 0
                           || records_full_cycles == 0 || records_four_cycles == 0 || double_splits == 0 || most_strings != 16
                           || collisions == 0 || empty_ride_count == 0 || empty_splits == 0)) begin
      $display("a directed case missed its event");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors (%0d stream bytes, %0d results, %0d at the decoder output, %0d dropped lanes, %0d in cycles a pass)",
               errors, stream_errors, result_errors, decoder_errors, drop_errors, pass_errors);
      $fatal(1, "string path test failed");
    end
    $finish;
  end

endmodule
