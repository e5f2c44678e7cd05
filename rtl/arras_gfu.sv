// Arras-GFU top: Galois-field, CRC and permutation slot of the DSP core.
module arras_gfu (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic [255:0] rf_src_a,
  input  logic [255:0] rf_src_b,
  output logic [255:0] rf_result,
  output logic         rf_result_valid,
  input  logic         disp_valid,
  input  logic [5:0]   disp_opcode,
  input  logic         disp_permute,
  input  logic [2:0]   disp_poly_sel,
  input  logic [7:0]   disp_profile_idx,
  input  logic [5:0]   disp_context_idx,
  input  logic [7:0]   disp_stream_idx,
  input  logic [5:0]   disp_pattern_idx,
  output logic [255:0] ls_byp_data,
  output logic         ls_byp_valid,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // UNUSED INPUTS

  // The protection bits and the byte offset of an AXI address are ignored,
  // and the scan chains are stitched after placement, so these inputs have
  // no load in the RTL.
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awaddr[1:0], s_axi_awprot, s_axi_araddr[1:0], s_axi_arprot, scan_in};
  assign scan_out = '0;

  // DISPATCH

  logic       v_p1;
  logic [5:0] opcode_p1;
  logic [2:0] lane_op_p1;
  logic       mode8_p1;
  logic       start_p1;
  logic       fwd1_p1;
  logic [2:0] poly_sel_p1;
  logic [7:0] stream_p1;
  logic       profile_read_p1;
  logic [7:0] profile_p1;
  logic       context_read_p1;
  logic [5:0] context_p1;
  logic       context_fwd2_p1;
  logic       context_fwd3_p1;
  logic       context_write_p3;
  logic [5:0] context_p4;
  logic       v_p3;
  logic       permute_p3;
  logic [5:0] pattern_p3;
  logic       v_p5;

  gfu_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_opcode      (disp_opcode),
    .disp_permute     (disp_permute),
    .disp_poly_sel    (disp_poly_sel),
    .disp_profile_idx (disp_profile_idx),
    .disp_context_idx (disp_context_idx),
    .disp_stream_idx  (disp_stream_idx),
    .disp_pattern_idx (disp_pattern_idx),
    .v_p1             (v_p1),
    .opcode_p1        (opcode_p1),
    .lane_op_p1       (lane_op_p1),
    .mode8_p1         (mode8_p1),
    .start_p1         (start_p1),
    .fwd1_p1          (fwd1_p1),
    .poly_sel_p1      (poly_sel_p1),
    .stream_p1        (stream_p1),
    .profile_read_p1  (profile_read_p1),
    .profile_p1       (profile_p1),
    .context_read_p1  (context_read_p1),
    .context_p1       (context_p1),
    .context_fwd2_p1  (context_fwd2_p1),
    .context_fwd3_p1  (context_fwd3_p1),
    .context_write_p3 (context_write_p3),
    .context_p4       (context_p4),
    .v_p3             (v_p3),
    .permute_p3       (permute_p3),
    .pattern_p3       (pattern_p3),
    .v_p5             (v_p5)
  );

  // POLYNOMIALS

  logic             poly_we;
  logic [2:0]       poly_waddr;
  logic [23:0]      poly_wdata;
  logic [2:0]       poly_raddr;
  logic [23:0]      poly_rdata;
  logic [4*240-1:0] rows16_p3;
  logic [4*56-1:0]  rows8_p3;

  gfu_poly u_poly (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .poly_we     (poly_we),
    .poly_waddr  (poly_waddr),
    .poly_wdata  (poly_wdata),
    .poly_raddr  (poly_raddr),
    .poly_rdata  (poly_rdata),
    .v_p1        (v_p1),
    .poly_sel_p1 (poly_sel_p1),
    .rows16_p3   (rows16_p3),
    .rows8_p3    (rows8_p3)
  );

  // PROFILE AND CONTEXT TABLES

  logic [255:0] coef_p3;
  logic [255:0] context_p3;
  logic [255:0] lane_result_p4;
  logic         profile_req;
  logic         profile_we;
  logic [1:0]   profile_sel;
  logic [7:0]   profile_addr;
  logic [63:0]  profile_wdata;
  logic         profile_grant;
  logic [63:0]  profile_rdata;

  gfu_profile u_profile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_p1    (profile_read_p1),
    .profile_p1 (profile_p1),
    .coef_p3    (coef_p3),
    .tbl_req    (profile_req),
    .tbl_we     (profile_we),
    .tbl_sel    (profile_sel),
    .tbl_addr   (profile_addr),
    .tbl_wdata  (profile_wdata),
    .tbl_grant  (profile_grant),
    .tbl_rdata  (profile_rdata)
  );

  gfu_context u_context (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_p1    (context_read_p1),
    .context_p1 (context_p1),
    .fwd2_p1    (context_fwd2_p1),
    .fwd3_p1    (context_fwd3_p1),
    .write_p3   (context_write_p3),
    .context_p4 (context_p4),
    .result_p4  (lane_result_p4),
    .context_p3 (context_p3)
  );

  // LANES

  // Only lanes 0 to 8 feed the stream engines, so the other operand taps
  // have no load.
  logic [255:0] a_p2;
  logic [255:0] b_p2;
  logic         unused_taps;

  assign unused_taps = ^{a_p2[255:128], b_p2[255:132]};

  for (genvar i = 0; i < 16; i++) begin : g_lane
    gfu_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .disp_valid (disp_valid),
      .src_a      (rf_src_a[16 * i +: 16]),
      .src_b      (rf_src_b[16 * i +: 16]),
      .v_p1       (v_p1),
      .lane_op_p1 (lane_op_p1),
      .mode8_p1   (mode8_p1),
      .start_p1   (start_p1),
      .fwd1_p1    (fwd1_p1),
      .coef_p3    (coef_p3[16 * i +: 16]),
      .context_p3 (context_p3[16 * i +: 16]),
      .rows16_p3  (rows16_p3[240 * (i / 4) +: 240]),
      .rows8_p3   (rows8_p3[56 * (i / 4) +: 56]),
      .a_p2       (a_p2[16 * i +: 16]),
      .b_p2       (b_p2[16 * i +: 16]),
      .result_p4  (lane_result_p4[16 * i +: 16])
    );
  end

  // STREAM ENGINES

  logic         stream_p4;
  logic [127:0] stream_result_p4;

  gfu_stream u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .v_p1      (v_p1),
    .opcode_p1 (opcode_p1),
    .stream_p1 (stream_p1),
    .a_p2      (a_p2[127:0]),
    .b_p2      (b_p2[131:0]),
    .stream_p4 (stream_p4),
    .result_p4 (stream_result_p4)
  );

  // RESULT SELECT, PERMUTATION AND OUTPUTS

  logic [255:0] data_p4;
  logic         v_p6;
  logic [255:0] data_p6;
  logic         pattern_req;
  logic         pattern_we;
  logic [2:0]   pattern_sel;
  logic [5:0]   pattern_addr;
  logic [255:0] pattern_wdata;
  logic         pattern_grant;
  logic [2:0]   pattern_piece;
  logic [31:0]  pattern_rdata;

  gfu_permute u_permute (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .v_p3       (v_p3),
    .permute_p3 (permute_p3),
    .pattern_p3 (pattern_p3),
    .data_p4    (data_p4),
    .v_p6       (v_p6),
    .data_p6    (data_p6),
    .tbl_req    (pattern_req),
    .tbl_we     (pattern_we),
    .tbl_sel    (pattern_sel),
    .tbl_addr   (pattern_addr),
    .tbl_wdata  (pattern_wdata),
    .tbl_piece  (pattern_piece),
    .tbl_grant  (pattern_grant),
    .tbl_rdata  (pattern_rdata)
  );

  gfu_result u_result (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stream_p4        (stream_p4),
    .stream_result_p4 (stream_result_p4),
    .lane_result_p4   (lane_result_p4),
    .data_p4          (data_p4),
    .v_p5             (v_p5),
    .v_p6             (v_p6),
    .data_p6          (data_p6),
    .rf_result        (rf_result),
    .rf_result_valid  (rf_result_valid),
    .ls_byp_data      (ls_byp_data),
    .ls_byp_valid     (ls_byp_valid)
  );

  // REGISTER ACCESS

  logic         core_reset_now;
  logic         core_reset_seen;
  logic         axi_reset_seen;
  logic         req;
  logic         req_write;
  logic [15:2]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic [255:0] stage_data;
  logic         ack;
  logic         ack_error;
  logic [31:0]  ack_rdata;

  gfu_axi u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr[15:2]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr[15:2]),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .core_reset_now  (core_reset_now),
    .core_reset_seen (core_reset_seen),
    .axi_reset_seen  (axi_reset_seen),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .stage_data      (stage_data),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata)
  );

  gfu_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_reset_now  (core_reset_now),
    .core_reset_seen (core_reset_seen),
    .axi_reset_seen  (axi_reset_seen),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .stage_data      (stage_data),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .poly_we         (poly_we),
    .poly_waddr      (poly_waddr),
    .poly_wdata      (poly_wdata),
    .poly_raddr      (poly_raddr),
    .poly_rdata      (poly_rdata),
    .profile_req     (profile_req),
    .profile_we      (profile_we),
    .profile_sel     (profile_sel),
    .profile_addr    (profile_addr),
    .profile_wdata   (profile_wdata),
    .profile_grant   (profile_grant),
    .profile_rdata   (profile_rdata),
    .pattern_req     (pattern_req),
    .pattern_we      (pattern_we),
    .pattern_sel     (pattern_sel),
    .pattern_addr    (pattern_addr),
    .pattern_wdata   (pattern_wdata),
    .pattern_piece   (pattern_piece),
    .pattern_grant   (pattern_grant),
    .pattern_rdata   (pattern_rdata)
  );

endmodule
