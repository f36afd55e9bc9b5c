// Power-of-five table: banks P0 to P2, loader and the casters' read ports
module jce_pow5_table #(
  parameter int N_CASTERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         load_start,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         table_ready,

  input  logic [N_CASTERS-1:0]     strobe,
  input  logic [10*N_CASTERS-1:0]  index,
  output logic [128*N_CASTERS-1:0] rdata
);

  localparam int BANKS     = 3;
  localparam int ENTRIES   = 651;

  // Loader clock
  logic load_clk;

  jce_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_valid | load_start | ~rst_n),
    .test_en (test_en),
    .gclk    (load_clk)
  );

  // Entry counter. A beat that comes with load_start is entry 0.
  logic [9:0]   load_count;
  logic [9:0]   load_entry;
  logic         load_take;
  logic [9:0]   write_entry;
  logic [127:0] write_data;
  logic         write_valid;
  logic [1:0]   write_bank;

  assign load_entry = load_start ? 10'd0 : load_count;
  assign load_take  = load_valid && load_entry < 10'(ENTRIES);

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      load_count <= 10'd0;
    end else if (load_take) begin
      load_count <= load_entry + 10'd1;
    end else if (load_start) begin
      load_count <= 10'd0;
    end
  end

  // The write is staged one cycle so that the beat reaches the banks from a
  // register. Entry and data sit on the loader clock and hold until the next
  // beat, while the write strobe needs the free-running clock to fall again.
  always_ff @(posedge load_clk) begin
    if (load_take) begin
      write_entry <= load_entry;
      write_data  <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      table_ready <= 1'b0;
    end else begin
      write_valid <= load_take;
      if (load_start) begin
        table_ready <= 1'b0;
      end else if (write_valid && write_entry == 10'(ENTRIES - 1)) begin
        table_ready <= 1'b1;
      end
    end
  end

  assign write_bank = write_entry[9:8];

  // Read strobes by bank
  logic [1:0]           strobe_bank [N_CASTERS];
  logic [N_CASTERS-1:0] bank_strobe [BANKS];
  logic [BANKS-1:0]     bank_read;
  logic [7:0]           bank_addr [BANKS];
  logic [127:0]         bank_rdata [BANKS];

  for (genvar i = 0; i < N_CASTERS; i++) begin : g_strobe
    assign strobe_bank[i] = index[10*i+8 +: 2];
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < N_CASTERS; i++) begin
        bank_strobe[b][i] = strobe[i] && strobe_bank[i] == 2'(b);
      end
    end
  end

  // A caster strobes in a fixed cycle after its input, so a bank never sees
  // two strobes, or a strobe during a load, and needs no arbiter.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = |bank_strobe[b];
      bank_addr[b] = write_entry[7:0];
      for (int i = 0; i < N_CASTERS; i++) begin
        if (bank_strobe[b][i]) begin
          bank_addr[b] = index[10*i +: 8];
        end
      end
    end
  end

  // Banks
  logic [BANKS-1:0] bank_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign bank_write[b] = write_valid && write_bank == 2'(b);
  end

  jce_sram_256x128 u_p0 (
    .clk   (clk),
    .ce    (bank_read[0] | bank_write[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  jce_sram_256x128 u_p1 (
    .clk   (clk),
    .ce    (bank_read[1] | bank_write[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  jce_sram_256x128 u_p2 (
    .clk   (clk),
    .ce    (bank_read[2] | bank_write[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  // Read data register, one per caster
  logic [N_CASTERS-1:0] read_pending;
  logic [1:0]           read_bank [N_CASTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= strobe;
    end
  end

  for (genvar i = 0; i < N_CASTERS; i++) begin : g_read
    always_ff @(posedge clk) begin
      if (strobe[i]) begin
        read_bank[i] <= strobe_bank[i];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending[i]) begin
        case (read_bank[i])
          2'd0:    rdata[128*i +: 128] <= bank_rdata[0];
          2'd1:    rdata[128*i +: 128] <= bank_rdata[1];
          default: rdata[128*i +: 128] <= bank_rdata[2];
        endcase
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_en) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ($onehot0(bank_strobe[b]))
          else $error("jce_pow5_table: two caster strobes in bank %0d", b);
      end
      assert (!(write_valid && |strobe))
        else $error("jce_pow5_table: caster strobe during a table write");
    end
  end

endmodule
