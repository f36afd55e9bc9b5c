// Unit testbench of the number path: two casters and the power-of-five table
module tb_number_path;

  localparam int N_CASTERS   = 2;
  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY     = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Table
  logic         load_start;
  logic         load_valid;
  logic [127:0] load_data;
  logic         table_ready;

  logic [N_CASTERS-1:0]     tbl_strobe;
  logic [10*N_CASTERS-1:0]  tbl_index;
  logic [128*N_CASTERS-1:0] tbl_data;

  jce_pow5_table #(
    .N_CASTERS (N_CASTERS)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .load_start  (load_start),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .table_ready (table_ready),
    .strobe      (tbl_strobe),
    .index       (tbl_index),
    .rdata       (tbl_data)
  );

  // Casters, each with its own text bus
  logic [N_CASTERS-1:0] in_valid;
  logic [255:0]         in_text [N_CASTERS];
  logic [5:0]           in_length [N_CASTERS];
  logic                 in_long [N_CASTERS];
  logic [5:0]           in_tag [N_CASTERS];
  logic [5:0]           in_column [N_CASTERS];
  logic [N_CASTERS-1:0] out_valid;
  logic [63:0]          out_data [N_CASTERS];
  logic [5:0]           out_tag [N_CASTERS];
  logic [5:0]           out_column [N_CASTERS];
  logic [1:0]           out_status [N_CASTERS];
  logic [N_CASTERS-1:0] busy;
  logic [N_CASTERS-1:0] caster_clk;

  for (genvar i = 0; i < N_CASTERS; i++) begin : g_caster
    jce_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid[i] | busy[i] | ~rst_n),
      .test_en (1'b0),
      .gclk    (caster_clk[i])
    );

    jce_caster u_caster (
      .clk         (caster_clk[i]),
      .rst_n       (rst_n),
      .test_en     (1'b0),
      .in_valid    (in_valid[i]),
      .in_text     (in_text[i]),
      .in_length   (in_length[i]),
      .in_long     (in_long[i]),
      .in_tag      (in_tag[i]),
      .in_column   (in_column[i]),
      .table_ready (table_ready),
      .tbl_strobe  (tbl_strobe[i]),
      .tbl_index   (tbl_index[10*i +: 10]),
      .tbl_data    (tbl_data[128*i +: 128]),
      .out_valid   (out_valid[i]),
      .out_data    (out_data[i]),
      .out_tag     (out_tag[i]),
      .out_column  (out_column[i]),
      .out_status  (out_status[i]),
      .busy        (busy[i])
    );
  end

  // Stimulus, driven from flops like the fetch and the window. A gated
  // clock that rises after the stimulus process has run would otherwise see
  // the new values in the simulator.
  logic         drive_load_start = 1'b0;
  logic         drive_load_valid = 1'b0;
  logic [127:0] drive_load_data = '0;
  logic [N_CASTERS-1:0] drive_valid = '0;
  logic [255:0]         drive_text [N_CASTERS];
  logic [5:0]           drive_length [N_CASTERS];
  logic                 drive_long [N_CASTERS];
  logic [5:0]           drive_tag [N_CASTERS];
  logic [5:0]           drive_column [N_CASTERS];

  always_ff @(posedge clk) begin
    load_start <= drive_load_start;
    load_valid <= drive_load_valid;
    load_data  <= drive_load_data;
    in_valid   <= drive_valid;
    in_text    <= drive_text;
    in_length  <= drive_length;
    in_long    <= drive_long;
    in_tag     <= drive_tag;
    in_column  <= drive_column;
  end

  // Vectors: flags, length, status, float64 bits, text
  logic [127:0] table_entries [651];
  logic [339:0] vectors [MAX_VECTORS];
  int           vector_count;

  // Expected results in flight, by caster
  int  expect_index [N_CASTERS][$];
  int  expect_cycle [N_CASTERS][$];
  int  cycle = 0;
  int  passed = 0;
  int  failed = 0;
  int  conflicts = 0;
  int  handovers = 0;
  int  stray_strobes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Table strobes
  // A caster strobes three cycles after its input, and the stimulus never
  // lets two strobes select one bank in a cycle. A bank read by one caster
  // in the cycle after another is counted, so that the read data is seen to
  // return to the right caster.
  logic [N_CASTERS-1:0] input_delay [3];
  logic [N_CASTERS-1:0] last_strobe = '0;
  logic [1:0]           last_bank [N_CASTERS];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < N_CASTERS; i++) begin
        if (tbl_strobe[i] && !input_delay[2][i]) begin
          stray_strobes <= stray_strobes + 1;
        end
        for (int j = 0; j < N_CASTERS; j++) begin
          if (j > i && tbl_strobe[i] && tbl_strobe[j] && tbl_index[10*i+8 +: 2] == tbl_index[10*j+8 +: 2]) begin
            conflicts <= conflicts + 1;
          end
          if (j != i && tbl_strobe[i] && last_strobe[j] && tbl_index[10*i+8 +: 2] == last_bank[j]) begin
            handovers <= handovers + 1;
          end
        end
        last_bank[i] <= tbl_index[10*i+8 +: 2];
      end
      last_strobe <= tbl_strobe;
    end
    input_delay[0] <= rst_n ? in_valid : '0;
    input_delay[1] <= input_delay[0];
    input_delay[2] <= input_delay[1];
  end

  function automatic string vector_text(int index);
    string text;
    logic [339:0] vector;
    vector = vectors[index];
    text = "";
    for (int b = 0; b < int'(vector[329:324]); b++) begin
      text = $sformatf("%s%c", text, vector[8*b +: 8]);
    end
    return text;
  endfunction

  // Start cycle as the caster sees it
  always @(posedge clk) begin
    for (int i = 0; i < N_CASTERS; i++) begin
      if (rst_n && in_valid[i]) begin
        expect_cycle[i].push_back(cycle);
      end
    end
  end

  // Result check
  always @(posedge clk) begin
    for (int i = 0; i < N_CASTERS; i++) begin
      if (rst_n && out_valid[i]) begin
        if (expect_index[i].size() == 0) begin
          $display("caster %0d: result with nothing in flight at cycle %0d", i, cycle);
          failed++;
        end else begin
          int index;
          int start;
          logic [339:0] vector;
          index  = expect_index[i].pop_front();
          start  = expect_cycle[i].pop_front();
          vector = vectors[index];
          if (out_status[i] !== vector[323:320] || out_data[i] !== vector[319:256] ||
              out_tag[i] !== 6'(index) || out_column[i] !== 6'(index + 1) ||
              cycle - start != LATENCY) begin
            $display("FAIL caster %0d vector %0d \"%s\": status %0d data %016h latency %0d, expected %0d %016h %0d",
                     i, index, vector_text(index), out_status[i], out_data[i], cycle - start,
                     vector[323:320], vector[319:256], LATENCY);
            failed++;
          end else begin
            passed++;
          end
        end
      end
    end
  end

  task automatic start_number(int caster, int index);
    logic [339:0] vector;
    vector = vectors[index];
    drive_valid[caster]  <= 1'b1;
    drive_text[caster]   <= vector[255:0];
    drive_length[caster] <= vector[329:324];
    drive_long[caster]   <= vector[332];
    drive_tag[caster]    <= 6'(index);
    drive_column[caster] <= 6'(index + 1);
    expect_index[caster].push_back(index);
  endtask

  task automatic idle_inputs();
    drive_valid <= '0;
    for (int i = 0; i < N_CASTERS; i++) begin
      drive_text[i]   <= {8{32'hdeadbeef}};
      drive_length[i] <= 6'h3f;
      drive_long[i]   <= 1'b1;
    end
  endtask

  task automatic drain();
    repeat (LATENCY + 4) @(posedge clk);
  endtask

  int seed;
  int next_vector;
  int spacing;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    for (int i = 0; i < 651; i++) begin
      table_entries[i] = '0;
    end
    $readmemh("table.hex", table_entries);
    $readmemh("vectors.hex", vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][339:332] != 8'hff) begin
      vector_count++;
    end
    if (vector_count == 0 || table_entries[650] == '0) begin
      $fatal(1, "vectors or table missing");
    end

    idle_inputs();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Table not loaded yet
    next_vector = 0;
    while (vector_count > next_vector && vectors[next_vector][333]) begin
      @(posedge clk);
      start_number(0, next_vector);
      next_vector++;
      @(posedge clk);
      idle_inputs();
      repeat (3) @(posedge clk);
    end
    drain();

    // Load with gaps, a restart and extra beats at the end
    @(posedge clk);
    drive_load_start <= 1'b1;
    @(posedge clk);
    drive_load_start <= 1'b0;
    for (int n = 0; n < 20; n++) begin
      drive_load_valid <= 1'b1;
      drive_load_data  <= ~table_entries[n];
      @(posedge clk);
    end
    drive_load_valid <= 1'b0;
    drive_load_start <= 1'b1;
    @(posedge clk);
    drive_load_start <= 1'b0;
    for (int n = 0; n < 655; n++) begin
      drive_load_valid <= 1'b1;
      drive_load_data  <= n < 651 ? table_entries[n] : ~table_entries[0];
      @(posedge clk);
      if (n == 649 && table_ready) begin
        $display("FAIL table_ready before the last entry");
        failed++;
      end
      if ($urandom_range(7) == 0) begin
        drive_load_valid <= 1'b0;
        @(posedge clk);
      end
    end
    drive_load_valid <= 1'b0;
    repeat (2) @(posedge clk);
    if (!table_ready) begin
      $display("FAIL table_ready low after the load");
      failed++;
    end

    // Casters in turn at the descriptor rate, one number every two cycles
    while (next_vector + 1 < vector_count / 2) begin
      @(posedge clk);
      start_number(next_vector % N_CASTERS, next_vector);
      next_vector++;
      @(posedge clk);
      idle_inputs();
    end

    // Random spacing, at most one number a cycle over both casters and
    // inputs of one caster at least four cycles apart
    begin
      int ready_at [N_CASTERS];
      int pick;
      ready_at[0] = cycle + 4;
      ready_at[1] = cycle + 4;
      while (next_vector < vector_count) begin
        @(posedge clk);
        idle_inputs();
        pick = $urandom_range(N_CASTERS - 1);
        if (cycle >= ready_at[pick] && $urandom_range(2) != 0) begin
          start_number(pick, next_vector);
          next_vector++;
          spacing = $urandom_range(3) == 0 ? 4 + $urandom_range(6) : 4;
          ready_at[pick] = cycle + spacing;
        end
      end
      @(posedge clk);
      idle_inputs();
    end
    drain();

    if (busy !== '0) begin
      $display("FAIL busy still high when idle");
      failed++;
    end
    for (int i = 0; i < N_CASTERS; i++) begin
      if (expect_index[i].size() != 0) begin
        $display("FAIL caster %0d: %0d results missing", i, expect_index[i].size());
        failed += expect_index[i].size();
      end
    end
    if (conflicts != 0 || stray_strobes != 0) begin
      $display("FAIL %0d cycles with two strobes on one bank, %0d strobes not three cycles after an input",
               conflicts, stray_strobes);
      failed++;
    end
    // The forced-table run has only six numbers
    if (handovers == 0 && vector_count > 100) begin
      $display("FAIL no bank was read by two casters in consecutive cycles");
      failed++;
    end

    $display("bank handovers %0d, conflicts %0d", handovers, conflicts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "number path failed");
    end
    $finish;
  end

endmodule
