// Register file and counter bank in core_clk.
// An access starts on the rising edge of the synchronized request, which
// copies the held address and data. The counters share one adder, so an
// access to a counter waits for a cycle in which no other counter is
// incremented. Read data is captured a cycle after the access, and the
// acknowledge follows it and falls with the request.
module jce_regs #(
  parameter int N_CASTERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         xreq,
  input  logic         xwrite,
  input  logic [7:0]   xaddr,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,

  input  logic         err_inc,
  input  logic [5:0]   err_column,
  input  logic         desc_err_inc,
  input  logic         soft_inc,

  input  logic         engine_idle,
  input  logic         table_ready,

  output logic         enable,
  output logic         table_load,
  output logic         load_start,
  output logic [127:0] type_map
);

  localparam int COUNTERS = 66;
  localparam int DESC_INDEX = 64;
  localparam int SOFT_INDEX = 65;

  // Request crossing
  logic xreq_sync;

  jce_sync u_req_sync (
    .clk (clk),
    .d   (xreq),
    .q   (xreq_sync)
  );

  // Access sequencing
  // A core reset drops an access that is not performed yet, which starts
  // again once the reset ends. One already performed keeps its read data and
  // its acknowledge, which falls only with the request, because a cut
  // acknowledge could be caught or missed by reg_clk depending on phase.
  logic        started;
  logic        pending;
  logic        perform;
  logic        performed;
  logic        read_captured;
  logic        start;

  assign start = rst_n & xreq_sync & ~started;

  always_ff @(posedge clk) begin
    started       <= xreq_sync & (start | (started & (rst_n | ~pending)));
    pending       <= rst_n & (start | (pending & ~perform));
    performed     <= perform;
    read_captured <= performed;
    xack          <= xreq_sync & (xack | read_captured);
  end

  // Access copy and decode
  // The crossing fields are held by the protocol once the request is seen,
  // so they are decoded straight into registers.
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_counter;
  logic [6:0]  acc_index;

  always_ff @(posedge clk) begin
    if (start) begin
      acc_write   <= xwrite;
      acc_addr    <= xaddr;
      acc_wdata   <= xwdata;
      acc_counter <= (xaddr[7:6] == 2'b01) || (xaddr == 8'h08) || (xaddr == 8'h09);
      if (xaddr == 8'h08) begin
        acc_index <= 7'(DESC_INDEX);
      end else if (xaddr == 8'h09) begin
        acc_index <= 7'(SOFT_INDEX);
      end else begin
        acc_index <= {1'b0, xaddr[5:0]};
      end
    end
  end

  // Increment request
  logic       increment;
  logic [6:0] increment_index;

  always_comb begin
    increment       = err_inc | desc_err_inc | soft_inc;
    increment_index = {1'b0, err_column};
    if (desc_err_inc) begin
      increment_index = 7'(DESC_INDEX);
    end else if (soft_inc) begin
      increment_index = 7'(SOFT_INDEX);
    end
  end

  // A counter access may meet an increment of the same counter, never another
  assign perform = rst_n & pending & (~acc_counter | ~increment | (increment_index == acc_index));

  // Counter operation
  // The counter is selected one-hot from a register, so the read mux is an
  // AND-OR tree. A counter read selects its counter without updating it.
  logic                op_update;
  logic                op_increment;
  logic [15:0]         op_subtract;
  logic [COUNTERS-1:0] op_select;
  logic                op_write;
  logic [6:0]          op_index;

  assign op_write = perform & acc_counter & acc_write;
  assign op_index = increment ? increment_index : acc_index;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      op_select[i] <= rst_n && (increment || (perform && acc_counter)) && op_index == 7'(i);
    end
    op_update    <= increment | op_write;
    op_increment <= increment;
    op_subtract  <= op_write ? acc_wdata[15:0] : 16'd0;
  end

  // Shared counter arithmetic
  logic [COUNTERS-1:0][15:0] counter;
  logic [15:0] counter_old;
  logic [17:0] counter_sum;
  logic [15:0] counter_new;

  always_comb begin
    counter_old = 16'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_old = counter_old | (counter[i] & {16{op_select[i]}});
    end
  end

  assign counter_sum = {2'b00, counter_old} + 18'(op_increment) - {2'b00, op_subtract};

  always_comb begin
    if (!rst_n || counter_sum[17]) begin
      counter_new = 16'd0;
    end else if (counter_sum[16]) begin
      counter_new = 16'hffff;
    end else begin
      counter_new = counter_sum[15:0];
    end
  end

  // Counter bank, one clock gate a counter
  // Each counter is clocked only when it is written, so the flops take the
  // shared result with no hold mux. Reset opens every gate.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] value;

    jce_clock_gate u_gate (
      .clk     (clk),
      .enable  ((op_select[i] & op_update) | ~rst_n),
      .test_en (test_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      value <= counter_new;
    end

    assign counter[i] = value;
  end

  // Control and type map
  logic control_write;
  logic map_write;

  assign control_write = perform & acc_write & (acc_addr == 8'h01);
  assign map_write     = perform & acc_write & (acc_addr[7:2] == 6'b000001);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable     <= 1'b1;
      table_load <= 1'b0;
      load_start <= 1'b0;
    end else begin
      load_start <= control_write & acc_wdata[1] & ~table_load & engine_idle;
      if (control_write) begin
        enable     <= acc_wdata[0];
        table_load <= acc_wdata[1] & (table_load | engine_idle);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_map
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        type_map[32*k +: 32] <= 32'd0;
      end else if (map_write && acc_addr[1:0] == 2'(k)) begin
        type_map[32*k +: 32] <= acc_wdata;
      end
    end
  end

  // Read data
  // A counter is read as the operation of its access applies, so the value
  // is the one before that operation.
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (acc_counter) begin
      read_data = {16'd0, counter_old};
    end else begin
      case (acc_addr)
        8'h00: read_data = {16'd0, 8'd1, 8'(N_CASTERS)};
        8'h01: read_data = {30'd0, table_load, enable};
        8'h02: read_data = {30'd0, table_ready, engine_idle};
        8'h04: read_data = type_map[31:0];
        8'h05: read_data = type_map[63:32];
        8'h06: read_data = type_map[95:64];
        8'h07: read_data = type_map[127:96];
        default: read_data = 32'd0;
      endcase
    end
  end

  // Held through core reset so that reg_clk never samples a moving value
  always_ff @(posedge clk) begin
    if (performed) begin
`ifdef JCE_REVISION
      // REVISION (0x0c) reads 1 at a level with release 1.4's function
      // (jce2_fast), the same read data as eco/revision_rtl.patch gives
      xrdata <= {read_data[31:1], read_data[0] | (acc_addr == 8'h0c)};
`else
      xrdata <= read_data;
`endif
    end
  end

endmodule
