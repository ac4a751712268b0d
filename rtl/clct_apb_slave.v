// ============================================================================
// clct_apb_slave.v : APB slave and pclk side of the handshake
// ============================================================================

module clct_apb_slave (
  input  wire        pclk,
  input  wire        rst_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [9:0]  paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  output reg         request,
  input  wire        acknowledge,
  input  wire        clk_reset_flag,
  output reg  [9:0]  hold_address,
  output reg         hold_write,
  output reg  [31:0] hold_write_data,
  input  wire [31:0] response_data,
  input  wire        response_error
);

  localparam [9:0] ADDRESS_APB_STATUS = 10'h006;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  wire acknowledge_seen;
  wire clk_in_reset;

  clct_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  clct_sync u_reset_flag_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (clk_reset_flag),
    .q     (clk_in_reset)
  );

  // ==========================================================================
  // Access decisions
  // ==========================================================================

  // Three cycles after reset the synchronizers show the clk side again, and
  // only then may a request be raised.
  reg  [1:0] startup;
  reg        clk_reset_status;
  wire       open_access;
  wire       status_access;
  wire       may_start;
  wire       status_done;
  wire       refuse;
  wire       abandon;
  wire       finish;
  wire       issue;

  assign open_access   = psel & ~pready;
  assign status_access = (paddr == ADDRESS_APB_STATUS);
  assign may_start     = open_access & ~status_access & ~request & (startup == 2'd0);

  // A refused access ends in its first access cycle, every other access
  // takes at least one wait state.
  assign status_done = open_access & penable & status_access;
  assign refuse      = may_start & clk_in_reset;
  assign issue       = may_start & ~clk_in_reset & ~acknowledge_seen;
  assign abandon     = request & clk_in_reset;
  assign finish      = request & acknowledge_seen & ~clk_in_reset;

  // ==========================================================================
  // Request and response
  // ==========================================================================

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      startup          <= 2'd3;
      request          <= 1'b0;
      pready           <= 1'b0;
      pslverr          <= 1'b0;
      prdata           <= 32'd0;
      clk_reset_status <= 1'b0;
    end else begin
      if (startup != 2'd0) begin
        startup <= startup - 2'd1;
      end

      if (abandon | finish) begin
        request <= 1'b0;
      end else if (issue) begin
        request <= 1'b1;
      end

      pready  <= status_done | refuse | abandon | finish;
      pslverr <= refuse | abandon | (finish & response_error);

      if (status_done & ~pwrite) begin
        prdata <= {31'd0, clk_reset_status};
      end else if (finish & ~hold_write) begin
        prdata <= response_data;
      end else begin
        prdata <= 32'd0;
      end

      if (clk_in_reset) begin
        clk_reset_status <= 1'b1;
      end else if (status_done & pwrite & pwdata[0]) begin
        clk_reset_status <= 1'b0;
      end
    end
  end

  // hold registers
  always @(posedge pclk) begin
    if (issue) begin
      hold_address    <= paddr;
      hold_write      <= pwrite;
      hold_write_data <= pwdata;
    end
  end

endmodule
