// Top level of the scheduler: record buffer, broadcast, eight subband tiles and result buffer.
module sch_top #(
  parameter int NUM_USERS = 32
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [63:0] rec_data,
  input  logic        rec_valid,
  output logic        rec_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  logic             rst_sync_n;
  logic             top_rst_n;
  logic [7:0]       tile_rst_n;
  logic [7:0]       tile_clk;

  logic [1:0]       rec_bank_closed;
  logic [1:0]       rec_bank_release;
  logic [1:0]       rec_bank_write;
  logic [7:0]       rec_write_addr;
  logic [63:0]      rec_write_data;
  logic [1:0]       rec_bank_read;
  logic [7:0]       rec_read_addr;
  logic [1:0]       rec_bank_ce;
  logic [1:0][7:0]  rec_bank_addr;
  logic [63:0]      rec_read_data0;
  logic [63:0]      rec_read_data1;
  logic             present_bank;
  logic [7:0]       present_addr;
  logic             present;
  logic             table_bank;
  logic [3:0]       table_segment;
  logic [31:0]      table_entries;
  logic [1:0][7:0]  bank_mask;
  logic [1:0][7:0]  bank_threshold;

  logic [7:0]       tile_busy;
  logic [7:0]       tile_pending;
  logic [7:0]       tile_select;
  logic [7:0]       gate_steady;
  logic             mask_push;
  logic [7:0]       push_mask;
  logic             mask_full;
  logic [7:0]       record_start;
  logic             gate_config;

  logic             hub_valid;
  logic [1:0]       hub_kind;
  logic [63:0]      hub_data;
  logic [7:0]       hub_tiles;
  logic [2:0]       branch_load;
  logic [2:0]       branch_valid;
  logic [2:0][1:0]  branch_kind;
  logic [2:0][63:0] branch_data;

  logic [7:0]       sel_done;
  logic [7:0][5:0]  sel_count;
  logic [7:0]       sel_pull;
  logic [7:0]       sel_valid;
  logic [7:0]       sel_last;
  logic [7:0][31:0] sel_data;

  logic [1:0]       res_bank_write;
  logic [7:0]       res_write_addr;
  logic [31:0]      res_write_data;
  logic [1:0]       res_bank_complete;
  logic [1:0][8:0]  res_bank_count;
  logic [1:0]       res_bank_drained;
  logic [1:0]       res_bank_read;
  logic [7:0]       res_read_addr;
  logic [1:0]       res_bank_ce;
  logic [1:0][7:0]  res_bank_addr;
  logic [31:0]      res_read_data0;
  logic [31:0]      res_read_data1;

  logic [3:0]       scan_link0;
  logic [3:0]       scan_link1;
  logic [3:0]       scan_link2;
  logic [3:0]       scan_link3;
  logic [3:0]       scan_link4;
  logic [3:0]       scan_link5;
  logic [3:0]       scan_link6;
  logic [3:0]       scan_link7;

  // RESET
  // One distribution register for the top's own logic and one for each tile, all
  // released one cycle after the synchronizer.
  reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // The registers share one input, so synthesis would merge them. Keep marks each one so
  // that it can be placed beside its own tile.
  (* keep *)
  always_ff @(posedge clk_core) begin
    top_rst_n <= rst_sync_n;
  end

  for (genvar k = 0; k < 8; k++) begin : gen_tile_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      tile_rst_n[k] <= rst_sync_n;
    end
  end

  // RECORD INGRESS
  rec_ingress #(
    .NUM_USERS (NUM_USERS)
  ) u_rec_ingress (
    .clk_core       (clk_core),
    .rst_n          (top_rst_n),
    .rst_sync_n     (rst_sync_n),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .bank_release   (rec_bank_release),
    .bank_closed    (rec_bank_closed),
    .bank_write     (rec_bank_write),
    .write_addr     (rec_write_addr),
    .write_data     (rec_write_data),
    .present_bank   (present_bank),
    .present_addr   (present_addr),
    .present        (present),
    .table_bank     (table_bank),
    .table_segment  (table_segment),
    .table_entries  (table_entries),
    .bank_mask      (bank_mask),
    .bank_threshold (bank_threshold)
  );

  // RECORD BANKS
  // Ingress writes only the filling bank and the broadcaster reads only a closed one. The
  // address is 0 while a bank is idle, so its pins stay quiet and never carry an unknown.
  for (genvar b = 0; b < 2; b++) begin : gen_rec_port
    assign rec_bank_ce[b] = rec_bank_write[b] | rec_bank_read[b];
    assign rec_bank_addr[b] = ({8{rec_bank_read[b]}} & rec_read_addr) | ({8{rec_bank_write[b]}} & rec_write_addr);
  end

  sram_256x64 u_rec_bank0 (
    .clk     (clk_core),
    .ce_in   (rec_bank_ce[0]),
    .we_in   (rec_bank_write[0]),
    .addr_in (rec_bank_addr[0]),
    .wd_in   (rec_write_data),
    .rd_out  (rec_read_data0)
  );

  sram_256x64 u_rec_bank1 (
    .clk     (clk_core),
    .ce_in   (rec_bank_ce[1]),
    .we_in   (rec_bank_write[1]),
    .addr_in (rec_bank_addr[1]),
    .wd_in   (rec_write_data),
    .rd_out  (rec_read_data1)
  );

  // BROADCAST
  broadcaster #(
    .NUM_USERS (NUM_USERS)
  ) u_broadcaster (
    .clk_core       (clk_core),
    .rst_n          (top_rst_n),
    .bank_closed    (rec_bank_closed),
    .bank_release   (rec_bank_release),
    .bank_mask      (bank_mask),
    .bank_threshold (bank_threshold),
    .table_bank     (table_bank),
    .table_segment  (table_segment),
    .table_entries  (table_entries),
    .present_bank   (present_bank),
    .present_addr   (present_addr),
    .present        (present),
    .bank_read      (rec_bank_read),
    .read_addr      (rec_read_addr),
    .read_data0     (rec_read_data0),
    .read_data1     (rec_read_data1),
    .tile_busy      (tile_busy),
    .tile_pending   (tile_pending),
    .mask_full      (mask_full),
    .mask_push      (mask_push),
    .push_mask      (push_mask),
    .record_start   (record_start),
    .gate_config    (gate_config),
    .hub_valid      (hub_valid),
    .hub_kind       (hub_kind),
    .hub_data       (hub_data),
    .hub_tiles      (hub_tiles)
  );

  // BROADCAST BRANCHES
  // Branch 0 runs west in the main channel to tiles 0 to 3 (columns A and B, rows 1 and 2).
  // Branch 1 runs east in the main channel to tiles 4 and 5 (column C, rows 1 and 2).
  // Branch 2 runs in the second channel to tiles 6 and 7 (columns A and B, row 3).
  // The collector's return tree uses the same groups.
  assign branch_load[0] = hub_valid & |hub_tiles[3:0];
  assign branch_load[1] = hub_valid & |hub_tiles[5:4];
  assign branch_load[2] = hub_valid & |hub_tiles[7:6];

  for (genvar g = 0; g < 3; g++) begin : gen_branch
    bus_stage u_bus_stage (
      .clk_core  (clk_core),
      .rst_n     (top_rst_n),
      .load      (branch_load[g]),
      .kind_in   (hub_kind),
      .data_in   (hub_data),
      .valid_out (branch_valid[g]),
      .kind_out  (branch_kind[g]),
      .data_out  (branch_data[g])
    );
  end

  // TILE CLOCKS
  tile_clock_ctl u_tile_clock_ctl (
    .clk_core     (clk_core),
    .rst_n        (top_rst_n),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .gate_config  (gate_config),
    .record_start (record_start),
    .tile_busy    (tile_busy),
    .tile_select  (tile_select),
    .gate_steady  (gate_steady),
    .tile_clk     (tile_clk)
  );

  // TILES
  // Scan chain c passes through chain c of tiles 0 to 3, chain 4 + c through chain c of
  // tiles 4 to 7.
  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile0 (
    .clk_core  (tile_clk[0]),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_link0),
    .tile_id   (3'd0),
    .bc_valid  (branch_valid[0]),
    .bc_kind   (branch_kind[0]),
    .bc_data   (branch_data[0]),
    .sel_done  (sel_done[0]),
    .sel_count (sel_count[0]),
    .sel_pull  (sel_pull[0]),
    .sel_valid (sel_valid[0]),
    .sel_last  (sel_last[0]),
    .sel_data  (sel_data[0])
  );

  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile1 (
    .clk_core  (tile_clk[1]),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_link0),
    .scan_out  (scan_link1),
    .tile_id   (3'd1),
    .bc_valid  (branch_valid[0]),
    .bc_kind   (branch_kind[0]),
    .bc_data   (branch_data[0]),
    .sel_done  (sel_done[1]),
    .sel_count (sel_count[1]),
    .sel_pull  (sel_pull[1]),
    .sel_valid (sel_valid[1]),
    .sel_last  (sel_last[1]),
    .sel_data  (sel_data[1])
  );

  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile2 (
    .clk_core  (tile_clk[2]),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_link1),
    .scan_out  (scan_link2),
    .tile_id   (3'd2),
    .bc_valid  (branch_valid[0]),
    .bc_kind   (branch_kind[0]),
    .bc_data   (branch_data[0]),
    .sel_done  (sel_done[2]),
    .sel_count (sel_count[2]),
    .sel_pull  (sel_pull[2]),
    .sel_valid (sel_valid[2]),
    .sel_last  (sel_last[2]),
    .sel_data  (sel_data[2])
  );

  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile3 (
    .clk_core  (tile_clk[3]),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_link2),
    .scan_out  (scan_link3),
    .tile_id   (3'd3),
    .bc_valid  (branch_valid[0]),
    .bc_kind   (branch_kind[0]),
    .bc_data   (branch_data[0]),
    .sel_done  (sel_done[3]),
    .sel_count (sel_count[3]),
    .sel_pull  (sel_pull[3]),
    .sel_valid (sel_valid[3]),
    .sel_last  (sel_last[3]),
    .sel_data  (sel_data[3])
  );

  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile4 (
    .clk_core  (tile_clk[4]),
    .rst_n     (tile_rst_n[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_link4),
    .tile_id   (3'd4),
    .bc_valid  (branch_valid[1]),
    .bc_kind   (branch_kind[1]),
    .bc_data   (branch_data[1]),
    .sel_done  (sel_done[4]),
    .sel_count (sel_count[4]),
    .sel_pull  (sel_pull[4]),
    .sel_valid (sel_valid[4]),
    .sel_last  (sel_last[4]),
    .sel_data  (sel_data[4])
  );

  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile5 (
    .clk_core  (tile_clk[5]),
    .rst_n     (tile_rst_n[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_link4),
    .scan_out  (scan_link5),
    .tile_id   (3'd5),
    .bc_valid  (branch_valid[1]),
    .bc_kind   (branch_kind[1]),
    .bc_data   (branch_data[1]),
    .sel_done  (sel_done[5]),
    .sel_count (sel_count[5]),
    .sel_pull  (sel_pull[5]),
    .sel_valid (sel_valid[5]),
    .sel_last  (sel_last[5]),
    .sel_data  (sel_data[5])
  );

  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile6 (
    .clk_core  (tile_clk[6]),
    .rst_n     (tile_rst_n[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_link5),
    .scan_out  (scan_link6),
    .tile_id   (3'd6),
    .bc_valid  (branch_valid[2]),
    .bc_kind   (branch_kind[2]),
    .bc_data   (branch_data[2]),
    .sel_done  (sel_done[6]),
    .sel_count (sel_count[6]),
    .sel_pull  (sel_pull[6]),
    .sel_valid (sel_valid[6]),
    .sel_last  (sel_last[6]),
    .sel_data  (sel_data[6])
  );

  sch_tile #(
    .NUM_USERS (NUM_USERS)
  ) u_tile7 (
    .clk_core  (tile_clk[7]),
    .rst_n     (tile_rst_n[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_link6),
    .scan_out  (scan_link7),
    .tile_id   (3'd7),
    .bc_valid  (branch_valid[2]),
    .bc_kind   (branch_kind[2]),
    .bc_data   (branch_data[2]),
    .sel_done  (sel_done[7]),
    .sel_count (sel_count[7]),
    .sel_pull  (sel_pull[7]),
    .sel_valid (sel_valid[7]),
    .sel_last  (sel_last[7]),
    .sel_data  (sel_data[7])
  );

  assign scan_out[3:0] = scan_link3;
  assign scan_out[7:4] = scan_link7;

  // COLLECTION
  collector u_collector (
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .sel_done      (sel_done),
    .sel_count     (sel_count),
    .sel_pull      (sel_pull),
    .sel_valid     (sel_valid),
    .sel_last      (sel_last),
    .sel_data      (sel_data),
    .record_start  (record_start),
    .tile_busy     (tile_busy),
    .tile_pending  (tile_pending),
    .tile_select   (tile_select),
    .mask_push     (mask_push),
    .push_mask     (push_mask),
    .mask_full     (mask_full),
    .bank_write    (res_bank_write),
    .write_addr    (res_write_addr),
    .write_data    (res_write_data),
    .bank_complete (res_bank_complete),
    .bank_count    (res_bank_count),
    .bank_drained  (res_bank_drained),
    .gate_steady   (gate_steady)
  );

  // RESULT BANKS
  // A bank is written only while it is not complete and read only while it is.
  for (genvar b = 0; b < 2; b++) begin : gen_res_port
    assign res_bank_ce[b] = res_bank_write[b] | res_bank_read[b];
    assign res_bank_addr[b] = ({8{res_bank_read[b]}} & res_read_addr) | ({8{res_bank_write[b]}} & res_write_addr);
  end

  sram_256x32 u_res_bank0 (
    .clk     (clk_core),
    .ce_in   (res_bank_ce[0]),
    .we_in   (res_bank_write[0]),
    .addr_in (res_bank_addr[0]),
    .wd_in   (res_write_data),
    .rd_out  (res_read_data0)
  );

  sram_256x32 u_res_bank1 (
    .clk     (clk_core),
    .ce_in   (res_bank_ce[1]),
    .we_in   (res_bank_write[1]),
    .addr_in (res_bank_addr[1]),
    .wd_in   (res_write_data),
    .rd_out  (res_read_data1)
  );

  // RESULT DRAIN
  res_drain u_res_drain (
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .rst_sync_n    (rst_sync_n),
    .bank_complete (res_bank_complete),
    .bank_count    (res_bank_count),
    .bank_drained  (res_bank_drained),
    .bank_read     (res_bank_read),
    .read_addr     (res_read_addr),
    .read_data0    (res_read_data0),
    .read_data1    (res_read_data1),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready)
  );

endmodule
