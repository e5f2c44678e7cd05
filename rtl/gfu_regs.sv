// Register block and table access on the core clock, the acknowledge side of the AXI handshake.
module gfu_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         core_reset_now,
  output logic         core_reset_seen,
  input  logic         axi_reset_seen,
  input  logic         req,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  input  logic [255:0] stage_data,
  output logic         ack,
  output logic         ack_error,
  output logic [31:0]  ack_rdata,
  output logic         poly_we,
  output logic [2:0]   poly_waddr,
  output logic [23:0]  poly_wdata,
  output logic [2:0]   poly_raddr,
  input  logic [23:0]  poly_rdata,
  output logic         profile_req,
  output logic         profile_we,
  output logic [1:0]   profile_sel,
  output logic [7:0]   profile_addr,
  output logic [63:0]  profile_wdata,
  input  logic         profile_grant,
  input  logic [63:0]  profile_rdata,
  output logic         pattern_req,
  output logic         pattern_we,
  output logic [2:0]   pattern_sel,
  output logic [5:0]   pattern_addr,
  output logic [255:0] pattern_wdata,
  output logic [2:0]   pattern_piece,
  input  logic         pattern_grant,
  input  logic [31:0]  pattern_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h47465501;
  localparam logic [4:0]  LANE_COUNT = 5'd16;
  localparam logic [5:0]  WAIT_LIMIT = 6'd63;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    TABLE,
    TABLE_DATA,
    TABLE_PIECE,
    DONE
  } state_t;

  // STRETCHED CORE RESET

  // core_reset_seen stays high for two cycles after every rst_n low sample,
  // so even a one-cycle pulse covers an axi_clk edge. The AXI readies also
  // take its D input, core_reset_now, so that they close at an axi_clk edge
  // at which rst_n itself is sampled 0.
  logic core_reset_last;

  assign core_reset_now = !rst_n || core_reset_last;

  always_ff @(posedge clk) begin
    core_reset_last <= !rst_n;
    core_reset_seen <= core_reset_now;
  end

  // REQUEST COPY

  // The request is copied at the edge where IDLE first sees req, and every
  // decode below works from the copy in the cycles after, which keeps the AXI
  // flops off the decode and read-data paths. Only the polynomial bytes of
  // the write data and strobes are copied.
  state_t      state;
  logic        capture;
  logic        clk_request;
  logic        request_write;
  logic [15:2] request_address;
  logic [23:0] request_data;
  logic [2:0]  request_strobes;

  assign capture = state == IDLE && req;

  gfu_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    request_write <= req_write;
    request_address <= req_addr;
    request_data <= req_wdata[23:0];
    request_strobes <= req_wstrb[2:0];
  end

  // ADDRESS DECODE

  logic is_id;
  logic is_status;
  logic is_poly;
  logic is_profile;
  logic is_pattern;
  logic is_table;

  assign is_id = request_address == 14'h0000;
  assign is_status = request_address == 14'h0001;
  assign is_poly = request_address[15:5] == 11'h008;
  assign is_profile = (request_address[15:12] == 4'h1) || (request_address[15:12] == 4'h2);
  assign is_pattern = request_address[15:14] == 2'b01;
  assign is_table = is_profile || is_pattern;

  // POLYNOMIAL PORT

  logic [23:0] poly_merged;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      poly_merged[8 * b +: 8] = request_strobes[b] ? request_data[8 * b +: 8] : poly_rdata[8 * b +: 8];
    end
  end

  assign poly_raddr = request_address[4:2];
  assign poly_waddr = request_address[4:2];
  assign poly_wdata = poly_merged;
  assign poly_we = state == REQUEST && is_poly && request_write;

  // TABLE PORTS

  // A table access waits from REQUEST on, the cycle after the copy. The
  // tables have no reset, so a waiting access is held off at an edge where
  // rst_n is sampled low; otherwise a commit could land as the reset starts.
  // It is also held off once the AXI reset is seen, because that reset has
  // cleared the staging word while the copied write flag is still set.
  logic       table_wait;
  logic       table_grant;
  logic [5:0] wait_count;

  assign table_wait = (state == REQUEST || state == TABLE) && rst_n && !axi_reset_seen;

  assign profile_req = table_wait && is_profile;
  assign profile_we = request_write;
  assign profile_sel = request_address[4:3];
  assign profile_addr = {request_address[13], request_address[11:5]};
  assign profile_wdata = stage_data[63:0];

  assign pattern_req = table_wait && is_pattern;
  assign pattern_we = request_write;
  assign pattern_sel = request_address[7:5];
  assign pattern_addr = request_address[13:8];
  assign pattern_wdata = stage_data;
  assign pattern_piece = request_address[4:2];

  assign table_grant = profile_grant || pattern_grant;

  // READ DATA

  logic [31:0] register_word;
  logic [31:0] table_word;
  logic [7:0]  timeouts;

  always_comb begin
    register_word = '0;
    if (is_id) begin
      register_word = ID_VALUE;
    end else if (is_status) begin
      register_word = {16'b0, timeouts, 3'b0, LANE_COUNT};
    end else if (is_poly) begin
      register_word = {8'b0, poly_rdata};
    end
  end

  assign table_word = is_profile ? profile_rdata[32 * request_address[2] +: 32] : pattern_rdata;

  // REQUEST SEQUENCE

  // Each request is taken once, when req is high in IDLE, and acknowledged
  // until req falls. This side stays in IDLE until the AXI side has dropped
  // a request that met either reset, so none is taken twice. The AXI reset
  // arrives one edge late through the AXI side's registered reset state, and
  // a table access abandoned by it is not counted as a time-out.
  logic clear;
  logic register_read;
  logic timeout;

  assign clear = !rst_n || core_reset_seen || axi_reset_seen;
  assign ack = state == DONE;
  assign register_read = (is_id || is_status || is_poly) && !request_write;
  assign timeout = state == TABLE && !table_grant && wait_count == WAIT_LIMIT && !axi_reset_seen;

  // REQUEST writes a polynomial, loads a register response, or starts a
  // table wait that is granted at once or goes on in TABLE.
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (req) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!is_table) begin
            state <= DONE;
          end else if (table_grant) begin
            state <= request_write ? DONE : TABLE_DATA;
          end else begin
            state <= TABLE;
            wait_count <= wait_count + 6'd1;
          end
        end
        TABLE: begin
          if (table_grant) begin
            state <= request_write ? DONE : TABLE_DATA;
          end else if (timeout) begin
            state <= DONE;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        TABLE_DATA: begin
          state <= TABLE_PIECE;
        end
        TABLE_PIECE: begin
          state <= DONE;
        end
        DONE: begin
          if (!req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE

  // The response is loaded without regard to the resets, because ack stays
  // low until the next request reloads it. This keeps the reset pins out of
  // its paths.
  logic load_response;
  logic clk_response;

  // A profile piece is loaded in the cycle after its read, while the macro
  // output holds it. A pattern piece is registered beside the towers in that
  // cycle and loaded in the next, so both table reads answer at one time.
  assign load_response = state == REQUEST || timeout || (state == TABLE_DATA && is_profile)
                         || (state == TABLE_PIECE && !is_profile);

  gfu_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    if (state == TABLE_DATA || state == TABLE_PIECE) begin
      ack_error <= 1'b0;
      ack_rdata <= table_word;
    end else if (state == TABLE) begin
      ack_error <= 1'b1;
      ack_rdata <= '0;
    end else begin
      ack_error <= !(is_table || (is_poly && request_write) || register_read);
      ack_rdata <= register_read ? register_word : '0;
    end
  end

  // TIME-OUT COUNT

  // The count follows the time-out by one cycle, which keeps the table grant
  // and the reset pins off the incrementer.
  logic timeout_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_seen <= 1'b0;
      timeouts <= '0;
    end else begin
      timeout_seen <= timeout;
      if (timeout_seen && timeouts != 8'hFF) begin
        timeouts <= timeouts + 8'd1;
      end
    end
  end

endmodule
