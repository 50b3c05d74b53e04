// ----------------------------------------------------------------------
// psd_regs.sv    APB register file
// ----------------------------------------------------------------------

module psd_regs #(
  parameter int MERGE_LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [1:0]  request_offset,
  output logic        request_clear,
  input  logic        acknowledge,
  input  logic [31:0] snapshot,
  input  logic        core_in_reset
);

  // --------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = 32'h5053_4401;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'd4, 8'(MERGE_LANES)};

  logic [9:0]  word;
  logic        local_hit;
  logic        core_hit;
  logic [31:0] scratch_q;
  logic [31:0] local_data;
  logic        start;
  logic        active_q;

  assign word      = apb_paddr;
  assign local_hit = (word[9:2] == 8'd0);
  assign core_hit  = (word[9:2] == 8'd1);
  assign start     = apb_psel && !active_q;

  always_comb begin
    case (word[1:0])
      2'd0:    local_data = ID_VALUE;
      2'd1:    local_data = CONFIG_VALUE;
      2'd2:    local_data = scratch_q;
      default: local_data = {31'd0, core_in_reset};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (start && apb_pwrite && local_hit && (word[1:0] == 2'd2)) begin
      scratch_q <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------
  // Access sequencing
  // --------------------------------------------------------------------

  // Every response is decided when a transfer is first seen (normally
  // its setup phase) and registered, so PREADY, PSLVERR and PRDATA come
  // straight from flops. A transfer whose setup phase fell in reset is
  // taken up in its access phase. A core access raises a request only
  // once the acknowledge of the previous one has fallen, so a handshake
  // left over from a reset never completes a new access.
  logic        waiting_q;
  logic        write_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      waiting_q <= 1'b0;
      request   <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
    end else if (ready_q) begin
      if (apb_penable) begin
        active_q <= 1'b0;
        ready_q  <= 1'b0;
        error_q  <= 1'b0;
      end
    end else if (waiting_q) begin
      if (core_in_reset) begin
        waiting_q <= 1'b0;
        request   <= 1'b0;
        ready_q   <= 1'b1;
        error_q   <= 1'b1;
      end else if (request && acknowledge) begin
        waiting_q <= 1'b0;
        request   <= 1'b0;
        ready_q   <= 1'b1;
      end else if (!acknowledge) begin
        request <= 1'b1;
      end
    end else if (start) begin
      active_q <= 1'b1;
      if (core_hit && !core_in_reset) begin
        waiting_q <= 1'b1;
      end else begin
        ready_q <= 1'b1;
        error_q <= !local_hit;
      end
    end
  end

  // The request's offset and clear bit hold while the APB domain is in
  // reset, since the core can still take a request that the reset dropped.
  always_ff @(posedge clk) begin
    if (start && rst_n) begin
      write_q        <= apb_pwrite;
      request_offset <= word[1:0];
      request_clear  <= apb_pwrite && (word[1:0] == 2'd0) && apb_pwdata[0];
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (start) begin
      data_q <= (apb_pwrite || !local_hit) ? 32'd0 : local_data;
    end else if (waiting_q && request && acknowledge && !core_in_reset) begin
      data_q <= write_q ? 32'd0 : snapshot;
    end else if (waiting_q && core_in_reset) begin
      data_q <= 32'd0;
    end
  end

  assign apb_pready  = ready_q && rst_n;
  assign apb_pslverr = error_q;
  assign apb_prdata  = data_q;

endmodule
