// Field fetch: takes descriptors, reads each field's beats from the window once
// and hands them to the string path, the casters or the timestamp parser.
// A descriptor is copied, checked from registers in the next cycle and then
// accepted, so every field starts in the cycle after its handshake. Accepted
// fields become jobs that issue one window operation a cycle in field order,
// and up to seven jobs wait behind the one in progress, so that the fields
// after a long string are accepted while it is read.
// Number and timestamp text is gathered into a ring of three 35-byte buffers.
// Numbers leave seven cycles after acceptance (eight after a wait for the
// read port), timestamps as soon as they are complete. Strings pass through a
// four-beat queue to the presentation register, where a beat shared by
// strings is presented once. Single-beat strings that lie in the last beat of
// the string before them ride on that string's last operation.
module jce_fetch #(
  parameter int N_CASTERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         table_load,
  input  logic [127:0] type_map,

  input  logic         west_desc_valid,
  output logic         west_desc_ready,
  input  logic [47:0]  west_desc,
  input  logic         west_desc_last,

  input  logic         rec_valid,
  input  logic [12:0]  rec_start,
  input  logic [12:0]  rec_count,
  input  logic         rec_ended,
  output logic         rec_next,
  output logic         rec_free,
  output logic         rd_en,
  output logic [8:0]   rd_beat,
  input  logic [127:0] rd_data,

  input  logic         accept_ok,
  output logic         acc_valid,
  output logic [5:0]   acc_tag,
  output logic         str_accept,
  output logic [5:0]   str_accept_tag,
  output logic [5:0]   str_accept_column,

  output logic         str_valid,
  input  logic         str_ready,
  output logic [127:0] str_data,
  output logic [15:0]  str_lane,
  output logic [15:0]  str_first,
  output logic [15:0]  str_last,
  output logic         str_empty,
  output logic [2:0]   str_trail,
  output logic [5:0]   str_tag,
  output logic         str_pad,

  output logic [N_CASTERS-1:0] num_valid,
  output logic [255:0] num_text,
  output logic [5:0]   num_length,
  output logic         num_long,
  output logic [5:0]   num_tag,
  output logic [5:0]   num_column,

  output logic         ts_valid,
  input  logic         ts_ready,
  output logic [279:0] ts_text,
  output logic [5:0]   ts_length,
  output logic         ts_long,
  output logic [5:0]   ts_tag,
  output logic [5:0]   ts_column,

  output logic         derr_valid,
  input  logic         derr_ready,
  output logic [5:0]   derr_tag,

  output logic         idle
);

  localparam logic [1:0] TYPE_STRING = 2'd0;
  localparam logic [1:0] TYPE_FLOAT = 2'd1;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam logic [1:0] KIND_NULL = 2'd0;
  localparam logic [1:0] KIND_STRING = 2'd1;
  localparam logic [1:0] KIND_TEXT = 2'd2;

  localparam int TEXT_BYTES = 35;
  localparam int TEXT_BUFFERS = 3;
  localparam int QUEUE_DEPTH = 4;
  // A run of short strings is read faster than descriptors are accepted, so
  // the reads live on jobs accepted while the long string before it was read
  localparam int PENDING_DEPTH = 6;
  localparam int BACKLOG_DEPTH = PENDING_DEPTH - 1;
  localparam int BACKLOG_BITS = $clog2(BACKLOG_DEPTH);
  // Directly following strings still to be queued, riders included, stay
  // below the 32 fields that acceptance lets into flight
  localparam int WAITING_BITS = 6;

  typedef struct packed {
    logic [1:0]           kind;
    logic [8:0]           beat;
    logic [8:0]           remaining;
    logic                 first;
    logic [3:0]           lane;
    logic [3:0]           end_lane;
    logic                 empty;
    logic [1:0]           index;
    logic [5:0]           bytes;
    logic [5:0]           length;
    logic                 long_text;
    logic                 timestamp;
    logic [1:0]           buffer;
    logic [N_CASTERS-1:0] caster;
    logic [5:0]           tag;
    logic [5:0]           column;
    logic                 direct;
    logic                 free;
    logic [1:0]           record;
    logic                 record_first;
    logic                 ride;
    logic                 chain_free;
    logic [15:0]          ride_first;
    logic [15:0]          ride_last;
    logic [15:0]          ride_empty;
    logic [4:0]           ride_count;
    logic                 ride_free;
    logic [2:0]           trail;
    logic [2:0]           ride_trail;
  } job_t;

  // A job past the next one is a string or a descriptor error that has not
  // started, so the ring keeps only what those need. Its tag follows the
  // tags of the job before it and of that job's riders, and strings take
  // their columns from the compactor's table.
  typedef struct packed {
    logic                 is_string;
    logic [8:0]           beat;
    logic [8:0]           remaining;
    logic [3:0]           lane;
    logic [3:0]           end_lane;
    logic                 empty;
    logic                 direct;
    logic                 free;
    logic [1:0]           record;
    logic                 record_first;
    logic [15:0]          ride_first;
    logic [15:0]          ride_last;
    logic [15:0]          ride_empty;
    logic [4:0]           ride_count;
    logic                 ride_free;
    logic [2:0]           ride_trail;
  } waiting_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           kind;
    logic                 read;
    logic [8:0]           beat;
    logic                 first;
    logic                 last;
    logic [3:0]           low;
    logic [3:0]           high;
    logic                 empty;
    logic                 carry;
    logic [1:0]           index;
    logic [3:0]           lane;
    logic [5:0]           bytes;
    logic [5:0]           length;
    logic                 long_text;
    logic                 timestamp;
    logic [1:0]           buffer;
    logic [N_CASTERS-1:0] caster;
    logic [5:0]           tag;
    logic [5:0]           column;
    logic                 direct;
    logic                 free;
    logic [1:0]           record;
    logic [15:0]          ride_first;
    logic [15:0]          ride_last;
    logic [15:0]          ride_empty;
    logic [4:0]           ride_count;
    logic [2:0]           ride_trail;
  } op_t;

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   low;
    logic [3:0]   high;
    logic         first;
    logic         last;
    logic         empty;
    logic         carry;
    logic [3:0]   carry_lane;
    logic [5:0]   tag;
    logic [5:0]   column;
    logic         direct;
    logic [15:0]  ride_first;
    logic [15:0]  ride_last;
    logic [15:0]  ride_empty;
    logic [4:0]   ride_count;
    logic [2:0]   ride_trail;
  } entry_t;

  // Descriptor copy
  // The copy is loaded in every cycle without a held descriptor, so the
  // offered one is caught in its first cycle. The column type is read again
  // every cycle, so a type map write before acceptance is seen.
  logic        held;
  logic [5:0]  held_column;
  logic        held_column_big;
  logic [15:0] held_offset;
  logic [15:0] held_length;
  logic [13:0] held_sum;
  logic        held_big;
  logic        held_last;
  logic [1:0]  held_type;
  logic        accept;
  logic [5:0]  lookup_column;
  logic [1:0]  type_next;
  logic        column_big_next;
  logic [7:0]  sum_low;
  logic [6:0]  sum_high;
  logic [6:0]  sum_high_carry;
  logic [13:0] sum_port;
  logic        big_port;

  // The end of the field is summed on the way in. A carry select keeps
  // the adder short behind the late descriptor port.
  assign sum_low = {1'b0, west_desc[22:16]} + {1'b0, west_desc[6:0]};
  assign sum_high = {1'b0, west_desc[28:23]} + {1'b0, west_desc[12:7]};
  assign sum_high_carry = sum_high + 7'd1;
  assign sum_port = {sum_low[7] ? sum_high_carry : sum_high, sum_low[6:0]};
  assign big_port = (west_desc[31:29] != 3'd0) | (west_desc[15:13] != 3'd0);

  assign lookup_column = held ? held_column : west_desc[37:32];
  assign type_next = type_map[{lookup_column, 1'b0} +: 2];
  assign column_big_next = held ? held_column_big : west_desc[47:38] != 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b0;
    end else if (west_desc_valid) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!held) begin
      held_column <= west_desc[37:32];
      held_column_big <= west_desc[47:38] != 10'd0;
      held_offset <= west_desc[31:16];
      held_length <= west_desc[15:0];
      held_sum <= sum_port;
      held_big <= big_port;
      held_last <= west_desc_last;
    end
    held_type <= type_next;
  end

  // Descriptor check
  // Ready must leave early in the cycle, so no compare on the field's end
  // feeds it directly. A record that has ended needs none, and an open one
  // uses the compares of the previous cycle. The exact compares still decide
  // between a field and a descriptor error at acceptance, so an ended record
  // waits for both the unit and the error queue.
  logic in_window;
  logic in_window_port;
  logic in_window_q;
  logic past_limit;
  logic past_limit_q;
  logic column_error;
  logic static_error;
  logic desc_error;
  logic unit_ok_q;
  logic column_error_q;
  logic ready_ended;
  logic ready_open;
  logic ready;
  logic error_ok_q;

  assign in_window = ~held_big & ~held_sum[13] & (held_sum[12:0] <= rec_count);

  // A descriptor caught from the port is compared in the same cycle, because
  // the count only grows while the record stays in view
  assign in_window_port = ~big_port & ~sum_port[13] & (sum_port[12:0] <= rec_count);
  assign past_limit = held_big | (held_sum > 14'd4096);
  assign column_error = held_column_big | (held_type == TYPE_RESERVED);

  // The unit and column checks are looked up a cycle early, from the type
  // that the copy will hold, to keep them off the path to ready
  assign static_error = column_error | past_limit;
  assign desc_error = static_error | (rec_ended & ~in_window);

  assign ready_ended = error_ok_q & (unit_ok_q | column_error_q);
  assign ready_open = column_error_q ? error_ok_q : ((unit_ok_q & in_window_q) | (error_ok_q & past_limit_q));
  assign ready = rst_n & held & rec_valid & enable & ~table_load & accept_ok & (rec_ended ? ready_ended : ready_open);
  assign west_desc_ready = ready;

  // The descriptor is held until it is taken, so ready alone marks the handshake
  assign accept = ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_window_q <= 1'b0;
      past_limit_q <= 1'b0;
    end else begin
      in_window_q <= held ? ~accept & rec_valid & in_window : rec_valid & in_window_port;
      past_limit_q <= held & ~accept & past_limit;
    end
  end

  // Acceptance bookkeeping
  logic [5:0]           tag_q;
  logic [1:0]           record_q;
  logic                 last_string_q;
  logic [1:0]           buffer_q;
  logic [1:0]           buffer_after;
  logic [N_CASTERS-1:0] turn_q;
  logic [1:0]           accept_kind;
  logic                 accept_text;
  logic                 accept_number;
  logic                 accept_time;
  logic                 accept_direct;

  always_comb begin
    if (desc_error) begin
      accept_kind = KIND_NULL;
    end else if (held_type == TYPE_STRING) begin
      accept_kind = KIND_STRING;
    end else begin
      accept_kind = KIND_TEXT;
    end
  end

  assign accept_text = accept & (accept_kind == KIND_TEXT);
  assign accept_number = accept_text & (held_type == TYPE_FLOAT);
  assign accept_time = accept_text & (held_type != TYPE_FLOAT);
  assign accept_direct = last_string_q & (accept_kind == KIND_STRING);
  assign buffer_after = buffer_q == 2'(TEXT_BUFFERS - 1) ? 2'd0 : buffer_q + 2'd1;

  // Numbers are dealt to the casters in turn
  logic [N_CASTERS-1:0] turn_next;

  assign turn_next = accept_number ? (turn_q << 1) | (turn_q >> (N_CASTERS - 1)) : turn_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q <= 6'd0;
      record_q <= 2'd0;
      last_string_q <= 1'b0;
      buffer_q <= 2'd0;
      turn_q <= N_CASTERS'(1);
    end else begin
      if (accept) begin
        tag_q <= tag_q + 6'd1;
        record_q <= record_q + {1'b0, held_last};
        last_string_q <= accept_kind == KIND_STRING;
      end
      if (accept_text) begin
        buffer_q <= buffer_after;
      end
      turn_q <= turn_next;
    end
  end

  // Not registered, so that the window shows the next record from the cycle
  // after the last field's acceptance, in time for the port compare
  assign rec_next = accept & held_last;

  assign acc_valid = accept;
  assign acc_tag = tag_q;

  // Accepted field
  // The job is built at acceptance, so the sequencer starts from registers.
  logic        f1_valid;
  job_t        f1_job;
  job_t        f1_stored;

  // An accepted rider that joins the newest job never becomes a job itself.
  // Whether the last field did is kept, so that an empty rider that found no
  // job carries no later rider.
  logic        attach;
  logic        f1_attached;
  job_t        accept_job;
  logic [3:0]  accept_lane;
  logic        accept_long;
  logic [5:0]  accept_bytes;
  logic [12:0] string_span;
  logic [5:0]  text_span;
  logic        string_empty;
  logic        text_empty;

  assign accept_lane = rec_start[3:0] + held_offset[3:0];
  assign accept_long = held_type == TYPE_FLOAT ? held_length > 16'd32 : held_length > 16'd35;
  assign accept_bytes = accept_long ? 6'd0 : held_length[5:0];
  assign string_span = {9'd0, accept_lane} + held_length[12:0] - 13'd1;
  assign text_span = {2'd0, accept_lane} + accept_bytes - 6'd1;
  assign string_empty = held_length == 16'd0;
  assign text_empty = accept_bytes == 6'd0;

  // An empty string that rode on nothing is a job with no lanes, and those
  // after it trail it
  logic       f1_token;
  logic       trails;
  logic [2:0] trail_from;

  assign f1_token = f1_job.empty & ~(f1_job.ride & f1_attached);
  assign trails = f1_token | (f1_job.end_lane == 4'd15);
  assign trail_from = f1_token ? 3'd0 : f1_job.trail;

  always_comb begin
    logic [12:0] start;
    start = rec_start + held_offset[12:0];
    accept_job = '0;
    accept_job.kind = accept_kind;
    accept_job.beat = start[12:4];
    accept_job.first = 1'b1;
    accept_job.lane = start[3:0];
    accept_job.end_lane = string_span[3:0];
    accept_job.length = held_length > 16'd63 ? 6'd63 : held_length[5:0];
    accept_job.long_text = accept_long;
    accept_job.timestamp = held_type != TYPE_FLOAT;
    accept_job.buffer = buffer_q;
    accept_job.caster = held_type == TYPE_FLOAT ? turn_q : '0;
    accept_job.tag = tag_q;
    accept_job.column = held_column;
    accept_job.direct = accept_direct;
    accept_job.free = held_last;
    accept_job.record = record_q;
    accept_job.record_first = start[12:4] == rec_start[12:4];
    accept_job.bytes = accept_bytes;
    // Rider mark. The operation riders are taken with frees at most one
    // record, so a string that ends its record never rides where the string
    // before it, or a rider ahead of it on the same operation, ends the
    // record before. An empty string has no bytes, so it rides wherever it
    // lies, on the lane after the last mark, and a later rider then follows
    // that lane. After a mark on lane 15, or behind an empty string that is a
    // job of its own, up to seven empty strings trail the presentation instead.
    if (string_empty) begin
      accept_job.ride = accept_direct & (~trails | (trail_from != 3'd7)) & ~(f1_job.chain_free & held_last);
    end else begin
      accept_job.ride = accept_direct & (string_span[12:4] == 9'd0) & (~f1_job.empty | (f1_job.ride & f1_attached))
                      & (start[12:4] == f1_job.beat + f1_job.remaining) & (start[3:0] > f1_job.end_lane)
                      & ~(f1_job.chain_free & held_last);
    end
    accept_job.chain_free = held_last | (accept_job.ride & f1_job.chain_free);
    case (accept_kind)
      KIND_STRING: begin
        accept_job.empty = string_empty;
        accept_job.remaining = string_empty ? 9'd0 : string_span[12:4];
      end
      KIND_TEXT: begin
        accept_job.empty = text_empty;
        accept_job.remaining = text_empty ? 9'd0 : {7'd0, text_span[5:4]};
      end
      default: begin
        accept_job.empty = 1'b1;
        accept_job.remaining = 9'd0;
      end
    endcase
    if (string_empty & accept_job.ride) begin
      accept_job.beat = f1_job.beat + f1_job.remaining;
      if (trails) begin
        accept_job.lane = 4'd15;
        accept_job.end_lane = 4'd15;
        accept_job.trail = trail_from + 3'd1;
      end else begin
        accept_job.lane = f1_job.end_lane + 4'd1;
        accept_job.end_lane = f1_job.end_lane + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_attached <= 1'b0;
    end else begin
      f1_valid <= accept;
      if (f1_valid) begin
        f1_attached <= attach;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      f1_stored <= accept_job;
    end
  end

  // An accepted field has no riders yet, so those bits need no flops
  always_comb begin
    f1_job = f1_stored;
    f1_job.first = 1'b1;
    f1_job.index = 2'd0;
    f1_job.ride_first = '0;
    f1_job.ride_last = '0;
    f1_job.ride_empty = '0;
    f1_job.ride_count = '0;
    f1_job.ride_free = 1'b0;
    f1_job.ride_trail = '0;
  end

  // Column of each accepted string, for its result, a cycle after acceptance
  assign str_accept = f1_valid & (f1_job.kind == KIND_STRING);
  assign str_accept_tag = f1_job.tag;
  assign str_accept_column = f1_job.column;

  // Job sequencer
  job_t  current;
  job_t  pending;
  waiting_t backlog [BACKLOG_DEPTH];
  logic  current_valid;
  logic [PENDING_DEPTH-1:0] pending_valid;
  logic [BACKLOG_BITS-1:0] backlog_read;
  logic [BACKLOG_BITS-1:0] backlog_write;
  op_t   op_q;
  op_t   data_q;
  logic  last_read_valid;
  logic [8:0] last_read_beat;
  logic [1:0] last_read_record;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic  credit_ok;

  job_t  job_in;
  logic  job_in_valid;
  job_t  source;
  logic  source_valid;
  job_t  source_after;
  job_t  target;
  job_t  target_after;
  logic [TEXT_BUFFERS-1:0] time_busy;
  logic  time_take;
  logic  buffer_wait;
  logic  issue;
  logic  source_done;
  logic  take_in;
  op_t   op_next;
  job_t  current_next;
  logic  current_valid_next;
  job_t  pending_next;
  logic [PENDING_DEPTH-1:0] pending_valid_next;
  logic  pending_pop;
  logic  pending_push;
  logic  backlog_keep;

  logic       recent_valid;
  logic [8:0] recent_beat;
  logic [1:0] recent_record;
  logic [1:0] record_distance;
  logic       reuse;

  assign job_in = pending_valid[0] ? pending : f1_job;
  assign job_in_valid = pending_valid[0] | (f1_valid & ~attach);
  assign source = current_valid ? current : job_in;
  assign source_valid = current_valid | pending_valid[0] | f1_valid;

  // Strings wait for room in the beat queue, counting beats still in flight
  // and the entries the presenter takes in this cycle
  assign credit_ok = {1'b0, queue_count}
                   + {3'd0, op_q.valid & (op_q.kind == KIND_STRING)}
                   + {3'd0, data_q.valid & (data_q.kind == KIND_STRING)} < 4'(QUEUE_DEPTH) + {3'd0, queue_pop};

  // A timestamp takes its text buffer with its first operation, once the
  // field that held the buffer before it goes to the parser. Its first byte
  // lands two cycles after the operation, so the parser may take the old
  // text in the same cycle. That field is then the oldest one waiting, so
  // any take frees the buffer.
  logic [1:0] source_buffer;

  assign source_buffer = (source.buffer == 2'd3) ? 2'd2 : source.buffer;
  assign buffer_wait = (source.kind == KIND_TEXT) & source.first & time_busy[source_buffer] & ~time_take;
  assign issue = source_valid & ((source.kind != KIND_STRING) | credit_ok) & ~buffer_wait;
  assign source_done = issue & (target.remaining == 9'd0);
  assign take_in = job_in_valid & (~current_valid | source_done);

  // Riders
  // A string marked at acceptance as lying wholly in the last beat of the
  // string before it, after its end, joins the job that holds that string and
  // is taken with that job's last operation, so it needs neither a read nor a
  // presentation of its own. That job is the newest one, so while any job
  // waits or is in progress it is that job, or its last operation issues in
  // this cycle. With none left the rider becomes a job like any other. Which
  // register the rider joins depends on this cycle's issue, but whether it
  // joins does not, to keep the issue off the acceptance path.
  logic rider;
  logic holder_issues;
  logic attach_op;
  logic attach_current;
  logic attach_pending;
  logic attach_ring;
  logic [BACKLOG_BITS-1:0] backlog_newest;

  assign rider = f1_valid & f1_job.ride;
  assign holder_issues = issue & (current_valid ? ~pending_valid[0] : pending_valid[0] & ~pending_valid[1]);
  assign attach_op = rider & holder_issues & (target.remaining == 9'd0);
  assign attach_current = rider & ~attach_op
                        & ((current_valid & ~pending_valid[0]) | (pending_valid[0] & ~pending_valid[1] & pending_pop));
  assign attach_pending = rider & ((pending_valid[0] & ~pending_valid[1] & ~pending_pop)
                                   | (pending_valid[1] & ~pending_valid[2] & pending_pop));
  assign attach_ring = rider & pending_valid[1] & ~(~pending_valid[2] & pending_pop);
  assign attach = rider & (current_valid | pending_valid[0]);
  assign backlog_newest = (backlog_write == '0) ? BACKLOG_BITS'(BACKLOG_DEPTH - 1) : backlog_write - 1'b1;

  function automatic job_t with_rider(input job_t job, input job_t rider_job);
    with_rider = job;
    if (rider_job.trail != 3'd0) begin
      with_rider.ride_trail = rider_job.trail;
    end else begin
      with_rider.ride_first = job.ride_first | (16'd1 << rider_job.lane);
      with_rider.ride_last = job.ride_last | (16'd1 << rider_job.end_lane);
      with_rider.ride_empty = job.ride_empty | ({15'd0, rider_job.empty} << rider_job.lane);
    end
    with_rider.ride_count = job.ride_count + 5'd1;
    with_rider.ride_free = job.ride_free | rider_job.free;
  endfunction

  // Beat reuse
  // A beat is reused only when it was read for the same record, or for the
  // previous record and it is this record's first beat. Any other match could
  // be an older pass of the ring over the same address.
  assign recent_valid = op_q.valid & op_q.read ? 1'b1 : last_read_valid;
  assign recent_beat = op_q.valid & op_q.read ? op_q.beat : last_read_beat;
  assign recent_record = op_q.valid & op_q.read ? op_q.record : last_read_record;
  assign record_distance = source.record - recent_record;
  assign reuse = recent_valid & (source.beat == recent_beat)
               & ((record_distance == 2'd0) | ((record_distance == 2'd1) & source.record_first));

  // Carried string start
  // A string that starts in the beat where the previous string ended, and
  // goes on past it, skips that beat. Its next operation carries the start
  // lane, and the presenter adds the start to the previous string's last
  // beat, which is still queued because the presenter holds a string end
  // while a directly following string is on its way. The previous string may
  // lie wholly in that beat, but may not carry a rider.
  logic       last_string_valid;
  logic [8:0] last_string_beat;
  logic [3:0] last_string_high;
  logic       end_queued;
  logic       string_carry;
  logic       text_carry;
  logic       carry;
  logic [3:0] string_high;

  always_comb begin
    source_after = source;
    source_after.first = 1'b0;
    source_after.beat = source.beat + 9'd1;
    source_after.remaining = source.remaining - 9'd1;
    source_after.index = source.index + 2'd1;
  end

  assign end_queued = (op_q.valid & (op_q.kind == KIND_STRING))
                    | (data_q.valid & (data_q.kind == KIND_STRING))
                    | (queue_count != 3'd0);
  assign string_carry = (source.kind == KIND_STRING) & source.first & source.direct & ~source.empty
                      & (source.remaining != 9'd0) & last_string_valid & end_queued
                      & (source.beat == last_string_beat) & (source.lane > last_string_high);
  assign text_carry = (source.kind == KIND_TEXT) & source.first & ~source.empty
                    & (source.remaining != 9'd0) & reuse;
  assign carry = string_carry | text_carry;
  assign target = carry ? source_after : source;

  // Last lane that the operation's strings reach, riders included
  always_comb begin
    string_high = op_next.high;
    for (int i = 0; i < 16; i++) begin
      if (op_next.ride_last[i]) begin
        string_high = 4'(i);
      end
    end
  end

  always_comb begin
    target_after = target;
    target_after.first = 1'b0;
    target_after.beat = target.beat + 9'd1;
    target_after.remaining = target.remaining - 9'd1;
    target_after.index = target.index + 2'd1;
  end

  always_comb begin
    job_t last_op;
    last_op = attach_op ? with_rider(target, f1_job) : target;
    op_next = '0;
    op_next.valid = issue;
    op_next.kind = target.kind;
    op_next.read = ~target.empty & ~(target.first & reuse);
    op_next.beat = target.beat;
    op_next.first = target.first | text_carry;
    op_next.last = target.remaining == 9'd0;
    op_next.low = target.first ? target.lane : 4'd0;
    op_next.high = target.remaining == 9'd0 ? target.end_lane : 4'd15;
    op_next.empty = target.empty;
    op_next.carry = carry;
    op_next.index = target.index;
    op_next.lane = target.lane;
    op_next.bytes = target.bytes;
    op_next.length = target.length;
    op_next.long_text = target.long_text;
    op_next.timestamp = target.timestamp;
    op_next.buffer = target.buffer;
    op_next.caster = target.caster;
    op_next.tag = target.tag;
    op_next.column = target.column;
    op_next.direct = target.direct;
    op_next.free = (last_op.free | last_op.ride_free) & (target.remaining == 9'd0);
    op_next.record = target.record;
    if (target.remaining == 9'd0) begin
      op_next.ride_first = last_op.ride_first;
      op_next.ride_last = last_op.ride_last;
      op_next.ride_empty = last_op.ride_empty;
      op_next.ride_count = last_op.ride_count;
      op_next.ride_trail = last_op.ride_trail;
    end
  end

  always_comb begin
    current_next = current;
    current_valid_next = current_valid;
    if (current_valid) begin
      if (source_done) begin
        current_next = job_in;
        current_valid_next = job_in_valid;
      end else if (issue) begin
        current_next = target_after;
      end
    end else if (issue) begin
      current_next = target_after;
      current_valid_next = ~source_done;
    end else if (job_in_valid) begin
      current_next = job_in;
      current_valid_next = 1'b1;
    end
    if (attach_current) begin
      current_next = with_rider(current_next, f1_job);
    end
  end

  // Pending jobs
  // The next job waits in its own register, and the later ones in a ring
  // that is written only from the accepted field. The ring write does not
  // wait for this cycle's take, which steers the head register alone. When
  // the head leaves with the ring empty, the field written into the ring
  // goes to the head instead and the ring keeps nothing.
  assign pending_pop = pending_valid[0] & (~current_valid | source_done);
  assign pending_push = f1_valid & ~attach & ~(take_in & ~pending_valid[0]);
  assign backlog_keep = f1_valid & ~attach & pending_valid[0] & ~(pending_pop & ~pending_valid[1]);

  always_comb begin
    if (pending_pop & pending_valid[1]) begin
      pending_next = from_waiting(backlog[backlog_read], pending.tag + 6'd1 + {1'b0, pending.ride_count});
    end else if (pending_pop | ~pending_valid[0]) begin
      pending_next = f1_job;
    end else begin
      pending_next = pending;
    end
    if (attach_pending) begin
      pending_next = with_rider(pending_next, f1_job);
    end

    pending_valid_next = pending_pop ? pending_valid >> 1 : pending_valid;
    if (pending_push) begin
      pending_valid_next = {pending_valid_next[PENDING_DEPTH-2:0], 1'b1};
    end
  end

  function automatic waiting_t to_waiting(input job_t job);
    to_waiting.is_string = job.kind == KIND_STRING;
    to_waiting.beat = job.beat;
    to_waiting.remaining = job.remaining;
    to_waiting.lane = job.lane;
    to_waiting.end_lane = job.end_lane;
    to_waiting.empty = job.empty;
    to_waiting.direct = job.direct;
    to_waiting.free = job.free;
    to_waiting.record = job.record;
    to_waiting.record_first = job.record_first;
    to_waiting.ride_first = job.ride_first;
    to_waiting.ride_last = job.ride_last;
    to_waiting.ride_empty = job.ride_empty;
    to_waiting.ride_count = job.ride_count;
    to_waiting.ride_free = job.ride_free;
    to_waiting.ride_trail = job.ride_trail;
  endfunction

  function automatic job_t from_waiting(input waiting_t entry, input logic [5:0] tag);
    from_waiting = '0;
    from_waiting.kind = entry.is_string ? KIND_STRING : KIND_NULL;
    from_waiting.beat = entry.beat;
    from_waiting.remaining = entry.remaining;
    from_waiting.first = 1'b1;
    from_waiting.lane = entry.lane;
    from_waiting.end_lane = entry.end_lane;
    from_waiting.empty = entry.empty;
    from_waiting.tag = tag;
    from_waiting.direct = entry.direct;
    from_waiting.free = entry.free;
    from_waiting.record = entry.record;
    from_waiting.record_first = entry.record_first;
    from_waiting.ride_first = entry.ride_first;
    from_waiting.ride_last = entry.ride_last;
    from_waiting.ride_empty = entry.ride_empty;
    from_waiting.ride_count = entry.ride_count;
    from_waiting.ride_free = entry.ride_free;
    from_waiting.ride_trail = entry.ride_trail;
  endfunction

  function automatic logic [BACKLOG_BITS-1:0] backlog_step(input logic [BACKLOG_BITS-1:0] slot);
    backlog_step = (slot == BACKLOG_BITS'(BACKLOG_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_read <= '0;
      backlog_write <= '0;
    end else begin
      if (pending_pop & pending_valid[1]) begin
        backlog_read <= backlog_step(backlog_read);
      end
      if (backlog_keep) begin
        backlog_write <= backlog_step(backlog_write);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid & pending_valid[0]) begin
      backlog[backlog_write] <= to_waiting(f1_job);
    end
    if (attach_ring && f1_job.trail != 3'd0) begin
      backlog[backlog_newest].ride_trail <= f1_job.trail;
    end else if (attach_ring) begin
      backlog[backlog_newest].ride_first <= backlog[backlog_newest].ride_first | (16'd1 << f1_job.lane);
      backlog[backlog_newest].ride_last <= backlog[backlog_newest].ride_last | (16'd1 << f1_job.end_lane);
      backlog[backlog_newest].ride_empty <= backlog[backlog_newest].ride_empty | ({15'd0, f1_job.empty} << f1_job.lane);
    end
    if (attach_ring) begin
      backlog[backlog_newest].ride_count <= backlog[backlog_newest].ride_count + 5'd1;
      backlog[backlog_newest].ride_free <= backlog[backlog_newest].ride_free | f1_job.free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && backlog_keep) begin
      assert (f1_job.kind != KIND_TEXT)
        else $error("jce_fetch: a number or timestamp joined the job ring");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      pending_valid <= '0;
      op_q <= '0;
      data_q <= '0;
      last_read_valid <= 1'b0;
      last_read_beat <= 9'd0;
      last_read_record <= 2'd0;
      last_string_valid <= 1'b0;
      last_string_beat <= 9'd0;
      last_string_high <= 4'd0;
    end else begin
      current_valid <= current_valid_next;
      pending_valid <= pending_valid_next;
      op_q <= op_next;
      data_q <= op_q;
      last_read_valid <= recent_valid & ~(issue & record_distance[1]);
      last_read_beat <= recent_beat;
      last_read_record <= recent_record;
      if (issue & (target.kind == KIND_STRING)) begin
        last_string_valid <= ~target.empty;
        last_string_beat <= target.beat;
        last_string_high <= string_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    current <= current_next;
    pending <= pending_next;
  end

  assign rd_en = op_q.valid & op_q.read;
  assign rd_beat = op_q.beat;
  assign rec_free = op_q.valid & op_q.free;

  // Beat data
  logic [127:0] beat_data;
  logic [127:0] last_beat;

  assign beat_data = data_q.read ? rd_data : last_beat;

  always_ff @(posedge clk) begin
    if (data_q.valid & data_q.read) begin
      last_beat <= rd_data;
    end
  end

  // Text gather
  // Byte p of the text comes from beat (p + lane) / 16 of the field, so a
  // beat is rotated by the start lane and each byte takes it when its own
  // beat goes by. The first operation clears whatever it does not write.
  logic [7:0]  rotated [16];
  logic [7:0]  rotated_last [16];
  logic [7:0]  text_buffer [TEXT_BUFFERS][TEXT_BYTES];
  logic [5:0]  text_length [TEXT_BUFFERS];
  logic        text_long_flag [TEXT_BUFFERS];
  logic [5:0]  text_tag [TEXT_BUFFERS];
  logic [5:0]  text_column [TEXT_BUFFERS];
  logic        gather;

  assign gather = data_q.valid & (data_q.kind == KIND_TEXT);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] lane;
      lane = 4'(i) + data_q.lane;
      rotated[i] = beat_data[{lane, 3'b000} +: 8];
      rotated_last[i] = last_beat[{lane, 3'b000} +: 8];
    end
  end

  logic [TEXT_BYTES-1:0] text_write;
  logic [7:0]            text_value [TEXT_BYTES];

  always_comb begin
    for (int p = 0; p < TEXT_BYTES; p++) begin
      logic [5:0] position;
      logic       here;
      logic       earlier;
      position = 6'(p) + {2'd0, data_q.lane};
      here = position[5:4] == data_q.index;
      earlier = data_q.carry & (position[5:4] == data_q.index - 2'd1);
      text_write[p] = gather & (data_q.first | here);
      if (6'(p) >= data_q.bytes) begin
        text_value[p] = 8'd0;
      end else if (here) begin
        text_value[p] = rotated[p % 16];
      end else if (earlier) begin
        text_value[p] = rotated_last[p % 16];
      end else begin
        text_value[p] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < TEXT_BYTES; p++) begin
      if (text_write[p]) begin
        text_buffer[data_q.buffer][p] <= text_value[p];
      end
    end
    if (gather & data_q.first) begin
      text_length[data_q.buffer] <= data_q.length;
      text_long_flag[data_q.buffer] <= data_q.long_text;
      text_tag[data_q.buffer] <= data_q.tag;
      text_column[data_q.buffer] <= data_q.column;
    end
  end

  // Number release, four cycles after the first beat
  logic [3:0]           line_valid;
  logic [1:0]           line_buffer [4];
  logic [N_CASTERS-1:0] line_caster [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 4'd0;
    end else begin
      line_valid <= {line_valid[2:0], gather & data_q.first & ~data_q.timestamp};
    end
  end

  always_ff @(posedge clk) begin
    line_buffer[0] <= data_q.buffer;
    line_caster[0] <= data_q.caster;
    for (int i = 1; i < 4; i++) begin
      line_buffer[i] <= line_buffer[i-1];
      line_caster[i] <= line_caster[i-1];
    end
  end

  logic [1:0] number_buffer;

  // Buffer indices run 0 to 2; index 3 is folded onto 2 so that no read
  // leaves the arrays
  assign number_buffer = (line_buffer[3] == 2'd3) ? 2'd2 : line_buffer[3];
  assign num_valid = line_valid[3] ? line_caster[3] : '0;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      num_text[8*p +: 8] = text_buffer[number_buffer][p];
    end
  end

  assign num_length = text_length[number_buffer];
  assign num_long = text_long_flag[number_buffer];
  assign num_tag = text_tag[number_buffer];
  assign num_column = text_column[number_buffer];

  // Timestamp release
  // A timestamp holds its buffer from its first operation until the parser
  // takes it, and is offered as soon as its last beat is gathered. Its
  // buffer is assigned at acceptance, and the buffers of waiting timestamps
  // are kept in acceptance order. At most three accepted timestamps wait in
  // the sequencer and three hold buffers, so eight order slots never fill.
  logic [TEXT_BUFFERS-1:0] time_busy_next;
  logic [TEXT_BUFFERS-1:0] time_full;
  logic [1:0]              time_order [8];
  logic [2:0]              time_read;
  logic [2:0]              time_read_next;
  logic [2:0]              time_write;
  logic [1:0]              time_head;
  logic [1:0]              time_head_next;
  logic                    time_start;
  logic                    time_done;

  // The head buffer is kept in a register, so that the order lookup stays
  // off the path into the parser. A timestamp accepted while none waits
  // becomes the head at once.
  assign time_read_next = time_read + {2'd0, time_take};
  assign time_head_next = (accept_time & (time_write == time_read_next)) ? buffer_q : time_order[time_read_next];

  assign ts_valid = time_full[time_head];
  assign time_start = issue & (source.kind == KIND_TEXT) & source.first & source.timestamp;
  assign time_take = ts_valid & ts_ready;
  assign time_done = gather & data_q.last & data_q.timestamp;

  always_comb begin
    time_busy_next = time_busy;
    if (time_take) begin
      time_busy_next[time_head] = 1'b0;
    end
    if (time_start) begin
      time_busy_next[source_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_busy <= '0;
      time_full <= '0;
      time_read <= 3'd0;
      time_write <= 3'd0;
      time_head <= 2'd0;
    end else begin
      time_busy <= time_busy_next;
      time_read <= time_read_next;
      time_head <= (time_head_next == 2'd3) ? 2'd2 : time_head_next;
      if (time_take) begin
        time_full[time_head] <= 1'b0;
      end
      if (time_done) begin
        time_full[data_q.buffer] <= 1'b1;
      end
      if (accept_time) begin
        time_write <= time_write + 3'd1;
      end
    end
  end

  // Reset because the order feeds the head, which selects ts_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        time_order[slot] <= 2'd0;
      end
    end else if (accept_time) begin
      time_order[time_write] <= buffer_q;
    end
  end

  always_comb begin
    for (int p = 0; p < TEXT_BYTES; p++) begin
      ts_text[8*p +: 8] = text_buffer[time_head][p];
    end
  end

  assign ts_length = text_length[time_head];
  assign ts_long = text_long_flag[time_head];
  assign ts_tag = text_tag[time_head];
  assign ts_column = text_column[time_head];

  // Descriptor errors
  logic derr_valid_next;

  assign derr_valid_next = (derr_valid & ~derr_ready) | (accept & desc_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derr_valid <= 1'b0;
    end else begin
      derr_valid <= derr_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & desc_error) begin
      derr_tag <= tag_q;
    end
  end

  // Caster spacing
  // A number reaches its caster seven cycles after acceptance, or eight when
  // it waits a cycle for the read port, so a caster that took one at cycle t
  // may take the next at t + 4. The count is the distance to that cycle,
  // loaded as 10 or 11 in the cycle after acceptance.
  logic [3:0]           spacing [N_CASTERS];
  logic [3:0]           spacing_next [N_CASTERS];
  logic [N_CASTERS-1:0] caster_free;
  logic                 number_wait_q;

  always_comb begin
    for (int i = 0; i < N_CASTERS; i++) begin
      if (accept_number & turn_q[i]) begin
        spacing_next[i] = number_wait_q ? 4'd11 : 4'd10;
      end else if (spacing[i] != 4'd0) begin
        spacing_next[i] = spacing[i] - 4'd1;
      end else begin
        spacing_next[i] = 4'd0;
      end
      caster_free[i] = spacing_next[i] <= 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < N_CASTERS; i++) begin
        spacing[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < N_CASTERS; i++) begin
        spacing[i] <= spacing_next[i];
      end
    end
  end

  // Readiness of each unit for the next cycle's check
  // A number starts reading two cycles after acceptance, or three when the
  // job ahead of it still has one operation left after that cycle. Every
  // other earlier job must be done by then, and none may be a timestamp still
  // waiting for its buffer. A timestamp needs an empty job queue, so it never
  // joins the ring and the order slots never fill, and may wait behind the
  // job in progress, because its release follows its last beat and not the
  // acceptance. A string or a descriptor error needs any place.
  logic       sequencer_free;
  logic       sequencer_late;
  logic       current_wait_next;
  logic [1:0] buffer_next;
  logic       buffer_free;
  logic       string_ok;
  logic       number_ok;
  logic       time_ok;

  assign current_wait_next = (current_next.kind == KIND_TEXT) & current_next.first
                           & time_busy_next[(current_next.buffer == 2'd3) ? 2'd2 : current_next.buffer];
  assign sequencer_free = (pending_valid_next == '0)
                        & (~current_valid_next
                           | ((current_next.kind != KIND_STRING) & (current_next.remaining == 9'd0) & ~current_wait_next));
  assign sequencer_late = (pending_valid_next == '0) & current_valid_next
                        & (current_next.kind != KIND_STRING) & (current_next.remaining == 9'd1) & ~current_wait_next;

  assign buffer_next = accept_text ? buffer_after : buffer_q;
  assign buffer_free = ~time_busy_next[(buffer_next == 2'd3) ? 2'd2 : buffer_next];

  assign string_ok = ~pending_valid_next[PENDING_DEPTH-1];
  assign number_ok = (sequencer_free | sequencer_late) & buffer_free & |(turn_next & caster_free);
  assign time_ok = pending_valid_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_ok_q <= 1'b0;
      number_wait_q <= 1'b0;
      column_error_q <= 1'b0;
      error_ok_q <= 1'b0;
    end else begin
      number_wait_q <= ~sequencer_free;
      case (type_next)
        TYPE_STRING: unit_ok_q <= string_ok;
        TYPE_FLOAT:  unit_ok_q <= number_ok;
        default:     unit_ok_q <= time_ok;
      endcase
      column_error_q <= column_big_next | (type_next == TYPE_RESERVED);
      error_ok_q <= ~pending_valid_next[PENDING_DEPTH-1] & ~derr_valid_next;
    end
  end

  // String beat queue
  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic       queue_push;
  entry_t     head;
  entry_t     second;
  logic [WAITING_BITS-1:0] direct_waiting;

  assign queue_push = data_q.valid & (data_q.kind == KIND_STRING);
  assign head = queue[queue_read];
  assign second = queue[queue_read + 2'd1];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write].data <= beat_data;
      queue[queue_write].low <= data_q.low;
      queue[queue_write].high <= data_q.high;
      queue[queue_write].first <= data_q.first;
      queue[queue_write].last <= data_q.last;
      queue[queue_write].empty <= data_q.empty;
      queue[queue_write].carry <= data_q.carry;
      queue[queue_write].carry_lane <= data_q.lane;
      queue[queue_write].tag <= data_q.tag;
      queue[queue_write].column <= data_q.column;
      queue[queue_write].direct <= data_q.direct;
      queue[queue_write].ride_first <= data_q.ride_first;
      queue[queue_write].ride_last <= data_q.ride_last;
      queue[queue_write].ride_empty <= data_q.ride_empty;
      queue[queue_write].ride_count <= data_q.ride_count;
      queue[queue_write].ride_trail <= data_q.ride_trail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      direct_waiting <= '0;
    end else begin
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_write <= queue_write + {1'b0, queue_push};
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      direct_waiting <= direct_waiting + {{(WAITING_BITS-1){1'b0}}, accept & accept_direct}
                      - {{(WAITING_BITS-1){1'b0}}, queue_push & (data_q.first | data_q.carry) & data_q.direct}
                      - (queue_push ? WAITING_BITS'(data_q.ride_count) : '0);
    end
  end

  // String presentation
  // A string end waits for the next queue entry while a string that directly
  // follows is on its way, so that a shared beat can be presented once and
  // the pad mark is known. A carried start joins the strings that end in the
  // head entry, riders included. The tag presented is that of the last string
  // in the presentation, and the strings in it were accepted one after the
  // other, so the tags of the others count down from it.
  logic        present_load;
  logic        have_one;
  logic        have_two;
  logic        merge;
  logic [15:0] head_lanes;
  logic [15:0] start_lanes;
  logic [15:0] ride_lanes;

  function automatic logic [15:0] lanes(input logic [3:0] low, input logic [3:0] high);
    lanes = (16'hffff << low) & (16'hffff >> (4'd15 - high));
  endfunction

  // Riders do not overlap, so a lane lies inside one when the starts up to it
  // and the ends before it add up to an odd count. The parity is a prefix
  // tree, because a chain of 16 lanes is too slow behind the queue read. An
  // empty rider marks a lane that holds no byte of it.
  always_comb begin
    logic [15:0] parity;
    parity = head.ride_first ^ {head.ride_last[14:0], 1'b0};
    for (int step = 1; step < 16; step = step * 2) begin
      parity = parity ^ (parity << step);
    end
    ride_lanes = parity & ~head.ride_empty;
  end

  assign present_load = ~str_valid | str_ready;
  assign have_one = queue_count != 3'd0;
  assign have_two = queue_count >= 3'd2;
  assign merge = have_two & head.last & ~head.empty & second.carry;
  assign head_lanes = head.empty ? 16'd0 : lanes(head.low, head.high);
  assign start_lanes = lanes(second.carry_lane, 4'd15);
  assign queue_pop = present_load & have_one & (~head.last | have_two | (direct_waiting == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      str_valid <= 1'b0;
    end else if (present_load) begin
      str_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      str_data <= head.data;
      str_empty <= head.empty;
      if (merge) begin
        str_lane <= head_lanes | ride_lanes | start_lanes;
        str_first <= (head.first ? 16'd1 << head.low : 16'd0) | head.ride_first | (16'd1 << second.carry_lane);
        str_last <= (16'd1 << head.high) | head.ride_last;
        str_tag <= second.tag;
        str_trail <= 3'd0;
        str_pad <= 1'b0;
      end else begin
        str_lane <= head_lanes | ride_lanes;
        str_first <= ((head.first & ~head.empty) ? 16'd1 << head.low : 16'd0) | head.ride_first;
        str_last <= ((head.last & ~head.empty) ? 16'd1 << head.high : 16'd0) | head.ride_last;
        str_tag <= head.tag + {1'b0, head.ride_count};
        str_trail <= head.ride_trail;
        str_pad <= head.last & ~(have_two & second.direct);
      end
    end
  end

  assign idle = ~held & ~f1_valid & ~current_valid & (pending_valid == '0) & ~op_q.valid & ~data_q.valid
              & (queue_count == 3'd0) & ~str_valid & (line_valid == 4'd0) & (time_busy == '0)
              & ~derr_valid;

endmodule
