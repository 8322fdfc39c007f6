// ============================================================================
// rfd_top.sv : Gwalior-RFD top level, spine logic and four partitions
// ============================================================================

module rfd_top
  import rfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Fabric, north edge
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [39:0]  fab_req_addr,
  output logic [8:0]   fab_req_tag,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [255:0] fab_rsp_data,
  input  logic [8:0]   fab_rsp_tag,

  // Motion-compensation request and data, south edge
  input  logic         mc_req_valid,
  input  logic [63:0]  mc_req_data,
  output logic [3:0]   mc_req_ready,
  output logic         mc_rsp_valid,
  input  logic         mc_rsp_ready,
  output logic [255:0] mc_rsp_data,
  output logic [7:0]   mc_rsp_tag,
  output logic         mc_rsp_last,

  // Configuration, west edge
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset;
  logic port_block_north;
  logic port_block_south;
  logic port_block_west;
  logic port_block_next;
  logic drain_active;
  logic partition_rst_n;

  rfd_reset_ctrl u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset            (reset),
    .port_block_north (port_block_north),
    .port_block_south (port_block_south),
    .port_block_west  (port_block_west),
    .port_block_next  (port_block_next),
    .drain_active     (drain_active)
  );

  always_ff @(posedge clk) begin
    partition_rst_n <= !reset;
  end

  // ==========================================================================
  // Packet decoder and frame table
  // ==========================================================================

  frame_t [SLOTS-1:0] frame_table;
  logic               cfg_pending;
  logic [15:0]        dropped_count;

  rfd_cfg_dec u_cfg_dec (
    .clk           (clk),
    .reset         (reset),
    .port_block    (port_block_west),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .frame_table   (frame_table),
    .cfg_pending   (cfg_pending),
    .dropped_count (dropped_count)
  );

  // ==========================================================================
  // Request front end
  // ==========================================================================

  logic        read_valid;
  logic        read_ready;
  logic [39:0] read_addr;
  logic [8:0]  read_tag;
  logic        tag_free;
  logic        window_valid;
  logic        window_ready;
  window_t     window;

  rfd_req_fe u_req_fe (
    .clk             (clk),
    .reset           (reset),
    .port_block      (port_block_south),
    .port_block_next (port_block_next),
    .drain_active    (drain_active),
    .mc_req_valid    (mc_req_valid),
    .mc_req_data     (mc_req_data),
    .mc_req_ready    (mc_req_ready),
    .frame_table     (frame_table),
    .cfg_pending     (cfg_pending),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_addr       (read_addr),
    .read_tag        (read_tag),
    .tag_free        (tag_free),
    .window_valid    (window_valid),
    .window_ready    (window_ready),
    .window          (window)
  );

  // ==========================================================================
  // Read requests north along the spine
  // ==========================================================================

  logic        read_mid_valid;
  logic        read_mid_ready;
  logic [48:0] read_mid_data;
  logic        read_north_valid;
  logic        read_north_ready;
  logic [48:0] read_north_data;

  rfd_skid #(.WIDTH(49)) u_read_spine0 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (read_valid),
    .in_ready  (read_ready),
    .in_data   ({read_tag, read_addr}),
    .out_valid (read_mid_valid),
    .out_ready (read_mid_ready),
    .out_data  (read_mid_data)
  );

  rfd_skid #(.WIDTH(49)) u_read_spine1 (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (read_mid_valid),
    .in_ready  (read_mid_ready),
    .in_data   (read_mid_data),
    .out_valid (read_north_valid),
    .out_ready (read_north_ready),
    .out_data  (read_north_data)
  );

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  logic         segment_valid;
  logic         segment_ready;
  logic [255:0] segment_data;
  logic         tag_free_north;

  rfd_stage u_stage (
    .clk           (clk),
    .reset         (reset),
    .port_block    (port_block_north),
    .drain_active  (drain_active),
    .scan_en       (scan_en),
    .read_valid    (read_north_valid),
    .read_ready    (read_north_ready),
    .read_addr     (read_north_data[39:0]),
    .read_tag      (read_north_data[48:40]),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_tag   (fab_req_tag),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_tag   (fab_rsp_tag),
    .segment_valid (segment_valid),
    .segment_ready (segment_ready),
    .segment_data  (segment_data),
    .tag_free      (tag_free_north),
    .dropped_count (dropped_count)
  );

  // Freed tags travel south two registers late, which only delays reuse
  logic tag_free_mid;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_free_mid <= 1'b0;
      tag_free     <= 1'b0;
    end else begin
      tag_free_mid <= tag_free_north;
      tag_free     <= tag_free_mid;
    end
  end

  // ==========================================================================
  // Dispatcher
  // ==========================================================================

  logic [3:0]   dispatch_valid;
  logic [255:0] dispatch_data;
  logic [3:0]   dispatch_credit;

  rfd_dispatch u_dispatch (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .segment_valid (segment_valid),
    .segment_ready (segment_ready),
    .segment_data  (segment_data),
    .dsp_valid     (dispatch_valid),
    .dsp_data      (dispatch_data),
    .dsp_credit    (dispatch_credit)
  );

  // ==========================================================================
  // Partitions, with spine registers on every crossing
  // ==========================================================================

  logic [3:0]              edge_dsp_valid;
  logic [3:0][255:0]       edge_dsp_data;
  logic [3:0]              part_dsp_credit;
  logic [3:0]              part_ret_valid;
  logic [3:0][127:0]       part_ret_data;
  logic [3:0]              edge_ret_credit;
  logic [3:0]              return_valid;
  logic [3:0][127:0]       return_data;
  logic [3:0]              return_credit;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_spine

    rfd_pipe #(.WIDTH(256)) u_dsp_spine (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (dispatch_valid[p]),
      .in_data   (dispatch_data),
      .out_valid (edge_dsp_valid[p]),
      .out_data  (edge_dsp_data[p])
    );

    rfd_pipe #(.WIDTH(128)) u_ret_spine (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (part_ret_valid[p]),
      .in_data   (part_ret_data[p]),
      .out_valid (return_valid[p]),
      .out_data  (return_data[p])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        dispatch_credit[p] <= 1'b0;
        edge_ret_credit[p] <= 1'b0;
      end else begin
        dispatch_credit[p] <= part_dsp_credit[p];
        edge_ret_credit[p] <= return_credit[p];
      end
    end

  end

  rfd_decode u_decode0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .dsp_valid  (edge_dsp_valid[0]),
    .dsp_data   (edge_dsp_data[0]),
    .dsp_credit (part_dsp_credit[0]),
    .ret_valid  (part_ret_valid[0]),
    .ret_data   (part_ret_data[0]),
    .ret_credit (edge_ret_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (scan_out[2:0])
  );

  rfd_decode u_decode1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .dsp_valid  (edge_dsp_valid[1]),
    .dsp_data   (edge_dsp_data[1]),
    .dsp_credit (part_dsp_credit[1]),
    .ret_valid  (part_ret_valid[1]),
    .ret_data   (part_ret_data[1]),
    .ret_credit (edge_ret_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (scan_out[5:3])
  );

  rfd_decode u_decode2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .dsp_valid  (edge_dsp_valid[2]),
    .dsp_data   (edge_dsp_data[2]),
    .dsp_credit (part_dsp_credit[2]),
    .ret_valid  (part_ret_valid[2]),
    .ret_data   (part_ret_data[2]),
    .ret_credit (edge_ret_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (scan_out[8:6])
  );

  rfd_decode u_decode3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .dsp_valid  (edge_dsp_valid[3]),
    .dsp_data   (edge_dsp_data[3]),
    .dsp_credit (part_dsp_credit[3]),
    .ret_valid  (part_ret_valid[3]),
    .ret_data   (part_ret_data[3]),
    .ret_credit (edge_ret_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (scan_out[11:9])
  );

  // ==========================================================================
  // Block assembler
  // ==========================================================================

  rfd_assemble u_assemble (
    .clk          (clk),
    .reset        (reset),
    .port_block   (port_block_south),
    .scan_en      (scan_en),
    .window_valid (window_valid),
    .window_ready (window_ready),
    .window       (window),
    .ret_valid    (return_valid),
    .ret_data     (return_data),
    .ret_credit   (return_credit),
    .mc_rsp_valid (mc_rsp_valid),
    .mc_rsp_ready (mc_rsp_ready),
    .mc_rsp_data  (mc_rsp_data),
    .mc_rsp_tag   (mc_rsp_tag),
    .mc_rsp_last  (mc_rsp_last)
  );

  // Top-level chains are stitched after placement
  assign scan_out[19:12] = '0;

endmodule
