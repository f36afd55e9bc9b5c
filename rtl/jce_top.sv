// Lightship-JCE: JSON string unescape and type cast engine

// The level's design description chooses the caster count: 1 for jce, 2 for
// the derivative jce2
`ifndef JCE_N_CASTERS
`define JCE_N_CASTERS 1
`endif

module jce_top #(
  parameter int N_CASTERS = `JCE_N_CASTERS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         west_data_valid,
  output logic         west_data_ready,
  input  logic [127:0] west_data,
  input  logic         west_data_last,
  input  logic [3:0]   west_data_end,
  input  logic         west_data_flush,

  input  logic         west_desc_valid,
  output logic         west_desc_ready,
  input  logic [47:0]  west_desc,
  input  logic         west_desc_last,

  output logic         east_str_valid,
  input  logic         east_str_ready,
  output logic [127:0] east_str_data,

  output logic         east_val_valid,
  input  logic         east_val_ready,
  output logic [63:0]  east_val_data,
  output logic [5:0]   east_val_tag,
  output logic [5:0]   east_val_column,
  output logic [1:0]   east_val_kind,
  output logic [1:0]   east_val_status,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers, bypassed in test mode
  logic core_rst_sync;
  logic reg_rst_sync;
  logic core_rst_n_int;
  logic reg_rst_n_int;

  jce_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync)
  );

  jce_sync u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_sync)
  );

  assign core_rst_n_int = scan_mode ? core_rst_n : core_rst_sync;
  assign reg_rst_n_int  = scan_mode ? reg_rst_n : reg_rst_sync;

  // Stitched by the flow after placement
  assign scan_out = '0;

  // Register file outputs
  logic         enable;
  logic         table_load;
  logic         load_start;
  logic [127:0] type_map;
  logic         table_ready;
  logic         engine_idle;

  // Window to fetch
  logic         rec_valid;
  logic [12:0]  rec_start;
  logic [12:0]  rec_count;
  logic         rec_ended;
  logic         rec_next;
  logic         rec_free;
  logic         rd_en;
  logic [8:0]   rd_beat;
  logic [127:0] rd_data;
  logic         load_valid;
  logic [127:0] load_data;
  logic         window_idle;
  logic         window_ready;

  // Fetch to result
  logic         accept_ok;
  logic         acc_valid;
  logic [5:0]   acc_tag;
  logic         str_accept;
  logic [5:0]   str_accept_tag;
  logic [5:0]   str_accept_column;
  logic         fetch_idle;
  logic         desc_ready;

  // Fetch to string path
  logic         str_valid;
  logic         str_ready;
  logic [127:0] str_data;
  logic [15:0]  str_lane;
  logic [15:0]  str_first;
  logic [15:0]  str_last;
  logic         str_empty;
  logic [2:0]   str_trail;
  logic [5:0]   str_tag;
  logic         str_pad;

  // Fetch to casters and timestamp parser
  logic [N_CASTERS-1:0] num_valid;
  logic [255:0] num_text;
  logic [5:0]   num_length;
  logic         num_long;
  logic [5:0]   num_tag;
  logic [5:0]   num_column;
  logic         ts_valid;
  logic         ts_ready;
  logic [279:0] ts_text;
  logic [5:0]   ts_length;
  logic         ts_long;
  logic [5:0]   ts_tag;
  logic [5:0]   ts_column;

  // Descriptor errors
  logic         derr_valid;
  logic         derr_ready;
  logic [5:0]   derr_tag;

  // Escape decoder to compactor
  logic         dec_valid;
  logic         dec_ready;
  logic [511:0] dec_bytes;
  logic [47:0]  dec_count;
  logic [15:0]  dec_first;
  logic [15:0]  dec_last;
  logic         dec_empty;
  logic [2:0]   dec_trail;
  logic [15:0]  dec_bad_end;
  logic [15:0]  dec_drop;
  logic [15:0]  dec_void_end;
  logic [15:0]  dec_void_split;
  logic [5:0]   dec_tag;
  logic         dec_pad;
  logic         escape_busy;
  logic         compact_busy;

  // Results into the merge
  logic [N_CASTERS-1:0]    cres_valid;
  logic [64*N_CASTERS-1:0] cres_data;
  logic [6*N_CASTERS-1:0]  cres_tag;
  logic [6*N_CASTERS-1:0]  cres_column;
  logic [2*N_CASTERS-1:0]  cres_status;
  logic [N_CASTERS-1:0]    caster_busy;
  logic         tres_valid;
  logic         tres_ready;
  logic [63:0]  tres_data;
  logic [5:0]   tres_tag;
  logic [5:0]   tres_column;
  logic [1:0]   tres_status;
  logic         ts_busy;
  logic         sres_valid;
  logic         sres_ready;
  logic [63:0]  sres_data;
  logic [5:0]   sres_tag;
  logic [5:0]   sres_column;
  logic [1:0]   sres_status;
  logic         result_idle;
  logic         east_str_valid_int;
  logic         east_val_valid_int;

  // Table reads
  logic [N_CASTERS-1:0]     tbl_strobe;
  logic [10*N_CASTERS-1:0]  tbl_index;
  logic [128*N_CASTERS-1:0] tbl_data;

  // Counter increments
  logic         err_inc;
  logic [5:0]   err_column;
  logic         desc_err_inc;
  logic         soft_inc;

  // Register crossing
  logic         xreq;
  logic         xwrite;
  logic [7:0]   xaddr;
  logic [31:0]  xwdata;
  logic         xack;
  logic [31:0]  xrdata;

  // Gated clocks
  logic         string_clk;
  logic         ts_clk;
  logic [N_CASTERS-1:0] caster_clk;

  jce_clock_gate u_string_gate (
    .clk     (core_clk),
    .enable  (str_valid | str_accept | escape_busy | compact_busy | ~core_rst_n_int),
    .test_en (scan_en),
    .gclk    (string_clk)
  );

  jce_clock_gate u_ts_gate (
    .clk     (core_clk),
    .enable  (ts_valid | ts_busy | ~core_rst_n_int),
    .test_en (scan_en),
    .gclk    (ts_clk)
  );

  // Port handshakes are held off while the core is in reset
  assign west_data_ready = window_ready & core_rst_n_int;
  assign west_desc_ready = desc_ready & core_rst_n_int;

  jce_window u_window (
    .clk             (core_clk),
    .rst_n           (core_rst_n_int),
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
    .clk             (core_clk),
    .rst_n           (core_rst_n_int),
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

  jce_escape u_escape (
    .clk            (string_clk),
    .rst_n          (core_rst_n_int),
    .str_valid      (str_valid),
    .str_ready      (str_ready),
    .str_data       (str_data),
    .str_lane       (str_lane),
    .str_first      (str_first),
    .str_last       (str_last),
    .str_empty      (str_empty),
    .str_trail      (str_trail),
    .str_tag        (str_tag),
    .str_pad        (str_pad),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_bytes      (dec_bytes),
    .dec_count      (dec_count),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_empty      (dec_empty),
    .dec_trail      (dec_trail),
    .dec_bad_end    (dec_bad_end),
    .dec_drop       (dec_drop),
    .dec_void_end   (dec_void_end),
    .dec_void_split (dec_void_split),
    .dec_tag        (dec_tag),
    .dec_pad        (dec_pad),
    .busy           (escape_busy)
  );

  jce_compact u_compact (
    .clk            (string_clk),
    .rst_n          (core_rst_n_int),
    .col_valid      (str_accept),
    .col_tag        (str_accept_tag),
    .col_column     (str_accept_column),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_bytes      (dec_bytes),
    .dec_count      (dec_count),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_empty      (dec_empty),
    .dec_trail      (dec_trail),
    .dec_bad_end    (dec_bad_end),
    .dec_drop       (dec_drop),
    .dec_void_end   (dec_void_end),
    .dec_void_split (dec_void_split),
    .dec_tag        (dec_tag),
    .dec_pad        (dec_pad),
    .east_str_valid (east_str_valid_int),
    .east_str_ready (east_str_ready),
    .east_str_data  (east_str_data),
    .sres_valid     (sres_valid),
    .sres_ready     (sres_ready),
    .sres_data      (sres_data),
    .sres_tag       (sres_tag),
    .sres_column    (sres_column),
    .sres_status    (sres_status),
    .busy           (compact_busy)
  );

  // Casters, each on its own gated clock
  for (genvar i = 0; i < N_CASTERS; i++) begin : g_caster
    jce_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (num_valid[i] | caster_busy[i] | ~core_rst_n_int),
      .test_en (scan_en),
      .gclk    (caster_clk[i])
    );

    jce_caster u_caster (
      .clk         (caster_clk[i]),
      .rst_n       (core_rst_n_int),
      .test_en     (scan_en),
      .in_valid    (num_valid[i]),
      .in_text     (num_text),
      .in_length   (num_length),
      .in_long     (num_long),
      .in_tag      (num_tag),
      .in_column   (num_column),
      .table_ready (table_ready),
      .tbl_strobe  (tbl_strobe[i]),
      .tbl_index   (tbl_index[10*i +: 10]),
      .tbl_data    (tbl_data[128*i +: 128]),
      .out_valid   (cres_valid[i]),
      .out_data    (cres_data[64*i +: 64]),
      .out_tag     (cres_tag[6*i +: 6]),
      .out_column  (cres_column[6*i +: 6]),
      .out_status  (cres_status[2*i +: 2]),
      .busy        (caster_busy[i])
    );
  end

  jce_pow5_table #(
    .N_CASTERS (N_CASTERS)
  ) u_pow5_table (
    .clk         (core_clk),
    .rst_n       (core_rst_n_int),
    .test_en     (scan_en),
    .load_start  (load_start),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .table_ready (table_ready),
    .strobe      (tbl_strobe),
    .index       (tbl_index),
    .rdata       (tbl_data)
  );

  jce_timestamp u_timestamp (
    .clk        (ts_clk),
    .rst_n      (core_rst_n_int),
    .in_valid   (ts_valid),
    .in_ready   (ts_ready),
    .in_text    (ts_text),
    .in_length  (ts_length),
    .in_long    (ts_long),
    .in_tag     (ts_tag),
    .in_column  (ts_column),
    .out_valid  (tres_valid),
    .out_ready  (tres_ready),
    .out_data   (tres_data),
    .out_tag    (tres_tag),
    .out_column (tres_column),
    .out_status (tres_status),
    .busy       (ts_busy)
  );

  jce_result #(
    .N_CASTERS (N_CASTERS)
  ) u_result (
    .clk             (core_clk),
    .rst_n           (core_rst_n_int),
    .test_en         (scan_en),
    .cres_valid      (cres_valid),
    .cres_data       (cres_data),
    .cres_tag        (cres_tag),
    .cres_column     (cres_column),
    .cres_status     (cres_status),
    .tres_valid      (tres_valid),
    .tres_ready      (tres_ready),
    .tres_data       (tres_data),
    .tres_tag        (tres_tag),
    .tres_column     (tres_column),
    .tres_status     (tres_status),
    .sres_valid      (sres_valid),
    .sres_ready      (sres_ready),
    .sres_data       (sres_data),
    .sres_tag        (sres_tag),
    .sres_column     (sres_column),
    .sres_status     (sres_status),
    .derr_valid      (derr_valid),
    .derr_ready      (derr_ready),
    .derr_tag        (derr_tag),
    .acc_valid       (acc_valid),
    .acc_tag         (acc_tag),
    .accept_ok       (accept_ok),
    .east_val_valid  (east_val_valid_int),
    .east_val_ready  (east_val_ready),
    .east_val_data   (east_val_data),
    .east_val_tag    (east_val_tag),
    .east_val_column (east_val_column),
    .east_val_kind   (east_val_kind),
    .east_val_status (east_val_status),
    .err_inc         (err_inc),
    .err_column      (err_column),
    .desc_err_inc    (desc_err_inc),
    .soft_inc        (soft_inc),
    .idle            (result_idle)
  );

  assign east_str_valid = east_str_valid_int & core_rst_n_int;
  assign east_val_valid = east_val_valid_int & core_rst_n_int;

  assign engine_idle = window_idle & fetch_idle & ~escape_busy & ~compact_busy & ~(|caster_busy) & ~ts_busy & result_idle;

  jce_regs #(
    .N_CASTERS (N_CASTERS)
  ) u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n_int),
    .test_en      (scan_en),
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

  jce_reg_port u_reg_port (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n_int),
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

endmodule
