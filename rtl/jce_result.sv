// Result merge, output queue, result store and acceptance limits.
// The merge takes one result a cycle into its register, a caster result
// first, since at most one arrives in a cycle. From there a result goes to the output register or the seven-entry
// queue behind it, and spills into the SRAM store only when both could be
// full. The store is read back every cycle while it holds entries, and every
// SRAM decision comes from registers, so east_val_ready only steers the
// output register and the queue pointers.
module jce_result #(
  parameter int N_CASTERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [N_CASTERS-1:0]    cres_valid,
  input  logic [64*N_CASTERS-1:0] cres_data,
  input  logic [6*N_CASTERS-1:0]  cres_tag,
  input  logic [6*N_CASTERS-1:0]  cres_column,
  input  logic [2*N_CASTERS-1:0]  cres_status,

  input  logic         tres_valid,
  output logic         tres_ready,
  input  logic [63:0]  tres_data,
  input  logic [5:0]   tres_tag,
  input  logic [5:0]   tres_column,
  input  logic [1:0]   tres_status,

  input  logic         sres_valid,
  output logic         sres_ready,
  input  logic [63:0]  sres_data,
  input  logic [5:0]   sres_tag,
  input  logic [5:0]   sres_column,
  input  logic [1:0]   sres_status,

  input  logic         derr_valid,
  output logic         derr_ready,
  input  logic [5:0]   derr_tag,

  input  logic         acc_valid,
  input  logic [5:0]   acc_tag,
  output logic         accept_ok,

  output logic         east_val_valid,
  input  logic         east_val_ready,
  output logic [63:0]  east_val_data,
  output logic [5:0]   east_val_tag,
  output logic [5:0]   east_val_column,
  output logic [1:0]   east_val_kind,
  output logic [1:0]   east_val_status,

  output logic         err_inc,
  output logic [5:0]   err_column,
  output logic         desc_err_inc,
  output logic         soft_inc,

  output logic         idle
);

  localparam int QUEUE = 7;
  localparam int PLACES = 264;

  localparam logic [1:0] KIND_STRING = 2'd0;
  localparam logic [1:0] KIND_FLOAT = 2'd1;
  localparam logic [1:0] KIND_TIMESTAMP = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;
  localparam logic [1:0] STATUS_NULL = 2'd1;
  localparam logic [1:0] STATUS_SOFTWARE = 2'd2;
  localparam logic [1:0] STATUS_DESC_ERROR = 2'd3;

  typedef struct packed {
    logic [63:0] data;
    logic [5:0]  tag;
    logic [5:0]  column;
    logic [1:0]  kind;
    logic [1:0]  status;
  } result_t;

  // Tags in flight
  logic [63:0] pending;
  logic [5:0]  oldest;
  logic [5:0]  next_tag;

  // Source slots
  logic    ts_full;
  logic    str_full;
  logic    derr_full;
  result_t ts_slot;
  result_t str_slot;
  logic [5:0] derr_slot_tag;

  assign tres_ready = ~ts_full;
  assign derr_ready = ~derr_full;

  // Caster results. The fetch spaces numbers so that no two casters deliver
  // in one cycle, and the merge only ORs them together.
  logic    caster_any;
  result_t caster_result;

  always_comb begin
    caster_any    = |cres_valid;
    caster_result = '0;
    for (int i = 0; i < N_CASTERS; i++) begin
      if (cres_valid[i]) begin
        caster_result = caster_result | {cres_data[64*i +: 64], cres_tag[6*i +: 6], cres_column[6*i +: 6],
                                         KIND_FLOAT, cres_status[2*i +: 2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !test_en) begin
      assert ($onehot0(cres_valid))
        else $error("jce_result: two caster results in one cycle");
    end
  end

  // Merge choice
  logic    merge_take;
  result_t merge_next;
  logic    ts_chosen;
  logic    str_chosen;
  logic    derr_chosen;

  assign ts_chosen   = ~caster_any & ts_full;
  assign str_chosen  = ~caster_any & ~ts_full & str_full;
  assign derr_chosen = ~caster_any & ~ts_full & ~str_full & derr_full;
  assign merge_take  = caster_any | ts_full | str_full | derr_full;

  // The string slot refills in the cycle it is chosen, so that a run of short
  // strings passes at one result a cycle
  assign sres_ready = ~str_full | str_chosen;

  always_comb begin
    merge_next = caster_result;
    if (ts_chosen) begin
      merge_next = ts_slot;
    end else if (str_chosen) begin
      merge_next = str_slot;
    end else if (derr_chosen) begin
      merge_next = {64'd0, derr_slot_tag, 6'd0, KIND_NONE, STATUS_DESC_ERROR};
    end
  end

  // Source slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_full   <= 1'b0;
      str_full  <= 1'b0;
      derr_full <= 1'b0;
    end else begin
      ts_full   <= (tres_valid & ~ts_full) | (ts_full & ~ts_chosen);
      str_full  <= (sres_valid & sres_ready) | (str_full & ~str_chosen);
      derr_full <= (derr_valid & ~derr_full) | (derr_full & ~derr_chosen);
    end
  end

  always_ff @(posedge clk) begin
    if (!ts_full) begin
      ts_slot <= {tres_data, tres_tag, tres_column, KIND_TIMESTAMP, tres_status};
    end
    if (sres_ready) begin
      str_slot <= {sres_data, sres_tag, sres_column, KIND_STRING, sres_status};
    end
    if (!derr_full) begin
      derr_slot_tag <= derr_tag;
    end
  end

  // Merge register
  logic    merge_valid;
  result_t merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge_take;
    end
    merge <= merge_next;
  end

  // Counter increments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_inc      <= 1'b0;
      desc_err_inc <= 1'b0;
      soft_inc     <= 1'b0;
    end else begin
      err_inc      <= merge_valid && merge.status == STATUS_NULL;
      desc_err_inc <= merge_valid && merge.status == STATUS_DESC_ERROR;
      soft_inc     <= merge_valid && merge.status == STATUS_SOFTWARE;
    end
    err_column <= merge.column;
  end

  // Queue state
  logic       out_valid;
  result_t    out;
  result_t    queue [QUEUE];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [2:0] queue_count;

  // Store state
  logic [7:0] store_write;
  logic [7:0] store_read;
  logic [8:0] store_count;
  logic       read_pending;
  result_t    store_data;

  // Store decisions, assuming the output register is not taken
  // A result spills only when the output register and the queue could be
  // full without a handshake, and a read is issued only when its data will
  // find a place next cycle even if the column writer stalls.
  logic [3:0] held_places;
  logic       merge_place;
  logic       spill;
  logic       read_issue;

  assign held_places = 4'(out_valid) + 4'(queue_count) + 4'(read_pending);
  assign merge_place = merge_valid & (held_places < 4'd8);
  assign spill       = merge_valid & ~merge_place;
  assign read_issue  = (store_count != 9'd0) & ~spill & ((held_places + 4'(merge_place)) < 4'd8);

  // Result store, value in R0 and sideband in R1
  logic        store_ce;
  logic [7:0]  store_addr;
  logic [63:0] value_rdata;
  logic [63:0] side_rdata;
  logic [15:0] side_wdata;

  assign store_ce   = spill | read_issue;
  assign store_addr = spill ? store_write : store_read;
  assign side_wdata = {merge.tag, merge.column, merge.kind, merge.status};
  assign store_data = {value_rdata, side_rdata[15:0]};

  jce_sram_256x64 u_value_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (spill),
    .addr  (store_addr),
    .wdata (merge.data),
    .rdata (value_rdata)
  );

  jce_sram_256x64 u_side_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (spill),
    .addr  (store_addr),
    .wdata ({48'd0, side_wdata}),
    .rdata (side_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write  <= 8'd0;
      store_read   <= 8'd0;
      store_count  <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      store_write  <= store_write + 8'(spill);
      store_read   <= store_read + 8'(read_issue);
      store_count  <= store_count + 9'(spill) - 9'(read_issue);
      read_pending <= read_issue;
    end
  end

  // Output register and queue
  // Store data and the merge register are always written at the queue tail,
  // and the handshake only moves the pointers and loads the output register.
  // When the queue is empty and the output register takes the first of them,
  // the head skips that copy. This keeps east_val_ready off the queue writes.
  function automatic logic [2:0] queue_step(input logic [2:0] index, input logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(index) + 4'(step);
    return (sum >= 4'(QUEUE)) ? 3'(sum - 4'(QUEUE)) : 3'(sum);
  endfunction

  logic       out_free;
  logic       queue_empty;
  logic [1:0] arriving;
  logic       bypass;
  logic       out_load;
  logic       out_valid_next;
  logic [2:0] queue_count_next;
  logic [2:0] merge_slot;
  result_t    queue_first;
  result_t    out_candidate;

  assign out_free    = ~out_valid | east_val_ready;
  assign queue_empty = queue_count == 3'd0;
  assign arriving    = 2'(read_pending) + 2'(merge_place);
  assign bypass      = queue_empty & (arriving != 2'd0);
  assign out_load    = ~queue_empty | bypass;
  assign merge_slot  = queue_step(queue_tail, 2'(read_pending));

  always_comb begin
    queue_first = queue[0];
    for (int q = 1; q < QUEUE; q++) begin
      if (queue_head == 3'(q)) begin
        queue_first = queue[q];
      end
    end
    if (!queue_empty) begin
      out_candidate = queue_first;
    end else if (read_pending) begin
      out_candidate = store_data;
    end else begin
      out_candidate = merge;
    end
  end

  always_comb begin
    if (out_free) begin
      out_valid_next   = out_load;
      queue_count_next = queue_count + 3'(arriving) - 3'(out_load);
    end else begin
      out_valid_next   = 1'b1;
      queue_count_next = queue_count + 3'(arriving);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      out_valid   <= out_valid_next;
      queue_head  <= queue_step(queue_head, 2'(out_free & out_load));
      queue_tail  <= queue_step(queue_tail, arriving);
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out <= out_candidate;
    end
  end

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    always_ff @(posedge clk) begin
      if (read_pending && queue_tail == 3'(q)) begin
        queue[q] <= store_data;
      end else if (merge_place && merge_slot == 3'(q)) begin
        queue[q] <= merge;
      end
    end
  end

  assign east_val_valid  = out_valid;
  assign east_val_data   = out.data;
  assign east_val_tag    = out.tag;
  assign east_val_column = out.column;
  assign east_val_kind   = out.kind;
  assign east_val_status = out.status;

  // Tags in flight
  // A tag is cleared from the merge register and the oldest pointer skips up
  // to four cleared tags a cycle. Both lag the merge, which only makes the
  // window check stricter.
  logic [2:0] oldest_step;
  logic [5:0] oldest_limit;

  assign oldest_limit = next_tag - oldest;

  always_comb begin
    oldest_step = 3'd0;
    for (int s = 0; s < 4; s++) begin
      if (oldest_step == 3'(s) && !pending[oldest + 6'(s)] && oldest_limit > 6'(s)) begin
        oldest_step = 3'(s + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 64'd0;
      oldest   <= 6'd0;
      next_tag <= 6'd0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (acc_valid && acc_tag == 6'(t)) begin
          pending[t] <= 1'b1;
        end else if (merge_valid && merge.tag == 6'(t)) begin
          pending[t] <= 1'b0;
        end
      end
      oldest <= oldest + 6'(oldest_step);
      if (acc_valid) begin
        next_tag <= acc_tag + 6'd1;
      end
    end
  end

  // Acceptance limits
  // Every margin below allows for one acceptance that has not arrived yet.
  logic [8:0] occupancy;
  logic [8:0] occupancy_next;
  logic [5:0] span_next;
  logic       spilled;
  logic       spilled_next;
  logic       crowded;
  logic       crowded_next;
  logic       all_empty_next;

  assign occupancy_next = occupancy + 9'(acc_valid) - 9'(out_valid & east_val_ready);
  assign span_next      = (acc_valid ? acc_tag + 6'd1 : next_tag) - oldest;
  assign all_empty_next = ~out_valid_next & (queue_count_next == 3'd0) & (store_count == 9'd0) & ~spill;
  assign spilled_next   = spill | (spilled & ~((store_count == 9'd0) & ~read_pending));
  assign crowded_next   = ~all_empty_next & (crowded | ((4'(out_valid_next) + 4'(queue_count_next)) >= 4'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 9'd0;
      spilled   <= 1'b0;
      crowded   <= 1'b0;
      accept_ok <= 1'b0;
      idle      <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      spilled   <= spilled_next;
      crowded   <= crowded_next;
      accept_ok <= (occupancy_next < 9'(PLACES - 1)) && (span_next <= 6'd30) && !spilled_next && !crowded_next;
      idle      <= occupancy_next == 9'd0;
    end
  end

endmodule
