// Register ring node. Each flit on ring_in is decoded and registered once on ring_clk: a request
// with hop count zero is answered in its own slot, other requests are forwarded with the count
// decremented, and responses and empty flits pass unchanged. CONTROL writes cross to the core by
// one handshake and reads are served from the latest snapshot that the core sends back by another.
module cbd_ring_node #(
  parameter int LANES = 2,
  parameter bit OUTLIERS = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_flit,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  half0_tag,
  input  logic [2:0]  half1_tag,
  input  logic        busy,
  input  logic        format_error_event,
  input  logic        out_beat_event,
  input  logic        out_stall_event,
  input  logic        miss_stall_event,
  input  logic        copy_done_event,
  output logic        decode_enable
);

  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_RESPONSE = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_OUT_BEATS = 8'h03;
  localparam logic [7:0] ADDRESS_OUT_STALLS = 8'h04;
  localparam logic [7:0] ADDRESS_MISS_STALLS = 8'h05;
  localparam logic [7:0] ADDRESS_COPIES = 8'h06;

  // The one-lane derivative reports its own ID so that software can tell the
  // weight port's width.
  localparam logic [31:0] IDENTIFICATION = !OUTLIERS ? 32'h4342_4401 : LANES == 1 ? 32'h4342_4413 : 32'h4342_4403;

  // Crossing signals
  logic         control_request;
  logic         control_payload_enable;
  logic         control_payload_clear;
  logic         control_acknowledge;
  logic         snapshot_request;
  logic [136:0] snapshot_payload;
  logic         snapshot_acknowledge;

  // Core side
  cbd_ring_core_registers u_core_registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .half0_tag              (half0_tag),
    .half1_tag              (half1_tag),
    .busy                   (busy),
    .format_error_event     (format_error_event),
    .out_beat_event         (out_beat_event),
    .out_stall_event        (out_stall_event),
    .miss_stall_event       (miss_stall_event),
    .copy_done_event        (copy_done_event),
    .decode_enable          (decode_enable),
    .control_request        (control_request),
    .control_payload_enable (control_payload_enable),
    .control_payload_clear  (control_payload_clear),
    .control_acknowledge    (control_acknowledge),
    .snapshot_request       (snapshot_request),
    .snapshot_payload       (snapshot_payload),
    .snapshot_acknowledge   (snapshot_acknowledge)
  );

  // Flit fields
  logic [1:0]  command;
  logic [5:0]  hop_count;
  logic [7:0]  address;
  logic [31:0] data;
  logic        request_flit;
  logic        taken;
  logic        control_write;

  assign command = ring_in_flit[47:46];
  assign hop_count = ring_in_flit[45:40];
  assign address = ring_in_flit[39:32];
  assign data = ring_in_flit[31:0];

  assign request_flit = (command == COMMAND_READ) || (command == COMMAND_WRITE);
  assign taken = request_flit && (hop_count == 6'd0);
  assign control_write = ring_in_valid && taken && (command == COMMAND_WRITE) && (address == ADDRESS_CONTROL);

  // Snapshot copy
  logic         snapshot_request_synced;
  logic         snapshot_request_seen;
  logic         snapshot_arrival;
  logic         snapshot_flush;
  logic [136:0] snapshot;

  cbd_sync u_snapshot_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_synced)
  );

  assign snapshot_acknowledge = snapshot_request_synced;
  assign snapshot_arrival = snapshot_request_synced && !snapshot_request_seen;

  // We acknowledge but drop the first snapshot after a ring reset. It was taken before or
  // during the reset and can be older than the 8 ring cycles that a read may see.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request_seen <= 1'b0;
      snapshot_flush <= 1'b1;
      snapshot <= '0;
    end else begin
      snapshot_request_seen <= snapshot_request_synced;
      if (snapshot_arrival) begin
        snapshot_flush <= 1'b0;
      end
      if (snapshot_arrival && !snapshot_flush) begin
        snapshot <= snapshot_payload;
      end
    end
  end

  // Snapshot fields
  logic        snapshot_decode_enable;
  logic        snapshot_busy;
  logic [2:0]  snapshot_half1_tag;
  logic [2:0]  snapshot_half0_tag;
  logic        snapshot_format_error;
  logic [31:0] snapshot_out_beats;
  logic [31:0] snapshot_out_stalls;
  logic [31:0] snapshot_miss_stalls;
  logic [31:0] snapshot_copies;

  assign snapshot_decode_enable = snapshot[136];
  assign snapshot_busy = snapshot[135];
  assign snapshot_half1_tag = snapshot[134:132];
  assign snapshot_half0_tag = snapshot[131:129];
  assign snapshot_format_error = snapshot[128];
  assign snapshot_out_beats = snapshot[127:96];
  assign snapshot_out_stalls = snapshot[95:64];
  assign snapshot_miss_stalls = snapshot[63:32];
  assign snapshot_copies = snapshot[31:0];

  // Register read
  logic [31:0] read_data;

  always_comb begin
    case (address)
      ADDRESS_ID: begin
        read_data = IDENTIFICATION;
      end
      ADDRESS_CONTROL: begin
        read_data = {31'd0, snapshot_decode_enable};
      end
      ADDRESS_STATUS: begin
        read_data = {18'd0, snapshot_decode_enable, snapshot_busy, 1'b0, snapshot_half1_tag, 1'b0, snapshot_half0_tag, 3'd0, snapshot_format_error};
      end
      ADDRESS_OUT_BEATS: begin
        read_data = snapshot_out_beats;
      end
      ADDRESS_OUT_STALLS: begin
        read_data = snapshot_out_stalls;
      end
      ADDRESS_MISS_STALLS: begin
        read_data = snapshot_miss_stalls;
      end
      ADDRESS_COPIES: begin
        read_data = snapshot_copies;
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // Outgoing flit
  logic [47:0] next_flit;

  always_comb begin
    if (taken && (command == COMMAND_READ)) begin
      next_flit = {COMMAND_RESPONSE, 6'd0, address, read_data};
    end else if (taken) begin
      next_flit = {COMMAND_RESPONSE, 6'd0, address, data};
    end else if (request_flit) begin
      next_flit = {command, hop_count - 6'd1, address, data};
    end else begin
      next_flit = ring_in_flit;
    end
  end

  logic        out_valid;
  logic [47:0] out_flit;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_flit <= '0;
    end else begin
      out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        out_flit <= next_flit;
      end
    end
  end

  // The reset cuts valid at once rather than at the next edge.
  assign ring_out_valid = out_valid && ring_rst_n;
  assign ring_out_flit = out_flit;

  // Pending control write
  logic control_acknowledge_synced;
  logic ring_running;
  logic pending_valid;
  logic pending_enable;
  logic pending_clear;
  logic merged_valid;
  logic merged_enable;
  logic merged_clear;
  logic control_launch;

  cbd_sync u_control_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (control_acknowledge),
    .sync_out (control_acknowledge_synced)
  );

  // A write in this slot replaces the waiting enable, and the error clears are ORed.
  assign merged_valid = pending_valid || control_write;
  assign merged_enable = control_write ? data[0] : pending_enable;
  assign merged_clear = pending_clear || (control_write && data[1]);
  assign control_launch = ring_running && merged_valid && !control_request && !control_acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
      pending_valid <= 1'b0;
      pending_enable <= 1'b0;
      pending_clear <= 1'b0;
      control_request <= 1'b0;
    end else begin
      ring_running <= 1'b1;
      if (control_launch) begin
        pending_valid <= 1'b0;
        pending_clear <= 1'b0;
        control_request <= 1'b1;
      end else begin
        pending_valid <= merged_valid;
        pending_enable <= merged_enable;
        pending_clear <= merged_clear;
        if (control_acknowledge_synced) begin
          control_request <= 1'b0;
        end
      end
    end
  end

  // Control payload
  always_ff @(posedge ring_clk) begin
    if (control_launch) begin
      control_payload_enable <= merged_enable;
      control_payload_clear <= merged_clear;
    end
  end

endmodule
