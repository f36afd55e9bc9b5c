// Four-state reset test: control outputs known after each reset
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int ACTED_CYCLES = 4;
  localparam int LEAVE_CYCLES = 3;
  localparam int IDLE_CYCLES = 200;
  localparam int REG_TIMEOUT = 64;
  localparam logic [7:0] ADDR_STATUS = 8'h02;

  // Ports, every input known
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         west_data_valid = 1'b0;
  logic         west_data_ready;
  logic [127:0] west_data = '0;
  logic         west_data_last = 1'b0;
  logic [3:0]   west_data_end = '0;
  logic         west_data_flush = 1'b0;
  logic         west_desc_valid = 1'b0;
  logic         west_desc_ready;
  logic [47:0]  west_desc = '0;
  logic         west_desc_last = 1'b0;
  logic         east_str_valid;
  logic         east_str_ready = 1'b1;
  logic [127:0] east_str_data;
  logic         east_val_valid;
  logic         east_val_ready = 1'b1;
  logic [63:0]  east_val_data;
  logic [5:0]   east_val_tag;
  logic [5:0]   east_val_column;
  logic [1:0]   east_val_kind;
  logic [1:0]   east_val_status;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  jce_top dut (.*);

  // Clocks: 943 ps and 4 ns, unrelated phases
  initial begin
    #0.3;
    forever begin
      core_clk = 1'b1;
      #0.471;
      core_clk = 1'b0;
      #0.472;
    end
  end

  initial begin
    #1.1;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // Reset windows, counted in cycles of each clock
  int  core_cycle = 0;
  int  reg_cycle = 0;
  int  core_fall = 0;
  int  core_rise = RESET_CYCLES;
  int  reg_rise = RESET_CYCLES;
  bit  core_checking = 1'b0;
  bit  reg_checking = 1'b0;
  int  core_samples = 0;
  int  reg_samples = 0;
  int  unknown = 0;
  int  not_low = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // Core-side outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples <= core_samples + 1;
      if ($isunknown({west_data_ready, west_desc_ready, east_str_valid, east_val_valid})) begin
        unknown <= unknown + 1;
        $error("cycle %0d: unknown control output west_data_ready=%b west_desc_ready=%b east_str_valid=%b east_val_valid=%b",
               core_cycle, west_data_ready, west_desc_ready, east_str_valid, east_val_valid);
      end else if (core_cycle >= core_fall + ACTED_CYCLES && core_cycle < core_rise + LEAVE_CYCLES - 1
                   && (west_data_ready || west_desc_ready || east_str_valid || east_val_valid)) begin
        not_low <= not_low + 1;
        $error("cycle %0d: a ready or valid is high while the core reset acts", core_cycle);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_samples <= reg_samples + 1;
      if ($isunknown(reg_ack)) begin
        unknown <= unknown + 1;
        $error("reg_clk cycle %0d: reg_ack is %b", reg_cycle, reg_ack);
      end
    end
  end

  // One register read through the four-phase port
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $error("no acknowledge for a read of 0x%02h after %0d reg_clk cycles", address, REG_TIMEOUT);
    end
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  logic [31:0] status;

  initial begin
    // Both resets from time zero. The core leaves reset only after the
    // register port's reset has acted, as the power-up rule requires.
    // From a random start the synchronized reset may read high for its first
    // cycles, so the design's assertions wait until the reset has acted.
    $assertoff;
    fork
      begin
        repeat (ACTED_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
        $asserton;
        repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge core_clk);
        while (!reg_checking) @(posedge core_clk);
        @(negedge core_clk);
        core_rise = core_cycle;
        core_rst_n = 1'b1;
      end
      begin
        repeat (ACTED_CYCLES) @(posedge reg_clk);
        reg_checking = 1'b1;
        repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    // Idle, so every unit's clock gate closes
    repeat (IDLE_CYCLES) @(posedge core_clk);
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b1) begin
      $error("STATUS is %h before the second reset, and idle is not set", status);
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Second core reset on the idle engine
    @(negedge core_clk);
    core_fall = core_cycle;
    core_rise = core_cycle + RESET_CYCLES;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    read_register(ADDR_STATUS, status);
    repeat (8) @(posedge core_clk);

    $display("reset_x: %0d core and %0d reg_clk samples, %0d unknown, %0d high during reset",
             core_samples, reg_samples, unknown, not_low);
    $finish;
  end

endmodule
