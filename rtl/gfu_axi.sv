// AXI4-Lite slave with the table staging word and the request side of the core handshake.
module gfu_axi (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [15:2]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:2]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         core_reset_now,
  input  logic         core_reset_seen,
  output logic         axi_reset_seen,
  output logic         req,
  output logic         req_write,
  output logic [15:2]  req_addr,
  output logic [31:0]  req_wdata,
  output logic [3:0]   req_wstrb,
  output logic [255:0] stage_data,
  input  logic         ack,
  input  logic         ack_error,
  input  logic [31:0]  ack_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    CORE,
    BRESP,
    RRESP
  } state_t;

  // HANDSHAKES

  logic hs_aw;
  logic hs_w;
  logic hs_ar;

  assign hs_aw = s_axi_awvalid && s_axi_awready;
  assign hs_w = s_axi_wvalid && s_axi_wready;
  assign hs_ar = s_axi_arvalid && s_axi_arready;

  // ADDRESS AND DATA REGISTERS

  logic        clk_aw;
  logic        clk_w;
  logic        clk_ar;
  logic [15:2] write_addr;
  logic [15:2] read_addr;

  gfu_clock_gate u_gate_aw (
    .clk         (axi_clk),
    .enable      (hs_aw),
    .test_enable (scan_en),
    .gated_clk   (clk_aw)
  );

  gfu_clock_gate u_gate_w (
    .clk         (axi_clk),
    .enable      (hs_w),
    .test_enable (scan_en),
    .gated_clk   (clk_w)
  );

  gfu_clock_gate u_gate_ar (
    .clk         (axi_clk),
    .enable      (hs_ar),
    .test_enable (scan_en),
    .gated_clk   (clk_ar)
  );

  always_ff @(posedge clk_aw) begin
    write_addr <= s_axi_awaddr;
  end

  always_ff @(posedge clk_w) begin
    req_wdata <= s_axi_wdata;
    req_wstrb <= s_axi_wstrb;
  end

  always_ff @(posedge clk_ar) begin
    read_addr <= s_axi_araddr;
  end

  assign req_addr = req_write ? write_addr : read_addr;

  // TABLE WRITE DECODE

  logic       table_profile;
  logic       table_pattern;
  logic [2:0] piece;
  logic       last_piece;

  assign table_profile = (write_addr[15:12] == 4'h1) || (write_addr[15:12] == 4'h2);
  assign table_pattern = write_addr[15:14] == 2'b01;
  assign piece = table_pattern ? write_addr[4:2] : {2'b00, write_addr[2]};
  assign last_piece = table_pattern ? (write_addr[4:2] == 3'd7) : write_addr[2];

  // TRANSFER CONTROL

  // A transfer that is in flight, or handshaken at an edge, while the core
  // reset is seen is answered with SLVERR. Its write error and read error
  // are kept apart because a read can wait behind a write.
  state_t state;
  state_t state_next;
  logic   aw_got;
  logic   w_got;
  logic   ar_got;
  logic   write_error;
  logic   read_error;
  logic   write_both;
  logic   act;
  logic   stage_write;

  assign write_both = aw_got && w_got;
  assign act = !ack && ((state == WRITE && write_both) || state == READ);
  assign stage_write = act && state == WRITE && !write_error && !core_reset_seen && (table_profile || table_pattern);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (hs_aw || hs_w) begin
          state_next = WRITE;
        end else if (hs_ar) begin
          state_next = READ;
        end
      end
      WRITE: begin
        if (act) begin
          if (write_error || core_reset_seen || ((table_profile || table_pattern) && !last_piece)) begin
            state_next = BRESP;
          end else begin
            state_next = CORE;
          end
        end
      end
      READ: begin
        if (act) begin
          if (read_error || core_reset_seen) begin
            state_next = RRESP;
          end else begin
            state_next = CORE;
          end
        end
      end
      CORE: begin
        if (core_reset_seen || ack) begin
          state_next = req_write ? BRESP : RRESP;
        end
      end
      BRESP: begin
        if (s_axi_bready) begin
          state_next = ar_got ? READ : IDLE;
        end
      end
      RRESP: begin
        if (s_axi_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      aw_got <= 1'b0;
      w_got <= 1'b0;
      ar_got <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      state <= state_next;

      // accepted halves
      if (hs_aw) begin
        aw_got <= 1'b1;
      end
      if (hs_w) begin
        w_got <= 1'b1;
      end
      if (hs_ar) begin
        ar_got <= 1'b1;
      end

      // core reset during a transfer
      if (core_reset_seen && (aw_got || w_got || hs_aw || hs_w)) begin
        write_error <= 1'b1;
      end
      if (core_reset_seen && (ar_got || hs_ar)) begin
        read_error <= 1'b1;
      end

      // request to the core
      if (state == WRITE && state_next == CORE) begin
        req <= 1'b1;
        req_write <= 1'b1;
      end
      if (state == READ && state_next == CORE) begin
        req <= 1'b1;
        req_write <= 1'b0;
      end
      if (state == CORE && state_next != CORE) begin
        req <= 1'b0;
      end

      // write response
      if (state_next == BRESP && state != BRESP) begin
        s_axi_bvalid <= 1'b1;
        if (state == CORE && !core_reset_seen) begin
          s_axi_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
        end else if (write_error || core_reset_seen) begin
          s_axi_bresp <= RESP_SLVERR;
        end else begin
          s_axi_bresp <= RESP_OKAY;
        end
        aw_got <= 1'b0;
        w_got <= 1'b0;
        write_error <= 1'b0;
      end
      if (state == BRESP && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      // read response
      if (state_next == RRESP && state != RRESP) begin
        s_axi_rvalid <= 1'b1;
        if (state == CORE && !core_reset_seen) begin
          s_axi_rresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          s_axi_rresp <= RESP_SLVERR;
        end
        ar_got <= 1'b0;
        read_error <= 1'b0;
      end
      if (state == RRESP && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      // The readies leave flops on axi_clk, which their output budget needs,
      // and close after every edge at which rst_n is sampled 0 or the core
      // reset is seen. They cannot foresee an rst_n first sampled 0 at the
      // next axi_clk edge or the clk edge before it, so a transfer handshaken
      // there gets SLVERR.
      s_axi_awready <= !core_reset_now && !core_reset_seen && (state_next == IDLE || (state_next == WRITE && !aw_got && !hs_aw));
      s_axi_wready <= !core_reset_now && !core_reset_seen && (state_next == IDLE || (state_next == WRITE && !w_got && !hs_w));
      s_axi_arready <= !core_reset_now && !core_reset_seen && state_next == IDLE;
    end
  end

  // RESET STATE FOR THE CORE SIDE

  // The core side follows axi_rst_n through this flop, one axi_clk edge
  // late, so the axi_rst_n pin reaches no clk flop across the die.
  always_ff @(posedge axi_clk) begin
    axi_reset_seen <= !axi_rst_n;
  end

  // READ DATA

  logic load_rdata;
  logic clk_rdata;

  assign load_rdata = state_next == RRESP && state != RRESP;

  gfu_clock_gate u_gate_rdata (
    .clk         (axi_clk),
    .enable      (load_rdata),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (state == CORE && !core_reset_seen && !ack_error) begin
      s_axi_rdata <= ack_rdata;
    end else begin
      s_axi_rdata <= '0;
    end
  end

  // STAGING WORD

  // Only axi_rst_n clears the staging word. It survives SLVERR and the core
  // reset, so a driver can repeat just the failed commit.
  for (genvar j = 0; j < 8; j++) begin : g_piece
    logic        clk_piece;
    logic [31:0] staged;

    gfu_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      ((stage_write && piece == 3'(j)) || !axi_rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_piece)
    );

    always_ff @(posedge clk_piece) begin
      if (!axi_rst_n) begin
        staged <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (req_wstrb[b]) begin
            staged[8 * b +: 8] <= req_wdata[8 * b +: 8];
          end
        end
      end
    end

    assign stage_data[32 * j +: 32] = staged;
  end

endmodule
