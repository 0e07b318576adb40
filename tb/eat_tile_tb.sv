// Sprat-EAT tile testbench

`timescale 1ns / 1ps

module eat_tile_tb;

    // Case sizes
    localparam int FILL_MAX = 4096;
    localparam int BEAT_MAX = 8192;
    localparam int UPDATE_MAX = 512;
    localparam int DESTINATION_MAX = 512;
    localparam int ERROR_LIMIT = 12;
    localparam int FRAME_STALL_REPORTS = 4;

    // Global registers
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_STATUS = 16'h0004;
    localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0008;
    localparam logic [15:0] ADDR_UPDATE_COUNT = 16'h000C;
    localparam logic [15:0] ADDR_EDGE_COUNT = 16'h0010;
    localparam logic [15:0] ADDR_FILL_COUNT = 16'h0014;
    localparam logic [15:0] ADDR_CONFLICT_COUNT = 16'h0018;
    localparam logic [31:0] ID_VALUE = 32'h45415401;

    // Lane register offsets
    localparam logic [15:0] OFFSET_BIN_SHIFT = 16'h0800;
    localparam logic [15:0] OFFSET_CUTOFF_SCALE = 16'h0804;
    localparam logic [15:0] OFFSET_LANE_STATUS = 16'h0808;
    localparam logic [15:0] OFFSET_RESULT_COUNT = 16'h080C;
    localparam logic [31:0] CUTOFF_SCALE_RESET = 32'h0000_0400;

    // STATUS bits
    localparam int STATUS_IDLE = 0;
    localparam int STATUS_FRAME_ERROR = 1;
    localparam int STATUS_CORE_RESET = 2;
    localparam int STATUS_NONFINITE = 3;

    // Reset lengths and port timing
    localparam int RST_CYCLES = 64;
    localparam int PRESET_CYCLES = 4;
    localparam real PCLK_PERIOD = 10.0;
    localparam real PCLK_SKEW = 1.0;
    localparam int APB_LIMIT = 16;
    localparam int APB_TABLE_LIMIT = 32;
    localparam int APB_RESET_LIMIT = 40;
    localparam int READY_AFTER_RESET = 16;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         edge_valid = 1'b0;
    wire          edge_ready;
    logic [63:0]  edge_data = '0;
    logic         edge_first = 1'b0;
    logic         edge_last = 1'b0;
    logic         fill_valid = 1'b0;
    wire          fill_ready;
    logic [9:0]   fill_atom = '0;
    logic         fill_is_value = 1'b0;
    logic [255:0] fill_data = '0;
    wire          upd_valid;
    logic         upd_ready = 1'b0;
    wire [9:0]    upd_index;
    wire [255:0]  upd_data;
    logic         pclk = 1'b0;
    logic         presetn = 1'b0;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic         apb_write = 1'b0;
    logic [15:0]  apb_addr = '0;
    logic [31:0]  apb_wdata = '0;
    wire [31:0]   apb_rdata;
    wire          apb_ready;
    wire          apb_slverr;
    logic         scan_en = 1'b0;
    logic [28:0]  scan_in = '0;
    wire [28:0]   scan_out;

    eat_tile dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .edge_valid    (edge_valid),
        .edge_ready    (edge_ready),
        .edge_data     (edge_data),
        .edge_first    (edge_first),
        .edge_last     (edge_last),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_atom     (fill_atom),
        .fill_is_value (fill_is_value),
        .fill_data     (fill_data),
        .upd_valid     (upd_valid),
        .upd_ready     (upd_ready),
        .upd_index     (upd_index),
        .upd_data      (upd_data),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_sel       (apb_sel),
        .apb_enable    (apb_enable),
        .apb_write     (apb_write),
        .apb_addr      (apb_addr),
        .apb_wdata     (apb_wdata),
        .apb_rdata     (apb_rdata),
        .apb_ready     (apb_ready),
        .apb_slverr    (apb_slverr),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks
    real clk_period = 1.25;
    real clk_rise_ns = -1.0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever begin
            #(clk_period / 2.0) clk = ~clk;
            if (clk)
                clk_rise_ns = $realtime;
        end
    end

    // Start pclk at a seed-dependent phase against clk
    initial begin
        int phase_seed;
        phase_seed = 1;
        void'($value$plusargs("seed=%d", phase_seed));
        #(0.35 + 0.61 * (phase_seed % 7));
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // Random numbers
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return random_word() % limit;
    endfunction

    // Verdict
    int error_count = 0;
    bit finished = 1'b0;
    string phase = "power-up";
    int frame_stalls = 0;

    function automatic void conclude();
        if (finished)
            return;
        finished = 1'b1;
        if (frame_stalls > FRAME_STALL_REPORTS)
            $display("edge_ready fell inside %0d destinations that started outside one, %0d of them reported",
                     frame_stalls, FRAME_STALL_REPORTS);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks did not hold", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    function automatic void fail(string reason);
        if (finished)
            return;
        error_count++;
        $display("ERROR: %s [%s, %0.2f ns]", reason, phase, $realtime);
        if (error_count >= ERROR_LIMIT)
            conclude();
    endfunction

    // Case data
    logic [31:0]  case_config [0:1];
    logic [31:0]  case_table [0:511];
    logic         case_rows_used [0:63];
    logic [255:0] case_fill_data [0:FILL_MAX-1];
    logic [10:0]  case_fill_ctl [0:FILL_MAX-1];
    logic [65:0]  case_beats [0:BEAT_MAX-1];
    logic [265:0] case_expect [0:UPDATE_MAX-1];
    logic [31:0]  case_counts [0:3];
    string        case_name = "";
    int           fill_total = 0;
    int           beat_total = 0;
    int           expect_total = 0;
    int           frame_error_total = 0;
    int           edge_total = 0;
    int           destination_total = 0;
    int           destination_start [0:DESTINATION_MAX];

    // Scoreboard
    logic [9:0]   owed_index [0:UPDATE_MAX-1];
    logic [255:0] owed_data [0:UPDATE_MAX-1];
    logic [255:0] owed_other [0:UPDATE_MAX-1];
    bit           owed_has_other [0:UPDATE_MAX-1];
    bit           owed_taken [0:UPDATE_MAX-1];
    bit           owed_took_other [0:UPDATE_MAX-1];
    int           owed_total = 0;
    int           owed_matched = 0;
    bit           nonfinite_seen = 1'b0;
    bit           frame_error_owed = 1'b0;
    int           frame_errors_seen = 0;
    int           updates_since_reset = 0;
    longint       last_update_cycle = 0;

    // Port monitors
    longint       cycle = 0;
    int           reset_cycles = 0;
    bit           reset_flagged = 1'b0;
    bit           checks_on = 1'b0;
    bit           hold_pending = 1'b0;
    logic [9:0]   hold_index = '0;
    logic [255:0] hold_data = '0;
    int           beat_position = 0;
    bit           frame_open = 1'b0;
    bit           frame_from_outside = 1'b0;
    bit           frame_stall_flagged = 1'b0;
    bit           discarding = 1'b0;
    int           frame_count = 0;
    int           offered_beat = -1;
    int           last_taken_beat = -1;
    int           stream_beats_taken = 0;
    int           edge_beats_taken = 0;
    int           fill_beats_taken = 0;
    longint       first_beat_cycle = -1;
    bit           preset_flagged = 1'b0;

    // Stream control
    bit           stream_abort = 1'b0;
    int           ready_percent = 100;
    bit           ready_wander = 1'b0;

    // APB state
    real          apb_last_edge = -1.0;
    bit           apb_open = 1'b0;
    int           apb_cycles = 0;

    // Watchdog
    real          watchdog_ns = 2.0e6;
    real          reset_fall_time = 0.0;

    function automatic logic [15:0] lane_address(int lane, logic [15:0] offset);
        return 16'(32'h1000 * (lane + 1) + 32'(offset));
    endfunction

    function automatic logic [15:0] table_address(int lane, int row, int word);
        return lane_address(lane, 16'((row * 8 + word) * 4));
    endfunction

    function automatic bit has_nonfinite(logic [255:0] data);
        for (int c = 0; c < 16; c++)
            if (data[16*c+7 +: 8] == 8'hFF)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic string describe_row(logic [9:0] index, logic [255:0] got, logic [255:0] owed);
        int channel;
        channel = 0;
        while (channel < 15 && got[16*channel +: 16] == owed[16*channel +: 16])
            channel++;
        return $sformatf("update for destination %0d is wrong: channel %0d is %04h, model gives %04h (row %064h, model %064h)",
                         index, channel, got[16*channel +: 16], owed[16*channel +: 16], got, owed);
    endfunction

    // Case loading
    task automatic read_hex_check(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            conclude();
        end
        $fclose(handle);
    endtask

    task automatic load_case(string name);
        string folder;
        int heads;
        int position;
        folder = {"tests/cases/", name};
        case_name = name;
        read_hex_check({folder, "/counts.hex"});
        read_hex_check({folder, "/config.hex"});
        read_hex_check({folder, "/table.hex"});
        read_hex_check({folder, "/rows_used.hex"});
        read_hex_check({folder, "/fill_data.hex"});
        read_hex_check({folder, "/fill_ctl.hex"});
        read_hex_check({folder, "/edges.hex"});
        read_hex_check({folder, "/expect.hex"});
        $readmemh({folder, "/counts.hex"}, case_counts);
        fill_total = int'(case_counts[0]);
        beat_total = int'(case_counts[1]);
        expect_total = int'(case_counts[2]);
        frame_error_total = int'(case_counts[3]);
        if (fill_total > FILL_MAX || beat_total > BEAT_MAX || expect_total > UPDATE_MAX) begin
            fail($sformatf("case %s is larger than the bench arrays", name));
            conclude();
        end
        $readmemh({folder, "/config.hex"}, case_config);
        $readmemh({folder, "/table.hex"}, case_table);
        $readmemh({folder, "/rows_used.hex"}, case_rows_used);
        $readmemh({folder, "/fill_data.hex"}, case_fill_data, 0, fill_total - 1);
        $readmemh({folder, "/fill_ctl.hex"}, case_fill_ctl, 0, fill_total - 1);
        $readmemh({folder, "/edges.hex"}, case_beats, 0, beat_total - 1);
        if (expect_total > 0)
            $readmemh({folder, "/expect.hex"}, case_expect, 0, expect_total - 1);

        // Find each destination from its edge_first and count its edge beats
        // Beats ahead of the first edge_first are sent with destination 0.
        heads = 0;
        position = -1;
        destination_start[0] = 0;
        edge_total = 0;
        for (int i = 0; i < beat_total; i++) begin
            if (case_beats[i][65]) begin
                if (heads > 0)
                    destination_start[heads] = i;
                heads++;
                position = 0;
            end
            if (position >= 5)
                edge_total++;
            if (position >= 0)
                position = case_beats[i][64] ? -1 : position + 1;
        end
        destination_total = heads;
        destination_start[heads] = beat_total;
        $display("case %s: %0d fill beats, %0d destinations, %0d edges, %0d updates owed, %0d framing errors",
                 name, fill_total, destination_total, edge_total, expect_total, frame_error_total);
    endtask

    function automatic int header_count(int destination);
        return int'(case_beats[destination_start[destination]][24:16]);
    endfunction

    // Give the position of a whole destination's update in the case, or -1
    function automatic int expect_position(int destination);
        int start;
        int length;
        start = destination_start[destination];
        length = destination_start[destination + 1] - start;
        if (!case_beats[start][65] || length != 5 + header_count(destination) || !case_beats[start + length - 1][64])
            return -1;
        for (int i = 0; i < expect_total; i++)
            if (case_expect[i][265:256] == case_beats[start][9:0])
                return i;
        return -1;
    endfunction

    // Scoreboard
    function automatic void owe_case();
        owed_total = expect_total;
        owed_matched = 0;
        for (int i = 0; i < expect_total; i++) begin
            owed_index[i] = case_expect[i][265:256];
            owed_data[i] = case_expect[i][255:0];
            owed_has_other[i] = 1'b0;
            owed_taken[i] = 1'b0;
            owed_took_other[i] = 1'b0;
        end
    endfunction

    function automatic void owe_nothing();
        owed_total = 0;
        owed_matched = 0;
    endfunction

    function automatic void owe_one(logic [9:0] index, logic [255:0] data);
        owed_index[owed_total] = index;
        owed_data[owed_total] = data;
        owed_has_other[owed_total] = 1'b0;
        owed_taken[owed_total] = 1'b0;
        owed_took_other[owed_total] = 1'b0;
        owed_total++;
    endfunction

    function automatic void take_update(logic [9:0] index, logic [255:0] data);
        int candidate;
        candidate = -1;
        updates_since_reset++;
        last_update_cycle = cycle;
        if (has_nonfinite(data))
            nonfinite_seen = 1'b1;
        for (int i = 0; i < owed_total; i++) begin
            if (!owed_taken[i] && owed_index[i] == index) begin
                if (owed_data[i] == data || (owed_has_other[i] && owed_other[i] == data)) begin
                    owed_taken[i] = 1'b1;
                    owed_took_other[i] = owed_data[i] != data;
                    owed_matched++;
                    return;
                end
                if (candidate < 0)
                    candidate = i;
            end
        end
        if (candidate >= 0)
            fail(describe_row(index, data, owed_data[candidate]));
        else
            fail($sformatf("update for destination %0d that is not owed (dropped, repeated or unknown)", index));
    endfunction

    function automatic string missing_updates();
        string text;
        int shown;
        text = "";
        shown = 0;
        for (int i = 0; i < owed_total && shown < 6; i++) begin
            if (!owed_taken[i]) begin
                text = {text, $sformatf(" %0d", owed_index[i])};
                shown++;
            end
        end
        return text;
    endfunction

    // Framing of the beats taken
    function automatic void note_frame_error();
        frame_errors_seen++;
        frame_error_owed = 1'b1;
    endfunction

    function automatic void take_framing(logic first, logic last, logic [63:0] data);
        if (first) begin
            if (frame_open)
                note_frame_error();
            frame_from_outside = !frame_open;
            frame_stall_flagged = 1'b0;
            frame_open = 1'b1;
            discarding = 1'b0;
            beat_position = 0;
            frame_count = int'(data[24:16]);
        end else if (!frame_open) begin
            if (!discarding)
                note_frame_error();
            discarding = 1'b1;
            return;
        end

        // Count edge beats and judge the destination on its last beat
        if (beat_position >= 5)
            edge_beats_taken++;
        if (last) begin
            frame_open = 1'b0;
            if (beat_position < 4 || frame_count > 256 || beat_position - 4 != frame_count)
                note_frame_error();
        end
        beat_position++;
    endfunction

    function automatic string beat_name(int position);
        if (position < 5)
            return $sformatf("header beat %0d", position);
        return $sformatf("edge %0d", position - 4);
    endfunction

    // Clock-domain monitors
    always @(posedge clk) begin
        cycle++;
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (rst_n)
            reset_flagged = 1'b0;
        if (!finished) begin

            // Check the ports held in core reset
            if (checks_on && reset_cycles > 4 && !reset_flagged && (edge_ready || fill_ready || upd_valid)) begin
                reset_flagged = 1'b1;
                fail($sformatf("edge_ready %b, fill_ready %b, upd_valid %b after %0d clk cycles of rst_n low",
                               edge_ready, fill_ready, upd_valid, reset_cycles - 1));
            end

            // Take every beat inside a destination that started outside one
            // A beat with edge_first ends the open destination and may wait.
            // Only the first few destinations are reported, so that a run
            // goes on to its later checks.
            if (checks_on && rst_n && !stream_abort && frame_open && frame_from_outside && !frame_stall_flagged
                    && edge_valid && !edge_first && !edge_ready) begin
                frame_stall_flagged = 1'b1;
                frame_stalls++;
                if (frame_stalls <= FRAME_STALL_REPORTS)
                    fail($sformatf("edge_ready low at %s of a destination that started outside one",
                                   beat_name(beat_position)));
            end

            // Count stream beats
            if (edge_valid && edge_ready) begin
                stream_beats_taken++;
                last_taken_beat = offered_beat;
                take_framing(edge_first, edge_last, edge_data);
                if (first_beat_cycle < 0)
                    first_beat_cycle = cycle;
            end
            if (fill_valid && fill_ready)
                fill_beats_taken++;

            // Check updates
            if (checks_on && upd_valid && upd_ready)
                take_update(upd_index, upd_data);
            if (checks_on && hold_pending && rst_n) begin
                if (!upd_valid)
                    fail($sformatf("upd_valid fell before upd_ready took destination %0d", hold_index));
                else if (upd_index != hold_index || upd_data != hold_data)
                    fail($sformatf("update changed while upd_ready was low (destination %0d became %0d)",
                                   hold_index, upd_index));
            end
            hold_pending = upd_valid && !upd_ready && rst_n;
            hold_index = upd_index;
            hold_data = upd_data;
        end
    end

    // Drive upd_ready
    always @(posedge clk) begin
        if (ready_wander && cycle % 200 == 0)
            ready_percent = 20 * int'(random_below(6));
        upd_ready <= ready_percent >= 100 || (ready_percent > 0 && random_below(100) < ready_percent);
    end

    // Check the APB outputs in reset
    always @(posedge pclk) begin
        if (presetn)
            preset_flagged = 1'b0;
        if (!finished && checks_on && !presetn && !preset_flagged && (apb_ready || apb_slverr)) begin
            preset_flagged = 1'b1;
            fail($sformatf("apb_ready %b, apb_slverr %b while presetn is low", apb_ready, apb_slverr));
        end
    end

    // Watchdog
    initial begin
        forever begin
            #1000.0;
            if ($realtime > watchdog_ns && !finished) begin
                fail($sformatf("watchdog time-out after %0.0f ns: %0d of %0d updates, %0d stream beats, %0d fill beats, edge_valid %b edge_ready %b fill_valid %b fill_ready %b upd_valid %b upd_ready %b apb_sel %b apb_ready %b rst_n %b presetn %b",
                               $realtime, owed_matched, owed_total, stream_beats_taken, fill_beats_taken,
                               edge_valid, edge_ready, fill_valid, fill_ready, upd_valid, upd_ready,
                               apb_sel, apb_ready, rst_n, presetn));
                conclude();
            end
        end
    end

    // Streams
    // Inputs change a quarter cycle after the edge, because Verilator lets the
    // design's flops see a write that a task makes at the edge itself.
    task automatic clk_skew();
        #(clk_period * 0.25);
    endtask

    // Step off a rising edge before driving, so the port monitors and the
    // design see the same beats when a task is started right at an edge.
    task automatic leave_edge();
        if ($realtime == clk_rise_ns)
            clk_skew();
    endtask

    task automatic send_beats(int first, int last, int stall_percent);
        leave_edge();
        for (int i = first; i < last && !stream_abort; i++) begin
            while (stall_percent > 0 && random_below(100) < stall_percent) begin
                edge_valid <= 1'b0;
                edge_data <= {random_word(), random_word()};
                edge_first <= 1'(random_word());
                edge_last <= 1'(random_word());
                @(posedge clk);
                clk_skew();
            end
            edge_valid <= 1'b1;
            edge_data <= case_beats[i][63:0];
            edge_first <= case_beats[i][65];
            edge_last <= case_beats[i][64];
            offered_beat = i;
            @(posedge clk);
            while (!edge_ready && !stream_abort)
                @(posedge clk);
            clk_skew();
        end
        edge_valid <= 1'b0;
        edge_first <= 1'b0;
        edge_last <= 1'b0;
    endtask

    task automatic send_destinations(int first, int last, int stall_percent);
        send_beats(destination_start[first], destination_start[last], stall_percent);
    endtask

    task automatic send_raw_beat(logic [63:0] data, logic first, logic last);
        leave_edge();
        edge_valid <= 1'b1;
        edge_data <= data;
        edge_first <= first;
        edge_last <= last;
        offered_beat = -1;
        @(posedge clk);
        while (!edge_ready)
            @(posedge clk);
        clk_skew();
        edge_valid <= 1'b0;
        edge_first <= 1'b0;
        edge_last <= 1'b0;
    endtask

    task automatic send_fills(int first, int last, int stall_percent);
        leave_edge();
        for (int i = first; i < last && !stream_abort; i++) begin
            while (stall_percent > 0 && random_below(100) < stall_percent) begin
                fill_valid <= 1'b0;
                fill_atom <= 10'(random_word());
                fill_data <= {8{random_word()}};
                @(posedge clk);
                clk_skew();
            end
            fill_valid <= 1'b1;
            fill_atom <= case_fill_ctl[i][9:0];
            fill_is_value <= case_fill_ctl[i][10];
            fill_data <= case_fill_data[i];
            @(posedge clk);
            while (!fill_ready && !stream_abort)
                @(posedge clk);
            clk_skew();
        end
        fill_valid <= 1'b0;
    endtask

    task automatic wait_updates(int quiet_limit);
        int quiet;
        int seen;
        quiet = 0;
        seen = owed_matched;
        while (owed_matched < owed_total && !finished) begin
            @(posedge clk);
            if (owed_matched != seen) begin
                seen = owed_matched;
                quiet = 0;
            end else if (++quiet > quiet_limit) begin
                fail($sformatf("no update for %0d clk cycles with %0d of %0d delivered, missing:%s",
                               quiet_limit, owed_matched, owed_total, missing_updates()));
                return;
            end
        end
    endtask

    task automatic wait_stream_stall(int quiet_limit);
        int quiet;
        int seen;
        quiet = 0;
        seen = stream_beats_taken;
        while (quiet < quiet_limit) begin
            @(posedge clk);
            if (stream_beats_taken != seen) begin
                seen = stream_beats_taken;
                quiet = 0;
            end else begin
                quiet++;
            end
        end
    endtask

    // APB master
    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit ended,
                              input int limit);
        rdata = '0;
        slverr = 1'b0;
        ended = 1'b0;
        if ($realtime != apb_last_edge) begin
            @(posedge pclk);
            #(PCLK_SKEW);
        end
        apb_sel <= 1'b1;
        apb_enable <= 1'b0;
        apb_write <= write;
        apb_addr <= address;
        apb_wdata <= write ? wdata : random_word();
        apb_open = 1'b1;
        @(posedge pclk);
        apb_cycles = 1;
        #(PCLK_SKEW);
        apb_enable <= 1'b1;
        if (presetn) begin
            forever begin
                @(posedge pclk);
                apb_cycles++;

                // Abandon the access in reset, as the master would
                if (!presetn)
                    break;
                if (apb_ready) begin
                    ended = 1'b1;
                    rdata = apb_rdata;
                    slverr = apb_slverr;
                    break;
                end
                if (apb_cycles > limit) begin
                    fail($sformatf("APB access to %04h took over %0d pclk cycles", address, limit));
                    break;
                end
            end
        end
        #(PCLK_SKEW);
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        apb_open = 1'b0;
        apb_last_edge = $realtime;
        if (ended && slverr && rdata != 0)
            fail($sformatf("APB read of %04h gave %08h with apb_slverr", address, rdata));
    endtask

    function automatic int access_limit(logic [15:0] address);
        if (address >= 16'h1000 && address[11:0] < 12'h800)
            return APB_TABLE_LIMIT;
        return APB_LIMIT;
    endfunction

    task automatic apb_write_ok(logic [15:0] address, logic [31:0] data);
        logic [31:0] rdata;
        bit slverr;
        bit ended;
        apb_access(1'b1, address, data, rdata, slverr, ended, access_limit(address));
        if (!ended || slverr)
            fail($sformatf("APB write of %08h to %04h ended with ended %b, apb_slverr %b", data, address, ended, slverr));
    endtask

    task automatic apb_read_ok(logic [15:0] address, output logic [31:0] data);
        bit slverr;
        bit ended;
        apb_access(1'b0, address, '0, data, slverr, ended, access_limit(address));
        if (!ended || slverr)
            fail($sformatf("APB read of %04h ended with ended %b, apb_slverr %b", address, ended, slverr));
    endtask

    task automatic apb_check(logic [15:0] address, logic [31:0] owed, string name);
        logic [31:0] data;
        apb_read_ok(address, data);
        if (data !== owed)
            fail($sformatf("%s (%04h) reads %08h, not %08h", name, address, data, owed));
    endtask

    task automatic apb_write_refused(logic [15:0] address, logic [31:0] data, string name);
        logic [31:0] rdata;
        bit slverr;
        bit ended;
        apb_access(1'b1, address, data, rdata, slverr, ended, access_limit(address));
        if (!ended || !slverr)
            fail($sformatf("write to %s (%04h) was not refused with apb_slverr", name, address));
    endtask

    task automatic apb_read_refused(logic [15:0] address, string name);
        logic [31:0] rdata;
        bit slverr;
        bit ended;
        apb_access(1'b0, address, '0, rdata, slverr, ended, access_limit(address));
        if (!ended || !slverr)
            fail($sformatf("read of %s (%04h) was not refused with apb_slverr", name, address));
    endtask

    task automatic read_status(output logic [31:0] status);
        apb_read_ok(ADDR_STATUS, status);
        if (status[31:8] != 0)
            fail($sformatf("STATUS reads %08h with bits 31:8 set", status));
    endtask

    // Poll STATUS.idle, which may only be set once every owed update has left
    task automatic wait_idle(bit updates_settled);
        logic [31:0] status;
        for (int i = 0; i < 400; i++) begin
            read_status(status);
            if (status[STATUS_IDLE]) begin
                if (updates_settled && owed_matched < owed_total)
                    fail($sformatf("STATUS.idle set with %0d of %0d updates delivered", owed_matched, owed_total));
                if (status[7:4] != 0)
                    fail($sformatf("STATUS.idle set with lane_busy %b", status[7:4]));
                return;
            end
        end
        fail("STATUS.idle stayed clear");
    endtask

    // Configuration
    task automatic configure_lanes();
        for (int lane = 0; lane < 4; lane++) begin
            apb_write_ok(lane_address(lane, OFFSET_BIN_SHIFT), case_config[0]);
            apb_write_ok(lane_address(lane, OFFSET_CUTOFF_SCALE), case_config[1]);
            apb_check(lane_address(lane, OFFSET_BIN_SHIFT), case_config[0] & 32'h1F, "BIN_SHIFT");
            apb_check(lane_address(lane, OFFSET_CUTOFF_SCALE), case_config[1] & 32'hFFFF, "CUTOFF_SCALE");
        end
    endtask

    task automatic load_tables(bit read_back);
        for (int lane = 0; lane < 4; lane++) begin
            for (int row = 0; row < 64; row++) begin
                if (case_rows_used[row]) begin
                    for (int word = 0; word < 8; word++)
                        apb_write_ok(table_address(lane, row, word), case_table[row * 8 + word]);
                    if (read_back)
                        for (int word = 0; word < 8; word++)
                            apb_check(table_address(lane, row, word), case_table[row * 8 + word], "table word");
                end
            end
        end
    endtask

    // Load configuration and table rows while the fill stream runs
    task automatic prepare_case(int fill_stall, bit read_back);
        $display("loading lanes and filling %0d rows", fill_total);
        wait_idle(1'b0);
        fork
            begin
                configure_lanes();
                load_tables(read_back);
            end
            send_fills(0, fill_total, fill_stall);
        join
        wait_idle(1'b0);
    endtask

    task automatic check_counters();
        logic [31:0] status;
        logic [31:0] value;
        int results;
        int errors_before;
        errors_before = error_count;
        apb_check(ADDR_UPDATE_COUNT, updates_since_reset, "UPDATE_COUNT");
        apb_check(ADDR_EDGE_COUNT, edge_beats_taken, "EDGE_COUNT");
        apb_check(ADDR_FILL_COUNT, fill_beats_taken, "FILL_COUNT");
        apb_check(ADDR_FRAME_ERRORS, frame_errors_seen, "FRAME_ERRORS");
        results = 0;
        for (int lane = 0; lane < 4; lane++) begin
            apb_read_ok(lane_address(lane, OFFSET_RESULT_COUNT), value);
            results += int'(value);
        end
        if (results != updates_since_reset)
            fail($sformatf("RESULT_COUNT of the lanes adds up to %0d, not %0d", results, updates_since_reset));
        read_status(status);
        if (status[STATUS_IDLE] !== 1'b1 || status[7:4] !== 4'b0000)
            fail($sformatf("STATUS reads %08h after the traffic, not idle", status));
        if (status[STATUS_FRAME_ERROR] !== frame_error_owed)
            fail($sformatf("STATUS.frame_error is %b, not %b", status[STATUS_FRAME_ERROR], frame_error_owed));
        if (status[STATUS_NONFINITE] !== nonfinite_seen)
            fail($sformatf("STATUS.nonfinite is %b, not %b", status[STATUS_NONFINITE], nonfinite_seen));
        if (error_count == errors_before)
            $display("counters agree: %0d updates, %0d edge beats, %0d fill beats, %0d framing errors",
                     updates_since_reset, edge_beats_taken, fill_beats_taken, frame_errors_seen);
    endtask

    // Stream the whole case and check every update
    task automatic run_case(int edge_stall, string label);
        int errors_before;
        owe_case();
        errors_before = frame_errors_seen;
        $display("streaming %0d destinations (%s)", destination_total, label);
        send_destinations(0, destination_total, edge_stall);
        wait_updates(30000);
        if (frame_errors_seen - errors_before != frame_error_total)
            fail($sformatf("the bench counted %0d framing errors in case %s, the model %0d",
                           frame_errors_seen - errors_before, case_name, frame_error_total));
        $display("checked %0d updates", owed_matched);
    endtask

    // Resets
    task automatic core_reset_begin();
        stream_abort = 1'b1;
        rst_n = 1'b0;
        reset_fall_time = $realtime;
    endtask

    task automatic core_reset_end();
        rst_n = 1'b1;
        stream_abort = 1'b0;
        updates_since_reset = 0;
        stream_beats_taken = 0;
        edge_beats_taken = 0;
        fill_beats_taken = 0;
        frame_errors_seen = 0;
        frame_open = 1'b0;
        frame_from_outside = 1'b0;
        discarding = 1'b0;
        beat_position = 0;
        first_beat_cycle = -1;
        frame_error_owed = 1'b0;
        nonfinite_seen = 1'b0;
        fork
            check_ready_after_reset();
        join_none
    endtask

    task automatic check_ready_after_reset();
        bit edge_seen;
        bit fill_seen;
        edge_seen = 1'b0;
        fill_seen = 1'b0;
        for (int i = 0; i <= READY_AFTER_RESET && !(edge_seen && fill_seen); i++) begin
            @(posedge clk);
            if (!rst_n)
                return;
            edge_seen |= edge_ready;
            fill_seen |= fill_ready;
        end
        if (!(edge_seen && fill_seen))
            fail($sformatf("edge_ready %b, fill_ready %b not high within %0d clk cycles of rst_n rising",
                           edge_seen, fill_seen, READY_AFTER_RESET));
    endtask

    task automatic core_reset_pulse(real length_ns);
        core_reset_begin();
        #(length_ns);
        core_reset_end();
    endtask

    task automatic apb_reset_pulse(real length_ns);
        presetn = 1'b0;
        #(length_ns);
        presetn = 1'b1;
    endtask

    task automatic clear_core_reset_flag();
        logic [31:0] status;
        read_status(status);
        if (!status[STATUS_CORE_RESET])
            fail("STATUS.core_reset is clear after a core reset");
        apb_write_ok(ADDR_STATUS, 32'h1 << STATUS_CORE_RESET);
        read_status(status);
        if (status[STATUS_CORE_RESET])
            fail("STATUS.core_reset did not clear when written with 1");
    endtask

    task automatic power_up();
        checks_on = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (PRESET_CYCLES + 2) @(posedge pclk);
        #1.3 presetn = 1'b1;
        repeat (RST_CYCLES + 48) @(posedge clk);
        #(clk_period * 0.3);
        checks_on = 1'b1;
        core_reset_end();
        repeat (6) @(posedge pclk);
        apb_check(ADDR_ID, ID_VALUE, "ID");
        clear_core_reset_flag();
        apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS");
        $display("out of reset");
    endtask

    // Sustained workload
    // The throughput goal is 2.25 cycles per tile edge at four multiply
    // columns and scales inversely with the columns; the lane is built with
    // two (specification, Edge slots).
    localparam real CYCLES_PER_EDGE_GOAL = 4.5;

    task automatic test_workload();
        real stream_start_ns;
        real cycles_per_edge;
        watchdog_ns = 1.0e6;
        phase = "workload";
        load_case("workload");
        prepare_case(0, 1'b0);
        ready_percent = 100;
        first_beat_cycle = -1;
        stream_start_ns = $realtime;
        run_case(0, "full rate");
        cycles_per_edge = real'(last_update_cycle - first_beat_cycle) / real'(edge_total);
        $display("FIGURE cycles_per_edge %0.4f", cycles_per_edge);
        if (cycles_per_edge > CYCLES_PER_EDGE_GOAL)
            fail($sformatf("%0.4f cycles per edge at full rate, above the goal of %0.2f",
                           cycles_per_edge, CYCLES_PER_EDGE_GOAL));
        $display("FIGURE stream_start_ns %0.1f", stream_start_ns);
        $display("FIGURE stream_end_ns %0.1f", $realtime);
        wait_idle(1'b1);
        check_counters();
    endtask

    // Random stalls on every stream
    task automatic test_backpressure();
        watchdog_ns = 1.0e6;
        phase = "backpressure";
        load_case("small");
        prepare_case(40, 1'b0);
        ready_wander = 1'b1;
        run_case(30, "random stalls, upd_ready wandering");
        ready_wander = 1'b0;
        ready_percent = 100;
        wait_idle(1'b1);

        // Hold upd_ready low until every lane and result buffer is full
        ready_percent = 0;
        owe_case();
        $display("streaming %0d destinations against a held upd_ready", destination_total);
        fork
            send_destinations(0, destination_total, 10);
            begin
                wait_stream_stall(600);
                check_busy_while_held();
                ready_percent = 50;
            end
        join
        wait_updates(30000);
        $display("checked %0d updates", owed_matched);
        ready_percent = 100;
        wait_idle(1'b1);
        check_counters();

        test_long_hold();
    endtask

    task automatic check_busy_while_held();
        logic [31:0] status;
        read_status(status);
        if (status[STATUS_IDLE])
            fail("STATUS.idle set while updates wait on upd_ready");
        if (status[7:4] == 0)
            fail("STATUS.lane_busy is clear while results wait on upd_ready");
        if (owed_matched != 0)
            fail($sformatf("%0d updates left while upd_ready was low", owed_matched));
        $display("held with lane_busy %b", status[7:4]);
    endtask

    // Long holds of upd_ready in pass 2
    // The lane with the 30-edge destination stalls early in its pass 2 and
    // repeats weight reads 8 to 16 cycles apart, 512 of them in 5,120 cycles,
    // so a 9-bit count of those reads would wrap near a hold of 4,900 cycles.
    // Steps of 7 cycles from 4,860 to 5,240 release the stream at every such
    // count from about 508 through the wrap to 33. A count above 29, the
    // destination's last edge index, cannot stop at or below a value read
    // still to be issued, so the sweep covers every count that can hang this
    // case.
    localparam int HOLD_FIRST = 4860;
    localparam int HOLD_LAST = 5240;
    localparam int HOLD_STEP = 7;
    localparam int HOLD_CHECK = 1000;

    task automatic test_long_hold();
        logic [31:0] status;
        int trials;
        bit hung;
        phase = "long hold";
        load_case("stall");

        // Reset the core, so the sweep deals from lane 0 whatever ran before
        $display("core reset before the long holds");
        core_reset_pulse(RST_CYCLES * clk_period);
        repeat (4) @(posedge pclk);
        clear_core_reset_flag();
        prepare_case(0, 1'b0);
        watchdog_ns = $realtime + 1.0e6;

        $display("releasing upd_ready %0d to %0d cycles after the last edge beat in steps of %0d",
                 HOLD_FIRST, HOLD_LAST, HOLD_STEP);
        trials = 0;
        hung = 1'b0;
        for (int hold = HOLD_FIRST; hold <= HOLD_LAST && !hung; hold += HOLD_STEP) begin
            owe_case();
            ready_percent = 0;
            send_destinations(0, destination_total, 0);
            fork
                begin
                    repeat (hold - 1) @(posedge clk);
                    clk_skew();
                    ready_percent = 100;
                end
                if (trials == 0) begin
                    repeat (HOLD_CHECK) @(posedge clk);
                    check_busy_while_held();
                end
            join
            wait_updates(5000);
            trials++;
            if (owed_matched < owed_total) begin
                hung = 1'b1;
                read_status(status);
                fail($sformatf("upd_ready released %0d cycles after the last edge beat: %0d of %0d updates, idle %b, lane_busy %b",
                               hold, owed_matched, owed_total, status[STATUS_IDLE], status[7:4]));
            end else begin
                wait_idle(1'b1);
                $display("held %0d cycles: %0d updates checked", hold, owed_matched);
            end
        end
        if (!hung) begin
            $display("released upd_ready at %0d moments without a lost update", trials);
            check_counters();
        end
    endtask

    // Rewrite the case's rows one beat at a time until every owed update has left
    localparam int SPARSE_FILL_GAP = 11;

    task automatic send_sparse_fills();
        int beat;
        beat = 0;
        while (owed_matched < owed_total && !finished) begin
            fill_row(case_fill_ctl[beat][9:0], case_fill_ctl[beat][10], case_fill_data[beat]);
            repeat (SPARSE_FILL_GAP - 1) @(posedge clk);
            beat = (beat + 1) % fill_total;
        end
    endtask

    // Four lanes on one bank
    task automatic test_bank();
        logic [31:0] conflicts;
        logic [31:0] conflicts_after;
        longint start;
        watchdog_ns = 1.0e6;
        phase = "bank";
        load_case("bank");
        prepare_case(0, 1'b0);
        ready_percent = 100;
        first_beat_cycle = -1;
        run_case(0, "one bank");
        $display("one bank: %0.3f cycles per edge", real'(last_update_cycle - first_beat_cycle) / real'(edge_total));
        wait_idle(1'b1);
        apb_read_ok(ADDR_CONFLICT_COUNT, conflicts);
        if (conflicts == 0)
            fail("CONFLICT_COUNT stayed 0 with four lanes on one bank");
        $display("CONFLICT_COUNT %0d", conflicts);
        check_counters();

        // Repeat with upd_ready wandering
        ready_wander = 1'b1;
        run_case(0, "one bank, upd_ready wandering");
        ready_wander = 1'b0;
        ready_percent = 100;
        wait_idle(1'b1);
        check_counters();

        // Read bank 1 from one lane while single fill beats for bank 1 arrive
        // every 11 cycles. The lane reads once per edge slot, and 11 is odd and
        // longer than a slot, so some fill beat meets a read while the lane
        // holds the bank's last grant. Round-robin order then grants the fill,
        // and the lane's head loses. The beats rewrite the rows with their own
        // contents, so either order gives the same update.
        load_case("bank_fill");
        prepare_case(0, 1'b0);
        apb_read_ok(ADDR_CONFLICT_COUNT, conflicts);
        owe_case();
        $display("streaming %0d destination on bank 1 against a fill beat every %0d cycles",
                 destination_total, SPARSE_FILL_GAP);
        fork
            send_destinations(0, destination_total, 0);
            send_sparse_fills();
        join
        wait_updates(30000);
        apb_read_ok(ADDR_CONFLICT_COUNT, conflicts_after);
        if (conflicts_after == conflicts)
            fail("CONFLICT_COUNT stayed the same with one lane and sparse fill beats on bank 1");
        $display("CONFLICT_COUNT rose by %0d", conflicts_after - conflicts);
        wait_idle(1'b1);
        check_counters();
    endtask

    // Framing errors
    task automatic test_framing();
        logic [31:0] status;
        watchdog_ns = 1.0e6;
        phase = "framing";
        load_case("framing");
        prepare_case(0, 1'b0);
        ready_percent = 100;
        test_back_to_back();
        run_case(0, "full rate");
        wait_idle(1'b1);
        check_counters();

        // Clear the sticky bit
        apb_write_ok(ADDR_STATUS, 32'hFFFF_FFFF ^ (32'h1 << STATUS_FRAME_ERROR) ^ (32'h1 << STATUS_CORE_RESET));
        read_status(status);
        if (!status[STATUS_FRAME_ERROR])
            fail("STATUS.frame_error cleared by a write of 0 to its bit");
        apb_write_ok(ADDR_STATUS, 32'h1 << STATUS_FRAME_ERROR);
        read_status(status);
        if (status[STATUS_FRAME_ERROR])
            fail("STATUS.frame_error did not clear when written with 1");
        frame_error_owed = 1'b0;
        apb_write_refused(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
        apb_check(ADDR_FRAME_ERRORS, frame_errors_seen, "FRAME_ERRORS");

        // Repeat with stalls on both sides
        ready_wander = 1'b1;
        run_case(35, "random stalls");
        ready_wander = 1'b0;
        ready_percent = 100;
        wait_idle(1'b1);
        check_counters();
    endtask

    // Destinations that start just after another has ended
    localparam logic [9:0] EMPTY_INDEX = 10'd1000;
    localparam int GAP_MAX = 5;

    task automatic owe_destination(int destination);
        int position;
        position = expect_position(destination);
        owe_one(case_expect[position][265:256], case_expect[position][255:0]);
    endtask

    task automatic finish_back_to_back(int errors_before, int errors_owed, int stalls_before);
        wait_updates(5000);
        if (frame_errors_seen - errors_before != errors_owed)
            fail($sformatf("the bench counted %0d framing errors, not %0d", frame_errors_seen - errors_before,
                           errors_owed));
        if (frame_stalls != stalls_before)
            $display("edge_ready fell inside that destination");
        wait_idle(1'b1);
    endtask

    task automatic test_back_to_back();
        int kept [$];
        int opened;
        int following;
        int errors_before;
        int stalls_before;
        int stalls_first;
        int round;
        string label;
        phase = "back-to-back destinations";
        stalls_first = frame_stalls;

        // Pick whole kept destinations with two edges or more
        for (int d = 1; d < destination_total; d++)
            if (expect_position(d) >= 0 && header_count(d) >= 2)
                kept.push_back(d);
        if (kept.size() < 4) begin
            fail($sformatf("case %s holds %0d whole destinations of two edges or more, not 4", case_name, kept.size()));
            return;
        end

        // Send a destination in the cycle after an empty one ends
        owe_nothing();
        owe_one(EMPTY_INDEX, '0);
        owe_destination(kept[0]);
        errors_before = frame_errors_seen;
        stalls_before = frame_stalls;
        $display("sending a destination of %0d edges right after an empty one", header_count(kept[0]));
        send_raw_beat({39'h0, 9'd0, 6'h0, EMPTY_INDEX}, 1'b1, 1'b0);
        for (int b = 1; b < 5; b++)
            send_raw_beat({4{16'h3F80}}, 1'b0, b == 4);
        send_destinations(kept[0], kept[0] + 1, 0);
        finish_back_to_back(errors_before, 0, stalls_before);

        // End an open destination with one or two beats that carry both
        // edge_first and edge_last, and start the next one 1 to 5 cycles later
        round = 0;
        for (int closing = 1; closing <= 2; closing++) begin
            for (int gap = 1; gap <= GAP_MAX; gap++) begin
                opened = kept[(2 * round + 1) % kept.size()];
                following = kept[(2 * round + 2) % kept.size()];
                round++;
                label = closing == 1 ? "a first-and-last beat that ends" : "two first-and-last beats that end";
                $display("sending a destination in cycle %0d after %s an open one", gap, label);
                owe_nothing();
                owe_destination(following);
                errors_before = frame_errors_seen;
                stalls_before = frame_stalls;
                send_beats(destination_start[opened], destination_start[opened] + 6, 0);
                for (int i = 0; i < closing; i++)
                    send_raw_beat({39'h0, 9'd0, 6'h0, EMPTY_INDEX + 10'(1 + i)}, 1'b1, 1'b1);
                repeat (gap - 1) @(posedge clk);
                send_destinations(following, following + 1, 0);
                finish_back_to_back(errors_before, closing + 1, stalls_before);
            end
        end
        if (frame_stalls != stalls_first)
            fail($sformatf("edge_ready fell inside %0d of the %0d destinations that start right after another ends",
                           frame_stalls - stalls_first, 1 + round));
        $display("checked %0d destinations that start right after another ends", 1 + round);
        check_counters();
        phase = "framing";
    endtask

    // Distances and values at their limits
    task automatic test_ranges();
        logic [31:0] status;
        logic [31:0] lane_status;
        bit any_nonfinite;
        watchdog_ns = 1.0e6;
        phase = "ranges";
        load_case("ranges");
        any_nonfinite = 1'b0;
        for (int i = 0; i < expect_total; i++)
            any_nonfinite |= has_nonfinite(case_expect[i][255:0]);
        prepare_case(0, 1'b0);
        ready_percent = 100;

        // Replay the case so that its destinations reach other lanes. The
        // dispatcher hands lanes with credits their destinations in rotation,
        // and the case holds one more than a multiple of four, so each pass
        // starts one lane further on.
        for (int pass = 0; pass < 3; pass++) begin
            run_case(0, $sformatf("full rate, pass %0d", pass + 1));
            wait_idle(1'b1);
            check_counters();
        end
        if (!any_nonfinite)
            fail("case ranges owes no NaN or infinity, so STATUS.nonfinite goes unchecked");

        // Clear every lane's nonfinite bit
        for (int lane = 0; lane < 4; lane++) begin
            apb_read_ok(lane_address(lane, OFFSET_LANE_STATUS), lane_status);
            if (lane_status[31:2] != 0 || lane_status[0])
                fail($sformatf("LANE_STATUS of lane %0d reads %08h while idle", lane, lane_status));
            apb_access_any(1'b1, lane_address(lane, OFFSET_LANE_STATUS), 32'h0000_0002);
            apb_check(lane_address(lane, OFFSET_LANE_STATUS), 32'h0, "LANE_STATUS after clearing nonfinite");
        end
        read_status(status);
        if (status[STATUS_NONFINITE])
            fail("STATUS.nonfinite stays set after every LANE_STATUS.nonfinite was cleared");
        nonfinite_seen = 1'b0;

        // Repeat with stalls
        ready_wander = 1'b1;
        run_case(30, "random stalls");
        ready_wander = 1'b0;
        ready_percent = 100;
        wait_idle(1'b1);
        check_counters();

        // Push single edges to the ends of the exponent range in every lane
        test_exponent_limits();
        wait_idle(1'b1);
        check_counters();

        // Run the arithmetic corners in every lane
        test_corners();
        check_counters();
    endtask

    // A one-edge destination has e = 1, a sum of 1 and a reciprocal of 1, so
    // with zero slopes channel c is gain[k(c)] * value[c] and the bench can
    // give every result from the exponents alone.
    localparam int LIMIT_ROW = 22;
    localparam logic [9:0] LIMIT_ATOM = 10'd1000;
    localparam logic [31:0] LIMIT_DISTANCE = 32'h41B4_0000;

    function automatic int filter_of(int channel);
        return channel < 4 ? channel : 4 + (channel - 4) / 3;
    endfunction

    function automatic logic [15:0] scaled_channel(logic [15:0] value, int shift);
        int exponent;
        exponent = int'(value[14:7]);
        if (exponent == 0)
            return 16'h0000;
        if (exponent == 255)
            return value[6:0] != 0 ? 16'h7FC0 : value;
        exponent += shift;
        if (exponent >= 255)
            return {value[15], 15'h7F80};
        if (exponent <= 0)
            return 16'h0000;
        return {value[15], 8'(exponent), value[6:0]};
    endfunction

    task automatic fill_row(logic [9:0] atom, bit is_value, logic [255:0] data);
        leave_edge();
        fill_valid <= 1'b1;
        fill_atom <= atom;
        fill_is_value <= is_value;
        fill_data <= data;
        @(posedge clk);
        while (!fill_ready)
            @(posedge clk);
        clk_skew();
        fill_valid <= 1'b0;
    endtask

    task automatic test_exponent_limits();
        int shift [0:7];
        logic [15:0] gain [0:7];
        logic [15:0] value [0:15];
        logic [255:0] value_row;
        logic [255:0] owed;
        logic [31:0] row_word [0:7];
        logic [31:0] results_before [0:3];
        logic [31:0] results_after;
        shift = '{0, 1, -1, 0, 1, -1, 0, 1};
        gain = '{16'h3F80, 16'h4000, 16'h3F00, 16'h3F80, 16'h4000, 16'h3F00, 16'h3F80, 16'h4000};
        value = '{16'h7F7F, 16'h7F7F, 16'h0080, 16'hFF7F, 16'h7F00, 16'h0100, 16'h8080,
                  16'h0040, 16'h00FF, 16'h8100, 16'h7F80, 16'hFFC1, 16'h8000,
                  16'hFF7F, 16'h3F80, 16'h7EFF};
        value_row = '0;
        owed = '0;
        for (int c = 0; c < 16; c++) begin
            value_row[16*c +: 16] = value[c];
            owed[16*c +: 16] = scaled_channel(value[c], shift[filter_of(c)]);
        end
        for (int w = 0; w < 4; w++) begin
            row_word[w] = {gain[2*w+1], gain[2*w]};
            row_word[w + 4] = 32'h0;
        end

        // Load the row, reset settings and source rows
        $display("loading table row %0d and atom %0d for the exponent limits", LIMIT_ROW, LIMIT_ATOM);
        for (int lane = 0; lane < 4; lane++) begin
            apb_write_ok(lane_address(lane, OFFSET_BIN_SHIFT), 32'h0);
            apb_write_ok(lane_address(lane, OFFSET_CUTOFF_SCALE), CUTOFF_SCALE_RESET);
            for (int w = 0; w < 8; w++)
                apb_write_ok(table_address(lane, LIMIT_ROW, w), row_word[w]);
        end
        fill_row(LIMIT_ATOM, 1'b0, {16{16'h3F80}});
        fill_row(LIMIT_ATOM, 1'b1, value_row);

        // Give the first edge of a pair a dot product of minus infinity, from
        // either operand of the first second-level addition, so that its weight
        // is +0 and the pair owes the same update as a single edge.
        fill_row(LIMIT_ATOM + 10'd1, 1'b0, {192'h0, 16'h3F80, 16'h3F80, 16'h0000, 16'hFF7F});
        fill_row(LIMIT_ATOM + 10'd1, 1'b1, {16{16'h3F80}});
        fill_row(LIMIT_ATOM + 10'd2, 1'b0, {192'h0, 16'hFF7F, 16'hFF7F, 16'h3F80, 16'h0000});
        fill_row(LIMIT_ATOM + 10'd2, 1'b1, {16{16'h3F80}});
        fill_row(LIMIT_ATOM + 10'd3, 1'b0, {{15{16'h3F80}}, 16'h0000});
        fill_row(LIMIT_ATOM + 10'd3, 1'b1, value_row);
        wait_idle(1'b0);

        // Send one destination to each lane in turn
        for (int lane = 0; lane < 4; lane++)
            apb_read_ok(lane_address(lane, OFFSET_RESULT_COUNT), results_before[lane]);
        owe_nothing();
        for (int d = 0; d < 4; d++)
            owe_one(10'(1010 + d), owed);
        $display("streaming 4 one-edge destinations at the exponent limits");
        for (int d = 0; d < 4; d++) begin
            send_raw_beat({39'h0, 9'd1, 6'h0, 10'(1010 + d)}, 1'b1, 1'b0);
            for (int b = 1; b < 5; b++)
                send_raw_beat({4{16'h3F80}}, 1'b0, 1'b0);
            send_raw_beat({LIMIT_DISTANCE, 22'h0, LIMIT_ATOM}, 1'b0, 1'b1);
        end
        wait_updates(5000);
        $display("checked %0d updates at the exponent limits", owed_matched);

        // Send each kind of pair to each lane in turn
        owe_nothing();
        for (int d = 0; d < 8; d++)
            owe_one(10'(1014 + d), owed);
        $display("streaming 8 two-edge destinations with an infinite first score");
        for (int d = 0; d < 8; d++) begin
            send_raw_beat({39'h0, 9'd2, 6'h0, 10'(1014 + d)}, 1'b1, 1'b0);
            send_raw_beat({16'h3F80, 16'h3F80, 16'h3F80, 16'h7F7F}, 1'b0, 1'b0);
            for (int b = 2; b < 5; b++)
                send_raw_beat({4{16'h3F80}}, 1'b0, 1'b0);
            send_raw_beat({LIMIT_DISTANCE, 22'h0, LIMIT_ATOM + 10'(1 + d / 4)}, 1'b0, 1'b0);
            send_raw_beat({LIMIT_DISTANCE, 22'h0, LIMIT_ATOM + 10'd3}, 1'b0, 1'b1);
        end
        wait_updates(5000);
        $display("checked %0d updates with an infinite first score", owed_matched);

        // Require the rotation to have given every lane three of the twelve
        wait_idle(1'b1);
        for (int lane = 0; lane < 4; lane++) begin
            apb_read_ok(lane_address(lane, OFFSET_RESULT_COUNT), results_after);
            if (results_after != results_before[lane] + 3)
                fail($sformatf("lane %0d took %0d of 12 destinations sent to idle lanes, not 3", lane,
                               results_after - results_before[lane]));
        end
    endtask

    // Send the corner case in groups of four to an idle tile, which gives
    // each lane one destination of every group
    task automatic test_corners();
        logic [31:0] results_before [0:3];
        logic [31:0] results_after;
        int groups;
        load_case("corners");
        prepare_case(0, 1'b0);
        groups = destination_total / 4;
        if (destination_total % 4 != 0 || expect_total != destination_total)
            fail("case corners does not hold whole groups of four kept destinations");
        for (int lane = 0; lane < 4; lane++)
            apb_read_ok(lane_address(lane, OFFSET_RESULT_COUNT), results_before[lane]);
        for (int group = 0; group < groups; group++) begin
            owe_nothing();
            for (int i = 4 * group; i < 4 * group + 4; i++)
                owe_one(case_expect[i][265:256], case_expect[i][255:0]);
            send_destinations(4 * group, 4 * group + 4, 0);
            wait_updates(5000);
            wait_idle(1'b1);
        end
        $display("checked %0d groups of corner destinations", groups);

        // Require every lane to have taken one destination of each group
        for (int lane = 0; lane < 4; lane++) begin
            apb_read_ok(lane_address(lane, OFFSET_RESULT_COUNT), results_after);
            if (results_after != results_before[lane] + groups)
                fail($sformatf("lane %0d took %0d of the %0d corner destinations, not %0d", lane,
                               results_after - results_before[lane], 4 * groups, groups));
        end
    endtask

    // Access where either response is allowed
    task automatic apb_access_any(bit write, logic [15:0] address, logic [31:0] data);
        logic [31:0] rdata;
        bit slverr;
        bit ended;
        apb_access(write, address, data, rdata, slverr, ended, access_limit(address));
        if (!ended)
            fail($sformatf("APB access to %04h did not end", address));
    endtask

    // Radial table
    task automatic test_table();
        logic [31:0] status;
        logic [31:0] word;
        int row;
        int busy_lanes;
        logic [3:0] busy_mask;
        watchdog_ns = 1.5e6;
        phase = "table";
        load_case("table");
        $display("loading every used table word with read-back");
        prepare_case(0, 1'b1);

        // Words 0 to 6 alone leave the stored row as it was
        row = 37;
        for (int w = 0; w < 7; w++)
            apb_write_ok(table_address(2, row, w), ~case_table[row * 8 + w]);
        for (int w = 0; w < 8; w++)
            apb_check(table_address(2, row, w), case_table[row * 8 + w], "table word before word 7");
        for (int w = 0; w < 8; w++)
            apb_write_ok(table_address(2, row, w), case_table[row * 8 + w]);

        // Use the table
        ready_percent = 100;
        run_case(0, "whole table");
        wait_idle(1'b1);
        check_counters();

        // Refuse table and configuration access while a lane is busy
        ready_percent = 0;
        owe_case();
        $display("streaming %0d destinations against a held upd_ready", destination_total);
        fork
            send_destinations(0, destination_total, 0);
            begin
                wait_stream_stall(1500);
                read_status(status);
                busy_lanes = 0;
                for (int lane = 0; lane < 4; lane++) begin
                    if (status[4 + lane]) begin
                        busy_lanes++;
                        apb_read_ok(lane_address(lane, OFFSET_LANE_STATUS), word);
                        if (!word[0])
                            fail($sformatf("LANE_STATUS.busy of lane %0d is clear while STATUS shows it busy", lane));
                        apb_write_refused(table_address(lane, 5, 7), ~case_table[5 * 8 + 7], "table word 7");
                        apb_write_refused(table_address(lane, 9, 2), ~case_table[9 * 8 + 2], "table word 2");
                        apb_read_refused(table_address(lane, 5, 7), "table word 7");
                        apb_write_refused(lane_address(lane, OFFSET_BIN_SHIFT), 32'h0000_0007, "BIN_SHIFT");
                        apb_write_refused(lane_address(lane, OFFSET_CUTOFF_SCALE), 32'h0000_1234, "CUTOFF_SCALE");
                        apb_check(lane_address(lane, OFFSET_BIN_SHIFT), case_config[0] & 32'h1F, "BIN_SHIFT while busy");
                    end else begin
                        apb_write_ok(lane_address(lane, OFFSET_BIN_SHIFT), case_config[0]);
                    end
                end
                busy_mask = status[7:4];
                read_status(status);
                if ((status[7:4] & busy_mask) != busy_mask)
                    fail($sformatf("lane_busy fell from %b to %b while upd_ready was held low", busy_mask, status[7:4]));
                if (busy_lanes == 0)
                    fail("no lane was busy while upd_ready was held low");
                $display("refused table access on %0d busy lanes", busy_lanes);
                ready_percent = 100;
            end
        join
        wait_updates(30000);
        $display("checked %0d updates after the refused writes", owed_matched);
        wait_idle(1'b1);

        // Check that the refused writes changed nothing
        for (int lane = 0; lane < 4; lane++) begin
            apb_check(table_address(lane, 5, 7), case_table[5 * 8 + 7], "table word after a refused write");
            apb_check(table_address(lane, 9, 2), case_table[9 * 8 + 2], "table word after a refused write");
            apb_check(lane_address(lane, OFFSET_CUTOFF_SCALE), case_config[1] & 32'hFFFF, "CUTOFF_SCALE");
        end
        check_counters();
    endtask

    // Fill ordering and the idle bit
    task automatic test_fill();
        logic [31:0] status;
        int single;
        logic [9:0] single_index;
        logic [255:0] single_old;
        watchdog_ns = 1.0e6;
        phase = "fill";
        load_case("refill_a");
        prepare_case(20, 1'b0);

        // Keep idle clear while updates wait
        ready_percent = 0;
        owe_case();
        $display("streaming %0d destinations against a held upd_ready", destination_total);
        send_destinations(0, destination_total, 0);
        wait_stream_stall(400);
        read_status(status);
        if (status[STATUS_IDLE])
            fail("STATUS.idle set while updates wait on upd_ready");
        ready_percent = 100;
        wait_updates(30000);
        $display("checked %0d updates of the first layer", owed_matched);
        wait_idle(1'b1);

        // Find a destination of one edge, whose update depends on the value row alone
        single = -1;
        for (int d = 0; d < destination_total && single < 0; d++)
            if (header_count(d) == 1 && destination_start[d + 1] - destination_start[d] == 6)
                single = d;
        if (single >= 0) begin
            single_index = case_beats[destination_start[single]][9:0];
            single_old = '0;
            for (int i = 0; i < expect_total; i++)
                if (case_expect[i][265:256] == single_index)
                    single_old = case_expect[i][255:0];
        end

        // Refill while that destination reads its row
        load_case("refill_b");
        if (single < 0) begin
            fail("refill cases hold no destination of one edge, so the read-after-fill outcome goes unchecked");
        end else begin
            owe_nothing();
            for (int i = 0; i < expect_total; i++)
                if (case_expect[i][265:256] == single_index) begin
                    owe_one(single_index, case_expect[i][255:0]);
                    owed_other[0] = single_old;
                    owed_has_other[0] = 1'b1;
                end
            $display("refilling while destination %0d reads", single_index);
            fork
                send_fills(0, fill_total, 0);
                begin
                    repeat (fill_total / 2) @(posedge clk);
                    send_destinations(single, single + 1, 0);
                end
            join
            wait_updates(5000);
            if (owed_total == 1 && owed_taken[0])
                $display("read during refill returned the %s row", owed_took_other[0] ? "old" : "new");
        end
        wait_idle(1'b1);

        // Refill again by the rule and stream the second layer
        send_fills(0, fill_total, 20);
        wait_idle(1'b0);
        run_case(10, "second layer");
        wait_idle(1'b1);
        check_counters();
    endtask

    // Registers
    task automatic test_registers();
        logic [31:0] status;
        logic [15:0] unmapped [0:9];
        logic [15:0] read_only [0:5];
        watchdog_ns = 1.0e6;
        phase = "registers";

        // Reset values
        apb_check(ADDR_ID, ID_VALUE, "ID");
        apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS");
        apb_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS");
        apb_check(ADDR_UPDATE_COUNT, 32'h0, "UPDATE_COUNT");
        apb_check(ADDR_EDGE_COUNT, 32'h0, "EDGE_COUNT");
        apb_check(ADDR_FILL_COUNT, 32'h0, "FILL_COUNT");
        apb_check(ADDR_CONFLICT_COUNT, 32'h0, "CONFLICT_COUNT");
        for (int lane = 0; lane < 4; lane++) begin
            apb_check(lane_address(lane, OFFSET_BIN_SHIFT), 32'h0, "BIN_SHIFT");
            apb_check(lane_address(lane, OFFSET_CUTOFF_SCALE), CUTOFF_SCALE_RESET, "CUTOFF_SCALE");
            apb_check(lane_address(lane, OFFSET_LANE_STATUS), 32'h0, "LANE_STATUS");
            apb_check(lane_address(lane, OFFSET_RESULT_COUNT), 32'h0, "RESULT_COUNT");
        end

        // Refuse writes to read-only registers
        read_only = '{ADDR_ID, ADDR_FRAME_ERRORS, ADDR_UPDATE_COUNT, ADDR_EDGE_COUNT,
                      ADDR_FILL_COUNT, ADDR_CONFLICT_COUNT};
        for (int i = 0; i < 6; i++)
            apb_write_refused(read_only[i], 32'hFFFF_FFFF, $sformatf("read-only register %04h", read_only[i]));
        for (int lane = 0; lane < 4; lane++)
            apb_write_refused(lane_address(lane, OFFSET_RESULT_COUNT), 32'hFFFF_FFFF, "RESULT_COUNT");
        apb_check(ADDR_ID, ID_VALUE, "ID after a write");
        apb_check(ADDR_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write");
        apb_check(ADDR_UPDATE_COUNT, 32'h0, "UPDATE_COUNT after a write");
        apb_check(ADDR_EDGE_COUNT, 32'h0, "EDGE_COUNT after a write");
        apb_check(ADDR_FILL_COUNT, 32'h0, "FILL_COUNT after a write");
        apb_check(ADDR_CONFLICT_COUNT, 32'h0, "CONFLICT_COUNT after a write");
        apb_check(lane_address(3, OFFSET_RESULT_COUNT), 32'h0, "RESULT_COUNT after a write");

        // Refuse unmapped and unaligned addresses
        unmapped = '{16'h001C, 16'h0020, 16'h0FFC, 16'h0810, 16'h1810, 16'h2FFC, 16'h4C00, 16'h5000, 16'h8804, 16'hFFFC};
        for (int i = 0; i < 10; i++) begin
            apb_read_refused(unmapped[i], $sformatf("unmapped %04h", unmapped[i]));
            apb_write_refused(unmapped[i], 32'h0000_0001, $sformatf("unmapped %04h", unmapped[i]));
        end
        apb_read_refused(16'h0001, "unaligned ID");
        apb_read_refused(16'h0006, "unaligned STATUS");
        apb_read_refused(16'h2803, "unaligned BIN_SHIFT");
        apb_write_refused(16'h1801, 32'h0000_0005, "unaligned BIN_SHIFT");
        apb_write_refused(16'h1806, 32'h0000_0005, "unaligned CUTOFF_SCALE");
        apb_write_refused(16'h0007, 32'hFFFF_FFFF, "unaligned STATUS");
        apb_check(lane_address(0, OFFSET_BIN_SHIFT), 32'h0, "BIN_SHIFT after an unaligned write");
        apb_check(lane_address(0, OFFSET_CUTOFF_SCALE), CUTOFF_SCALE_RESET, "CUTOFF_SCALE after an unaligned write");

        // Keep only the defined configuration bits
        for (int lane = 0; lane < 4; lane++) begin
            apb_write_ok(lane_address(lane, OFFSET_BIN_SHIFT), 32'hFFFF_FFE0 | lane);
            apb_write_ok(lane_address(lane, OFFSET_CUTOFF_SCALE), 32'hABCD_0000 | (32'h111 * (lane + 1)));
        end
        for (int lane = 0; lane < 4; lane++) begin
            apb_check(lane_address(lane, OFFSET_BIN_SHIFT), lane, "BIN_SHIFT");
            apb_check(lane_address(lane, OFFSET_CUTOFF_SCALE), 32'h111 * (lane + 1), "CUTOFF_SCALE");
        end
        apb_write_ok(lane_address(1, OFFSET_BIN_SHIFT), 32'h0000_0010);
        apb_check(lane_address(1, OFFSET_BIN_SHIFT), 32'h0000_0010, "BIN_SHIFT of -16");
        apb_write_ok(lane_address(1, OFFSET_BIN_SHIFT), 32'h0000_000F);
        apb_check(lane_address(1, OFFSET_BIN_SHIFT), 32'h0000_000F, "BIN_SHIFT of 15");

        // Keep STATUS bits that are not written with 1
        apb_write_ok(ADDR_STATUS, 32'hFFFF_FFF1);
        apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS after writing read-only bits");

        // Stage table rows per lane
        check_table_staging();

        // Set frame_error with a short header, then clear it
        $display("sending a short header");
        send_raw_beat({39'h0, 9'd2, 6'h0, 10'd77}, 1'b1, 1'b0);
        send_raw_beat(64'h3F80_3F80_3F80_3F80, 1'b0, 1'b0);
        send_raw_beat(64'h3F80_3F80_3F80_3F80, 1'b0, 1'b1);
        repeat (60) @(posedge clk);
        read_status(status);
        if (status !== 32'h0000_0003)
            fail($sformatf("STATUS reads %08h after a short header, not 00000003", status));
        apb_check(ADDR_FRAME_ERRORS, 32'h1, "FRAME_ERRORS");
        apb_check(ADDR_EDGE_COUNT, 32'h0, "EDGE_COUNT after a short header");
        apb_write_ok(ADDR_STATUS, 32'h0000_0000);
        apb_check(ADDR_STATUS, 32'h0000_0003, "STATUS after writing 0");
        apb_write_ok(ADDR_STATUS, 32'h1 << STATUS_FRAME_ERROR);
        apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS after clearing frame_error");
        apb_check(ADDR_FRAME_ERRORS, 32'h1, "FRAME_ERRORS after clearing frame_error");

        // Send a destination with no edges, which leaves 256 zero bits
        $display("sending a destination with no edges");
        owe_nothing();
        owe_one(10'd901, '0);
        ready_percent = 100;
        send_raw_beat({39'h0, 9'd0, 6'h0, 10'd901}, 1'b1, 1'b0);
        for (int b = 1; b < 5; b++)
            send_raw_beat({16'h3F80, 16'hBF80, 16'h4000, 16'h3F80}, 1'b0, b == 4);
        wait_updates(2000);
        wait_idle(1'b1);
        apb_check(ADDR_UPDATE_COUNT, 32'h1, "UPDATE_COUNT");
        apb_check(ADDR_FRAME_ERRORS, 32'h1, "FRAME_ERRORS");
        apb_check(ADDR_EDGE_COUNT, 32'h0, "EDGE_COUNT");
        apb_check(ADDR_CONFLICT_COUNT, 32'h0, "CONFLICT_COUNT");
        apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS");
    endtask

    task automatic check_table_staging();
        logic [31:0] first [0:7];
        logic [31:0] second [0:7];
        for (int w = 0; w < 8; w++) begin
            first[w] = 32'h3C00_4000 + w * 32'h0101_0303;
            second[w] = 32'hBE00_C100 + w * 32'h0202_0505;
        end

        // Store a whole row in lanes 1 and 2
        for (int w = 0; w < 8; w++)
            apb_write_ok(table_address(1, 5, w), first[w]);
        for (int w = 0; w < 8; w++)
            apb_write_ok(table_address(2, 5, w), second[w]);
        for (int w = 0; w < 8; w++) begin
            apb_check(table_address(1, 5, w), first[w], "lane 1 table row 5");
            apb_check(table_address(2, 5, w), second[w], "lane 2 table row 5");
        end

        // Stage words in lane 1 and commit lane 2 alone
        for (int w = 0; w < 7; w++)
            apb_write_ok(table_address(1, 5, w), second[w]);
        for (int w = 0; w < 8; w++)
            apb_check(table_address(1, 5, w), first[w], "lane 1 table row 5 with words 0 to 6 staged");
        apb_write_ok(table_address(2, 6, 7), first[7]);
        for (int w = 0; w < 7; w++)
            apb_check(table_address(2, 6, w), second[w], "lane 2 row 6 committed from its own staging");
        apb_check(table_address(2, 6, 7), first[7], "lane 2 row 6 word 7");
        for (int w = 0; w < 8; w++)
            apb_check(table_address(1, 5, w), first[w], "lane 1 row 5 after lane 2 committed");

        // Commit lane 1
        apb_write_ok(table_address(1, 5, 7), second[7]);
        for (int w = 0; w < 8; w++)
            apb_check(table_address(1, 5, w), second[w], "lane 1 row 5 after word 7");
        $display("table staging checked");
    endtask

    // Reset of each clock domain during an APB access
    logic [31:0] sweep_row [0:7];
    int sweep_number = 0;
    int sweep_table_row = 11;

    function automatic logic [31:0] sweep_word(int number, int word);
        return 32'h3E80_0000 ^ (number * 32'h0001_0111) ^ (word * 32'h0110_0001);
    endfunction

    // Use a table row that the case leaves unused, so the replay after the sweep is unaffected
    task automatic sweep_prepare();
        sweep_table_row = -1;
        for (int row = 63; row >= 0; row--)
            if (!case_rows_used[row])
                sweep_table_row = row;
        if (sweep_table_row < 0) begin
            fail($sformatf("case %s uses every table row, which leaves no row for the reset sweep", case_name));
            conclude();
        end
        for (int w = 0; w < 8; w++) begin
            sweep_row[w] = sweep_word(0, w);
            apb_write_ok(table_address(0, sweep_table_row, w), sweep_row[w]);
        end
    endtask

    // Read the sweep row and require the old or the new contents whole
    task automatic sweep_row_check(int number, bit performed_known, bit performed, string label, output bit written);
        logic [31:0] word [0:7];
        bit old_row;
        bit new_row;
        old_row = 1'b1;
        new_row = 1'b1;
        for (int w = 0; w < 8; w++) begin
            apb_read_ok(table_address(0, sweep_table_row, w), word[w]);
            old_row &= word[w] == sweep_row[w];
            new_row &= word[w] == sweep_word(number, w);
        end
        if (!old_row && !new_row)
            fail($sformatf("%s: table row holds neither the old nor the new contents (word 0 %08h, word 7 %08h)",
                           label, word[0], word[7]));
        else if (performed_known && performed && !new_row)
            fail($sformatf("%s: write ended without apb_slverr but was not performed", label));
        written = new_row && !old_row;
        if (new_row)
            for (int w = 0; w < 8; w++)
                sweep_row[w] = word[w];
    endtask

    function automatic string reset_name(int kind);
        string name;
        case (kind)
            0: name = "core";
            1: name = "APB";
            default: name = "both";
        endcase
        return name;
    endfunction

    function automatic string access_name(bit write);
        string name;
        name = "read";
        if (write)
            name = "write";
        return name;
    endfunction

    // kind: 0 core reset, 1 APB reset, 2 both
    task automatic sweep_access(int kind, bit write, int offset, output string outcome);
        logic [31:0] rdata;
        bit slverr;
        bit ended;
        logic [31:0] first_rdata;
        bit first_slverr;
        bit first_ended;
        int number;
        real sub_cycle;
        string label;
        bit written;
        sweep_number++;
        number = sweep_number;
        label = $sformatf("%s reset in cycle %0d of a %s", reset_name(kind), offset, access_name(write));
        if (write)
            for (int w = 0; w < 7; w++)
                apb_write_ok(table_address(0, sweep_table_row, w), sweep_word(number, w));
        sub_cycle = 0.5 + real'(random_below(90)) / 10.0;
        fork
            apb_access(write, table_address(0, sweep_table_row, write ? 7 : 3), sweep_word(number, 7), rdata, slverr, ended,
                       APB_RESET_LIMIT);
            begin
                wait (apb_open);
                repeat (offset) @(posedge pclk);
                #(sub_cycle);
                if (kind == 0) begin
                    core_reset_pulse(RST_CYCLES * clk_period);
                end else if (kind == 1) begin
                    apb_reset_pulse(PRESET_CYCLES * PCLK_PERIOD);
                end else begin
                    fork
                        core_reset_pulse(RST_CYCLES * clk_period);
                        apb_reset_pulse(PRESET_CYCLES * PCLK_PERIOD);
                    join
                end
            end
        join

        // Check the outcome
        if (kind == 0 && !ended)
            fail($sformatf("%s: the access never ended", label));
        if (ended && !slverr && !write && rdata != sweep_row[3])
            fail($sformatf("%s: read returned %08h, not %08h", label, rdata, sweep_row[3]));
        if (!ended)
            outcome = "abandoned";
        else if (slverr)
            outcome = "apb_slverr";
        else
            outcome = "okay";

        // Make an access in the first pclk cycle after the reset ends
        @(posedge pclk);
        #(PCLK_SKEW);
        apb_last_edge = $realtime;
        if (kind == 1) begin
            apb_check(ADDR_ID, ID_VALUE, "ID in the first cycle after presetn");
        end else begin
            apb_access(1'b0, ADDR_ID, '0, first_rdata, first_slverr, first_ended, APB_RESET_LIMIT);
            if (!first_ended || (!first_slverr && first_rdata != ID_VALUE))
                fail($sformatf("%s: first access after the reset gave %08h, apb_slverr %b", label, first_rdata,
                               first_slverr));
            repeat (4) @(posedge pclk);
        end
        if (write) begin
            sweep_row_check(number, ended && !slverr, 1'b1, label, written);
            outcome = {outcome, written ? "/written" : "/kept"};
        end
        if (kind != 1)
            clear_core_reset_flag();
        else
            apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS after an APB reset");
    endtask

    task automatic sweep_resets(int kind);
        logic [31:0] rdata;
        string outcome;
        string line;
        int length;
        sweep_prepare();
        apb_read_ok(table_address(0, sweep_table_row, 3), rdata);
        length = apb_cycles;
        for (int write = 0; write < 2; write++) begin
            line = "";
            for (int offset = 0; offset <= length; offset++) begin
                sweep_access(kind, 1'(write), offset, outcome);
                line = {line, " ", outcome};
            end
            $display("%s reset over a %0d-cycle %s:%s", reset_name(kind), length, access_name(1'(write)), line);
        end
    endtask

    // Core reset
    task automatic test_core_reset();
        logic [31:0] rdata;
        bit slverr;
        bit ended;
        int at;
        watchdog_ns = 1.5e6;
        phase = "core reset";
        load_case("small");
        prepare_case(20, 1'b0);

        // Reset at the minimum length in mid-traffic
        for (int round = 0; round < 3; round++) begin
            ready_wander = 1'b1;
            owe_case();
            at = 150 + int'(random_below(900));
            $display("streaming, core reset after %0d clk cycles", at);
            fork
                send_destinations(0, destination_total, 20);
                send_fills(0, 16, 30);
                begin
                    repeat (at) @(posedge clk);
                    #(real'(1 + random_below(98)) * clk_period / 100.0);
                    core_reset_begin();
                end
            join
            $display("%0d updates left before the reset", owed_matched);
            #(reset_fall_time + (RST_CYCLES - 2) * clk_period - $realtime);

            // Offer a beat on each stream in the first cycle after the reset
            edge_valid <= 1'b1;
            edge_data <= case_beats[0][63:0];
            edge_first <= case_beats[0][65];
            edge_last <= case_beats[0][64];
            offered_beat = 0;
            fill_valid <= 1'b1;
            fill_atom <= case_fill_ctl[0][9:0];
            fill_is_value <= case_fill_ctl[0][10];
            fill_data <= case_fill_data[0];
            #(reset_fall_time + RST_CYCLES * clk_period - $realtime);
            owe_case();
            core_reset_end();
            fork
                send_fills(0, 1, 0);
                run_case(20, "after the core reset");
            join
            ready_wander = 1'b0;
            ready_percent = 100;
            wait_idle(1'b1);
            clear_core_reset_flag();
            check_counters();
            for (int lane = 0; lane < 4; lane++) begin
                apb_check(lane_address(lane, OFFSET_BIN_SHIFT), 32'h0, "BIN_SHIFT after a core reset");
                apb_check(lane_address(lane, OFFSET_CUTOFF_SCALE), CUTOFF_SCALE_RESET, "CUTOFF_SCALE after a core reset");
            end
        end

        // Refuse APB accesses during a long core reset
        $display("APB accesses during a core reset");
        sweep_prepare();
        @(posedge pclk);
        core_reset_begin();
        repeat (5) @(posedge pclk);
        apb_access(1'b0, ADDR_ID, '0, rdata, slverr, ended, APB_RESET_LIMIT);
        if (!ended || !slverr)
            fail("read of ID during a core reset was not refused with apb_slverr");
        for (int w = 0; w < 7; w++) begin
            apb_access(1'b1, table_address(0, sweep_table_row, w), 32'h0BAD_0000 + w, rdata, slverr, ended, APB_RESET_LIMIT);
            if (!ended || !slverr)
                fail("table write during a core reset was not refused with apb_slverr");
        end
        apb_access(1'b1, table_address(0, sweep_table_row, 7), 32'h0BAD_0007, rdata, slverr, ended, APB_RESET_LIMIT);
        if (!ended || !slverr)
            fail("table write during a core reset was not refused with apb_slverr");
        apb_access(1'b1, lane_address(0, OFFSET_BIN_SHIFT), 32'h5, rdata, slverr, ended, APB_RESET_LIMIT);
        if (!ended || !slverr)
            fail("BIN_SHIFT write during a core reset was not refused with apb_slverr");
        core_reset_end();
        repeat (5) @(posedge pclk);
        for (int w = 0; w < 8; w++)
            apb_check(table_address(0, sweep_table_row, w), sweep_row[w], "table word after writes refused in reset");
        apb_check(lane_address(0, OFFSET_BIN_SHIFT), 32'h0, "BIN_SHIFT after a write refused in reset");
        clear_core_reset_flag();

        // Reset in each cycle of an access
        sweep_resets(0);

        // Replay the traffic
        owe_case();
        run_case(0, "after the sweep");
        wait_idle(1'b1);
        check_counters();
    endtask

    // APB reset
    task automatic test_apb_reset();
        logic [31:0] status;
        int at;
        watchdog_ns = 1.5e6;
        phase = "APB reset";
        load_case("small");
        prepare_case(20, 1'b0);

        // Reset the APB side at the minimum length while the streams run
        ready_wander = 1'b1;
        at = 100 + int'(random_below(600));
        $display("streaming, APB reset after %0d clk cycles", at);
        fork
            run_case(25, "with an APB reset");
            begin
                fork
                    begin
                        apb_access_abandoned();
                    end
                    begin
                        repeat (at) @(posedge clk);
                        wait (apb_open);
                        repeat (2) @(posedge pclk);
                        #(real'(random_below(90)) / 10.0 + 0.3);
                        apb_reset_pulse(PRESET_CYCLES * PCLK_PERIOD);
                    end
                join
                apb_check(ADDR_ID, ID_VALUE, "ID in the first cycle after presetn");
            end
        join
        ready_wander = 1'b0;
        ready_percent = 100;
        wait_idle(1'b1);
        check_counters();
        apb_check(ADDR_STATUS, 32'h0000_0001, "STATUS after an APB reset");

        // Keep the slave out of use for a long APB reset
        $display("APB access during an APB reset");
        sweep_prepare();
        @(posedge pclk);
        presetn = 1'b0;
        repeat (PRESET_CYCLES + 2) @(posedge pclk);
        #(PCLK_SKEW);
        apb_sel <= 1'b1;
        apb_write <= 1'b1;
        apb_addr <= table_address(0, sweep_table_row, 7);
        apb_wdata <= 32'h0BAD_0007;
        @(posedge pclk);
        #(PCLK_SKEW);
        apb_enable <= 1'b1;
        repeat (12) @(posedge pclk);
        #(PCLK_SKEW);
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        @(posedge pclk);
        #(PCLK_SKEW);
        presetn = 1'b1;
        apb_last_edge = -1.0;
        repeat (2) @(posedge pclk);
        for (int w = 0; w < 8; w++)
            apb_check(table_address(0, sweep_table_row, w), sweep_row[w], "table word after an access in APB reset");

        // Reset in each cycle of an access
        sweep_resets(1);

        // Replay the traffic
        owe_case();
        run_case(0, "after the sweep");
        wait_idle(1'b1);
        check_counters();
    endtask

    // Keep reading ID until an APB reset abandons an access
    task automatic apb_access_abandoned();
        logic [31:0] rdata;
        bit slverr;
        bit ended;
        ended = 1'b1;
        while (ended) begin
            apb_access(1'b0, ADDR_ID, '0, rdata, slverr, ended, APB_LIMIT);
            if (ended && (slverr || rdata != ID_VALUE))
                fail($sformatf("ID read gave %08h, apb_slverr %b", rdata, slverr));
        end
        wait (presetn);
        @(posedge pclk);
        #(PCLK_SKEW);
        apb_last_edge = $realtime;
    endtask

    // Both resets
    task automatic test_both_resets();
        int at;
        int skew;
        watchdog_ns = 1.5e6;
        phase = "both resets";
        load_case("small");
        prepare_case(20, 1'b0);

        // Reset both domains at their minimum lengths in mid-traffic
        for (int round = 0; round < 3; round++) begin
            ready_wander = 1'b1;
            owe_case();
            at = 100 + int'(random_below(1200));
            skew = int'(random_below(10));
            $display("streaming, both resets after %0d clk cycles", at);
            fork
                send_destinations(0, destination_total, 20);
                begin
                    repeat (at) @(posedge clk);
                    #(real'(random_below(100)) / 10.0);
                    fork
                        core_reset_pulse(RST_CYCLES * clk_period);
                        begin
                            #(real'(skew));
                            apb_reset_pulse(PRESET_CYCLES * PCLK_PERIOD);
                        end
                    join
                end
            join
            $display("%0d updates left before the resets", owed_matched);
            apb_last_edge = -1.0;
            repeat (4) @(posedge pclk);
            owe_case();
            run_case(20, "after both resets");
            ready_wander = 1'b0;
            ready_percent = 100;
            wait_idle(1'b1);
            clear_core_reset_flag();
            check_counters();
        end

        // Reset both in each cycle of an access
        sweep_resets(2);

        // Replay the traffic
        owe_case();
        run_case(0, "after the sweep");
        wait_idle(1'b1);
        check_counters();
    endtask

    // Core reset at each beat of a destination, with the builder running on
    localparam int FOLLOWERS = 4;
    localparam int BUILDER_LEAD = 6;
    localparam int BUILDER_GAP = 12;

    int   cut_target = -1;
    int   cut_errors_owed = 0;
    real  cut_phase = 0.5;

    function automatic string held_name(int held);
        int offset;
        int edges;
        offset = held - destination_start[cut_target];
        edges = header_count(cut_target);
        if (offset < 5)
            return $sformatf("header beat %0d", offset);
        if (offset < 4 + edges)
            return $sformatf("edge %0d", offset - 4);
        if (offset == 4 + edges)
            return $sformatf("edge %0d, the last beat", offset - 4);
        if (offset == 5 + edges)
            return "the first beat of the next destination";
        return $sformatf("beat %0d of the next destination", offset - 5 - edges);
    endfunction

    // Owe the destinations that start at or after the held beat
    function automatic void owe_after_cut(int held);
        bit at_start;
        owe_nothing();
        at_start = 1'b0;
        for (int d = cut_target; d <= cut_target + 1 + FOLLOWERS; d++)
            if (held == destination_start[d])
                at_start = 1'b1;
        for (int d = cut_target; d < cut_target + 1 + FOLLOWERS; d++)
            if (destination_start[d] >= held)
                for (int i = 0; i < expect_total; i++)
                    if (case_expect[i][265:256] == case_beats[destination_start[d]][9:0])
                        owe_one(case_expect[i][265:256], case_expect[i][255:0]);
        cut_errors_owed = at_start ? 0 : 1;
    endfunction

    // Stream the target and its followers and reset the core under them
    // With gap set, the builder pauses after the target and the reset falls
    // in the pause. Otherwise it falls reset_cycle cycles after the builder
    // starts.
    task automatic cut_round(int reset_cycle, bit gap, output int held);
        int target_end;
        bit valid_at_reset;
        string pause;
        target_end = destination_start[cut_target + 1];
        wait_idle(1'b1);
        owe_nothing();
        last_taken_beat = destination_start[cut_target] - 1;
        fork
            begin
                repeat (BUILDER_LEAD) @(posedge clk);
                clk_skew();
                if (gap) begin
                    send_destinations(cut_target, cut_target + 1, 0);
                    repeat (BUILDER_GAP) @(posedge clk);
                    clk_skew();
                    send_destinations(cut_target + 1, cut_target + 1 + FOLLOWERS, 0);
                end else begin
                    send_destinations(cut_target, cut_target + 1 + FOLLOWERS, 0);
                end
            end
            begin
                if (gap) begin
                    wait (last_taken_beat == target_end - 1);
                    repeat (2) @(posedge clk);
                end else begin
                    repeat (reset_cycle) @(posedge clk);
                end
                #(cut_phase * clk_period);
                valid_at_reset = edge_valid;
                rst_n = 1'b0;
                reset_fall_time = $realtime;
                #(RST_CYCLES * clk_period);
                core_reset_end();
                held = last_taken_beat + 1;
                owe_after_cut(held);
                if (gap && (valid_at_reset || held != target_end))
                    fail($sformatf("the reset meant for the gap found edge_valid %b and beat %0d next, not %0d",
                                   valid_at_reset, held, target_end));
                pause = "";
                if (gap)
                    pause = " in a pause";
                $display("reset with %s held%s: %0d updates owed, FRAME_ERRORS %0d",
                         held_name(held), pause, owed_total, cut_errors_owed);
            end
        join
        wait_updates(30000);
        wait_idle(1'b1);
        clear_core_reset_flag();
        apb_check(ADDR_FRAME_ERRORS, cut_errors_owed, "FRAME_ERRORS after the cut");
        check_counters();
    endtask

    task automatic test_reset_framing();
        int target_length;
        int held;
        int reset_cycle;
        bit covered [0:BEAT_MAX-1];
        int missing;
        watchdog_ns = 2.0e6;
        phase = "reset framing";
        load_case("cut");
        prepare_case(0, 1'b0);
        ready_percent = 100;
        cut_phase = real'(5 + random_below(90)) / 100.0;

        // Cut the first destination, which the others follow
        cut_target = 0;
        target_length = destination_start[1] - destination_start[0];
        if (destination_total < 1 + FOLLOWERS || target_length != 5 + header_count(0)) begin
            fail($sformatf("case cut does not open with a whole destination and %0d after it", FOLLOWERS));
            return;
        end
        $display("cutting destination %0d (%0d edges) with a core reset, %0d destinations after it, reset %0.2f cycles after an edge",
                 cut_target, header_count(cut_target), FOLLOWERS, cut_phase);

        // Move the reset on one cycle a round until it falls past the target
        for (int i = 0; i <= target_length; i++)
            covered[i] = 1'b0;
        held = 0;
        reset_cycle = 0;
        while (held <= destination_start[cut_target + 1] && reset_cycle < BUILDER_LEAD + target_length + 8) begin
            cut_round(reset_cycle, 1'b0, held);
            if (held >= destination_start[cut_target] && held <= destination_start[cut_target + 1])
                covered[held - destination_start[cut_target]] = 1'b1;
            reset_cycle++;
        end

        // Reset in a pause of the builder between destinations
        cut_round(0, 1'b1, held);

        // Require a round with each beat of the target held
        missing = 0;
        for (int i = 0; i <= target_length; i++)
            if (!covered[i]) begin
                missing++;
                fail($sformatf("no reset fell with %s held", held_name(destination_start[cut_target] + i)));
            end
        $display("reset fell with each of the %0d beats of destination %0d held and between destinations, %0d missed",
                 target_length, cut_target, missing);
    endtask

    // Test selection
    initial begin
        string test;
        int seed;
        test = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period));
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;
        $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);
        power_up();
        case (test)
            "workload":      test_workload();
            "backpressure":  test_backpressure();
            "bank":          test_bank();
            "framing":       test_framing();
            "ranges":        test_ranges();
            "table":         test_table();
            "fill":          test_fill();
            "registers":     test_registers();
            "core_reset":    test_core_reset();
            "apb_reset":     test_apb_reset();
            "both_resets":   test_both_resets();
            "reset_framing": test_reset_framing();
            default:         fail($sformatf("unknown test %s", test));
        endcase
        repeat (20) @(posedge clk);
        conclude();
    end

endmodule
