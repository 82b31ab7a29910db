// Configuration ring against a mutant

module cfg_ring_miter
  import fireworm_pkg::*;
#(
  parameter bit INVARIANTS = 1'b1
) (
  input logic              rst_n,
  input logic              ring_clk,
  input logic              ring_cs_n,
  input logic              ring_din,
  input logic              clk,
  input logic              copy_busy,
  input logic              link_stop,
  input logic              bist_done,
  input logic [MACROS-1:0] bist_fail
);

  localparam int SETTINGS = 12 + 16 + 16 + 2 + 4 * 12 + 12 + 12 + 1 + 1 + 1 + 4;

  logic                ring_reset_n;
  logic                staging_reset_n;
  logic                reference_core_reset_n;
  logic                mutant_core_reset_n;
  logic                reference_dout;
  logic                mutant_dout;
  logic [SETTINGS-1:0] reference_settings;
  logic [SETTINGS-1:0] mutant_settings;

  // Release the resets as the core does outside test_mode
  sync_2ff u_ring_reset_sync (
    .clk    (ring_clk),
    .reset_n(rst_n),
    .d      (1'b1),
    .q      (ring_reset_n)
  );

  sync_2ff u_staging_reset_sync (
    .clk    (clk),
    .reset_n(rst_n),
    .d      (1'b1),
    .q      (staging_reset_n)
  );

  sync_2ff u_reference_core_reset_sync (
    .clk    (clk),
    .reset_n(rst_n & ~reference_settings[6]),
    .d      (1'b1),
    .q      (reference_core_reset_n)
  );

  sync_2ff u_mutant_core_reset_sync (
    .clk    (clk),
    .reset_n(rst_n & ~mutant_settings[6]),
    .d      (1'b1),
    .q      (mutant_core_reset_n)
  );

  cfg_ring u_reference (
    .test_mode      (1'b0),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_cs_n      (ring_cs_n),
    .ring_din       (ring_din),
    .ring_dout      (reference_dout),
    .clk            (clk),
    .reset_n        (reference_core_reset_n),
    .staging_reset_n(staging_reset_n),
    .copy_busy      (copy_busy),
    .link_stop      (link_stop),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .subframes      (reference_settings[SETTINGS-1 -: 12]),
    .lfsr_seed      (reference_settings[SETTINGS-13 -: 16]),
    .ambient_gain   (reference_settings[SETTINGS-29 -: 16]),
    .foreign_shift  (reference_settings[SETTINGS-45 -: 2]),
    .tap_weight0    (reference_settings[SETTINGS-47 -: 12]),
    .tap_weight1    (reference_settings[SETTINGS-59 -: 12]),
    .tap_weight2    (reference_settings[SETTINGS-71 -: 12]),
    .tap_weight3    (reference_settings[SETTINGS-83 -: 12]),
    .phase_offset   (reference_settings[SETTINGS-95 -: 12]),
    .depth_gain     (reference_settings[SETTINGS-107 -: 12]),
    .core_soft_reset(reference_settings[6]),
    .link_soft_reset(reference_settings[5]),
    .bist_start     (reference_settings[4]),
    .bist_inject    (reference_settings[3:0])
  );

  `MUTANT u_mutant (
    .test_mode      (1'b0),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_cs_n      (ring_cs_n),
    .ring_din       (ring_din),
    .ring_dout      (mutant_dout),
    .clk            (clk),
    .reset_n        (mutant_core_reset_n),
    .staging_reset_n(staging_reset_n),
    .copy_busy      (copy_busy),
    .link_stop      (link_stop),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .subframes      (mutant_settings[SETTINGS-1 -: 12]),
    .lfsr_seed      (mutant_settings[SETTINGS-13 -: 16]),
    .ambient_gain   (mutant_settings[SETTINGS-29 -: 16]),
    .foreign_shift  (mutant_settings[SETTINGS-45 -: 2]),
    .tap_weight0    (mutant_settings[SETTINGS-47 -: 12]),
    .tap_weight1    (mutant_settings[SETTINGS-59 -: 12]),
    .tap_weight2    (mutant_settings[SETTINGS-71 -: 12]),
    .tap_weight3    (mutant_settings[SETTINGS-83 -: 12]),
    .phase_offset   (mutant_settings[SETTINGS-95 -: 12]),
    .depth_gain     (mutant_settings[SETTINGS-107 -: 12]),
    .core_soft_reset(mutant_settings[6]),
    .link_soft_reset(mutant_settings[5]),
    .bist_start     (mutant_settings[4]),
    .bist_inject    (mutant_settings[3:0])
  );

  // Check the invariants that make the proof inductive
  // Every register but the acknowledge synchronizer's output matches, and that
  // output matches once the ring reset is released. One ring_clk edge after
  // rst_n rises, the mutant's output has already taken the reset first stage.
  always_comb begin
    if (INVARIANTS) begin
      ring_state_same: assert (u_reference.armed == u_mutant.armed &&
                               u_reference.in_access == u_mutant.in_access &&
                               u_reference.edge_count == u_mutant.edge_count &&
                               u_reference.held == u_mutant.held &&
                               u_reference.request == u_mutant.request &&
                               u_reference.access_error == u_mutant.access_error &&
                               u_reference.link_lost_seen == u_mutant.link_lost_seen &&
                               u_reference.bist_done_seen == u_mutant.bist_done_seen &&
                               u_reference.u_ack_sync.stage1 == u_mutant.u_ack_sync.stage1 &&
                               u_reference.u_link_lost_sync.stage1 == u_mutant.u_link_lost_sync.stage1 &&
                               u_reference.u_bist_done_sync.stage1 == u_mutant.u_bist_done_sync.stage1);
      core_state_same: assert (u_reference.request_seen == u_mutant.request_seen &&
                               u_reference.u_request_sync.stage1 == u_mutant.u_request_sync.stage1 &&
                               u_reference.copy_hold == u_mutant.copy_hold &&
                               u_reference.copied == u_mutant.copied &&
                               u_reference.copy_done == u_mutant.copy_done &&
                               u_reference.staging == u_mutant.staging &&
                               u_reference.ack_pipe == u_mutant.ack_pipe &&
                               u_reference.link_lost == u_mutant.link_lost &&
                               u_reference.u_reset_stage.released == u_mutant.u_reset_stage.released &&
                               reference_core_reset_n == mutant_core_reset_n &&
                               u_reference_core_reset_sync.stage1 == u_mutant_core_reset_sync.stage1);
      shift_rest_same: assert (u_reference.shift[RING_LENGTH-1:16] == u_mutant.shift[RING_LENGTH-1:16] &&
                               u_reference.shift[14:0] == u_mutant.shift[14:0]);
      release_order: assert (!ring_reset_n || u_ring_reset_sync.stage1);
      if (ring_reset_n) begin
        ack_same: assert (u_reference.ack_seen == u_mutant.ack_seen);
      end else if (u_ring_reset_sync.stage1) begin
        ack_cleared: assert (!u_mutant.ack_seen);
      end
    end
  end

  // Compare the ring output and every setting, and the captured status once released
  always_comb begin
    dout_same: assert (reference_dout == mutant_dout);
    settings_same: assert (reference_settings == mutant_settings);
    if (ring_reset_n) begin
      shift_same: assert (u_reference.shift == u_mutant.shift);
      busy_same: assert (u_reference.busy == u_mutant.busy);
    end
  end

  // Show that the two do differ inside the ring
  always_comb begin
    ack_differs: cover (u_reference.ack_seen != u_mutant.ack_seen);
  end

endmodule
