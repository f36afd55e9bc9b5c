// Register port and register file across two asynchronous clocks
`timescale 1ps / 1ps
module tb_regs;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int   core_half = 471;
  int   reg_half = 2000;

  initial begin
    #137;
    forever begin
      #(core_half) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(reg_half) reg_clk = ~reg_clk;
    end
  end

  // Reset synchronizers as in the top level
  logic core_rst_sync;
  logic reg_rst_sync;

  jce_sync u_core_rst_sync (.clk(core_clk), .d(core_rst_n), .q(core_rst_sync));
  jce_sync u_reg_rst_sync (.clk(reg_clk), .d(reg_rst_n), .q(reg_rst_sync));

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         xreq;
  logic         xwrite;
  logic [7:0]   xaddr;
  logic [31:0]  xwdata;
  logic         xack;
  logic [31:0]  xrdata;
  logic         err_inc = 1'b0;
  logic [5:0]   err_column = '0;
  logic         desc_err_inc = 1'b0;
  logic         soft_inc = 1'b0;
  logic         engine_idle = 1'b1;
  logic         table_ready = 1'b0;
  logic         enable;
  logic         table_load;
  logic         load_start;
  logic [127:0] type_map;

  jce_reg_port u_port (
    .clk       (reg_clk),
    .rst_n     (reg_rst_sync),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xreq      (xreq),
    .xwrite    (xwrite),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata)
  );

  jce_regs #(.N_CASTERS(2)) u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync),
    .test_en      (1'b0),
    .xreq         (xreq),
    .xwrite       (xwrite),
    .xaddr        (xaddr),
    .xwdata       (xwdata),
    .xack         (xack),
    .xrdata       (xrdata),
    .err_inc      (err_inc),
    .err_column   (err_column),
    .desc_err_inc (desc_err_inc),
    .soft_inc     (soft_inc),
    .engine_idle  (engine_idle),
    .table_ready  (table_ready),
    .enable       (enable),
    .table_load   (table_load),
    .load_start   (load_start),
    .type_map     (type_map)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Reference register file, updated on the cycles in which the core performs
  logic [15:0]  model_counter [66];
  logic [15:0]  model_applied [66];
  logic         model_enable;
  logic         model_table_load;
  logic [127:0] model_type_map;
  logic [31:0]  model_read;
  int           performs = 0;
  int           meets = 0;
  int           saturations = 0;
  int           clamps = 0;
  int           load_starts = 0;
  int           expected_load_starts = 0;

  function automatic int counter_index(input logic [7:0] address);
    if (address[7:6] == 2'b01) return int'(address[5:0]);
    if (address == 8'h08) return 64;
    if (address == 8'h09) return 65;
    return -1;
  endfunction

  always @(posedge core_clk) begin
    automatic int increment_index = -1;
    automatic int access_index;
    model_applied = model_counter;
    if (!core_rst_sync) begin
      foreach (model_counter[i]) model_counter[i] = 16'd0;
      model_enable = 1'b1;
      model_table_load = 1'b0;
      model_type_map = '0;
    end else begin
      if (err_inc) increment_index = int'(err_column);
      if (desc_err_inc) increment_index = 64;
      if (soft_inc) increment_index = 65;
      if (load_start) load_starts++;
      if (u_regs.perform) begin
        automatic logic [7:0] address = u_regs.acc_addr;
        automatic logic [31:0] data = u_regs.acc_wdata;
        performs++;
        access_index = counter_index(address);
        case (address)
          8'h00: model_read = 32'h0000_0102;
          8'h01: model_read = {30'd0, model_table_load, model_enable};
          8'h02: model_read = {30'd0, table_ready, engine_idle};
          8'h04, 8'h05, 8'h06, 8'h07: model_read = model_type_map[32*address[1:0] +: 32];
          default: model_read = (access_index >= 0) ? {16'd0, model_counter[access_index]} : 32'd0;
        endcase
        if (u_regs.acc_write) begin
          if (address == 8'h01) begin
            if (data[1] && !model_table_load && engine_idle) expected_load_starts++;
            model_table_load = data[1] & (model_table_load | engine_idle);
            model_enable = data[0];
          end
          if (address >= 8'h04 && address <= 8'h07) model_type_map[32*address[1:0] +: 32] = data;
          if (access_index >= 0) begin
            automatic int value = int'(model_counter[access_index]) - int'(data[15:0]);
            if (increment_index == access_index) begin
              value++;
              meets++;
              increment_index = -1;
            end
            if (value < 0) clamps++;
            if (value < 0) value = 0;
            if (value > 65535) value = 65535;
            model_counter[access_index] = 16'(value);
          end
        end
      end
      if (increment_index >= 0) begin
        if (model_counter[increment_index] == 16'hffff) saturations++;
        else model_counter[increment_index]++;
      end
    end
  end

  // Every counter matches the model, whose operations apply a cycle later
  always @(negedge core_clk) begin
    if (core_rst_sync) begin
      for (int i = 0; i < 66; i++) begin
        if (u_regs.counter[i] !== model_applied[i]) begin
          fail($sformatf("counter %0d is %0d, model %0d", i, u_regs.counter[i], model_applied[i]));
        end
      end
      if (enable !== model_enable || table_load !== model_table_load || type_map !== model_type_map) begin
        fail("control or type map differs from the model");
      end
    end
  end

  // Increment source
  int increment_mode = 0;
  int increment_column = 0;

  always @(negedge core_clk) begin
    err_inc <= 1'b0;
    desc_err_inc <= 1'b0;
    soft_inc <= 1'b0;
    err_column <= 6'($urandom_range(0, 63));
    case (increment_mode)
      1: begin
        case ($urandom_range(0, 5))
          0: err_inc <= 1'b1;
          1: desc_err_inc <= 1'b1;
          2: soft_inc <= 1'b1;
          default: ;
        endcase
      end
      2: begin
        err_inc <= 1'b1;
        err_column <= 6'(increment_column);
      end
      3: begin
        if ($urandom_range(0, 1) == 0) begin
          err_inc <= 1'b1;
          err_column <= 6'(increment_column);
        end
      end
      default: ;
    endcase
  end

  // Host, driving and sampling on the falling edge of reg_clk
  int accesses = 0;
  int acks = 0;
  logic ack_seen = 1'b0;

  always @(negedge reg_clk) begin
    if (reg_ack && !ack_seen) acks++;
    ack_seen <= reg_ack;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    int waited;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 2000);
    if (!reg_ack) fail($sformatf("no acknowledge for address %02h", address));
    read = reg_rdata;
    accesses++;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < 100);
    if (reg_ack) fail("acknowledge stuck high");
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] read;
    access(1'b0, address, 32'd0, read);
    if (read !== expected) fail($sformatf("read %02h gave %08h, expected %08h", address, read, expected));
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read;
    access(1'b1, address, data, read);
  endtask

  // Read data against the model value at the performing cycle
  task automatic read_model(input logic [7:0] address, output logic [31:0] read);
    access(1'b0, address, 32'd0, read);
    if (read !== model_read) fail($sformatf("read %02h gave %08h, model %08h", address, read, model_read));
  endtask

  initial begin
    logic [31:0] read;
    int mark;
    int early;
    int performed_early;

    repeat (6) @(negedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    // Reset values and plain registers
    check_read(8'h00, 32'h0000_0102);
    check_read(8'h01, 32'h1);
    check_read(8'h02, 32'h1);
    check_read(8'h03, 32'h0);
    check_read(8'h0a, 32'h0);
    check_read(8'hff, 32'h0);
    for (int k = 0; k < 4; k++) check_read(8'(4 + k), 32'h0);
    for (int k = 0; k < 4; k++) write(8'(4 + k), 32'h1234_5678 * (k + 1));
    for (int k = 0; k < 4; k++) check_read(8'(4 + k), 32'h1234_5678 * (k + 1));
    write(8'h00, 32'hffff_ffff);
    check_read(8'h00, 32'h0000_0102);
    write(8'h02, 32'hffff_ffff);
    check_read(8'h02, 32'h1);
    table_ready = 1'b1;
    check_read(8'h02, 32'h3);
    write(8'h01, 32'h0);
    check_read(8'h01, 32'h0);

    // Table load only when idle
    engine_idle = 1'b0;
    write(8'h01, 32'h3);
    check_read(8'h01, 32'h1);
    engine_idle = 1'b1;
    write(8'h01, 32'h3);
    check_read(8'h01, 32'h3);
    engine_idle = 1'b0;
    write(8'h01, 32'h3);
    check_read(8'h01, 32'h3);
    write(8'h01, 32'h1);
    check_read(8'h01, 32'h1);
    engine_idle = 1'b1;

    // Counters under random increments, read and write back
    increment_mode = 1;
    for (int n = 0; n < 300; n++) begin
      automatic logic [7:0] address = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(8, 9)) : 8'(8'h40 + $urandom_range(0, 63));
      read_model(address, read);
      if ($urandom_range(0, 1) == 0) write(address, read);
      else write(address, 32'($urandom_range(0, 70)));
    end

    // Meeting increments on one counter
    increment_mode = 3;
    increment_column = 5;
    for (int n = 0; n < 40; n++) begin
      read_model(8'h45, read);
      write(8'h45, 32'($urandom_range(0, 3)));
    end

    // Saturation and subtraction below zero
    increment_mode = 2;
    increment_column = 9;
    #(70000 * 943);
    increment_mode = 0;
    repeat (10) @(negedge reg_clk);
    check_read(8'h49, 32'hffff);
    write(8'h49, 32'h0000_0100);
    check_read(8'h49, 32'hfeff);
    write(8'h49, 32'h0001_ffff);
    check_read(8'h49, 32'h0);

    // Core reset while a request waits
    // The request and the reset pin pass synchronizers of equal depth, so a
    // reset that falls with xreq acts before the core can start the access.
    increment_mode = 1;
    mark = performs;
    early = acks;
    fork
      begin
        write(8'h04, 32'hdead_beef);
      end
      begin
        wait (xreq);
        core_rst_n = 1'b0;
        #(6 * 943);
        if (performs != mark) fail("access performed while the core reset was held");
        core_rst_n = 1'b1;
      end
    join
    if (performs != mark + 1) fail($sformatf("waiting access performed %0d times across a core reset", performs - mark));
    if (acks != early + 1) fail($sformatf("%0d acknowledges for one access", acks - early));
    check_read(8'h04, 32'hdead_beef);
    check_read(8'h05, 32'h0);

    // Core reset a few cycles after the request reaches the core
    // An access that the core performed before the reset acted is not
    // performed again, and the reset clears what it wrote.
    write(8'h04, 32'h0);
    mark = performs;
    early = acks;
    fork
      begin
        write(8'h04, 32'hdead_beef);
      end
      begin
        wait (xreq);
        #(3 * 943);
        core_rst_n = 1'b0;
        #(6 * 943);
        performed_early = performs - mark;
        core_rst_n = 1'b1;
      end
    join
    if (performs != mark + 1) fail($sformatf("access performed %0d times across a core reset", performs - mark));
    if (acks != early + 1) fail($sformatf("%0d acknowledges for one access", acks - early));
    check_read(8'h04, performed_early != 0 ? 32'h0 : 32'hdead_beef);
    check_read(8'h05, 32'h0);

    // Core reset after the core performed a subtracting write
    write(8'h42, 32'h0);
    increment_mode = 2;
    increment_column = 2;
    #(200 * 943);
    increment_mode = 0;
    repeat (4) @(negedge reg_clk);
    read_model(8'h42, read);
    mark = acks;
    fork
      begin
        write(8'h42, 32'h10);
      end
      begin
        wait (u_regs.perform);
        #(2 * 943);
        core_rst_n = 1'b0;
        #(5 * 943);
        core_rst_n = 1'b1;
      end
    join
    if (acks != mark + 1) fail($sformatf("%0d acknowledges for one access", acks - mark));
    check_read(8'h42, 32'h0);
    check_read(8'h01, 32'h1);

    // Register port reset during an access
    increment_mode = 0;
    mark = performs;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= 8'h06;
    reg_wdata <= 32'h0bad_cafe;
    wait (xreq);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (40) @(negedge reg_clk);
    if (reg_ack) fail("reg_ack high after reset with the request held");
    if (performs != mark + 1) fail($sformatf("access performed %0d times through a port reset", performs - mark));
    reg_req <= 1'b0;
    repeat (3) @(negedge reg_clk);
    check_read(8'h06, 32'h0bad_cafe);

    // Port reset with the acknowledge already high
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 8'h00;
    wait (reg_ack);
    mark = performs;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    repeat (2) @(negedge reg_clk);
    if (reg_ack) fail("reg_ack high during port reset");
    reg_rst_n = 1'b1;
    repeat (30) @(negedge reg_clk);
    if (reg_ack) fail("reg_ack high after port reset");
    if (performs != mark) fail("held request performed again after port reset");
    reg_req <= 1'b0;
    repeat (3) @(negedge reg_clk);

    // Clock ratios drift
    for (int n = 0; n < 60; n++) begin
      core_half = 400 + $urandom_range(0, 150);
      reg_half = 1700 + $urandom_range(0, 900);
      increment_mode = $urandom_range(0, 1);
      read_model(8'(8'h40 + $urandom_range(0, 63)), read);
      write(8'(8'h40 + $urandom_range(0, 63)), 32'($urandom_range(0, 5)));
    end

    if (meets == 0) fail("no increment met a write");
    if (saturations == 0) fail("no counter saturated");
    if (clamps == 0) fail("no write clamped at zero");
    if (load_starts != 1 || expected_load_starts != 1) fail($sformatf("load_start pulsed %0d times", load_starts));
    $display("registers: %0d accesses, %0d performed, %0d meetings, %0d saturating increments, %0d clamps, %0d errors",
             accesses, performs, meets, saturations, clamps, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "register mismatches");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(2000 * 1000 * 1000);
    $fatal(1, "timeout");
  end

endmodule
