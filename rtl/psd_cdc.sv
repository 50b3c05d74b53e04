// ----------------------------------------------------------------------
// psd_cdc.sv    Core status counters and snapshot handshake
// ----------------------------------------------------------------------

module psd_cdc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        scan_en,

  input  logic        pillar_event,
  input  logic        collision_event,
  input  logic        overflow_event,
  input  logic        tile_event,

  input  logic        request,
  input  logic [1:0]  request_offset,
  input  logic        request_clear,
  output logic        acknowledge,
  output logic [31:0] snapshot,
  output logic        core_in_reset
);

  // --------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------

  logic        request_core;
  logic        acknowledge_q;
  logic        take;
  logic        overflow_q;
  logic [31:0] tile_count;
  logic [31:0] pillar_count;
  logic [31:0] collision_count;
  logic [31:0] snapshot_q;
  logic [31:0] selected;
  logic        snapshot_clk;

  psd_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // No request is taken while the core is in reset, so that the snapshot
  // holds from the edge that took it until the APB side has read it.
  assign take = request_core && !acknowledge_q && core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_core;
    end
  end

  // Sticky overflow
  // A clear from the snapshot edge loses to a new overflow in that cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= overflow_event || (overflow_q && !(take && request_clear));
    end
  end

  // Event counters
  // Each counter is kept in two halves, and the carry into the upper half
  // is decided one edge ahead, so no increment is longer than 16 bits.
  logic [2:0]       count_event;
  logic [2:0][31:0] count_value;

  assign count_event = {collision_event, pillar_event, tile_event};

  for (genvar index = 0; index < 3; index++) begin : g_count
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic        low_full_q;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        low_q      <= '0;
        high_q     <= '0;
        low_full_q <= 1'b0;
      end else begin
        low_q      <= low_q + {15'd0, count_event[index]};
        low_full_q <= count_event[index] ? (low_q == 16'hFFFE) : (low_q == 16'hFFFF);
        if (count_event[index] && low_full_q) begin
          high_q <= high_q + 16'd1;
        end
      end
    end

    assign count_value[index] = {high_q, low_q};
  end

  assign tile_count      = count_value[0];
  assign pillar_count    = count_value[1];
  assign collision_count = count_value[2];

  // Snapshot, held while the acknowledge crosses back
  always_comb begin
    case (request_offset)
      2'd0:    selected = {31'd0, overflow_q};
      2'd1:    selected = tile_count;
      2'd2:    selected = pillar_count;
      default: selected = collision_count;
    endcase
  end

  psd_icg u_snapshot_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= selected;
  end

  assign snapshot = snapshot_q;

  // --------------------------------------------------------------------
  // APB domain
  // --------------------------------------------------------------------

  logic core_running;

  psd_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge_q),
    .q   (acknowledge)
  );

  psd_sync u_core_state_sync (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

endmodule
