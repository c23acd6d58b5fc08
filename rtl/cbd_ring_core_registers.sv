// Core side of the register ring node: CONTROL, the sticky format error and the event counters.
// A control write from the ring arrives by a four-phase handshake and is applied once, at the
// rising edge of its synchronized request. Whenever our own handshake is free we take a snapshot
// of STATUS and the counters, hold it, and raise a request to the ring side.
module cbd_ring_core_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [2:0]   half0_tag,
  input  logic [2:0]   half1_tag,
  input  logic         busy,
  input  logic         format_error_event,
  input  logic         out_beat_event,
  input  logic         out_stall_event,
  input  logic         miss_stall_event,
  input  logic         copy_done_event,
  output logic         decode_enable,

  input  logic         control_request,
  input  logic         control_payload_enable,
  input  logic         control_payload_clear,
  output logic         control_acknowledge,

  output logic         snapshot_request,
  output logic [136:0] snapshot_payload,
  input  logic         snapshot_acknowledge
);

  // Control write arrival
  logic control_request_synced;
  logic control_request_seen;
  logic control_arrival;

  cbd_sync u_control_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (control_request),
    .sync_out (control_request_synced)
  );

  assign control_acknowledge = control_request_synced;
  assign control_arrival = control_request_synced && !control_request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_request_seen <= 1'b0;
    end else begin
      control_request_seen <= control_request_synced;
    end
  end

  // Control and sticky error
  logic format_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_enable <= 1'b1;
      format_error <= 1'b0;
    end else begin
      if (control_arrival) begin
        decode_enable <= control_payload_enable;
      end
      // An error in the cycle of a clear wins, to avoid losing it.
      if (format_error_event) begin
        format_error <= 1'b1;
      end else if (control_arrival && control_payload_clear) begin
        format_error <= 1'b0;
      end
    end
  end

  // Event counters
  logic [31:0] out_beats;
  logic [31:0] out_stalls;
  logic [31:0] miss_stalls;
  logic [31:0] copies;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beats <= '0;
      out_stalls <= '0;
      miss_stalls <= '0;
      copies <= '0;
    end else begin
      if (out_beat_event) begin
        out_beats <= out_beats + 32'd1;
      end
      if (out_stall_event) begin
        out_stalls <= out_stalls + 32'd1;
      end
      if (miss_stall_event) begin
        miss_stalls <= miss_stalls + 32'd1;
      end
      if (copy_done_event) begin
        copies <= copies + 32'd1;
      end
    end
  end

  // Snapshot handshake
  logic snapshot_acknowledge_synced;
  logic running;
  logic snapshot_launch;

  cbd_sync u_snapshot_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_synced)
  );

  // We gate the launch with a registered flag, not with rst_n. During a reset our acknowledge
  // synchronizer reads 0 while the ring may still sample the old payload, so it must not load.
  assign snapshot_launch = running && !snapshot_request && !snapshot_acknowledge_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      running <= 1'b1;
      if (snapshot_launch) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_acknowledge_synced) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  // Snapshot payload
  logic snapshot_clk;

  cbd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_launch),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_payload <= {decode_enable, busy, half1_tag, half0_tag, format_error, out_beats, out_stalls, miss_stalls, copies};
  end

endmodule
