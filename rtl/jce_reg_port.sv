// Register port handshake in reg_clk
module jce_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xreq,
  output logic        xwrite,
  output logic [7:0]  xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata
);

  // Port registers
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q   <= reg_req;
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Acknowledge from the core
  logic xack_sync;

  jce_sync u_ack_sync (
    .clk (clk),
    .d   (xack),
    .q   (xack_sync)
  );

  // Handshake
  // A request held through reset must be seen low once before it counts,
  // so that it is not performed a second time.
  logic seen_low;
  logic start;
  logic done;

  assign start = req_q & seen_low & ~reg_ack & ~xreq & ~xack_sync;
  assign done  = xreq & xack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
      xreq     <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      seen_low <= seen_low | ~req_q;
      xreq     <= start | (xreq & ~xack_sync);
      reg_ack  <= done | (reg_ack & req_q);
    end
  end

  // Request fields stay put while the core may sample them
  always_ff @(posedge clk) begin
    if (start) begin
      xwrite <= write_q;
      xaddr  <= addr_q;
      xwdata <= wdata_q;
    end
  end

  // Read data is kept between accesses and through reset
  always_ff @(posedge clk) begin
    if (done) begin
      reg_rdata <= xrdata;
    end
  end

  // The core must hold its read data for a whole reg_clk period before it is
  // captured, or flops sampling it could take a word the register never held
  always_ff @(posedge clk) begin
    if (rst_n && done) begin
      assert (xrdata == $past(xrdata))
        else $error("jce_reg_port: xrdata changed within a reg_clk period of its capture");
    end
  end

endmodule
