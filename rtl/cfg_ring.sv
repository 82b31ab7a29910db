// Configuration ring

module cfg_ring
  import fireworm_pkg::*;
(
  input  logic              test_mode,

  input  logic              ring_clk,
  input  logic              ring_reset_n,
  input  logic              ring_cs_n,
  input  logic              ring_din,
  output logic              ring_dout,

  input  logic              clk,
  input  logic              reset_n,
  input  logic              staging_reset_n,
  input  logic              copy_busy,
  input  logic              link_stop,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,

  output logic [11:0]       subframes,
  output logic [15:0]       lfsr_seed,
  output logic [15:0]       ambient_gain,
  output logic [1:0]        foreign_shift,
  output logic [11:0]       tap_weight0,
  output logic [11:0]       tap_weight1,
  output logic [11:0]       tap_weight2,
  output logic [11:0]       tap_weight3,
  output logic [11:0]       phase_offset,
  output logic [11:0]       depth_gain,
  output logic              core_soft_reset,
  output logic              link_soft_reset,
  output logic              bist_start,
  output logic [3:0]        bist_inject
);

  localparam int STATUS_WIDTH = RING_LENGTH - SETTINGS_WIDTH;
  localparam int ACK_DELAY = 3;

  // Settings reset values, ring bits 141 to 16
  localparam logic [RING_LENGTH-1:STATUS_WIDTH] SETTINGS_RESET = {
    12'd3,
    16'hACE1,
    16'h6000,
    2'd0,
    12'h800,
    12'h800,
    12'h800,
    12'h800,
    12'h000,
    12'h800,
    1'b0,
    1'b0,
    1'b0,
    4'd0,
    1'b0
  };

  logic [RING_LENGTH-1:0]            shift;
  logic [RING_LENGTH-1:STATUS_WIDTH] held;
  logic [RING_LENGTH-1:STATUS_WIDTH] staging;
  logic [STATUS_WIDTH-1:0]           status;
  logic [7:0]                        edge_count;
  logic                              armed;
  logic                              in_access;
  logic                              access_end;
  logic                              load;
  logic                              request;
  logic                              busy;
  logic                              access_error;
  logic                              ack_seen;
  logic                              link_lost_seen;
  logic                              bist_done_seen;

  logic                              local_reset_n;
  logic                              request_seen;
  logic                              copy_hold;
  logic                              copied;
  logic                              copy;
  logic                              copy_done;
  logic [ACK_DELAY-1:0]              ack_pipe;
  logic                              link_lost;
  logic                              status_clear;

  // Arm once ring_cs_n is seen high, so that an access under way at reset is ignored
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      armed <= 1'b0;
    end else if (ring_cs_n) begin
      armed <= 1'b1;
    end
  end

  // Count the edges of an access
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_access <= 1'b0;
      edge_count <= '0;
    end else begin
      in_access <= armed & ~ring_cs_n;
      if (ring_cs_n) begin
        edge_count <= '0;
      end else if (armed && edge_count != 8'hFF) begin
        edge_count <= edge_count + 8'd1;
      end
    end
  end

  // End an access at the first high edge
  assign access_end = in_access & ring_cs_n;
  assign busy = request ^ ack_seen;
  assign load = access_end & (edge_count == 8'(RING_LENGTH)) & ~busy;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      held <= SETTINGS_RESET;
      request <= 1'b0;
      access_error <= 1'b0;
    end else begin
      if (load) begin
        held <= shift[RING_LENGTH-1:STATUS_WIDTH];
        request <= ~request;
      end
      if (access_end) begin
        access_error <= ~load;
      end
    end
  end

  // Shift during an access, capture otherwise
  // The fail bits are held data from the core and are read only under the
  // synchronized bist_done.
  assign status = {busy, access_error, link_lost_seen, bist_done_seen, bist_fail & {MACROS{bist_done_seen}}};

  always_ff @(posedge ring_clk) begin
    if (armed && !ring_cs_n) begin
      shift <= {shift[RING_LENGTH-2:0], ring_din};
    end else begin
      shift <= {held, status};
    end
  end

  assign ring_dout = shift[RING_LENGTH-1];

  // Synchronize into the ring
  sync_2ff u_ack_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (ack_pipe[ACK_DELAY-1]),
    .q      (ack_seen)
  );

  sync_2ff u_link_lost_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (link_lost),
    .q      (link_lost_seen)
  );

  sync_2ff u_bist_done_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (bist_done),
    .q      (bist_done_seen)
  );

  // Synchronize the request into the core
  sync_2ff u_request_sync (
    .clk    (clk),
    .reset_n(staging_reset_n),
    .d      (request),
    .q      (request_seen)
  );

  // Register the frame-start flags beside staging
  // With each unit's own flag register the hold is two cycles late. The link
  // receiver makes up for it by flagging a frame start two cycles before the
  // code generator takes it.
  always_ff @(posedge clk or negedge staging_reset_n) begin
    if (!staging_reset_n) begin
      copy_hold <= 1'b0;
    end else begin
      copy_hold <= copy_busy;
    end
  end

  // Copy the held settings into staging
  assign copy = (request_seen != copied) & ~copy_hold;

  always_ff @(posedge clk or negedge staging_reset_n) begin
    if (!staging_reset_n) begin
      copied <= 1'b0;
      copy_done <= 1'b0;
      staging <= SETTINGS_RESET;
    end else begin
      copy_done <= copy;
      if (copy) begin
        copied <= request_seen;
        staging <= held;
      end
    end
  end

  // Acknowledge a few cycles after the copy
  // The delay lets the immediate fields act, and bist_done and link_lost change,
  // before busy clears, so that a read that sees busy at 0 also sees their new state.
  always_ff @(posedge clk or negedge staging_reset_n) begin
    if (!staging_reset_n) begin
      ack_pipe <= '0;
    end else begin
      ack_pipe <= {ack_pipe[ACK_DELAY-2:0], copied};
    end
  end

  // Release link_lost one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  // Sticky link_lost
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      link_lost <= 1'b0;
    end else if (link_stop) begin
      link_lost <= 1'b1;
    end else if (copy_done && status_clear) begin
      link_lost <= 1'b0;
    end
  end

  // Staging fields
  assign subframes = staging[141:130];
  assign lfsr_seed = staging[129:114];
  assign ambient_gain = staging[113:98];
  assign foreign_shift = staging[97:96];
  assign tap_weight0 = staging[95:84];
  assign tap_weight1 = staging[83:72];
  assign tap_weight2 = staging[71:60];
  assign tap_weight3 = staging[59:48];
  assign phase_offset = staging[47:36];
  assign depth_gain = staging[35:24];
  assign core_soft_reset = staging[23];
  assign link_soft_reset = staging[22];
  assign bist_start = staging[21];
  assign bist_inject = staging[20:17];
  assign status_clear = staging[16];

endmodule
