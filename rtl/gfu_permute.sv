// Rearrangeable 256-bit permutation network of sixteen switch stages under the pattern macros.
module gfu_permute (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         v_p3,
  input  logic         permute_p3,
  input  logic [5:0]   pattern_p3,
  input  logic [255:0] data_p4,
  output logic         v_p6,
  output logic [255:0] data_p6,
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [2:0]   tbl_sel,
  input  logic [5:0]   tbl_addr,
  input  logic [255:0] tbl_wdata,
  input  logic [2:0]   tbl_piece,
  output logic         tbl_grant,
  output logic [31:0]  tbl_rdata
);

  // Pair distance of stage s. Stages 0 to 7 form the inverse butterfly,
  // stages 8 to 15 the butterfly.
  function automatic int stage_distance(int stage);
    if (stage < 8) begin
      return 1 << stage;
    end
    return 1 << (15 - stage);
  endfunction

  // Switch k joins bit (k div d) * 2d + (k mod d) with the bit d above it,
  // and a control bit of 1 swaps the pair.
  function automatic logic [255:0] switch_stage(logic [255:0] data, logic [127:0] control, int distance);
    logic [255:0] swapped;
    int low;
    swapped = data;
    for (int k = 0; k < 128; k++) begin
      low = (k / distance) * 2 * distance + (k % distance);
      if (control[k]) begin
        swapped[low] = data[low + distance];
        swapped[low + distance] = data[low];
      end
    end
    return swapped;
  endfunction

  // VALID AND PATTERN READ FLAGS

  logic       read_first_p3;
  logic       read_first_p4;  // macros 0 to 3 were read for the operation in P4
  logic       read_second_p5; // macros 4 to 7 were read for the operation in P5
  logic [3:0] valid_p4;       // one per quarter of the P4 register
  logic [3:0] valid_p5;       // one per quarter of the P5 register

  assign read_first_p3 = v_p3 && permute_p3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first_p4 <= 1'b0;
      read_second_p5 <= 1'b0;
      valid_p4 <= '0;
      valid_p5 <= '0;
      v_p6 <= 1'b0;
    end else begin
      read_first_p4 <= read_first_p3;
      read_second_p5 <= read_first_p4;
      valid_p4 <= {4{v_p3}};
      valid_p5 <= valid_p4;
      v_p6 <= valid_p5[0];
    end
  end

  // CLOCK GATES

  logic       clk_pattern;
  logic [3:0] clk_p4;
  logic [3:0] clk_p5;

  gfu_clock_gate u_gate_pattern (
    .clk         (clk),
    .enable      (read_first_p3),
    .test_enable (scan_en),
    .gated_clk   (clk_pattern)
  );

  for (genvar q = 0; q < 4; q++) begin : g_gate_quarter
    gfu_clock_gate u_gate_p4 (
      .clk         (clk),
      .enable      (valid_p4[q]),
      .test_enable (scan_en),
      .gated_clk   (clk_p4[q])
    );

    gfu_clock_gate u_gate_p5 (
      .clk         (clk),
      .enable      (valid_p5[q]),
      .test_enable (scan_en),
      .gated_clk   (clk_p5[q])
    );
  end

  // PATTERN INDEX FOR THE SECOND TOWER

  logic [5:0] pattern_p4;

  always_ff @(posedge clk_pattern) begin
    pattern_p4 <= pattern_p3;
  end

  // TABLE ACCESS

  // An operation reads macros 0 to 3 at edge 4 and macros 4 to 7 at edge 5.
  // A table access takes the selected macro only in a cycle the operations
  // leave free.
  logic [7:0] operation_read;
  logic [7:0] table_access;
  logic       table_read;
  logic [2:0] read_macro;

  assign operation_read = {{4{read_first_p4}}, {4{read_first_p3}}};
  assign tbl_grant = tbl_req && !operation_read[tbl_sel];
  assign table_read = tbl_grant && !tbl_we;

  always_comb begin
    table_access = '0;
    table_access[tbl_sel] = tbl_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro <= '0;
    end else if (table_read) begin
      read_macro <= tbl_sel;
    end
  end

  // PATTERN MACROS

  logic [255:0] pattern_word [8];

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [5:0] address;

    assign address = table_access[m] ? tbl_addr : (m < 4 ? pattern_p3 : pattern_p4);

    gfu_sram_sp #(
      .WORDS (64),
      .BITS  (256)
    ) u_sram (
      .clk   (clk),
      .ce    (operation_read[m] || table_access[m]),
      .we    (table_access[m] && tbl_we),
      .addr  (address),
      .wdata (tbl_wdata),
      .rdata (pattern_word[m])
    );
  end

  // TABLE READ PIECE

  // The AXI side reads one 32-bit piece of a macro word. It is selected from
  // the macro outputs in the cycle after the read and registered here, and the
  // register block takes it a cycle later. Selecting and carrying it to the
  // AXI block in one cycle missed setup by up to 86 ps at placement.
  logic [31:0] pattern_piece [8];
  logic        read_done;
  logic        clk_piece;

  for (genvar m = 0; m < 8; m++) begin : g_piece
    assign pattern_piece[m] = pattern_word[m][32 * tbl_piece +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= table_read;
    end
  end

  gfu_clock_gate u_gate_piece (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (clk_piece)
  );

  always_ff @(posedge clk_piece) begin
    tbl_rdata <= pattern_piece[read_macro];
  end

  // STAGE CONTROLS

  // Without a permutation no macro is read and every switch passes straight,
  // so the masks also keep the undefined macro outputs out of the data.
  logic [127:0] control [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (s < 8) begin
        control[s] = pattern_word[s / 2][128 * (s % 2) +: 128] & {128{read_first_p4}};
      end else begin
        control[s] = pattern_word[s / 2][128 * (s % 2) +: 128] & {128{read_second_p5}};
      end
    end
  end

  // P4 INVERSE BUTTERFLY

  logic [255:0] first_half;

  always_comb begin
    first_half = data_p4;
    for (int s = 0; s < 8; s++) begin
      first_half = switch_stage(first_half, control[s], stage_distance(s));
    end
  end

  logic [255:0] data_p5;

  for (genvar q = 0; q < 4; q++) begin : g_register_p4
    logic [63:0] quarter;

    always_ff @(posedge clk_p4[q]) begin
      quarter <= first_half[64 * q +: 64];
    end

    assign data_p5[64 * q +: 64] = quarter;
  end

  // P5 BUTTERFLY

  logic [255:0] second_half;

  always_comb begin
    second_half = data_p5;
    for (int s = 8; s < 16; s++) begin
      second_half = switch_stage(second_half, control[s], stage_distance(s));
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_register_p5
    logic [63:0] quarter;

    always_ff @(posedge clk_p5[q]) begin
      quarter <= second_half[64 * q +: 64];
    end

    assign data_p6[64 * q +: 64] = quarter;
  end

endmodule
