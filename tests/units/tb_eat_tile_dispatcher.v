// Dispatcher unit test
`timescale 1ns/1ps
module tb_eat_tile_dispatcher;

localparam QUEUE = 256;
localparam MAX_BEATS = 261;
localparam ORPHAN_TAG = 16'hFFFF;
localparam STALL_CYCLES = 60;
localparam WATCHDOG = 4000;

reg clk = 1'b0;
reg reset_n = 1'b0;
reg stream_enable = 1'b0;
reg edge_valid = 1'b0;
wire edge_ready;
reg [63:0] edge_data = 64'd0;
reg edge_first = 1'b0;
reg edge_last = 1'b0;
reg [3:0] lane_edge_credit = 4'b0000;
wire [3:0] lane_edge_valid;
wire [63:0] lane_edge_data;
wire lane_edge_last;
wire edge_beat;
wire frame_fault;
wire idle;

eat_tile_dispatcher dut (
  .clk              (clk),
  .reset_n          (reset_n),
  .stream_enable    (stream_enable),
  .edge_valid       (edge_valid),
  .edge_ready       (edge_ready),
  .edge_data        (edge_data),
  .edge_first       (edge_first),
  .edge_last        (edge_last),
  .lane_edge_credit (lane_edge_credit),
  .lane_edge_valid  (lane_edge_valid),
  .lane_edge_data   (lane_edge_data),
  .lane_edge_last   (lane_edge_last),
  .edge_beat        (edge_beat),
  .frame_fault      (frame_fault),
  .idle             (idle)
);

always #1 clk = ~clk;

// Expected destinations, in stream order
reg [15:0] expected_tag [0:QUEUE-1];
reg        expected_keep [0:QUEUE-1];
integer    expected_beats [0:QUEUE-1];
integer    queue_head;
integer    queue_tail;

// Lane models
reg [3:0]  lane_open;
reg [15:0] lane_tag [0:3];
integer    lane_beats [0:3];
integer    lane_held [0:3];
integer    lane_owed [0:3];
integer    lane_timer [0:3];
integer    lane_delay [0:3];
reg        hold_credits;

integer errors;
integer faults_expected;
integer faults_seen;
integer edges_expected;
integer edges_seen;
integer starts_seen;
integer kept_seen;
integer dropped_seen;
integer transfers;
integer serial;
integer bubbles;
integer slot;
integer lane;
integer base_starts;
integer base_dropped;
integer cycles;

wire lanes_clear = lane_held[0] == 0 && lane_held[1] == 0 && lane_held[2] == 0 && lane_held[3] == 0;

// Check every lane beat against the expected destination
always @(negedge clk) begin
  if (!reset_n) begin
    lane_open = 4'b0000;
    lane_edge_credit = 4'b0000;
    faults_seen = 0;
    edges_seen = 0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_beats[lane] = 0;
      lane_held[lane] = 0;
      lane_owed[lane] = 0;
      lane_timer[lane] = 0;
    end
  end else begin
    if ((lane_edge_valid & (lane_edge_valid - 4'd1)) != 4'd0) begin
      errors = errors + 1;
      $display("eat_tile_dispatcher: lanes %b valid at once", lane_edge_valid);
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (lane_edge_valid[lane] === 1'b1) begin
        if (lane_edge_last) begin
          slot = queue_head % QUEUE;
          if (!lane_open[lane] || queue_head == queue_tail) begin
            errors = errors + 1;
            $display("eat_tile_dispatcher: closing beat at lane %0d with no destination", lane);
          end else begin
            if (lane_edge_data[63:1] !== 63'd0 || lane_edge_data[0] !== expected_keep[slot]
                || lane_tag[lane] !== expected_tag[slot] || lane_beats[lane] != expected_beats[slot]) begin
              errors = errors + 1;
              $display("eat_tile_dispatcher: destination %0d closed at lane %0d with keep %0d after %0d beats, expected destination %0d keep %0d after %0d",
                       lane_tag[lane], lane, lane_edge_data[0], lane_beats[lane],
                       expected_tag[slot], expected_keep[slot], expected_beats[slot]);
            end
            if (lane_edge_data[0])
              kept_seen = kept_seen + 1;
            else
              dropped_seen = dropped_seen + 1;
            queue_head = queue_head + 1;
          end
          lane_open[lane] = 1'b0;
          lane_owed[lane] = lane_owed[lane] + 1;
        end else if (!lane_open[lane]) begin
          starts_seen = starts_seen + 1;
          lane_held[lane] = lane_held[lane] + 1;
          if (lane_held[lane] > 2) begin
            errors = errors + 1;
            $display("eat_tile_dispatcher: lane %0d given destination %0d without a credit", lane, lane_edge_data[63:48]);
          end
          if (lane_edge_data[47:32] !== 16'd0 || lane_edge_data[63:48] === ORPHAN_TAG) begin
            errors = errors + 1;
            $display("eat_tile_dispatcher: lane %0d started on beat %0d of destination %h", lane,
                     lane_edge_data[47:32], lane_edge_data[63:48]);
          end
          lane_open[lane] = 1'b1;
          lane_beats[lane] = 1;
          lane_tag[lane] = lane_edge_data[63:48];
        end else begin
          if (lane_edge_data[63:48] !== lane_tag[lane] || lane_edge_data[47:32] != lane_beats[lane]) begin
            errors = errors + 1;
            $display("eat_tile_dispatcher: lane %0d got beat %0d of destination %h, expected beat %0d of %0d",
                     lane, lane_edge_data[47:32], lane_edge_data[63:48], lane_beats[lane], lane_tag[lane]);
          end
          lane_beats[lane] = lane_beats[lane] + 1;
          if (lane_beats[lane] > MAX_BEATS) begin
            errors = errors + 1;
            $display("eat_tile_dispatcher: lane %0d got %0d beats of destination %0d", lane, lane_beats[lane], lane_tag[lane]);
          end
        end
      end
    end

    // Return each credit after a random delay unless held
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_edge_credit[lane] = 1'b0;
      if (lane_owed[lane] > 0 && !hold_credits) begin
        if (lane_timer[lane] >= lane_delay[lane]) begin
          lane_edge_credit[lane] = 1'b1;
          lane_owed[lane] = lane_owed[lane] - 1;
          lane_held[lane] = lane_held[lane] - 1;
          lane_timer[lane] = 0;
          lane_delay[lane] = 2 + {$random} % 30;
        end else begin
          lane_timer[lane] = lane_timer[lane] + 1;
        end
      end
    end

    // Count the events
    if (edge_beat)
      edges_seen = edges_seen + 1;
    if (frame_fault)
      faults_seen = faults_seen + 1;
    if (dut.closing && !dut.close_keep && dut.orphan && !dut.orphan_run) begin
      errors = errors + 1;
      $display("eat_tile_dispatcher: a drop and an orphan run fell in one cycle");
    end
  end
end

// Count beats taken at the port
always @(negedge clk)
  if (edge_valid && edge_ready)
    transfers = transfers + 1;

// Send one beat and wait for the handshake
task send_beat(input first, input last, input [63:0] data);
  begin
    while (bubbles && ({$random} % 4) == 0)
      @(negedge clk);
    edge_valid = 1'b1;
    edge_first = first;
    edge_last = last;
    edge_data = data;
    while (edge_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    edge_valid = 1'b0;
    edge_first = $random;
    edge_last = $random;
    edge_data = {$random, $random};
  end
endtask

// Send a destination of the given count and length, closed by edge_last or left open
task destination(input [8:0] count, input integer beats, input closed);
  integer k;
  integer edges;
  begin
    serial = serial + 1;
    edges = beats > 5 ? beats - 5 : 0;
    slot = queue_tail % QUEUE;
    expected_tag[slot] = serial[15:0];
    expected_keep[slot] = closed && count <= 9'd256 && beats == count + 5;
    expected_beats[slot] = (beats < 5 ? beats : 5) + (edges > 256 ? 256 : edges);
    queue_tail = queue_tail + 1;
    edges_expected = edges_expected + edges;
    if (!expected_keep[slot])
      faults_expected = faults_expected + 1;
    for (k = 0; k < beats; k = k + 1)
      send_beat(k == 0, closed && k == beats - 1, {serial[15:0], k[15:0], 7'd0, count, 6'd0, serial[9:0]});
  end
endtask

// Send beats with edge_first low outside a destination
task orphans(input integer beats, input new_run, input last_at_end);
  integer k;
  begin
    if (new_run)
      faults_expected = faults_expected + 1;
    for (k = 0; k < beats; k = k + 1)
      send_beat(1'b0, last_at_end ? k == beats - 1 : $random, {ORPHAN_TAG, k[15:0], $random});
  end
endtask

// Wait until every destination has closed and every credit is back, then
// compare the events
task settle(input [8*40-1:0] name);
  begin
    cycles = 0;
    while ((queue_head != queue_tail || idle !== 1'b1 || !lanes_clear) && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    repeat (4) @(negedge clk);
    if (cycles >= WATCHDOG) begin
      errors = errors + 1;
      $display("eat_tile_dispatcher: %0s did not drain, %0d destinations open", name, queue_tail - queue_head);
    end
    if (faults_seen != faults_expected || edges_seen != edges_expected) begin
      errors = errors + 1;
      $display("eat_tile_dispatcher: %0s counted %0d framing errors and %0d edges, expected %0d and %0d",
               name, faults_seen, edges_seen, faults_expected, edges_expected);
    end
    $display("eat_tile_dispatcher: %0s done, %0d framing errors and %0d edges since reset, %0d kept and %0d dropped in all, %0d errors",
             name, faults_seen, edges_seen, kept_seen, dropped_seen, errors);
  end
endtask

// Reset the core with a beat offered throughout
task core_reset(input integer length);
  integer n;
  begin
    stream_enable = 1'b0;
    @(negedge clk);
    reset_n = 1'b0;
    edge_valid = 1'b1;
    edge_first = 1'b1;
    edge_data = {ORPHAN_TAG, 48'd0};
    for (n = 0; n < length; n = n + 1) begin
      if (edge_ready !== 1'b0) begin
        errors = errors + 1;
        $display("eat_tile_dispatcher: edge_ready high in reset");
      end
      @(negedge clk);
    end
    edge_valid = 1'b0;
    queue_head = queue_tail;
    faults_expected = 0;
    edges_expected = 0;
    reset_n = 1'b1;
    repeat (4) @(negedge clk);
    stream_enable = 1'b1;
  end
endtask

// Give the ninth destination no credit for a while, then release the credits
task starve(input integer starts, input integer dropped, input integer taken, input [8*40-1:0] name);
  begin
    transfers = 0;
    repeat (STALL_CYCLES) @(negedge clk);
    if (taken >= 0 && transfers != taken) begin
      errors = errors + 1;
      $display("eat_tile_dispatcher: %0s took %0d beats without a credit, expected %0d", name, transfers, taken);
    end
    if (starts_seen != starts) begin
      errors = errors + 1;
      $display("eat_tile_dispatcher: %0s started %0d destinations, expected %0d", name, starts_seen, starts);
    end
    if (dropped_seen != dropped) begin
      errors = errors + 1;
      $display("eat_tile_dispatcher: %0s dropped %0d destinations, expected %0d", name, dropped_seen, dropped);
    end
    hold_credits = 1'b0;
  end
endtask

// Watchdog
initial begin
  #200000;
  $display("eat_tile_dispatcher: FAIL, timeout");
  $finish;
end

initial begin
  errors = 0;
  faults_expected = 0;
  faults_seen = 0;
  edges_expected = 0;
  edges_seen = 0;
  starts_seen = 0;
  kept_seen = 0;
  dropped_seen = 0;
  transfers = 0;
  serial = 0;
  bubbles = 1;
  queue_head = 0;
  queue_tail = 0;
  hold_credits = 1'b0;
  for (lane = 0; lane < 4; lane = lane + 1)
    lane_delay[lane] = 2 + {$random} % 30;

  // Start from reset
  repeat (2) @(negedge clk);
  core_reset(8);

  // Whole destinations
  destination(9'd0, 5, 1'b1);
  destination(9'd1, 6, 1'b1);
  destination(9'd7, 12, 1'b1);
  destination(9'd32, 37, 1'b1);
  destination(9'd3, 8, 1'b1);
  settle("whole destinations");

  // Drops by count and length, at most 256 edges forwarded
  destination(9'd4, 2, 1'b1);
  destination(9'd4, 1, 1'b1);
  destination(9'd3, 5, 1'b1);
  destination(9'd5, 9, 1'b1);
  destination(9'd5, 11, 1'b1);
  destination(9'd300, 305, 1'b1);
  destination(9'd256, 261, 1'b1);
  destination(9'd256, 271, 1'b1);
  destination(9'd257, 262, 1'b1);
  settle("count and length drops");

  // Head while a destination is open
  destination(9'd10, 8, 1'b0);
  destination(9'd4, 9, 1'b1);
  destination(9'd10, 2, 1'b0);
  destination(9'd0, 5, 1'b1);
  destination(9'd6, 1, 1'b0);
  destination(9'd8, 3, 1'b0);
  destination(9'd2, 7, 1'b1);
  settle("head while open");

  // Orphan runs, one framing error each
  orphans(6, 1'b1, 1'b0);
  destination(9'd2, 7, 1'b1);
  orphans(1, 1'b1, 1'b1);
  orphans(3, 1'b0, 1'b0);
  destination(9'd1, 6, 1'b1);
  orphans(4, 1'b1, 1'b1);
  destination(9'd20, 25, 1'b1);
  settle("orphan runs");

  // Reset between destinations
  core_reset(16);
  destination(9'd3, 8, 1'b1);
  settle("reset between destinations");

  // Reset among the edges, then the rest of the destination
  destination(9'd20, 12, 1'b0);
  core_reset(16);
  orphans(13, 1'b1, 1'b1);
  destination(9'd3, 8, 1'b1);
  settle("reset among the edges");

  // Reset in the header
  destination(9'd4, 2, 1'b0);
  core_reset(16);
  orphans(7, 1'b1, 1'b1);
  destination(9'd4, 9, 1'b1);
  settle("reset in the header");

  // Reset right after the head
  destination(9'd2, 1, 1'b0);
  core_reset(16);
  destination(9'd2, 7, 1'b1);
  settle("reset after the head");

  // No credit left, after all the drops above
  hold_credits = 1'b1;
  base_starts = starts_seen;
  base_dropped = dropped_seen;
  repeat (8)
    destination(9'd3, 8, 1'b1);
  fork
    destination(9'd3, 8, 1'b1);
    starve(base_starts + 8, base_dropped, 0, "no credit");
  join
  settle("no credit");

  // Head while open with no credit left
  hold_credits = 1'b1;
  base_starts = starts_seen;
  base_dropped = dropped_seen;
  repeat (7)
    destination(9'd3, 8, 1'b1);
  fork
    begin
      destination(9'd10, 8, 1'b0);
      destination(9'd3, 8, 1'b1);
    end
    starve(base_starts + 8, base_dropped + 1, -1, "head while open without credit");
  join
  settle("head while open without credit");

  // Every credit back at the end
  repeat (100) @(negedge clk);
  if (dut.credit !== {4{2'd2}} || idle !== 1'b1) begin
    errors = errors + 1;
    $display("eat_tile_dispatcher: credits %b and idle %b at the end", dut.credit, idle);
  end

  if (errors == 0)
    $display("eat_tile_dispatcher: PASS, %0d destinations, %0d kept, %0d dropped", serial, kept_seen, dropped_seen);
  else
    $display("eat_tile_dispatcher: FAIL, %0d errors in %0d destinations", errors, serial);
  $finish;
end

endmodule
