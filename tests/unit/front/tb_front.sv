// Unit testbench of the window and the fetch
module tb_front #(
  parameter int N_CASTERS = 2
);

  localparam int MAX_BEATS = 60000;
  localparam int MAX_FIELDS = 20000;
  localparam int MAX_RECORDS = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b1;
  logic table_load = 1'b0;
  logic [127:0] type_map;

  always #1 clk = ~clk;

  // West ports
  logic         west_data_valid = 1'b0;
  logic         west_data_ready;
  logic [127:0] west_data;
  logic         west_data_last;
  logic [3:0]   west_data_end;
  logic         west_data_flush;
  logic         west_desc_valid = 1'b0;
  logic         west_desc_ready;
  logic [47:0]  west_desc;
  logic         west_desc_last;

  // Between the two units
  logic         window_ready;
  logic         desc_ready;
  logic         load_valid;
  logic [127:0] load_data;
  logic         rec_valid;
  logic [12:0]  rec_start;
  logic [12:0]  rec_count;
  logic         rec_ended;
  logic         rec_next;
  logic         rec_free;
  logic         rd_en;
  logic [8:0]   rd_beat;
  logic [127:0] rd_data;
  logic         window_idle;
  logic         fetch_idle;

  // Consumers
  logic         accept_ok = 1'b1;
  logic         acc_valid;
  logic [5:0]   acc_tag;
  logic         str_accept;
  logic [5:0]   str_accept_tag;
  logic [5:0]   str_accept_column;
  logic         str_valid;
  logic         str_ready = 1'b1;
  logic [127:0] str_data;
  logic [15:0]  str_lane;
  logic [15:0]  str_first;
  logic [15:0]  str_last;
  logic         str_empty;
  logic [2:0]   str_trail;
  logic [5:0]   str_tag;
  logic         str_pad;
  logic [N_CASTERS-1:0] num_valid;
  logic [255:0] num_text;
  logic [5:0]   num_length;
  logic         num_long;
  logic [5:0]   num_tag;
  logic [5:0]   num_column;
  logic         ts_valid;
  logic         ts_ready = 1'b1;
  logic [279:0] ts_text;
  logic [5:0]   ts_length;
  logic         ts_long;
  logic [5:0]   ts_tag;
  logic [5:0]   ts_column;
  logic         derr_valid;
  logic         derr_ready = 1'b1;
  logic [5:0]   derr_tag;

  assign west_data_ready = window_ready & rst_n;
  assign west_desc_ready = desc_ready & rst_n;

  jce_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .table_load      (table_load),
    .west_data_valid (west_data_valid),
    .west_data_ready (window_ready),
    .west_data       (west_data),
    .west_data_last  (west_data_last),
    .west_data_end   (west_data_end),
    .west_data_flush (west_data_flush),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .rec_valid       (rec_valid),
    .rec_start       (rec_start),
    .rec_count       (rec_count),
    .rec_ended       (rec_ended),
    .rec_next        (rec_next),
    .rec_free        (rec_free),
    .rd_en           (rd_en),
    .rd_beat         (rd_beat),
    .rd_data         (rd_data),
    .idle            (window_idle)
  );

  jce_fetch #(
    .N_CASTERS (N_CASTERS)
  ) u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .table_load      (table_load),
    .type_map        (type_map),
    .west_desc_valid (west_desc_valid),
    .west_desc_ready (desc_ready),
    .west_desc       (west_desc),
    .west_desc_last  (west_desc_last),
    .rec_valid       (rec_valid),
    .rec_start       (rec_start),
    .rec_count       (rec_count),
    .rec_ended       (rec_ended),
    .rec_next        (rec_next),
    .rec_free        (rec_free),
    .rd_en           (rd_en),
    .rd_beat         (rd_beat),
    .rd_data         (rd_data),
    .accept_ok       (accept_ok),
    .acc_valid       (acc_valid),
    .acc_tag         (acc_tag),
    .str_accept      (str_accept),
    .str_accept_tag  (str_accept_tag),
    .str_accept_column (str_accept_column),
    .str_valid       (str_valid),
    .str_ready       (str_ready),
    .str_data        (str_data),
    .str_lane        (str_lane),
    .str_first       (str_first),
    .str_last        (str_last),
    .str_empty       (str_empty),
    .str_trail       (str_trail),
    .str_tag         (str_tag),
    .str_pad         (str_pad),
    .num_valid       (num_valid),
    .num_text        (num_text),
    .num_length      (num_length),
    .num_long        (num_long),
    .num_tag         (num_tag),
    .num_column      (num_column),
    .ts_valid        (ts_valid),
    .ts_ready        (ts_ready),
    .ts_text         (ts_text),
    .ts_length       (ts_length),
    .ts_long         (ts_long),
    .ts_tag          (ts_tag),
    .ts_column       (ts_column),
    .derr_valid      (derr_valid),
    .derr_ready      (derr_ready),
    .derr_tag        (derr_tag),
    .idle            (fetch_idle)
  );

  // Test case settings
  int seed;
  string test_name;
  int data_rate;
  int desc_rate;
  int str_rate;
  int ts_rate;
  int derr_rate;
  int accept_rate;
  int desc_hold;
  int desc_after_data;
  int string_heavy;
  int number_heavy;
  int big_records;
  int array_dense;
  int record_total;
  int load_beats;
  int layout;
  int random_flush;
  real rate_floor;
  real cycles_ceiling;

  localparam int LAYOUT_RANDOM = 0;
  localparam int LAYOUT_TIMESTAMPS = 1;
  localparam int LAYOUT_STRINGS = 2;
  localparam int LAYOUT_SINGLE = 3;
  localparam int LAYOUT_WIDE_TIMESTAMPS = 4;
  localparam int LAYOUT_ARRAY = 5;
  localparam int LAYOUT_TRAIL = 6;
  localparam int LAYOUT_SHORT = 7;

  // Records, beats and fields
  byte         stream [];
  int          record_base [MAX_RECORDS];
  int          record_length [MAX_RECORDS];
  int          record_last_beat [MAX_RECORDS];
  int          record_first_field [MAX_RECORDS];
  int          record_first_beat [MAX_RECORDS];
  int          record_first_lane [MAX_RECORDS];
  int          records;
  logic [127:0] beat_data [MAX_BEATS];
  logic        beat_last [MAX_BEATS];
  logic [3:0]  beat_end [MAX_BEATS];
  logic        beat_flush [MAX_BEATS];
  int          beats;
  int          field_record [MAX_FIELDS];
  int          field_column [MAX_FIELDS];
  int          field_offset [MAX_FIELDS];
  int          field_length [MAX_FIELDS];
  logic        field_last [MAX_FIELDS];
  int          field_kind [MAX_FIELDS];
  int          fields;
  logic [1:0]  column_type [64];

  localparam int EXPECT_STRING = 0;
  localparam int EXPECT_NUMBER = 1;
  localparam int EXPECT_TIME = 2;
  localparam int EXPECT_ERROR = 3;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int pick(int limit);
    return int'($urandom % limit);
  endfunction

  function automatic int column_of(int kind);
    int column;
    for (int tries = 0; tries < 1000; tries++) begin
      column = pick(64);
      if (int'(column_type[column]) == kind) return column;
    end
    return -1;
  endfunction

  function automatic int kept_length(int record);
    return record_length[record] > 4096 ? 4096 : record_length[record];
  endfunction

  // Layout of one record: fields with gaps, some of them broken
  task automatic add_record(int base);
    int count;
    int position;
    int first_field;
    int length;
    int kind;
    int gap;
    int record;
    bit dense;
    int order [$];
    record = records;
    first_field = fields;
    position = pick(4);
    if (layout == LAYOUT_TIMESTAMPS) begin
      // Timestamp members of about 29 bytes each
      position = 1;
      count = 1 + pick(6);
      for (int f = 0; f < count; f++) begin
        length = 20 + pick(5);
        position += 5;
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = length;
        field_column[fields] = column_of(EXPECT_TIME);
        position += length + 2;
        fields++;
      end
      record_length[record] = position;
    end else if (layout == LAYOUT_WIDE_TIMESTAMPS) begin
      // Members like the timestamp workload: 20 to 29 characters, seven or
      // eight bytes apart, so that about a third of them touch three beats
      position = 1;
      count = 3 + pick(10);
      for (int f = 0; f < count; f++) begin
        kind = pick(20);
        if (kind < 12) begin
          length = 20;
        end else if (kind < 17) begin
          length = 24;
        end else if (kind < 19) begin
          length = 25;
        end else begin
          length = 29;
        end
        position += 5 + pick(2);
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = length;
        field_column[fields] = column_of(EXPECT_TIME);
        position += length + 2;
        fields++;
      end
      record_length[record] = position;
    end else if (layout == LAYOUT_STRINGS) begin
      // String members like the string workload: 16 to 60 characters behind
      // keys of a few letters, in records of 60 to 250 bytes
      int size;
      size = 60 + pick(191);
      position = 2;
      while (position < size - 30 || fields == first_field) begin
        gap = 10 + pick(5);
        length = 16 + pick(45);
        position += gap;
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = length;
        field_column[fields] = column_of(EXPECT_STRING);
        position += length;
        fields++;
      end
      record_length[record] = position + 2;
    end else if (layout == LAYOUT_ARRAY) begin
      // {"t":["a","bc","d"],"d":"...100 to 340 characters..."}: three to six
      // short strings that share beats, then a long one. Dense records hold
      // up to 16 strings of one byte, abutting or one byte apart. One short
      // string in five is empty.
      dense = array_dense && pick(2) == 0;
      count = dense ? 3 + pick(14) : 3 + pick(4);
      position = 7;
      for (int f = 0; f < count; f++) begin
        length = pick(5) == 0 ? 0 : (dense ? 1 : 1 + pick(2));
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = length;
        field_column[fields] = column_of(EXPECT_STRING);
        position += length + (dense ? pick(2) : 3);
        fields++;
      end
      position += 5;
      length = 100 + pick(241);
      field_record[fields] = record;
      field_offset[fields] = position;
      field_length[fields] = length;
      field_column[fields] = column_of(EXPECT_STRING);
      fields++;
      record_length[record] = position + length + 2;
    end else if (layout == LAYOUT_TRAIL) begin
      // A long string, a short one that ends on lane 15 (or on lane 14 with
      // an empty rider after it), then a run of empty strings, now and then
      // a descriptor error and more empty strings, and now and then a string
      // in a later beat. Runs of four to eight cover the longest trail after
      // lane 15, and longer ones a token with empty strings behind it.
      // Records are whole beats, so every one starts on lane 0 and offsets
      // give lanes.
      int end_at;
      int last_byte;
      position = 2;
      length = 60 + pick(240);
      field_record[fields] = record;
      field_offset[fields] = position;
      field_length[fields] = length;
      field_column[fields] = column_of(EXPECT_STRING);
      fields++;
      position += length;
      end_at = pick(4) == 0 ? 14 : 15;
      length = 1 + pick(12);
      last_byte = position + 1 + length;
      last_byte += ((end_at - last_byte % 16) + 16) % 16;
      field_record[fields] = record;
      field_offset[fields] = last_byte - length + 1;
      field_length[fields] = length;
      field_column[fields] = column_of(EXPECT_STRING);
      fields++;
      position = last_byte + 3;
      case (pick(3))
        0: count = 1 + pick(3);
        1: count = 4 + pick(5);
        default: count = 9 + pick(8);
      endcase
      if (end_at == 14) count++;
      for (int f = 0; f < count; f++) begin
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = 0;
        field_column[fields] = column_of(EXPECT_STRING);
        fields++;
        position += 3;
      end
      if (pick(3) == 0) begin
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = 0;
        field_column[fields] = 64 + pick(100);
        fields++;
        position += 3;
        count = 1 + pick(10);
        for (int f = 0; f < count; f++) begin
          field_record[fields] = record;
          field_offset[fields] = position;
          field_length[fields] = 0;
          field_column[fields] = column_of(EXPECT_STRING);
          fields++;
          position += 3;
        end
      end
      if (pick(2) == 0) begin
        position += 2;
        length = 3 + pick(20);
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = length;
        field_column[fields] = column_of(EXPECT_STRING);
        fields++;
        position += length;
      end
      record_length[record] = 16 * ((position + 2 + 15) / 16);
    end else if (layout == LAYOUT_SHORT) begin
      // Short records of one or two short strings or numbers, back to back,
      // so that a pair of skid beats often ends one record and starts the
      // next
      position = 1;
      count = 1 + pick(2);
      for (int f = 0; f < count; f++) begin
        kind = pick(4) == 0 ? EXPECT_NUMBER : EXPECT_STRING;
        length = kind == EXPECT_NUMBER ? 1 + pick(12) : pick(40);
        position += 4 + pick(3);
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = length;
        field_column[fields] = column_of(kind);
        position += length;
        fields++;
      end
      record_length[record] = position + 1 + pick(16);
    end else if (layout == LAYOUT_SINGLE) begin
      // {"abcd":"...49 characters..."}
      field_record[fields] = record;
      field_offset[fields] = 9;
      field_length[fields] = 49;
      field_column[fields] = column_of(EXPECT_STRING);
      fields++;
      record_length[record] = 60;
    end else if (pick(40) == 0) begin
      record_length[record] = 0;
      field_record[fields] = record;
      field_offset[fields] = 0;
      field_length[fields] = 0;
      field_column[fields] = pick(2) == 0 ? column_of(EXPECT_STRING) : 64 + pick(100);
      fields++;
    end else begin
      count = 1 + pick(string_heavy ? 8 : 5);
      for (int f = 0; f < count; f++) begin
        kind = pick(100);
        if (string_heavy) begin
          kind = kind < 95 ? EXPECT_STRING : EXPECT_NUMBER;
        end else if (number_heavy) begin
          kind = kind < 80 ? EXPECT_NUMBER : (kind < 90 ? EXPECT_TIME : EXPECT_STRING);
        end else begin
          kind = kind < 50 ? EXPECT_STRING : (kind < 75 ? EXPECT_NUMBER : (kind < 90 ? EXPECT_TIME : EXPECT_ERROR));
        end
        gap = string_heavy ? 4 + pick(6) : pick(7);
        case (kind)
          EXPECT_STRING: length = string_heavy ? 16 + pick(30) : (pick(10) == 0 ? 100 + pick(400) : pick(50));
          EXPECT_NUMBER: length = pick(12) == 0 ? 33 + pick(20) : 1 + pick(32);
          EXPECT_TIME:   length = pick(10) == 0 ? 36 + pick(10) : 19 + pick(17);
          default:       length = pick(40);
        endcase
        if (big_records && f == count - 1 && pick(2) == 0) begin
          gap = 4000 + pick(200);
        end
        position += gap;
        field_record[fields] = record;
        field_offset[fields] = position;
        field_length[fields] = length;
        if (kind == EXPECT_ERROR) begin
          case (pick(3))
            0: field_column[fields] = 64 + pick(1000);
            1: field_column[fields] = column_of(3);
            default: field_column[fields] = column_of(EXPECT_STRING);
          endcase
        end else begin
          field_column[fields] = column_of(kind);
        end
        position += length;
        fields++;
      end
      record_length[record] = position + pick(6);
      if (record_length[record] == 0) record_length[record] = 1;
      // Now and then a field that runs past its record
      if (pick(15) == 0) begin
        field_length[fields - 1] = record_length[record] - field_offset[fields - 1] + 1 + pick(5);
      end
      if (pick(5) == 0) begin
        for (int f = first_field; f < fields; f++) order.push_back(f);
        order.shuffle();
        for (int f = 0; f < order.size(); f++) begin
          int swap_offset;
          int swap_length;
          int swap_column;
          swap_offset = field_offset[order[f]];
          swap_length = field_length[order[f]];
          swap_column = field_column[order[f]];
          field_offset[order[f]] = field_offset[first_field + f];
          field_length[order[f]] = field_length[first_field + f];
          field_column[order[f]] = field_column[first_field + f];
          field_offset[first_field + f] = swap_offset;
          field_length[first_field + f] = swap_length;
          field_column[first_field + f] = swap_column;
        end
      end
    end
    for (int f = first_field; f < fields; f++) begin
      field_last[f] = f == fields - 1;
    end
    record_base[record] = base;
    record_first_field[record] = first_field;
    records++;
  endtask

  // Expected outcome of each field
  task automatic classify();
    int column;
    for (int f = 0; f < fields; f++) begin
      column = field_column[f];
      if (column >= 64 || column < 0) begin
        field_kind[f] = EXPECT_ERROR;
      end else if (column_type[column] == 2'd3) begin
        field_kind[f] = EXPECT_ERROR;
      end else if (field_offset[f] + field_length[f] > kept_length(field_record[f])) begin
        field_kind[f] = EXPECT_ERROR;
      end else begin
        field_kind[f] = int'(column_type[column]);
      end
    end
  endtask

  // Beats of the packed record stream
  task automatic pack();
    logic [127:0] beat;
    int lane;
    int pending_end;
    logic pending_last;
    int length;
    int next_length;
    logic flush;
    int position;
    beats = 0;
    lane = 0;
    pending_last = 1'b0;
    pending_end = 0;
    beat = {$urandom, $urandom, $urandom, $urandom};
    for (int r = 0; r < records; r++) begin
      length = record_length[r];
      if (length == 0) begin
        beat_data[beats] = {$urandom, $urandom, $urandom, $urandom};
        beat_last[beats] = 1'b1;
        beat_end[beats] = 4'd0;
        beat_flush[beats] = 1'b1;
        record_last_beat[r] = beats;
        beats++;
        continue;
      end
      position = record_base[r];
      record_first_beat[r] = beats;
      record_first_lane[r] = lane;
      for (int i = 0; i < length; i++) begin
        beat[8 * lane +: 8] = stream[position + i];
        lane++;
        if (i == length - 1) begin
          next_length = r + 1 < records ? record_length[r + 1] : -1;
          flush = (next_length <= 0) | (lane < 16 && next_length <= 16 - lane) | (random_flush && pick(5) == 0);
          if (lane == 16 || flush) begin
            beat_data[beats] = beat;
            beat_last[beats] = 1'b1;
            beat_end[beats] = 4'(lane - 1);
            beat_flush[beats] = flush;
            record_last_beat[r] = beats;
            beats++;
            lane = 0;
            beat = {$urandom, $urandom, $urandom, $urandom};
          end else begin
            pending_last = 1'b1;
            pending_end = lane - 1;
            record_last_beat[r] = beats;
          end
        end else if (lane == 16) begin
          beat_data[beats] = beat;
          beat_last[beats] = pending_last;
          beat_end[beats] = 4'(pending_end);
          beat_flush[beats] = 1'b0;
          beats++;
          pending_last = 1'b0;
          lane = 0;
          beat = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  endtask

  task automatic build_case();
    int base;
    for (int c = 0; c < 64; c++) begin
      column_type[c] = 2'(pick(100) < 8 ? 3 : pick(3));
      type_map[2 * c +: 2] = column_type[c];
    end
    column_type[0] = 2'd0;
    column_type[1] = 2'd1;
    column_type[2] = 2'd2;
    column_type[3] = 2'd3;
    for (int c = 0; c < 4; c++) type_map[2 * c +: 2] = column_type[c];
    if (layout == LAYOUT_ARRAY || layout == LAYOUT_TRAIL) begin
      for (int c = 0; c < 64; c++) column_type[c] = 2'd0;
      type_map = '0;
    end
    records = 0;
    fields = 0;
    base = 0;
    stream = new[8000000];
    for (int r = 0; r < record_total; r++) begin
      add_record(base);
      base += record_length[records - 1];
    end
    foreach (stream[i]) stream[i] = byte'($urandom);
    classify();
    pack();
  endtask

  // Data driver
  int data_index = 0;
  logic data_go = 1'b0;
  logic loading = 1'b0;

  always @(posedge clk) begin
    if (west_data_valid && west_data_ready && !loading) begin
      data_index = data_index + 1;
    end
    if (!loading && (!west_data_valid || west_data_ready)) begin
      if (data_go && data_index < beats && pick(100) < data_rate) begin
        west_data_valid <= 1'b1;
        west_data <= beat_data[data_index];
        west_data_last <= beat_last[data_index];
        west_data_end <= beat_end[data_index];
        west_data_flush <= beat_flush[data_index];
      end else begin
        west_data_valid <= 1'b0;
        west_data <= 'x;
        west_data_last <= 1'bx;
        west_data_end <= 'x;
        west_data_flush <= 1'bx;
      end
    end
  end

  // Descriptor driver
  int desc_index = 0;
  logic desc_go = 1'b0;

  always @(posedge clk) begin
    if (west_desc_valid && west_desc_ready) begin
      desc_index = desc_index + 1;
    end
    if (!west_desc_valid || west_desc_ready) begin
      if (desc_go && desc_index < fields && pick(100) < desc_rate && cycle >= longint'(desc_hold)
          && (!desc_after_data || data_index > record_last_beat[field_record[desc_index]])) begin
        west_desc_valid <= 1'b1;
        west_desc <= {16'(field_column[desc_index]), 16'(field_offset[desc_index]), 16'(field_length[desc_index])};
        west_desc_last <= field_last[desc_index];
      end else begin
        west_desc_valid <= 1'b0;
        west_desc <= 'x;
        west_desc_last <= 1'bx;
      end
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: %s", cycle, message);
  endtask

  // Expected results in acceptance order
  int accepted = 0;
  longint accept_cycle [MAX_FIELDS];
  int expect_string [$];
  int expect_number [$];
  int expect_time [$];
  int expect_error [$];
  int accepted_last = -1;

  // Consumer handshakes
  // accept_ok also keeps every accepted field fewer than 32 younger than the
  // oldest one not yet handed on, as the result unit does. The count may be a
  // cycle stale, so one place is kept spare.
  logic field_done [MAX_FIELDS];
  int   oldest_open = 0;
  int   most_in_flight = 0;

  always @(posedge clk) begin
    while (oldest_open < accepted && field_done[oldest_open]) oldest_open++;
    if (accepted - oldest_open > most_in_flight) most_in_flight = accepted - oldest_open;
    str_ready <= pick(100) < str_rate;
    ts_ready <= pick(100) < ts_rate && !(ts_valid && ts_ready);
    derr_ready <= pick(100) < derr_rate;
    accept_ok <= pick(100) < accept_rate && accepted - oldest_open < 31;
  end

  // Column table as the compactor keeps it, 32 rows by tag[4:0], written a
  // cycle after each string acceptance. Whether a job waited or was in
  // progress then decides whether an empty string after a string rides on it.
  logic [5:0] column_table [32];
  logic       column_written [32];
  logic       job_waited [MAX_FIELDS];

  initial begin
    for (int t = 0; t < 32; t++) column_written[t] = 1'b0;
  end

  always @(posedge clk) begin
    accepted_last <= rst_n && acc_valid ? accepted : -1;
    if (rst_n && acc_valid) begin
      checks++;
      if (!(west_desc_valid && west_desc_ready)) fail("acc_valid without a handshake");
      if (acc_tag != 6'(accepted)) fail($sformatf("acc_tag %0d, expected %0d", acc_tag, accepted % 64));
      accept_cycle[accepted] = cycle;
      case (field_kind[accepted])
        EXPECT_STRING: expect_string.push_back(accepted);
        EXPECT_NUMBER: expect_number.push_back(accepted);
        EXPECT_TIME:   expect_time.push_back(accepted);
        default:       expect_error.push_back(accepted);
      endcase
      accepted++;
    end
    if (rst_n && west_desc_valid && west_desc_ready && !acc_valid) fail("handshake without acc_valid");
  end

  always @(posedge clk) begin
    if (rst_n && str_accept && accepted_last < 0) fail("str_accept without an acceptance the cycle before");
    if (rst_n && accepted_last >= 0) begin
      checks++;
      if (str_accept != (field_kind[accepted_last] == EXPECT_STRING)) begin
        fail($sformatf("str_accept %0d for tag %0d of kind %0d", str_accept, accepted_last % 64,
                       field_kind[accepted_last]));
      end
      if (str_accept) begin
        if (str_accept_tag != 6'(accepted_last)) begin
          fail($sformatf("str_accept_tag %0d, expected %0d", str_accept_tag, accepted_last % 64));
        end
        if (str_accept_column != 6'(field_column[accepted_last])) begin
          fail($sformatf("str_accept_column %0d for tag %0d, expected %0d", str_accept_column,
                         accepted_last % 64, field_column[accepted_last]));
        end
        column_table[str_accept_tag[4:0]] = str_accept_column;
        column_written[str_accept_tag[4:0]] = 1'b1;
        job_waited[accepted_last] = u_fetch.current_valid || u_fetch.pending_valid[0];
      end
    end
  end

  // Window checks
  // A pair of skid beats may end one record with its first beat and start
  // the next with its second, but never ends two
  int pairs_across = 0;
  int pairs_across_whole = 0;
  int skid_most = 0;
  int skid_full_cycles = 0;
  int input_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_window.skid_count > 4'd6) fail("write skid overflow");
      if (int'(u_window.skid_count) > skid_most) skid_most = int'(u_window.skid_count);
      if (u_window.skid_count == 4'd6) skid_full_cycles++;
      if (west_data_valid && !west_data_ready && !loading) input_waits++;
      if (u_window.retire_two && !u_window.head_load && u_window.head_last) begin
        pairs_across++;
        if (u_window.head_flush || u_window.head_end == 4'd15) pairs_across_whole++;
        if (u_window.second_last) fail("a pair of skid beats ends two records");
      end
      if ((u_window.write0 && u_window.read0) || (u_window.write1 && u_window.read1)) fail("read and write in one bank");
      if (west_desc_ready && table_load) fail("descriptor ready during table load");
    end
  end

  // Number checks: text, order, caster turn, spacing and latency
  int numbers_seen = 0;
  longint caster_last [N_CASTERS];
  int worst_number_latency = 0;
  int port_waits = 0;
  logic port_wait [MAX_FIELDS];
  int accepted_earlier = -1;

  // A number may take one cycle more when an earlier field still holds the
  // read port two cycles after its acceptance
  always @(posedge clk) begin
    if (rst_n && accepted_earlier >= 0) begin
      port_wait[accepted_earlier] = u_fetch.op_q.valid && u_fetch.op_q.tag != 6'(accepted_earlier);
    end
    accepted_earlier <= accepted_last;
  end

  always @(posedge clk) begin
    if (rst_n && num_valid != '0) begin
      int f;
      int caster;
      int length;
      logic [255:0] text;
      checks++;
      if (!$onehot(num_valid)) fail("num_valid not one-hot");
      caster = 0;
      for (int i = 0; i < N_CASTERS; i++) if (num_valid[i]) caster = i;
      if (expect_number.size() == 0) begin
        fail("unexpected number");
      end else begin
        f = expect_number.pop_front();
        length = field_length[f];
        if (caster != numbers_seen % N_CASTERS) fail($sformatf("number %0d went to caster %0d", numbers_seen, caster));
        if (cycle - caster_last[caster] < 4) fail($sformatf("caster %0d took numbers %0d cycles apart", caster, cycle - caster_last[caster]));
        caster_last[caster] = cycle;
        if (int'(cycle - accept_cycle[f]) > worst_number_latency) worst_number_latency = int'(cycle - accept_cycle[f]);
        if (port_wait[f]) port_waits++;
        if (cycle - accept_cycle[f] > (port_wait[f] ? 8 : 7)) begin
          fail($sformatf("number tag %0d late: %0d cycles", f % 64, cycle - accept_cycle[f]));
        end
        field_done[f] = 1'b1;
        if (num_tag != 6'(f)) fail($sformatf("num_tag %0d, expected %0d", num_tag, f % 64));
        if (num_column != 6'(field_column[f])) fail("num_column");
        if (num_long != (length > 32)) fail("num_long");
        if (num_length != 6'(length > 63 ? 63 : length)) fail("num_length");
        if (length <= 32) begin
          text = '0;
          for (int i = 0; i < length; i++) text[8 * i +: 8] = stream[record_base[field_record[f]] + field_offset[f] + i];
          if (num_text != text) fail($sformatf("num_text of tag %0d: %h, expected %h", f % 64, num_text, text));
        end
        numbers_seen++;
      end
    end
  end

  // Timestamp checks
  logic         ts_was_waiting = 1'b0;
  logic [279:0] ts_held;

  always @(posedge clk) begin
    if (rst_n && ts_was_waiting && !(ts_valid && ts_text == ts_held)) fail("timestamp changed before it was taken");
    ts_was_waiting <= rst_n && ts_valid && !ts_ready;
    ts_held <= ts_text;
    if (rst_n && ts_valid && ts_ready) begin
      int f;
      int length;
      logic [279:0] text;
      checks++;
      if (expect_time.size() == 0) begin
        fail("unexpected timestamp");
      end else begin
        f = expect_time.pop_front();
        field_done[f] = 1'b1;
        length = field_length[f];
        if (ts_tag != 6'(f)) fail("ts_tag");
        if (ts_column != 6'(field_column[f])) fail("ts_column");
        if (ts_long != (length > 35)) fail("ts_long");
        if (ts_length != 6'(length > 63 ? 63 : length)) fail("ts_length");
        if (length <= 35) begin
          text = '0;
          for (int i = 0; i < length; i++) text[8 * i +: 8] = stream[record_base[field_record[f]] + field_offset[f] + i];
          if (ts_text != text) fail($sformatf("ts_text of tag %0d", f % 64));
        end
      end
    end
  end

  // Descriptor error checks
  always @(posedge clk) begin
    if (rst_n && derr_valid && derr_ready) begin
      checks++;
      if (expect_error.size() == 0) begin
        fail("unexpected descriptor error");
      end else begin
        field_done[expect_error[0]] = 1'b1;
        if (derr_tag != 6'(expect_error.pop_front())) fail("derr_tag");
      end
    end
  end

  // String checks: rebuild every string from the presentations
  logic        in_string = 1'b0;
  int          current_field;
  byte         collected [$];
  logic        str_was_waiting = 1'b0;
  logic [186:0] str_held;
  longint      string_bytes = 0;
  longint      presentations = 0;
  longint      merged = 0;
  longint      crowded = 0;
  int          most_strings = 0;
  longint      first_presentation = -1;
  longint      last_presentation = 0;
  longint      string_start [MAX_FIELDS];
  int          beat_presented [MAX_BEATS];
  int          beat_reads [MAX_BEATS];

  // Empty strings on the lane after the string before them, or alone. Those
  // that trail a presentation after lane 15, or trail a token, are kept as
  // lanes 16 to 22.
  localparam int SEVENTH_TRAIL = 22;

  int          empty_lane [MAX_FIELDS];
  int          empty_riders = 0;
  int          empty_tokens = 0;
  int          trail_presentations [8];
  int          token_trails [8];
  int          eighth_tokens = 0;
  int          other_field_tokens = 0;

  // Position in the beat stream of byte p of string field f
  function automatic int stream_position(int f, int p);
    int record;
    record = field_record[f];
    return 16 * record_first_beat[record] + record_first_lane[record] + field_offset[f] + p;
  endfunction

  // An empty string after a string rides on that string's job when a job
  // waited or was in progress a cycle after its acceptance. After lane 15,
  // or behind an empty string alone (a token), it is one of up to seven
  // trailing the presentation. It can't when the string before it was the
  // seventh trailing one, or when both end their records. The record rule is
  // taken loosely here, as any string back to a record end could have ridden.
  function automatic bit empty_must_ride(int f);
    int previous;
    if (f == 0 || field_kind[f - 1] != EXPECT_STRING || !job_waited[f]) return 1'b0;
    previous = f - 1;
    if (field_length[previous] == 0 && empty_lane[previous] == SEVENTH_TRAIL) return 1'b0;
    if (field_last[f]) begin
      for (int g = previous; g >= 0 && field_kind[g] == EXPECT_STRING; g--) begin
        if (field_last[g]) return 1'b0;
        if (field_length[g] > 0 && stream_position(g, 0) / 16 != stream_position(g, field_length[g] - 1) / 16) break;
      end
    end
    return 1'b1;
  endfunction

  task automatic finish_string();
    int f;
    f = current_field;
    if (collected.size() != field_length[f]) begin
      fail($sformatf("string tag %0d has %0d bytes, expected %0d", f % 64, collected.size(), field_length[f]));
    end else begin
      for (int i = 0; i < collected.size(); i++) begin
        if (collected[i] != stream[record_base[field_record[f]] + field_offset[f] + i]) begin
          fail($sformatf("string tag %0d byte %0d", f % 64, i));
          break;
        end
      end
    end
    checks++;
    if (!column_written[f % 32] || column_table[f % 32] != 6'(field_column[f])) begin
      fail($sformatf("string tag %0d ends with column %0d in the table, expected %0d", f % 64,
                     column_table[f % 32], field_column[f]));
    end
    column_written[f % 32] = 1'b0;
    field_done[f] = 1'b1;
    string_bytes += field_length[f];
    collected.delete();
    in_string = 1'b0;
  endtask

  task automatic start_string();
    checks++;
    if (expect_string.size() == 0) begin
      fail("unexpected string start");
      current_field = 0;
    end else begin
      current_field = expect_string.pop_front();
      string_start[current_field] = cycle;
    end
    in_string = 1'b1;
  endtask

  // A presentation holds the strings of one beat, which were accepted one
  // after the other, and carries the tag of the last of them. The pad mark
  // belongs to the last string, which must end here. Empty strings trailing
  // a token or an end on lane 15 are its last strings.
  task automatic take_trail(ref int touched [$]);
    checks++;
    for (int k = 0; k < int'(str_trail); k++) begin
      start_string();
      touched.push_back(current_field);
      if (field_length[current_field] != 0) begin
        fail($sformatf("string tag %0d of %0d bytes trails the presentation", current_field % 64,
                       field_length[current_field]));
      end
      empty_lane[current_field] = 16 + k;
      finish_string();
    end
  endtask

  task automatic check_order(const ref int touched [$]);
    if (touched.size() == 0) begin
      fail("presentation outside a string");
    end else begin
      checks++;
      if (touched.size() >= 2) merged++;
      if (touched.size() >= 3) crowded++;
      if (touched.size() > most_strings) most_strings = touched.size();
      for (int k = 1; k < touched.size(); k++) begin
        if (touched[k] != touched[k - 1] + 1) fail($sformatf("strings %0d and %0d share a presentation", touched[k - 1], touched[k]));
      end
      if (str_tag != 6'(touched[touched.size() - 1])) begin
        fail($sformatf("str_tag %0d, expected %0d", str_tag, touched[touched.size() - 1] % 64));
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && str_was_waiting && !(str_valid && str_held == {str_data, str_lane, str_first, str_last, str_empty, str_trail, str_tag, str_pad})) begin
      fail("string presentation changed before it was taken");
    end
    str_was_waiting <= rst_n && str_valid && !str_ready;
    str_held <= {str_data, str_lane, str_first, str_last, str_empty, str_trail, str_tag, str_pad};
    if (rst_n && str_valid && str_ready) begin
      automatic logic [15:0] lanes = '0;
      automatic int touched [$] = {};
      automatic int beat = -1;
      automatic int last_mark = -1;
      presentations++;
      if (first_presentation < 0) first_presentation = cycle;
      last_presentation = cycle;
      if (str_empty) begin
        if (in_string) fail("empty token inside a string");
        if (str_lane != 16'd0 || str_first != 16'd0 || str_last != 16'd0) fail("empty token marks");
        start_string();
        touched.push_back(current_field);
        if (field_length[current_field] != 0) begin
          fail($sformatf("string tag %0d of %0d bytes presented as an empty token", current_field % 64,
                         field_length[current_field]));
        end
        if (empty_must_ride(current_field)) begin
          fail($sformatf("empty string tag %0d presented on its own while a job waited", current_field % 64));
        end
        if (current_field >= 1 && field_kind[current_field - 1] == EXPECT_STRING
            && field_length[current_field - 1] == 0 && empty_lane[current_field - 1] == SEVENTH_TRAIL) begin
          eighth_tokens++;
        end
        empty_lane[current_field] = -1;
        empty_tokens++;
        finish_string();
        if (str_trail != 3'd0) begin
          if (current_field >= 1 && field_kind[current_field - 1] != EXPECT_STRING) other_field_tokens++;
          take_trail(touched);
          token_trails[str_trail]++;
        end
        check_order(touched);
      end else begin
        if (in_string) touched.push_back(current_field);
        for (int i = 0; i < 16; i++) begin
          if (str_first[i]) begin
            if (in_string) fail("string start inside a string");
            start_string();
            touched.push_back(current_field);
          end
          // An empty rider holds no byte, and sits on the lane after the last
          // mark before it
          if (in_string && field_length[current_field] == 0) begin
            checks++;
            if (!str_first[i] || !str_last[i]) fail($sformatf("empty rider tag %0d without both marks on lane %0d", current_field % 64, i));
            if (last_mark < 0 || i != last_mark + 1) begin
              fail($sformatf("empty rider tag %0d on lane %0d, last mark before it on lane %0d", current_field % 64, i, last_mark));
            end
            empty_lane[current_field] = i;
            empty_riders++;
            last_mark = i;
            finish_string();
          end else begin
            if (str_first[i] || str_last[i]) last_mark = i;
            if (in_string) begin
              int position;
              position = stream_position(current_field, collected.size());
              if (position % 16 != i) fail($sformatf("string tag %0d byte %0d on lane %0d, expected lane %0d",
                                                   current_field % 64, collected.size(), i, position % 16));
              if (beat < 0) beat = position / 16;
              else if (position / 16 != beat) fail("presentation holds bytes of two beats");
              collected.push_back(byte'(str_data[8 * i +: 8]));
              lanes[i] = 1'b1;
            end
            if (str_last[i]) begin
              if (!in_string) fail("string end outside a string");
              else finish_string();
            end
          end
        end
        // Empty strings trailing a last mark on lane 15, in field order
        if (str_trail != 3'd0) begin
          if (in_string || !str_last[15]) fail($sformatf("%0d trailing empty strings without an end on lane 15", str_trail));
          take_trail(touched);
          trail_presentations[str_trail]++;
        end
        if (beat >= 0 && beat < MAX_BEATS) beat_presented[beat]++;
        check_order(touched);
        if (str_pad && (in_string || str_last == 16'd0)) fail("pad without a string end");
        if (str_lane != lanes) fail($sformatf("str_lane %h, expected %h", str_lane, lanes));
      end
    end
  end

  // Where riders join the job that holds the string before them
  int attach_count [4];

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_fetch.attach_op) attach_count[0]++;
      if (u_fetch.attach_current) attach_count[1]++;
      if (u_fetch.attach_pending) attach_count[2]++;
      if (u_fetch.attach_ring) attach_count[3]++;
    end
  end

  // Window reads by stream beat. The window holds beat b at b mod 512, and a
  // read only reaches a beat already taken on the west port.
  always @(posedge clk) begin
    if (rst_n && rd_en && !loading) begin
      int beat;
      beat = data_index - 1 - ((data_index - 1 - int'(rd_beat)) % 512 + 512) % 512;
      if (beat >= 0 && beat < MAX_BEATS) beat_reads[beat]++;
    end
  end

  // Steady-state rates, measured over the middle half of the case
  task automatic rate_check_timestamps();
    int low;
    int high;
    int late;
    real cycles;
    low = fields / 4;
    high = 3 * fields / 4;
    late = 0;
    for (int f = low + 1; f <= high; f++) begin
      if (accept_cycle[f] - accept_cycle[f - 1] > 2) late++;
    end
    cycles = real'(accept_cycle[high] - accept_cycle[low]) / real'(high - low);
    $display("rate: %0d timestamps accepted in %0d cycles, %.3f cycles each, %0d intervals over two cycles",
             high - low, accept_cycle[high] - accept_cycle[low], cycles, late);
    if (cycles > cycles_ceiling) fail($sformatf("timestamps every %.3f cycles, at most %.2f allowed", cycles, cycles_ceiling));
  endtask

  task automatic rate_check_strings();
    int low;
    int high;
    longint span;
    real rate;
    low = records / 4;
    high = 3 * records / 4;
    span = string_start[record_first_field[high]] - string_start[record_first_field[low]];
    rate = real'(record_base[high] - record_base[low]) / real'(span);
    $display("rate: %0d record bytes in %0d cycles, %.3f bytes a cycle",
             record_base[high] - record_base[low], span, rate);
    if (rate < rate_floor) fail($sformatf("%.3f record bytes a cycle, at least %.2f needed", rate, rate_floor));
  endtask

  // Every beat of the middle half that holds string bytes, three or more
  // strings included, is read once and presented once
  task automatic shared_beat_check();
    int strings_in [];
    int low;
    int high;
    int crowded_beats;
    int presented_again;
    int read_again;
    strings_in = new[beats];
    for (int f = 0; f < fields; f++) begin
      if (field_kind[f] == EXPECT_STRING && field_length[f] > 0) begin
        for (int b = stream_position(f, 0) / 16; b <= stream_position(f, field_length[f] - 1) / 16; b++) begin
          strings_in[b]++;
        end
      end
    end
    low = record_first_beat[records / 4];
    high = record_first_beat[3 * records / 4];
    crowded_beats = 0;
    presented_again = 0;
    read_again = 0;
    for (int b = low; b < high; b++) begin
      if (strings_in[b] >= 3) crowded_beats++;
      if (strings_in[b] > 0) begin
        checks++;
        if (beat_presented[b] != 1) presented_again++;
        if (beat_reads[b] != 1) read_again++;
        if (beat_presented[b] != 1 || beat_reads[b] != 1) begin
          fail($sformatf("beat %0d of %0d strings read %0d times and presented %0d times",
                         b, strings_in[b], beat_reads[b], beat_presented[b]));
        end
      end
    end
    $display("shared beats: %0d of three or more strings in beats %0d to %0d, %0d string beats presented and %0d read other than once",
             crowded_beats, low, high - 1, presented_again, read_again);
    if (crowded_beats == 0) fail("no beat of three or more strings");
  endtask

  // Table load
  task automatic table_load_check();
    logic [127:0] sent [$];
    int taken;
    wait (u_window.idle && u_fetch.idle && !west_data_valid);
    loading = 1'b1;
    @(posedge clk);
    table_load <= 1'b1;
    @(posedge clk);
    taken = 0;
    while (taken < load_beats) begin
      @(posedge clk);
      if (load_valid) begin
        checks++;
        if (load_data != sent[taken]) fail("load_data");
        taken++;
      end
      if (!west_data_valid || west_data_ready) begin
        if (sent.size() < load_beats && pick(100) < 80) begin
          logic [127:0] value;
          value = {$urandom, $urandom, $urandom, $urandom};
          sent.push_back(value);
          west_data_valid <= 1'b1;
          west_data <= value;
          west_data_last <= 1'(pick(2));
          west_data_end <= 4'(pick(16));
          west_data_flush <= 1'(pick(2));
        end else begin
          west_data_valid <= 1'b0;
        end
      end
      if (u_window.rec_count_table[u_window.tail_ptr[2:0]] != 13'd0) fail("table beat written to the window");
    end
    repeat (4) @(posedge clk);
    if (!u_window.idle) fail("window not idle after table load");
    table_load <= 1'b0;
    @(posedge clk);
    loading = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    void'($urandom(seed));
    data_rate = 80;
    desc_rate = 80;
    str_rate = 80;
    ts_rate = 70;
    derr_rate = 70;
    accept_rate = 95;
    desc_hold = 0;
    desc_after_data = 0;
    string_heavy = 0;
    number_heavy = 0;
    big_records = 0;
    array_dense = 0;
    record_total = 400;
    load_beats = 0;
    layout = LAYOUT_RANDOM;
    random_flush = 1;
    rate_floor = 15.9;
    cycles_ceiling = 2.02;
    case (test_name)
      "mixed": begin
      end
      "after": begin
        desc_after_data = 1;
        data_rate = 50;
      end
      "ahead": begin
        data_rate = 20;
        desc_rate = 100;
      end
      "full": begin
        desc_hold = 3000;
        data_rate = 100;
      end
      "big": begin
        big_records = 1;
        record_total = 60;
      end
      "strings": begin
        string_heavy = 1;
        data_rate = 100;
        desc_rate = 100;
        str_rate = 100;
        accept_rate = 100;
        record_total = 300;
      end
      "numbers": begin
        number_heavy = 1;
        data_rate = 100;
        desc_rate = 100;
        ts_rate = 100;
        accept_rate = 100;
        record_total = 300;
      end
      "load": begin
        load_beats = 40;
        record_total = 100;
      end
      "ts_rate": begin
        layout = LAYOUT_TIMESTAMPS;
        random_flush = 0;
        data_rate = 100;
        desc_rate = 100;
        ts_rate = 100;
        accept_rate = 100;
        desc_hold = 200;
        record_total = 300;
      end
      "ts_beats": begin
        layout = LAYOUT_WIDE_TIMESTAMPS;
        random_flush = 0;
        data_rate = 100;
        desc_rate = 100;
        ts_rate = 100;
        accept_rate = 100;
        desc_hold = 200;
        record_total = 150;
        cycles_ceiling = 2.0;
      end
      "ts_stall": begin
        layout = LAYOUT_WIDE_TIMESTAMPS;
        random_flush = 0;
        data_rate = 100;
        desc_rate = 100;
        ts_rate = 30;
        accept_rate = 100;
        record_total = 60;
        cycles_ceiling = 10.0;
      end
      "str_rate": begin
        layout = LAYOUT_STRINGS;
        random_flush = 0;
        data_rate = 100;
        desc_rate = 100;
        str_rate = 100;
        accept_rate = 100;
        record_total = 600;
      end
      "str_array": begin
        layout = LAYOUT_ARRAY;
        random_flush = 0;
        data_rate = 100;
        desc_rate = 100;
        str_rate = 100;
        accept_rate = 100;
        record_total = 600;
      end
      "array_stall": begin
        layout = LAYOUT_ARRAY;
        array_dense = 1;
        record_total = 300;
      end
      "str_trail": begin
        layout = LAYOUT_TRAIL;
        random_flush = 0;
        data_rate = 100;
        desc_rate = 100;
        str_rate = 80;
        accept_rate = 100;
        record_total = 300;
      end
      "short_records": begin
        layout = LAYOUT_SHORT;
        data_rate = 100;
        desc_rate = 100;
        str_rate = 100;
        accept_rate = 100;
        record_total = 600;
      end
      "str_single": begin
        layout = LAYOUT_SINGLE;
        random_flush = 0;
        data_rate = 100;
        desc_rate = 100;
        str_rate = 100;
        accept_rate = 100;
        record_total = 1200;
      end
      default: begin
        $display("unknown test %s", test_name);
        $finish;
      end
    endcase
    build_case();
    $display("test %s seed %0d: %0d records, %0d fields, %0d beats", test_name, seed, records, fields, beats);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (load_beats > 0) table_load_check();
    data_go <= 1'b1;
    desc_go <= 1'b1;
    fork
      begin
        wait (data_index == beats && desc_index == fields && accepted == fields);
        repeat (20) @(posedge clk);
        wait (u_fetch.idle);
      end
      begin
        repeat (400000) @(posedge clk);
        fail($sformatf("timeout: %0d of %0d beats, %0d of %0d fields", data_index, beats, desc_index, fields));
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    if (!u_window.idle) fail("window not idle at the end");
    if (load_beats > 0) table_load_check();
    if (expect_string.size() + expect_number.size() + expect_time.size() + expect_error.size() != 0) begin
      fail($sformatf("results missing: %0d strings, %0d numbers, %0d timestamps, %0d errors",
                     expect_string.size(), expect_number.size(), expect_time.size(), expect_error.size()));
    end
    if (in_string) fail("string left open");
    if (layout == LAYOUT_TIMESTAMPS || layout == LAYOUT_WIDE_TIMESTAMPS) rate_check_timestamps();
    if (test_name == "str_array" || layout == LAYOUT_STRINGS || layout == LAYOUT_SINGLE) rate_check_strings();
    if (test_name == "str_array") shared_beat_check();
    if (layout == LAYOUT_SHORT && (pairs_across - pairs_across_whole == 0 || pairs_across_whole == 0)) begin
      fail("no pair of skid beats ending a record in a beat it shares, or in a beat of its own");
    end
    if (test_name == "strings" && skid_most < 5) fail("the write skid never held more than four beats");
    if (layout == LAYOUT_TRAIL) begin
      for (int k = 1; k < 8; k++) begin
        if (trail_presentations[k] == 0) fail($sformatf("no presentation with %0d empty strings trailing lane 15", k));
      end
      if (token_trails[1] == 0 || token_trails[7] == 0) fail("no token with one or with seven empty strings trailing it");
      if (other_field_tokens == 0) fail("no token after another field with empty strings trailing it");
      if (eighth_tokens == 0) fail("no eighth empty string presented alone");
    end
    $display("test %s: %0d cycles, %0d checks, worst number latency %0d, %0d numbers after a port wait",
             test_name, cycle, checks, worst_number_latency, port_waits);
    $display("strings: %0d bytes in %0d presentations (%0d shared, %0d by three or more, at most %0d) over %0d cycles",
             string_bytes, presentations, merged, crowded, most_strings, last_presentation - first_presentation + 1);
    $display("empty strings: %0d riders, %0d alone, %0d eighth after a trail of seven", empty_riders, empty_tokens, eighth_tokens);
    $display("trailing empty strings after lane 15, presentations with 1 to 7: %0d %0d %0d %0d %0d %0d %0d",
             trail_presentations[1], trail_presentations[2], trail_presentations[3], trail_presentations[4],
             trail_presentations[5], trail_presentations[6], trail_presentations[7]);
    $display("trailing empty strings behind a token, tokens with 1 to 7: %0d %0d %0d %0d %0d %0d %0d (%0d after another field)",
             token_trails[1], token_trails[2], token_trails[3], token_trails[4],
             token_trails[5], token_trails[6], token_trails[7], other_field_tokens);
    $display("riders joined the operation %0d, the job in progress %0d, the next job %0d, the ring %0d times",
             attach_count[0], attach_count[1], attach_count[2], attach_count[3]);
    $display("fields in flight: at most %0d", most_in_flight);
    $display("window: %0d pairs ending a record (%0d with its last beat whole), skid at most %0d beats, full %0d cycles, %0d input cycles waited",
             pairs_across, pairs_across_whole, skid_most, skid_full_cycles, input_waits);
    if (errors == 0) begin
      $display("%s: 1 passed, 0 failed", test_name);
    end else begin
      $display("%s: 0 passed, 1 failed (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
