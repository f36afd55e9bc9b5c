// Result merge and store under random traffic and output stalls
`timescale 1ps / 1ps
module tb_result;

  parameter int N = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #471 clk = ~clk;

  logic [N-1:0]    cres_valid;
  logic [64*N-1:0] cres_data;
  logic [6*N-1:0]  cres_tag;
  logic [6*N-1:0]  cres_column;
  logic [2*N-1:0]  cres_status;
  logic         tres_valid;
  logic         tres_ready;
  logic [63:0]  tres_data;
  logic [5:0]   tres_tag;
  logic [5:0]   tres_column;
  logic [1:0]   tres_status;
  logic         sres_valid;
  logic         sres_ready;
  logic [63:0]  sres_data;
  logic [5:0]   sres_tag;
  logic [5:0]   sres_column;
  logic [1:0]   sres_status;
  logic         derr_valid;
  logic         derr_ready;
  logic [5:0]   derr_tag;
  logic         acc_valid;
  logic [5:0]   acc_tag;
  logic         accept_ok;
  logic         east_val_valid;
  logic         east_val_ready;
  logic [63:0]  east_val_data;
  logic [5:0]   east_val_tag;
  logic [5:0]   east_val_column;
  logic [1:0]   east_val_kind;
  logic [1:0]   east_val_status;
  logic         err_inc;
  logic [5:0]   err_column;
  logic         desc_err_inc;
  logic         soft_inc;
  logic         idle;
  logic         test_en = 1'b0;

  jce_result #(.N_CASTERS(N)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected results by tag
  typedef struct {
    bit          used;
    logic [63:0] data;
    logic [5:0]  column;
    logic [1:0]  kind;
    logic [1:0]  status;
    int          accepted;
    int          presented;
    bit          ready_since;
    bit          entered;
  } field_t;

  field_t field [64];

  // Pending results of each source, in time order
  localparam int DEPTH = 512;

  typedef struct {
    int          due;
    logic [5:0]  tag;
  } job_t;

  job_t caster_job [N][DEPTH];
  int   caster_head [N];
  int   caster_tail [N];
  int   caster_last_input [N];
  int   caster_last_out [N];
  job_t ts_job [DEPTH];
  int   ts_head = 0;
  int   ts_tail = 0;
  job_t str_job [DEPTH];
  int   str_head = 0;
  int   str_tail = 0;
  job_t derr_job [DEPTH];
  int   derr_head = 0;
  int   derr_tail = 0;
  int   next_caster = 0;

  // Test phase controls
  int  accept_percent = 100;
  int  ready_mode = 0;
  bit  late_accept = 0;
  int  string_latency_max = 40;
  bit  stop_accepting = 0;
  bit  string_heavy = 0;

  // Statistics
  int accepted = 0;
  int delivered = 0;
  int float_checked = 0;
  int float_latency [8];
  int spills = 0;
  int store_max = 0;
  int nulls_expected [64];
  int nulls_counted [64];
  int desc_expected = 0;
  int desc_counted = 0;
  int soft_expected = 0;
  int soft_counted = 0;
  int last_accept = -10;
  int stall_cycles = 0;
  int span_blocked = 0;
  int late_cycles = 0;

  // Acceptance rule state, from what the DUT holds
  bit tb_spilled = 0;
  bit tb_crowded = 0;
  bit ready_run = 0;

  initial begin
    for (int i = 0; i < N; i++) begin
      caster_head[i] = 0;
      caster_tail[i] = 0;
      caster_last_input[i] = -100;
      caster_last_out[i] = -100;
    end
    foreach (field[t]) field[t].used = 0;
    foreach (nulls_expected[c]) begin
      nulls_expected[c] = 0;
      nulls_counted[c] = 0;
    end
    foreach (float_latency[i]) float_latency[i] = 0;
  end

  function automatic int oldest_not_entered();
    for (int back = 63; back >= 0; back--) begin
      automatic int t = (accepted - back) & 63;
      if (accepted - back >= 0 && field[t].used && !field[t].entered) return accepted - back;
    end
    return -1;
  endfunction

  // Fetch model, deciding on the falling edge from accept_ok
  logic       accept_now = 1'b0;
  logic [5:0] accept_tag = '0;
  logic       late_valid = 1'b0;
  logic [5:0] late_tag = '0;
  int         seen = 0;
  int         last_caster_due = -100;

  assign acc_valid = late_accept ? late_valid : accept_now;
  assign acc_tag   = late_accept ? late_tag : accept_tag;

  always @(negedge clk) begin
    automatic bit do_accept;
    automatic int kind_pick;
    automatic int oldest;
    automatic bit port_wait;
    late_valid = accept_now;
    late_tag = accept_tag;
    accept_now = 1'b0;
    if (rst_n) begin
      do_accept = accept_ok && !stop_accepting && cycle - last_accept >= 2
                  && $urandom_range(0, 99) < accept_percent;
      if (do_accept) begin
        automatic int t = accepted & 63;
        automatic int due;
        // The rules as they stand at acceptance
        oldest = oldest_not_entered();
        if (oldest >= 0 && accepted - oldest >= 32) fail($sformatf("tag %0d accepted %0d after the oldest", t, accepted - oldest));
        if (accepted - delivered + 1 > 264) fail("more than 264 places in use");
        if ((tb_spilled && !(dut.store_count == 0 && !dut.read_pending)) || dut.spill) begin
          fail("accepted after a spill before the store emptied");
        end
        if ((tb_crowded && !(!dut.out_valid && dut.queue_count == 0 && dut.store_count == 0 && !dut.read_pending))
            || 32'(dut.out_valid) + 32'(dut.queue_count) >= 2) begin
          fail($sformatf("accepted after the queue held two results (flag %0d, out %0d, queue %0d, crowded %0d)", tb_crowded, dut.out_valid, dut.queue_count, dut.crowded));
        end
        if (field[t].used) fail($sformatf("tag %0d reused while in flight", t));
        field[t].used = 1;
        field[t].entered = 0;
        field[t].data = {$urandom, $urandom};
        field[t].column = 6'($urandom_range(0, 63));
        field[t].status = 2'($urandom_range(0, 2));
        field[t].accepted = cycle;
        field[t].presented = -1;
        field[t].ready_since = ready_run;
        kind_pick = string_heavy ? 80 : $urandom_range(0, 99);
        // A number reaches its caster 7 cycles after acceptance and its
        // result the merge in cycle 18, both a cycle later after a
        // window-port wait. A caster takes inputs at least four cycles apart.
        port_wait = $urandom_range(0, 9) == 0;
        if (kind_pick < 55 && cycle + 7 + port_wait - caster_last_input[next_caster] >= 4) begin
          automatic int c = next_caster;
          field[t].kind = 2'd1;
          due = cycle + 18 + port_wait;
          if (due < caster_last_out[c] + 4) fail("caster inputs closer than four cycles in the testbench");
          if (due <= last_caster_due) fail("two caster results in one cycle in the testbench");
          caster_last_out[c] = due;
          caster_last_input[c] = cycle + 7 + port_wait;
          last_caster_due = due;
          caster_job[c][caster_tail[c] % DEPTH] = '{due, 6'(t)};
          caster_tail[c]++;
          next_caster = (next_caster + 1) % N;
        end else if (kind_pick < 75) begin
          field[t].kind = 2'd2;
          field[t].status = 2'($urandom_range(0, 1));
          ts_job[ts_tail % DEPTH] = '{cycle + 8 + $urandom_range(0, 4), 6'(t)};
          ts_tail++;
        end else if (kind_pick < 93) begin
          field[t].kind = 2'd0;
          field[t].status = 2'($urandom_range(0, 1));
          str_job[str_tail % DEPTH] = '{cycle + 4 + $urandom_range(0, string_latency_max), 6'(t)};
          str_tail++;
        end else begin
          field[t].kind = 2'd3;
          field[t].status = 2'd3;
          field[t].data = 64'd0;
          field[t].column = 6'd0;
          derr_job[derr_tail % DEPTH] = '{cycle + 2 + $urandom_range(0, 3), 6'(t)};
          derr_tail++;
        end
        case (field[t].status)
          2'd1: nulls_expected[field[t].column]++;
          2'd2: soft_expected++;
          2'd3: desc_expected++;
          default: ;
        endcase
        accept_now = 1'b1;
        accept_tag = 6'(t);
        accepted++;
        last_accept = cycle;
      end
    end
  end

  // Casters, one-cycle pulses, at most one result a cycle over all casters
  always @(negedge clk) begin : casters
    cres_valid = '0;
    cres_data = 'x;
    cres_tag = 'x;
    cres_column = 'x;
    cres_status = 'x;
    for (int c = 0; c < N; c++) begin
      if (caster_head[c] != caster_tail[c] && caster_job[c][caster_head[c] % DEPTH].due <= cycle) begin
        automatic int t = caster_job[c][caster_head[c] % DEPTH].tag;
        if (caster_job[c][caster_head[c] % DEPTH].due < cycle) fail("caster job late in the testbench");
        cres_valid[c] = 1'b1;
        cres_data[64*c +: 64] = field[t].data;
        cres_tag[6*c +: 6] = 6'(t);
        cres_column[6*c +: 6] = field[t].column;
        cres_status[2*c +: 2] = field[t].status;
        field[t].presented = cycle;
        caster_head[c]++;
      end
    end
  end

  // Other sources hold their result until taken
  always @(negedge clk) begin
    tres_valid = ts_head != ts_tail && ts_job[ts_head % DEPTH].due <= cycle;
    tres_tag = tres_valid ? ts_job[ts_head % DEPTH].tag : 'x;
    tres_data = tres_valid ? field[tres_tag].data : 'x;
    tres_column = tres_valid ? field[tres_tag].column : 'x;
    tres_status = tres_valid ? field[tres_tag].status : 'x;
    sres_valid = str_head != str_tail && str_job[str_head % DEPTH].due <= cycle;
    sres_tag = sres_valid ? str_job[str_head % DEPTH].tag : 'x;
    sres_data = sres_valid ? field[sres_tag].data : 'x;
    sres_column = sres_valid ? field[sres_tag].column : 'x;
    sres_status = sres_valid ? field[sres_tag].status : 'x;
    derr_valid = derr_head != derr_tail && derr_job[derr_head % DEPTH].due <= cycle;
    derr_tag = derr_valid ? derr_job[derr_head % DEPTH].tag : 'x;
  end

  always @(posedge clk) begin
    if (tres_valid && tres_ready) ts_head <= ts_head + 1;
    if (sres_valid && sres_ready) str_head <= str_head + 1;
    if (derr_valid && derr_ready) derr_head <= derr_head + 1;
  end

  // Column writer
  int stall_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: east_val_ready = 1'b1;
      1: east_val_ready = $urandom_range(0, 99) < 50;
      2: east_val_ready = $urandom_range(0, 99) < 90;
      3: begin
        if (stall_left > 0) begin
          east_val_ready = 1'b0;
          stall_left--;
        end else begin
          east_val_ready = 1'b1;
        end
      end
      default: east_val_ready = 1'b0;
    endcase
  end

  // Output checks
  logic        held_valid = 1'b0;
  logic [79:0] held_value;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !east_val_valid) fail("east_val_valid dropped without a handshake");
      if (held_valid && east_val_valid && held_value !== {east_val_data, east_val_tag, east_val_column, east_val_kind, east_val_status}) begin
        fail("east_val changed while stalled");
      end
      held_valid <= east_val_valid && !east_val_ready;
      held_value <= {east_val_data, east_val_tag, east_val_column, east_val_kind, east_val_status};
      ready_run <= east_val_ready && (ready_run || (accepted == delivered && dut.store_count == 0));
      if (!east_val_ready) stall_cycles++;
      if (dut.span_next > 6'd30) span_blocked++;
      if (late_valid && !accept_now) late_cycles++;
      if (east_val_valid && east_val_ready) begin
        automatic int t = east_val_tag;
        if (!field[t].used) begin
          fail($sformatf("tag %0d delivered but not in flight", t));
        end else begin
          if (east_val_data !== field[t].data || east_val_column !== field[t].column
              || east_val_kind !== field[t].kind || east_val_status !== field[t].status) begin
            fail($sformatf("tag %0d delivered with wrong contents", t));
          end
          if (field[t].kind == 2'd1 && field[t].ready_since && ready_run) begin
            automatic int latency = cycle - field[t].presented;
            float_checked++;
            if (latency < 8) float_latency[latency]++;
            if (latency != 2) begin
              fail($sformatf("float tag %0d took %0d cycles from the caster", t, latency));
            end
          end
          field[t].used = 0;
          delivered++;
        end
      end

      // Entry into the result store and the rule state
      if (dut.merge_valid) field[dut.merge.tag].entered = 1;
      if (dut.spill) begin
        spills++;
        tb_spilled = 1;
      end else if (dut.store_count == 0 && !dut.read_pending) begin
        tb_spilled = 0;
      end
      if (32'(dut.store_count) > store_max) store_max = 32'(dut.store_count);
      if (32'(dut.out_valid) + 32'(dut.queue_count) >= 2) tb_crowded = 1;
      else if (!dut.out_valid && dut.queue_count == 0 && dut.store_count == 0 && !dut.read_pending) tb_crowded = 0;

      // Counter pulses
      if (32'(err_inc) + 32'(desc_err_inc) + 32'(soft_inc) > 1) fail("two counter pulses in one cycle");
      if (err_inc) nulls_counted[err_column]++;
      if (desc_err_inc) desc_counted++;
      if (soft_inc) soft_counted++;

      if (idle && seen != delivered) fail("idle with fields in flight");
      if (acc_valid) seen++;
    end
  end

  // Phases
  task automatic drain();
    int waited;
    stop_accepting = 1;
    ready_mode = 0;
    waited = 0;
    while ((accepted != delivered || !idle) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (accepted != delivered) fail($sformatf("%0d fields never returned", accepted - delivered));
    repeat (3) @(posedge clk);
    if (!idle) fail("not idle after the drain");
    stop_accepting = 0;
  endtask

  int rate_start;
  int rate_accepted;

  initial begin
    if ($test$plusargs("late")) late_accept = 1;
    stop_accepting = 1;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (!idle) fail("not idle after reset");
    stop_accepting = 0;

    // Free flow, acceptance at full rate
    ready_mode = 0;
    rate_start = accepted;
    repeat (4000) @(posedge clk);
    rate_accepted = accepted - rate_start;
    drain();

    // Random column writer
    ready_mode = 2;
    repeat (6000) @(posedge clk);
    ready_mode = 1;
    string_latency_max = 200;
    repeat (6000) @(posedge clk);
    string_latency_max = 40;
    drain();

    // Long stalls
    for (int n = 0; n < 6; n++) begin
      ready_mode = 3;
      repeat ($urandom_range(50, 300)) @(posedge clk);
      stall_left = (n == 0) ? 600 : $urandom_range(20, 600);
      repeat (1200) @(posedge clk);
    end
    drain();

    // A full window of slow strings, then a stall
    for (int n = 0; n < 40; n++) begin
      string_heavy = 1;
      string_latency_max = 150;
      ready_mode = 0;
      repeat (70) @(posedge clk);
      string_heavy = 0;
      string_latency_max = 40;
      ready_mode = 3;
      stall_left = 600;
      repeat (800) @(posedge clk);
    end
    drain();

    // Everything stalled with a full window in flight
    stop_accepting = 0;
    ready_mode = 4;
    repeat (700) @(posedge clk);
    drain();

    for (int c = 0; c < 64; c++) begin
      if (nulls_counted[c] != nulls_expected[c]) fail($sformatf("column %0d counted %0d nulls, expected %0d", c, nulls_counted[c], nulls_expected[c]));
    end
    if (desc_counted != desc_expected || soft_counted != soft_expected) fail("descriptor error or software counts differ");
    if (spills == 0) fail("nothing spilled into the store");
    if (float_checked == 0) fail("no float latency checked");
    $display("result N=%0d %s: %0d fields, %0d floats timed (latency 2: %0d, 3: %0d, 4: %0d), %0d spills, store peak %0d, %0d stalled cycles, %0d accepted in the first 4000 cycles, %0d cycles at the window limit, %0d errors",
             N, late_accept ? "late" : "on time", accepted, float_checked, float_latency[2], float_latency[3], float_latency[4],
             spills, store_max, stall_cycles, rate_accepted, span_blocked, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "result mismatches");
    end
    $display("PASS");
    $finish;
  end

endmodule
