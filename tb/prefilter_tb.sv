`timescale 1ns / 100fs

module prefilter_tb;

    import prefilter_tb_pkg::*;

    // DESIGN PORTS
    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         clk_ring = 1'b0;
    logic         rst_ring_n = 1'b0;
    logic         fr_valid = 1'b0;
    logic         fr_ready;
    logic [255:0] fr_data = '0;
    logic [7:0]   fr_row = '0;
    logic         fr_first = 1'b0;
    logic         fr_last = 1'b0;
    logic [5:0]   fr_tag = '0;
    logic         res_valid;
    logic         res_ready = 1'b0;
    logic [39:0]  res_data;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_ready;
    logic         ring_in_header = 1'b0;
    logic [15:0]  ring_in_data = '0;
    logic         ring_out_valid;
    logic         ring_out_ready = 1'b0;
    logic         ring_out_header;
    logic [15:0]  ring_out_data;
    logic         scan_en = 1'b0;
    logic [17:0]  scan_in = '0;
    logic [17:0]  scan_out;

    prefilter dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_ring(clk_ring),
        .rst_ring_n(rst_ring_n),
        .fr_valid(fr_valid),
        .fr_ready(fr_ready),
        .fr_data(fr_data),
        .fr_row(fr_row),
        .fr_first(fr_first),
        .fr_last(fr_last),
        .fr_tag(fr_tag),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .ring_in_valid(ring_in_valid),
        .ring_in_ready(ring_in_ready),
        .ring_in_header(ring_in_header),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_ready(ring_out_ready),
        .ring_out_header(ring_out_header),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // REGISTER ADDRESSES
    localparam logic [7:0] ADDR_SPARES = 8'h00;
    localparam logic [7:0] ADDR_ENABLE = 8'h01;
    localparam logic [7:0] ADDR_COMMAND = 8'h02;
    localparam logic [7:0] ADDR_STATUS = 8'h03;
    localparam logic [7:0] ADDR_ENGINES = 8'h04;
    localparam logic [7:0] ADDR_COUNT = 8'h10;

    localparam logic [7:0] SPARES_RESET = 8'h88;
    localparam logic [7:0] ENABLE_RESET = 8'hFF;
    localparam int ENGINE_COUNT = 8;
    localparam int COUNTERS = 8;
    localparam real RESET_MINIMUM_NS = 100.0;

    // RUN CONTROL
    string       test_name = "";
    int unsigned seed = 1;
    int          errors = 0;
    real         watchdog_ns = 1.0e6;
    int          core_cycle = 0;
    int          ring_cycle = 0;

    // Separate generators keep the main sequence independent of driver activity.
    logic [31:0] random_main = 32'h1;
    logic [31:0] random_core = 32'h2;
    logic [31:0] random_ring = 32'h3;

    // CLOCKS
    real core_period_ns = 0.943;
    real core_high_ns = 0.471;
    real core_rise = 0.0;
    real ring_rise = 0.0;
    real ring_phase_ns = 3.0;

    // CONFIGURATION HISTORY
    // Every value the ring side has held, with the core cycles in which the core may have used it.
    localparam int CONFIG_LOG = 1024;
    localparam int NEVER = 32'h7FFF_FFFF;

    logic [7:0] config_spares [CONFIG_LOG];
    logic [7:0] config_enable [CONFIG_LOG];
    int         config_start [CONFIG_LOG];
    int         config_end [CONFIG_LOG];
    int         config_count = 0;
    logic [7:0] ring_spares = SPARES_RESET;
    logic [7:0] ring_enable = ENABLE_RESET;

    // CORE SOURCE AND SINK
    localparam int SINK_LEVEL = 0;
    localparam int SINK_PATTERN = 1;
    localparam int SINK_RANDOM = 2;

    beat_t source_queue [$];
    bit    source_presenting = 1'b0;
    int    source_next_cycle = 0;
    bit    source_gate = 1'b0;          // holds fr_valid low
    bit    source_wait_ready = 1'b0;    // presents only in a cycle that shows fr_ready
    int    sink_mode = SINK_LEVEL;
    bit    sink_level = 1'b1;
    int    sink_low_permille = 0;
    int    sink_burst_max = 1;
    int    sink_burst_left = 0;

    // case replay
    localparam int CASE_BEATS = 16384;
    localparam int CASE_RECORDS = 16384;
    localparam int CASE_CHANGES = 8192;
    localparam int CASE_READY = 4096;

    logic [31:0]  case_meta [16];
    logic [255:0] case_data [CASE_BEATS];
    logic [31:0]  case_control [CASE_BEATS];
    logic         case_ready [CASE_READY];
    logic [71:0]  case_records [CASE_RECORDS];
    logic [31:0]  case_fr_ready [CASE_CHANGES];
    logic [31:0]  case_res_valid [CASE_CHANGES];
    bit           case_start_request = 1'b0;
    bit           case_active = 1'b0;
    int           case_base = 0;
    int           case_last = 0;
    int           case_record_index = 0;
    int           case_fr_ready_index = 0;
    int           case_res_valid_index = 0;
    bit           case_previous_fr_ready = 1'b1;
    bit           case_previous_res_valid = 1'b0;
    int           case_first_row_cycle = -1;
    int           case_last_row_cycle = -1;
    int           case_regions = 0;
    int           case_mismatches = 0;

    // SURVIVOR SPACING: cycles between successive fail records at res_*, from the specification's
    // rate of one fail address a cycle
    bit           spacing_watch = 1'b0;
    int           spacing_previous = -1;
    int           spacing_largest = 0;
    int           spacing_fails = 0;

    // SCOREBOARD STATE
    localparam int SLOTS = 64;
    localparam int CANDIDATES = 6;
    localparam int SLOT_FREE = 0;
    localparam int SLOT_OPEN = 1;
    localparam int SLOT_CLOSED = 2;
    localparam int SLOT_CLAIMED = 3;
    localparam int SLOT_DONE = 4;

    int          slot_state [SLOTS];
    int          slot_index [SLOTS];
    logic [5:0]  slot_tag [SLOTS];
    int          slot_first_cycle [SLOTS];
    row_t        slot_bitmap [SLOTS][256];
    bit          slot_short [SLOTS];
    bit          slot_cut [SLOTS];
    bit          slot_repeated [SLOTS];
    int          slot_prepared [SLOTS];     // configuration entries seen when the records were computed
    int          slot_position [SLOTS];
    int          slot_candidates [SLOTS];
    logic [7:0]  slot_spares [SLOTS][CANDIDATES];
    logic [7:0]  slot_enable [SLOTS][CANDIDATES];
    bit          slot_alive [SLOTS][CANDIDATES];
    int          slot_length [SLOTS][CANDIDATES];
    logic [39:0] slot_records [SLOTS][CANDIDATES][REGION_RECORDS];

    int          region_total = 0;
    int          engine_region [ENGINE_COUNT];
    int          engine_last [ENGINE_COUNT];
    int          regions_done = 0;
    int          engine_regions [ENGINE_COUNT];

    bit           open_active = 1'b0;
    int           open_slot = 0;
    logic [255:0] open_written = '0;

    logic [31:0] count_now [COUNTERS];      // bench's own counts since the last core reset or clear
    localparam int HISTORY = 8192;
    logic [31:0] count_history [COUNTERS][HISTORY];

    int  beats_accepted = 0;
    int  records_received = 0;
    bit  expect_fr_ready_low = 1'b0;

    // CORE MONITOR
    int  core_reset_edges = 0;
    int  core_release_edges = 1000;
    bit  core_reset_acted = 1'b0;
    bit  core_first_access_pending = 1'b0;
    bit  source_offered = 1'b0;
    int  core_first_accesses = 0;
    int  core_access_mark = 0;

    // RING HOST
    localparam int PACKETS = 1024;

    typedef struct packed {
        logic        header;
        logic [15:0] data;
        logic        capture;
        logic        check;
        logic [15:0] packet;
    } expect_t;

    flit_t       ring_tx_queue [$];
    expect_t     ring_expect [$];
    bit          ring_tx_presenting = 1'b0;
    bit          ring_tx_wait_ready = 1'b0;
    int          ring_tx_hold_packet = -1;     // keeps the data flit of this packet back
    int          ring_tx_gap_permille = 0;
    int          ring_out_stall_permille = 0;
    int          packet_serial = 0;
    bit          packet_accepted [PACKETS];
    bit          response_done [PACKETS];
    bit          response_lost [PACKETS];
    logic [15:0] response_value [PACKETS];
    int          response_config_count [PACKETS];
    bit          station_held = 1'b0;
    logic [15:0] station_header = '0;
    int          ring_reset_edges = 0;
    int          ring_release_edges = 1000;
    bit          ring_reset_acted = 1'b0;
    bit          ring_first_access_pending = 1'b0;
    bit          ring_offered = 1'b0;
    int          ring_first_accesses = 0;
    int          ring_flits_out = 0;
    int          ring_in_stalls = 0;
    int          passed_packets = 0;

    // readable counter copy as the bench knows it
    bit          copy_known = 1'b1;
    logic [15:0] copy_value [16];

    // COUNTERS
    logic [31:0] snapshot_values [COUNTERS];
    int          snapshot_from = 0;
    int          snapshot_to = 0;

    // A snapshot at the edge that ends cycle n holds the input stalls up to cycle n-2, and the records and
    // output stalls up to cycle n-3. Regions and dropped rows count at the dispatcher, a few cycles after
    // the bench has seen their rows.
    localparam int INPUT_COUNT_DELAY = 2;
    localparam int OUTPUT_COUNT_DELAY = 3;
    localparam int COUNT_SLACK = 4;

    // REGION STIMULUS
    localparam int FAULT_REPEAT = 1;
    localparam int FAULT_STRAY = 2;
    localparam int FAULT_TAGS = 4;

    row_t gen_map [256];
    int   next_tag = 0;

    logic [15:0] read_value;

    // background pass-through packets
    bit ring_chatter = 1'b0;

    // BENCH PROCEDURES
    // Methods of a class are compiled once, where module tasks would be copied into every call site.
    class bench;

        static function automatic void fail(input string message);
            errors++;
            $display("BENCH FAIL: %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
            if (errors >= 10) begin
                $display("BENCH FAIL: stopped after %0d errors", errors);
                $finish;
            end
        endfunction

        static function automatic logic [31:0] xorshift(input logic [31:0] state);
            logic [31:0] next;
            next = state;
            next ^= next << 13;
            next ^= next >> 17;
            next ^= next << 5;
            return next;
        endfunction

        static function automatic int unsigned pick(input int unsigned limit);
            random_main = xorshift(random_main);
            return (limit == 0) ? 0 : random_main % limit;
        endfunction

        static function automatic int unsigned pick_core(input int unsigned limit);
            random_core = xorshift(random_core);
            return (limit == 0) ? 0 : random_core % limit;
        endfunction

        static function automatic int unsigned pick_ring(input int unsigned limit);
            random_ring = xorshift(random_ring);
            return (limit == 0) ? 0 : random_ring % limit;
        endfunction

        // The simulator can lose a clock edge for processes when another process resumes in the same time step, so
        // the bench never wakes or moves a reset on a clock edge. The ring clock also runs 0.2 ps off the
        // picosecond grid of the core clock.
        static function automatic bit near_edge(input real time_ns);
            real core_offset;
            real ring_offset;
            core_offset = time_ns - core_rise;
            core_offset = core_offset - $floor(core_offset / core_period_ns) * core_period_ns;
            ring_offset = time_ns - ring_rise;
            ring_offset = ring_offset - $floor(ring_offset / 10.0) * 10.0;
            return core_offset < 0.004 || core_period_ns - core_offset < 0.004 ||
                   (core_offset > core_high_ns - 0.004 && core_offset < core_high_ns + 0.004) ||
                   ring_offset < 0.004 || 10.0 - ring_offset < 0.004 || (ring_offset > 4.996 && ring_offset < 5.004);
        endfunction

        // moves on until now and the end of a pulse of this length are both clear of clock edges
        static task automatic away_from_edges(input real length_ns = 0.0);
            for (int step = 0; step < 1000; step++) begin
                if (!near_edge($realtime) && (length_ns == 0.0 || !near_edge($realtime + length_ns))) break;
                #0.005;
            end
        endtask

        static task automatic core_wait(input int cycles);
            repeat (cycles) @(negedge clk_core);
            #0.05;
            away_from_edges();
        endtask

        static task automatic ring_wait(input int cycles);
            repeat (cycles) @(negedge clk_ring);
            #0.05;
            away_from_edges();
        endtask

        static function automatic void config_push();
            if (config_count >= CONFIG_LOG) begin
                fail("configuration log full");
                return;
            end
            config_spares[config_count] = ring_spares;
            config_enable[config_count] = ring_enable;
            config_start[config_count] = core_cycle;
            config_end[config_count] = NEVER;
            config_count++;
        endfunction

        // entries before the last of the first `count` can no longer reach a region from now on
        static function automatic void config_settled(input int count);
            for (int k = 0; k < count - 1; k++) begin
                if (config_end[k] > core_cycle) config_end[k] = core_cycle;
            end
        endfunction

        // REGION FRAMING
        static function automatic void open_region(input logic [5:0] tag, input int cycle);
            int slot;
            slot = region_total % SLOTS;
            if (slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_CLOSED || slot_state[slot] == SLOT_CLAIMED) begin
                fail($sformatf("more than %0d regions in flight, region %0d still pending", SLOTS, slot_index[slot]));
            end
            slot_state[slot] = SLOT_OPEN;
            slot_index[slot] = region_total;
            slot_tag[slot] = tag;
            slot_first_cycle[slot] = cycle;
            slot_position[slot] = 0;
            slot_prepared[slot] = -1;
            slot_cut[slot] = 1'b0;
            slot_repeated[slot] = 1'b0;
            region_total++;
            open_active = 1'b1;
            open_slot = slot;
            for (int r = 0; r < 256; r++) slot_bitmap[slot][r] = '0;
            open_written = '0;
        endfunction

        static function automatic void close_region(input bit cut);
            open_active = 1'b0;
            slot_short[open_slot] = (open_written != '1);
            slot_cut[open_slot] = cut;
            slot_state[open_slot] = SLOT_CLOSED;
        endfunction

        // Expected records for every configuration that the dispatcher may have used. The assignment can wait
        // for an engine well past the last row, so this runs again whenever the history has grown.
        static function automatic void prepare_region(input int slot);
            int          found;
            row_t        bitmap [256];
            logic [39:0] records [REGION_RECORDS];
            int          length;

            if (slot_prepared[slot] == config_count) return;
            slot_prepared[slot] = config_count;
            slot_candidates[slot] = 0;
            for (int k = 0; k < config_count; k++) begin
                bit seen;
                if (config_end[k] <= slot_first_cycle[slot]) continue;
                seen = 1'b0;
                for (int c = 0; c < slot_candidates[slot]; c++) begin
                    if (slot_spares[slot][c] == config_spares[k] && slot_enable[slot][c] == config_enable[k]) seen = 1'b1;
                end
                if (seen) continue;
                if (slot_candidates[slot] == CANDIDATES) begin
                    fail($sformatf("region %0d has more than %0d possible configurations", slot_index[slot], CANDIDATES));
                    break;
                end
                found = slot_candidates[slot];
                slot_spares[slot][found] = config_spares[k];
                slot_enable[slot][found] = config_enable[k];
                slot_alive[slot][found] = 1'b1;
                slot_candidates[slot]++;
            end
            if (slot_candidates[slot] == 0) fail($sformatf("region %0d has no configuration", slot_index[slot]));

            for (int r = 0; r < 256; r++) bitmap[r] = slot_bitmap[slot][r];
            for (int c = 0; c < slot_candidates[slot]; c++) begin
                int copy_from;
                copy_from = -1;
                for (int d = 0; d < c; d++) begin
                    if (slot_spares[slot][d] == slot_spares[slot][c]) copy_from = d;
                end
                if (copy_from >= 0) begin
                    slot_length[slot][c] = slot_length[slot][copy_from];
                    for (int i = 0; i < slot_length[slot][c]; i++) begin
                        slot_records[slot][c][i] = slot_records[slot][copy_from][i];
                    end
                end else begin
                    analyse_region(bitmap, int'(slot_spares[slot][c][3:0]), int'(slot_spares[slot][c][7:4]),
                                   slot_tag[slot], slot_short[slot], slot_cut[slot], slot_repeated[slot], records, length);
                    slot_length[slot][c] = length;
                    for (int i = 0; i < length; i++) slot_records[slot][c][i] = records[i];
                end
            end
        endfunction

        static function automatic void framing_accept(input beat_t beat, input int cycle);
            if (beat.first) begin
                if (open_active) close_region(1'b1);
                open_region(beat.tag, cycle);
                count_now[0]++;
            end else if (!open_active) begin
                count_now[5]++;
                return;
            end
            if (open_written[beat.row]) slot_repeated[open_slot] = 1'b1;
            open_written[beat.row] = 1'b1;
            slot_bitmap[open_slot][beat.row] = beat.data;
            if (beat.last) close_region(1'b0);
        endfunction

        // everything in the core is lost: regions in flight get no records
        static function automatic void core_flush();
            foreach (slot_state[s]) begin
                if (slot_state[s] != SLOT_DONE) slot_state[s] = SLOT_FREE;
            end
            open_active = 1'b0;
            foreach (engine_region[e]) begin
                engine_region[e] = -1;
                engine_last[e] = region_total - 1;
            end
            foreach (count_now[k]) count_now[k] = '0;
        endfunction

        // RECORD CHECKING
        static function automatic bit same_record(input logic [39:0] a, input logic [39:0] b);
            return {a[39:32], a[28:0]} == {b[39:32], b[28:0]};
        endfunction

        static function automatic void scoreboard_record(input logic [39:0] record);
            int engine;
            int slot;
            int position;
            bit any;

            engine = record_engine(record);

            // claim the next region of this engine
            if (engine_region[engine] < 0) begin
                int start;
                start = engine_last[engine] + 1;
                if (start < region_total - SLOTS) start = region_total - SLOTS;
                for (int index = start; index < region_total && engine_region[engine] < 0; index++) begin
                    slot = index % SLOTS;
                    if (slot_index[slot] != index || slot_state[slot] != SLOT_CLOSED || slot_tag[slot] != record[37:32]) continue;
                    prepare_region(slot);
                    any = 1'b0;
                    for (int c = 0; c < slot_candidates[slot]; c++) begin
                        if (slot_alive[slot][c] && slot_enable[slot][c][engine] && same_record(slot_records[slot][c][0], record)) any = 1'b1;
                    end
                    if (!any) continue;
                    for (int c = 0; c < slot_candidates[slot]; c++) begin
                        if (!slot_enable[slot][c][engine]) slot_alive[slot][c] = 1'b0;
                    end
                    slot_state[slot] = SLOT_CLAIMED;
                    slot_position[slot] = 0;
                    engine_region[engine] = index;
                    engine_regions[engine]++;
                end
                if (engine_region[engine] < 0) begin
                    string open_list;
                    open_list = "";
                    for (int index = start; index < region_total; index++) begin
                        slot = index % SLOTS;
                        if (slot_index[slot] == index && slot_state[slot] == SLOT_CLOSED) begin
                            prepare_region(slot);
                            open_list = {open_list, $sformatf(" %0d(tag %0d first %s)", index, slot_tag[slot],
                                                              record_text(slot_records[slot][0][0]))};
                        end
                    end
                    fail($sformatf("record %s fits no region waiting for engine %0d; waiting:%s", record_text(record),
                                   engine, open_list));
                    return;
                end
            end

            // next record of the claimed region
            slot = engine_region[engine] % SLOTS;
            position = slot_position[slot];
            any = 1'b0;
            for (int c = 0; c < slot_candidates[slot]; c++) begin
                if (slot_alive[slot][c]) begin
                    if (position < slot_length[slot][c] && same_record(slot_records[slot][c][position], record)) begin
                        any = 1'b1;
                    end else begin
                        slot_alive[slot][c] = 1'b0;
                    end
                end
            end
            if (!any) begin
                int c;
                c = 0;
                while (c < slot_candidates[slot] - 1 && !slot_enable[slot][c][engine]) c++;
                fail($sformatf("region %0d record %0d: expected %s, got %s (spares %02h, %0d configurations)",
                               engine_region[engine], position,
                               (position < slot_length[slot][c]) ? record_text(slot_records[slot][c][position]) : "nothing",
                               record_text(record), slot_spares[slot][c], slot_candidates[slot]));
                slot_state[slot] = SLOT_DONE;
                engine_last[engine] = engine_region[engine];
                engine_region[engine] = -1;
                return;
            end
            slot_position[slot]++;
            if (record_kind(record) == KIND_END) begin
                slot_state[slot] = SLOT_DONE;
                engine_last[engine] = engine_region[engine];
                engine_region[engine] = -1;
                regions_done++;
            end
        endfunction

        static function automatic void receive_record(input logic [39:0] record, input int cycle);
            records_received++;
            count_now[4]++;
            if (record_kind(record) == KIND_END) begin
                if (record[28:27] == 2'd3) begin
                    fail($sformatf("end record with status 3: %s", record_text(record)));
                end else begin
                    count_now[1 + int'(record[28:27])]++;
                end
                count_now[5] += 32'(record[26]) + 32'(record[25]) + 32'(record[24]);
            end

            if (spacing_watch && record_kind(record) == KIND_FAIL) begin
                if (spacing_previous >= 0 && cycle - spacing_previous > spacing_largest) begin
                    spacing_largest = cycle - spacing_previous;
                end
                spacing_previous = cycle;
                spacing_fails++;
            end

            if (case_active) begin
                int relative;
                relative = cycle - case_base;
                if (case_record_index >= int'(case_meta[1])) begin
                    if (case_mismatches++ < 4) fail($sformatf("case: record %s at cycle %0d beyond the %0d expected",
                                                              record_text(record), relative, case_meta[1]));
                end else if (case_records[case_record_index] != {32'(relative), record}) begin
                    if (case_mismatches++ < 4) begin
                        fail($sformatf("case: record %0d expected %s at cycle %0d, got %s at cycle %0d", case_record_index,
                                       record_text(case_records[case_record_index][39:0]),
                                       case_records[case_record_index][71:40], record_text(record), relative));
                    end
                end
                case_record_index++;
            end

            scoreboard_record(record);
        endfunction

        static function automatic void core_monitor();
            int  cycle;
            bit  quiet;
            beat_t beat;

            cycle = core_cycle;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog at %0.0f ns", $realtime));
                $finish;
            end
            if (!rst_core_n) begin
                core_reset_edges++;
                core_release_edges = 0;
                if (core_reset_edges >= 3) core_reset_acted = 1'b1;
            end else begin
                core_reset_edges = 0;
                if (core_release_edges < 1000) core_release_edges++;
            end
            if (!core_reset_acted) return;

            // The reset has taken effect by the second edge that sees it, so nothing moves from the third edge on.
            quiet = (!rst_core_n && core_reset_edges >= 3) || (rst_core_n && core_release_edges <= 2);
            if (quiet) begin
                if (fr_ready === 1'b1) fail("fr_ready high while the core is in reset");
                if (res_valid === 1'b1) fail("res_valid high while the core is in reset");
            end else begin
                if (fr_ready !== 1'b0 && fr_ready !== 1'b1) fail("fr_ready unknown after reset");
                if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown after reset");
            end
            if (expect_fr_ready_low && fr_ready) fail("fr_ready high while a region waits and every engine is disabled");

            // fail rows
            if (fr_valid && fr_ready && !quiet) begin
                if (source_queue.size() == 0) begin
                    fail("fail row accepted with no row presented");
                end else begin
                    beat = source_queue.pop_front();
                    source_presenting = 1'b0;
                    source_next_cycle = cycle + 1;
                    beats_accepted++;
                    if (case_active) begin
                        if (beat.first && case_first_row_cycle < 0) case_first_row_cycle = cycle - case_base;
                        if (beat.first) case_regions++;
                        case_last_row_cycle = cycle - case_base;
                    end
                    framing_accept(beat, cycle);
                end
            end
            if (fr_valid && !fr_ready && !quiet) count_now[6]++;
            if (core_first_access_pending && fr_ready && !quiet) begin
                if (source_offered && !fr_valid) fail("no row presented in the first cycle with fr_ready");
                if (fr_valid) core_first_accesses++;
                core_first_access_pending = 1'b0;
            end

            // result records
            if (res_valid && !res_ready) count_now[7]++;
            if (res_valid && res_ready && !quiet) receive_record(res_data, cycle);

            // case handshake changes
            if (case_active && cycle >= case_base && cycle <= case_base + case_last) begin
                int relative;
                relative = cycle - case_base;
                if (fr_ready != case_previous_fr_ready) begin
                    if (case_fr_ready_index >= int'(case_meta[2]) || case_fr_ready[case_fr_ready_index] != 32'(relative)) begin
                        if (case_mismatches++ < 4) begin
                            fail($sformatf("case: fr_ready change %0d at cycle %0d, expected %s", case_fr_ready_index, relative,
                                           (case_fr_ready_index < int'(case_meta[2])) ?
                                           $sformatf("cycle %0d", case_fr_ready[case_fr_ready_index]) : "none"));
                        end
                    end
                    case_fr_ready_index++;
                    case_previous_fr_ready = fr_ready;
                end
                if (res_valid != case_previous_res_valid) begin
                    if (case_res_valid_index >= int'(case_meta[3]) || case_res_valid[case_res_valid_index] != 32'(relative)) begin
                        if (case_mismatches++ < 4) begin
                            fail($sformatf("case: res_valid change %0d at cycle %0d, expected %s", case_res_valid_index,
                                           relative, (case_res_valid_index < int'(case_meta[3])) ?
                                           $sformatf("cycle %0d", case_res_valid[case_res_valid_index]) : "none"));
                        end
                    end
                    case_res_valid_index++;
                    case_previous_res_valid = res_valid;
                end
            end

            for (int k = 0; k < COUNTERS; k++) count_history[k][cycle % HISTORY] = count_now[k];
        endfunction

        static function automatic logic [7:0] clamp_spares(input logic [15:0] value);
            logic [3:0] rows;
            logic [3:0] cols;
            rows = (value[3:0] > 4'd8) ? 4'd8 : value[3:0];
            cols = (value[7:4] > 4'd8) ? 4'd8 : value[7:4];
            return {cols, rows};
        endfunction

        static function automatic void expect_flit(input logic header, input logic [15:0] data, input bit capture, input bit check,
                                            input int packet);
            ring_expect.push_back('{header: header, data: data, capture: capture, check: check, packet: 16'(packet)});
        endfunction

        // station action on a whole packet, in arrival order
        static function automatic void station_packet(input logic [15:0] header, input logic [15:0] data, input int packet);
            logic [3:0] hops;
            logic [7:0] address;
            int         slot;

            hops = header[15:12];
            address = header[7:0];
            slot = packet % PACKETS;
            if (header[11]) begin
                expect_flit(1'b1, header, 1'b0, 1'b1, packet);
                expect_flit(1'b0, data, 1'b0, 1'b1, packet);
                passed_packets++;
            end else if (hops != 0) begin
                expect_flit(1'b1, {hops - 4'd1, header[11:0]}, 1'b0, 1'b1, packet);
                expect_flit(1'b0, data, 1'b0, 1'b1, packet);
                passed_packets++;
            end else if (header[10]) begin
                case (address)
                    ADDR_SPARES: begin
                        ring_spares = clamp_spares(data);
                        config_push();
                    end
                    ADDR_ENABLE: begin
                        ring_enable = data[7:0];
                        config_push();
                    end
                    ADDR_COMMAND: begin
                        if (data[0]) copy_known = 1'b0;
                    end
                    default: ;
                endcase
            end else begin
                logic [15:0] value;
                bit          known;
                known = 1'b1;
                case (address)
                    ADDR_SPARES: value = {8'h00, ring_spares};
                    ADDR_ENABLE: value = {8'h00, ring_enable};
                    ADDR_COMMAND: value = '0;
                    ADDR_ENGINES: value = 16'(ENGINE_COUNT);
                    ADDR_STATUS: begin
                        value = '0;
                        known = 1'b0;
                    end
                    default: begin
                        if (address >= ADDR_COUNT && address < ADDR_COUNT + 16) begin
                            value = copy_value[int'(address - ADDR_COUNT)];
                            known = copy_known;
                        end else begin
                            value = '0;
                        end
                    end
                endcase
                response_config_count[slot] = config_count;
                expect_flit(1'b1, {4'h0, 1'b1, 1'b0, 2'b00, address}, 1'b0, 1'b1, packet);
                expect_flit(1'b0, value, 1'b1, known, packet);
            end
        endfunction

        static function automatic void ring_monitor();
            bit    quiet;
            flit_t flit;
            expect_t expected;

            if (!rst_ring_n) begin
                ring_reset_edges++;
                ring_release_edges = 0;
                if (ring_reset_edges >= 3) ring_reset_acted = 1'b1;
            end else begin
                ring_reset_edges = 0;
                if (ring_release_edges < 1000) ring_release_edges++;
            end
            if (!ring_reset_acted) return;

            quiet = !rst_ring_n && ring_reset_edges >= 3;
            if (quiet) begin
                if (ring_in_ready === 1'b1) fail("ring_in_ready high while the ring is in reset");
                if (ring_out_valid === 1'b1) fail("ring_out_valid high while the ring is in reset");
                return;
            end

            // flits in
            if (ring_in_valid && !ring_in_ready) ring_in_stalls++;
            if (ring_in_valid && ring_in_ready) begin
                flit = ring_tx_queue.pop_front();
                ring_tx_presenting = 1'b0;
                if (flit.header) begin
                    station_held = 1'b1;
                    station_header = flit.data;
                end else begin
                    if (station_held) station_packet(station_header, flit.data, int'(flit.packet));
                    station_held = 1'b0;
                    packet_accepted[int'(flit.packet) % PACKETS] = 1'b1;
                end
            end
            if (ring_first_access_pending && ring_in_ready) begin
                if (ring_offered && !ring_in_valid) fail("no flit presented in the first cycle with ring_in_ready");
                if (ring_in_valid) ring_first_accesses++;
                ring_first_access_pending = 1'b0;
            end

            // flits out
            if (ring_out_valid && ring_out_ready) begin
                ring_flits_out++;
                if (ring_expect.size() == 0) begin
                    fail($sformatf("unexpected ring flit: header %0d data %04h", ring_out_header, ring_out_data));
                end else begin
                    expected = ring_expect.pop_front();
                    if (ring_out_header != expected.header || (expected.check && ring_out_data != expected.data) ||
                        (expected.header && ring_out_data != expected.data)) begin
                        fail($sformatf("ring flit: expected header %0d data %04h, got header %0d data %04h (packet %0d)",
                                       expected.header, expected.data, ring_out_header, ring_out_data, expected.packet));
                    end
                    if (expected.capture) begin
                        response_value[int'(expected.packet) % PACKETS] = ring_out_data;
                        response_done[int'(expected.packet) % PACKETS] = 1'b1;
                    end
                end
            end
        endfunction

        // everything in the station is lost; the host keeps the flit it holds
        static function automatic void ring_flush();
            foreach (ring_expect[i]) begin
                if (ring_expect[i].capture) response_lost[int'(ring_expect[i].packet) % PACKETS] = 1'b1;
            end
            ring_expect.delete();
            station_held = 1'b0;
        endfunction

        // RING OPERATIONS
        static function automatic int ring_packet(input logic [15:0] header, input logic [15:0] data);
            int packet;
            packet = packet_serial++;
            packet_accepted[packet % PACKETS] = 1'b0;
            response_done[packet % PACKETS] = 1'b0;
            response_lost[packet % PACKETS] = 1'b0;
            ring_tx_queue.push_back('{header: 1'b1, data: header, packet: 16'(packet)});
            ring_tx_queue.push_back('{header: 1'b0, data: data, packet: 16'(packet)});
            return packet;
        endfunction

        static function automatic void ring_stray(input logic header, input logic [15:0] data);
            ring_tx_queue.push_back('{header: header, data: data, packet: 16'(packet_serial++)});
        endfunction

        static function automatic logic [15:0] request_header(input int hops, input bit write, input logic [7:0] address);
            return {4'(hops), 1'b0, write, 2'b00, address};
        endfunction

        static task automatic ring_wait_packet(input int packet);
            int waited;
            waited = 0;
            while (!packet_accepted[packet % PACKETS]) begin
                ring_wait(1);
                if (++waited > 5000) begin
                    fail($sformatf("ring packet %0d never accepted", packet));
                    return;
                end
            end
        endtask

        static task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
            ring_wait_packet(ring_packet(request_header(0, 1'b1, address), data));
        endtask

        static task automatic ring_wait_response(input int packet, output logic [15:0] value);
            int waited;
            waited = 0;
            value = '0;
            while (!response_done[packet % PACKETS]) begin
                ring_wait(1);
                if (response_lost[packet % PACKETS]) return;
                if (++waited > 5000) begin
                    fail($sformatf("no response to ring packet %0d", packet));
                    return;
                end
            end
            value = response_value[packet % PACKETS];
        endtask

        static task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
            ring_wait_response(ring_packet(request_header(0, 1'b0, address), 16'(pick(65536))), value);
        endtask

        // polls STATUS until the configuration has reached the core
        static task automatic wait_config();
            int          packet;
            logic [15:0] value;
            for (int poll = 0; poll < 200; poll++) begin
                packet = ring_packet(request_header(0, 1'b0, ADDR_STATUS), '0);
                ring_wait_response(packet, value);
                if (!value[1]) begin
                    config_settled(response_config_count[packet % PACKETS]);
                    return;
                end
            end
            fail("configuration busy never cleared");
        endtask

        static task automatic read_counters();
            int          packets [16];
            logic [15:0] value;
            for (int i = 0; i < 16; i++) packets[i] = ring_packet(request_header(0, 1'b0, ADDR_COUNT + 8'(i)), '0);
            for (int i = 0; i < 16; i++) begin
                ring_wait_response(packets[i], value);
                copy_value[i] = value;
                if (i % 2 == 0) snapshot_values[i / 2][15:0] = value;
                else snapshot_values[i / 2][31:16] = value;
            end
            copy_known = 1'b1;
        endtask

        // COMMAND write, poll for done, read all counters
        static task automatic snapshot(input logic [1:0] command);
            int          packet;
            logic [15:0] value;
            bit          done;
            snapshot_from = core_cycle;
            ring_write(ADDR_COMMAND, {14'd0, command});
            done = 1'b0;
            for (int poll = 0; poll < 200 && !done; poll++) begin
                packet = ring_packet(request_header(0, 1'b0, ADDR_STATUS), '0);
                ring_wait_response(packet, value);
                if (command[0] ? (value[0] && !value[2]) : !value[2]) done = 1'b1;
            end
            if (!done) fail($sformatf("snapshot command %0d never finished", command));
            snapshot_to = core_cycle;
            read_counters();
        endtask

        static function automatic string counts_text(input logic [31:0] values [COUNTERS]);
            string text;
            text = "";
            for (int k = 0; k < COUNTERS; k++) text = {text, $sformatf(" %0d", values[k])};
            return text;
        endfunction

        // quiet block: the snapshot must equal the bench's own counts
        static task automatic check_counters_quiet(input string where);
            snapshot(2'b01);
            $display("%s: counters%s", where, counts_text(snapshot_values));
            for (int k = 0; k < COUNTERS; k++) begin
                if (snapshot_values[k] != count_now[k]) begin
                    fail($sformatf("%s: counters%s, expected%s", where, counts_text(snapshot_values), counts_text(count_now)));
                    break;
                end
            end
        endtask

        static task automatic check_counters_live(input string where);
            bit   matched;
            int   low;
            int   high;
            snapshot(2'b01);
            if (snapshot_to - snapshot_from + COUNT_SLACK + 2 >= HISTORY) begin
                fail($sformatf("%s: snapshot took %0d cycles", where, snapshot_to - snapshot_from));
                return;
            end
            matched = 1'b0;
            for (int edge_cycle = snapshot_from; edge_cycle <= snapshot_to && !matched; edge_cycle++) begin
                matched = 1'b1;
                for (int k = 0; k < COUNTERS; k++) begin
                    if (k == 0 || k == 5) begin
                        low = int'(count_history[k][((edge_cycle > COUNT_SLACK) ? edge_cycle - COUNT_SLACK : 0) % HISTORY]);
                        high = int'(count_history[k][edge_cycle % HISTORY]);
                        if (k == 0) low = (low >= 2) ? low - 2 : 0;
                    end else begin
                        low = int'(count_history[k][(edge_cycle - ((k == 6) ? INPUT_COUNT_DELAY : OUTPUT_COUNT_DELAY)) % HISTORY]);
                        high = low;
                    end
                    if (int'(snapshot_values[k]) < low || int'(snapshot_values[k]) > high) matched = 1'b0;
                end
            end
            if (!matched) begin
                logic [31:0] at_start [COUNTERS];
                for (int k = 0; k < COUNTERS; k++) at_start[k] = count_history[k][snapshot_from % HISTORY];
                fail($sformatf("%s: counters%s match no edge between cycles %0d and %0d (bench%s at the start, now%s)", where,
                               counts_text(snapshot_values), snapshot_from, snapshot_to, counts_text(at_start),
                               counts_text(count_now)));
            end
        endtask

        // RESETS
        static task automatic core_reset_pulse(input real length_ns);
            real asserted;
            away_from_edges(length_ns);
            asserted = $realtime;
            rst_core_n = 1'b0;
            // Rows stop three cycles before the release, so no row waits out of reset on fr_ready.
            #(length_ns - 3.0 * core_period_ns);
            away_from_edges();
            source_gate = 1'b1;
            #(asserted + length_ns - $realtime);
            rst_core_n = 1'b1;
            core_flush();
            source_queue.delete();
            source_gate = 1'b0;
            source_wait_ready = 1'b1;
            core_first_access_pending = 1'b1;
            core_access_mark = core_first_accesses;
        endtask

        static task automatic ring_reset_pulse(input real length_ns);
            ring_reset_assert(length_ns);
            #(length_ns);
            ring_reset_release();
        endtask

        static task automatic ring_reset_assert(input real length_ns);
            away_from_edges(length_ns);
            rst_ring_n = 1'b0;
            ring_spares = SPARES_RESET;
            ring_enable = ENABLE_RESET;
            config_push();
            copy_known = 1'b1;
            foreach (copy_value[i]) copy_value[i] = '0;
        endtask

        static task automatic ring_reset_release();
            rst_ring_n = 1'b1;
            ring_spares = SPARES_RESET;
            ring_enable = ENABLE_RESET;
            ring_flush();
            ring_tx_wait_ready = 1'b1;
            ring_first_access_pending = 1'b1;
        endtask

        static task automatic both_reset_pulse(input real length_ns);
            away_from_edges(length_ns);
            rst_ring_n = 1'b0;
            ring_spares = SPARES_RESET;
            ring_enable = ENABLE_RESET;
            config_push();
            copy_known = 1'b1;
            foreach (copy_value[i]) copy_value[i] = '0;
            core_reset_pulse(length_ns);
            ring_reset_release();
            // the core's copy is cleared and the ring holds reset values, so only those can reach a region
            config_settled(config_count);
        endtask

        static task automatic wait_fr_ready(input int limit);
            for (int waited = 0; waited < limit; waited++) begin
                if (fr_ready) return;
                core_wait(1);
            end
            fail("fr_ready never rose");
        endtask

        static task automatic wait_ring_ready(input int limit);
            for (int waited = 0; waited < limit; waited++) begin
                if (ring_in_ready) return;
                ring_wait(1);
            end
            fail("ring_in_ready never rose");
        endtask

        static function automatic void gen_clear();
            foreach (gen_map[r]) gen_map[r] = '0;
        endfunction

        static function automatic logic [5:0] new_tag();
            next_tag = (next_tag + 1) % 64;
            return 6'(next_tag);
        endfunction

        // row_mode 0 sends all 256 rows in order, 1 the rows with fails, 2 those in a shuffled order
        // Faults: a row sent twice (REPEAT), a dropped row after the region (STRAY) and other tags on later rows (TAGS).
        static function automatic void push_region(input int row_mode, input int first_gap, input bit with_last,
                                                   input int faults = 0);
            int    rows [$];
            int    repeat_at;
            beat_t beat;
            logic [5:0] tag;
            tag = new_tag();
            for (int r = 0; r < 256; r++) begin
                if (row_mode == 0 || gen_map[r] != '0) rows.push_back(r);
            end
            if (rows.size() == 0) rows.push_back(int'(pick(256)));
            if (row_mode == 2) begin
                for (int i = rows.size() - 1; i > 0; i--) begin
                    int j;
                    int keep;
                    j = int'(pick(i + 1));
                    keep = rows[i];
                    rows[i] = rows[j];
                    rows[j] = keep;
                end
            end
            repeat_at = ((faults & FAULT_REPEAT) != 0 && rows.size() > 1) ? 1 + int'(pick(rows.size() - 1)) : -1;
            foreach (rows[i]) begin
                if (i == repeat_at) begin
                    beat.gap = 16'd0;
                    beat.first = 1'b0;
                    beat.last = 1'b0;
                    beat.tag = tag;
                    beat.row = 8'(rows[pick(i)]);
                    for (int w = 0; w < 8; w++) beat.data[32 * w +: 32] = (pick(4) == 0) ? (32'd1 << pick(32)) : 32'd0;
                    source_queue.push_back(beat);
                end
                beat.gap = (i == 0) ? 16'(first_gap) : 16'd0;
                beat.first = (i == 0);
                beat.last = with_last && (i == rows.size() - 1);
                beat.tag = (i > 0 && (faults & FAULT_TAGS) != 0) ? 6'(pick(64)) : tag;
                beat.row = 8'(rows[i]);
                beat.data = gen_map[rows[i]];
                source_queue.push_back(beat);
            end
            if ((faults & FAULT_STRAY) != 0) begin
                beat.gap = 16'(pick(3));
                beat.first = 1'b0;
                beat.last = 1'(pick(2));
                beat.tag = 6'(pick(64));
                beat.row = 8'(pick(256));
                beat.data = '0;
                beat.data[pick(256)] = 1'b1;
                source_queue.push_back(beat);
            end
        endfunction

        static function automatic void push_row(input int row, input bit first, input bit last, input int gap);
            beat_t beat;
            beat.gap = 16'(gap);
            beat.first = first;
            beat.last = last;
            beat.tag = first ? new_tag() : 6'(next_tag);
            beat.row = 8'(row);
            beat.data = gen_map[row];
            source_queue.push_back(beat);
        endfunction

        static function automatic void gen_random_fails(input int count);
            for (int i = 0; i < count; i++) gen_map[pick(256)][pick(256)] = 1'b1;
        endfunction

        static function automatic void gen_dense_row(input int row, input int count);
            for (int i = 0; i < count; i++) gen_map[row][pick(256)] = 1'b1;
        endfunction

        static function automatic void gen_dense_column(input int column, input int count);
            for (int i = 0; i < count; i++) gen_map[pick(256)][column] = 1'b1;
        endfunction

        // mixed content: sparse, lines, unrepairable, over the bound, empty and adjacent rows
        static function automatic void gen_random_region();
            int kind;
            gen_clear();
            kind = int'(pick(12));
            case (kind)
                0, 1, 2: gen_random_fails(1 + int'(pick(14)));
                3, 4: begin
                    for (int i = 0, n = 1 + int'(pick(3)); i < n; i++) gen_dense_row(int'(pick(256)), 9 + int'(pick(60)));
                    for (int i = 0, n = int'(pick(3)); i < n; i++) gen_dense_column(int'(pick(256)), 9 + int'(pick(20)));
                    gen_random_fails(int'(pick(10)));
                end
                5: for (int i = 0, n = 9 + int'(pick(4)); i < n; i++) gen_dense_row(int'(pick(256)), 40);
                6: gen_random_fails(130 + int'(pick(60)));
                7: ;
                8, 9: begin
                    int start;
                    start = int'(pick(200));
                    for (int r = start, n = 4 + int'(pick(40)); r < start + n && r < 256; r++) begin
                        for (int i = 0, m = 1 + int'(pick(4)); i < m; i++) gen_map[r][pick(256)] = 1'b1;
                    end
                end
                default: begin
                    for (int i = 0, n = int'(pick(3)); i < n; i++) gen_dense_column(int'(pick(256)), 9 + int'(pick(30)));
                    gen_random_fails(int'(pick(20)));
                end
            endcase
        endfunction

        // A region whose records differ for most spare counts.
        static function automatic void gen_probe_region();
            gen_clear();
            for (int c = 100; c < 104; c++) gen_map[5][c] = 1'b1;
            for (int r = 20; r < 25; r++) gen_map[r][200] = 1'b1;
            for (int c = 150; c < 159; c++) gen_map[60][c] = 1'b1;
            gen_map[30][30] = 1'b1;
            gen_map[40][41] = 1'b1;
            gen_map[90][7] = 1'b1;
        endfunction

        // about one region in eight carries a framing fault
        static task automatic push_random_regions(input int count, input int full_permille);
            int faults;
            for (int i = 0; i < count; i++) begin
                gen_random_region();
                faults = (pick(8) == 0) ? int'(pick(8)) : 0;
                push_region((int'(pick(1000)) < full_permille) ? 0 : 1 + int'(pick(2)), (pick(4) == 0) ? int'(pick(20)) : 0,
                            !(faults == 0 && pick(24) == 0), faults);
            end
        endtask

        static task automatic wait_source_empty(input int limit);
            for (int waited = 0; waited < limit; waited++) begin
                if (source_queue.size() == 0 && !source_presenting) return;
                core_wait(1);
            end
            fail($sformatf("%0d rows never accepted", source_queue.size()));
        endtask

        static function automatic int pending_regions();
            int pending;
            pending = 0;
            foreach (slot_state[s]) begin
                if (slot_state[s] == SLOT_CLOSED || slot_state[s] == SLOT_CLAIMED) pending++;
            end
            return pending;
        endfunction

        // every closed region must have left with its end record
        static task automatic drain(input int limit);
            wait_source_empty(limit);
            for (int waited = 0; waited < limit; waited++) begin
                if (pending_regions() == 0) begin
                    core_wait(30);
                    return;
                end
                core_wait(1);
            end
            foreach (slot_state[s]) begin
                if (slot_state[s] == SLOT_CLOSED || slot_state[s] == SLOT_CLAIMED) begin
                    fail($sformatf("region %0d (tag %0d) got %0d records and no end record", slot_index[s], slot_tag[s],
                                   slot_position[s]));
                end
            end
        endtask

        static task automatic start_up(input logic [7:0] spares, input logic [7:0] enable);
            config_push();
            #150;
            rst_ring_n = 1'b1;
            rst_core_n = 1'b1;
            wait_ring_ready(50);
            if (spares != SPARES_RESET) ring_write(ADDR_SPARES, {8'h00, spares});
            if (enable != ENABLE_RESET) ring_write(ADDR_ENABLE, {8'h00, enable});
            wait_config();
            wait_fr_ready(2000);
        endtask

        // MODEL CASES
        static task automatic run_case(input string name, input bit first_case, input bit measure);
            string folder;
            beat_t beat;
            real   per_region;
            folder = {"tests/cases/", name, "/"};
            foreach (case_meta[i]) case_meta[i] = '1;
            $readmemh({folder, "meta.hex"}, case_meta);
            if (case_meta[9] === '1) begin
                fail($sformatf("case %s is missing or incomplete", name));
                return;
            end
            if (case_meta[0] > CASE_BEATS || case_meta[1] > CASE_RECORDS || case_meta[2] > CASE_CHANGES ||
                case_meta[3] > CASE_CHANGES || case_meta[4] > CASE_READY || case_meta[4] == 0) begin
                fail($sformatf("case %s is larger than the bench holds", name));
                return;
            end
            $readmemh({folder, "data.hex"}, case_data);
            $readmemh({folder, "control.hex"}, case_control);
            $readmemh({folder, "ready.hex"}, case_ready);
            $readmemh({folder, "records.hex"}, case_records);
            $readmemh({folder, "fr_ready.hex"}, case_fr_ready);
            $readmemh({folder, "res_valid.hex"}, case_res_valid);

            // idle since reset, with the case's configuration in the core
            if (first_case) begin
                start_up(case_meta[5][7:0], case_meta[6][7:0]);
            end else begin
                both_reset_pulse(120.0);
                source_wait_ready = 1'b0;
                wait_ring_ready(50);
                ring_tx_wait_ready = 1'b0;
                ring_write(ADDR_SPARES, {8'h00, case_meta[5][7:0]});
                ring_write(ADDR_ENABLE, {8'h00, case_meta[6][7:0]});
                wait_config();
                wait_fr_ready(2000);
            end
            core_wait(40);

            for (int i = 0; i < int'(case_meta[0]); i++) begin
                beat.gap = case_control[i][31:16];
                beat.first = case_control[i][15];
                beat.last = case_control[i][14];
                beat.tag = case_control[i][13:8];
                beat.row = case_control[i][7:0];
                beat.data = case_data[i];
                source_queue.push_back(beat);
            end
            case_last = int'(case_meta[7]);
            case_record_index = 0;
            case_fr_ready_index = 0;
            case_res_valid_index = 0;
            case_previous_fr_ready = 1'b1;
            case_previous_res_valid = 1'b0;
            case_first_row_cycle = -1;
            case_last_row_cycle = -1;
            case_regions = 0;
            case_mismatches = 0;
            sink_mode = SINK_PATTERN;
            case_start_request = 1'b1;
            core_wait(2);
            while (core_cycle <= case_base + case_last) core_wait(1);
            case_active = 1'b0;
            sink_mode = SINK_LEVEL;

            if (source_queue.size() != 0) fail($sformatf("case %s: %0d rows not accepted", name, source_queue.size()));
            if (case_record_index != int'(case_meta[1])) begin
                fail($sformatf("case %s: %0d records, expected %0d", name, case_record_index, case_meta[1]));
            end
            if (case_fr_ready_index != int'(case_meta[2])) begin
                fail($sformatf("case %s: %0d fr_ready changes, expected %0d", name, case_fr_ready_index, case_meta[2]));
            end
            if (case_res_valid_index != int'(case_meta[3])) begin
                fail($sformatf("case %s: %0d res_valid changes, expected %0d", name, case_res_valid_index, case_meta[3]));
            end
            if (case_regions != int'(case_meta[8])) begin
                fail($sformatf("case %s: %0d regions admitted, expected %0d", name, case_regions, case_meta[8]));
            end
            drain(100);

            if (measure) begin
                per_region = real'(case_last_row_cycle - case_first_row_cycle + 1) / real'(case_regions);
                $display("FIGURE cycles_per_region %0.3f", per_region);
                if (case_meta[9] != 0 && $rtoi(per_region * 1000.0 + 0.5) != int'(case_meta[9])) begin
                    fail($sformatf("case %s: %0.3f cycles per region, expected %0.3f", name, per_region,
                                   real'(case_meta[9]) / 1000.0));
                end
            end
            $display("case %s: %0d rows, %0d records, %0d regions", name, case_meta[0], case_record_index, case_regions);
        endtask

        // TESTS
        static task automatic test_cases(input string names [$], input bit measure, input bit counters);
            foreach (names[i]) begin
                if (names[i] == "survivor_rate" || names[i] == "survivor_mix") spacing_start();
                run_case(names[i], i == 0, measure);
                if (names[i] == "survivor_rate") spacing_check(names[i], "survivor_record_spacing", 40);
                if (names[i] == "survivor_mix") spacing_check(names[i], "survivor_mix_record_spacing", 68);
                if (counters) check_counters_quiet({"case ", names[i]});
            end
        endtask

        // The survivor_rate case: one region of 40 rows with one fail each, after both resets, nothing
        // else in flight and res_ready high. The extractor must emit one fail record a cycle, measured
        // at res_*. The survivor_mix case does the same with 40 rows of one to six fails (68 in all),
        // in an order that makes the extractor drop rows and fetch them again.
        static function automatic void spacing_start();
            spacing_watch = 1'b1;
            spacing_previous = -1;
            spacing_largest = 0;
            spacing_fails = 0;
        endfunction

        static function automatic void spacing_check(input string name, input string figure, input int expected);
            spacing_watch = 1'b0;
            $display("FIGURE %s %0d", figure, spacing_largest);
            if (spacing_fails != expected) begin
                fail($sformatf("case %s: %0d fail records, expected %0d", name, spacing_fails, expected));
            end else if (spacing_largest != 1) begin
                fail($sformatf("case %s: fail records up to %0d cycles apart at res_*, one a cycle required",
                               name, spacing_largest));
            end
        endfunction

        static task automatic test_enables();
            int base;
            int slot_a;
            start_up(SPARES_RESET, ENABLE_RESET);
            sink_mode = SINK_RANDOM;
            sink_low_permille = 150;
            sink_burst_max = 12;

            // one engine off between regions
            push_random_regions(6, 300);
            drain(20000);
            ring_write(ADDR_ENABLE, 16'h00FB);
            wait_config();
            push_random_regions(14, 200);
            drain(30000);

            // another off inside a region
            gen_clear();
            gen_random_fails(20);
            push_region(0, 0, 1'b1);
            push_random_regions(4, 0);
            base = beats_accepted;
            while (beats_accepted < base + 100) core_wait(1);
            ring_write(ADDR_ENABLE, 16'h00EF);
            wait_config();
            push_random_regions(10, 100);
            drain(30000);

            // all off inside a region: it completes, the next one waits
            gen_clear();
            gen_random_fails(30);
            push_region(0, 0, 1'b1);
            base = beats_accepted;
            while (beats_accepted < base + 60) core_wait(1);
            ring_write(ADDR_ENABLE, 16'h0000);
            wait_config();
            wait_source_empty(1000);
            gen_clear();
            gen_random_fails(10);
            push_region(0, 0, 1'b1);
            base = beats_accepted;
            for (int waited = 0; waited < 200 && beats_accepted < base + 2; waited++) core_wait(1);
            if (beats_accepted != base + 2) fail($sformatf("%0d rows accepted with every engine disabled", beats_accepted - base));
            expect_fr_ready_low = 1'b1;
            core_wait(600);
            if (beats_accepted != base + 2) fail("rows accepted with every engine disabled");
            expect_fr_ready_low = 1'b0;
            ring_write(ADDR_ENABLE, 16'h0040);
            wait_config();
            drain(20000);

            // a region cut while no engine is free is closed at once
            ring_write(ADDR_ENABLE, 16'h0001);
            wait_config();
            gen_clear();
            gen_random_fails(40);
            gen_dense_row(3, 30);
            push_region(1, 0, 1'b0);
            wait_source_empty(2000);
            slot_a = open_slot;
            core_wait(30);
            ring_write(ADDR_ENABLE, 16'h0000);
            wait_config();
            gen_clear();
            gen_random_fails(5);
            push_region(1, 0, 1'b1);
            for (int waited = 0; waited < 8000 && slot_state[slot_a] != SLOT_DONE; waited++) core_wait(1);
            if (slot_state[slot_a] != SLOT_DONE) fail("region cut while no engine was free gave no end record");
            ring_write(ADDR_ENABLE, 16'h00FF);
            wait_config();
            drain(20000);

            // random changes during traffic
            for (int round = 0; round < 4; round++) begin
                push_random_regions(8, 100);
                core_wait(200 + int'(pick(400)));
                ring_write(ADDR_ENABLE, 16'(pick(256)) | 16'h0001);
                wait_config();
            end
            ring_write(ADDR_ENABLE, 16'h00FF);
            wait_config();
            drain(40000);
            sink_mode = SINK_LEVEL;
            check_counters_quiet("enables");
            for (int e = 0; e < ENGINE_COUNT; e++) $display("engine %0d: %0d regions", e, engine_regions[e]);
        endtask

        static task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
            ring_read(address, read_value);
            if (read_value != expected) fail($sformatf("read of %02h gave %04h, expected %04h", address, read_value, expected));
        endtask

        static task automatic test_ring();
            logic [7:0]  spares_values [4] = '{8'h33, 8'h12, 8'h80, 8'h45};
            logic [15:0] status;
            logic [31:0] before_clear [COUNTERS];
            int          packet;

            start_up(SPARES_RESET, ENABLE_RESET);
            ring_out_stall_permille = 250;
            ring_tx_gap_permille = 200;
            ring_chatter = 1'b1;

            // reset values and unknown addresses
            expect_read(ADDR_SPARES, 16'h0088);
            expect_read(ADDR_ENABLE, 16'h00FF);
            expect_read(ADDR_COMMAND, 16'h0000);
            expect_read(ADDR_STATUS, 16'h0000);
            expect_read(ADDR_ENGINES, 16'd8);
            foreach (copy_value[i]) expect_read(ADDR_COUNT + 8'(i), 16'h0000);
            expect_read(8'h05, 16'h0000);
            expect_read(8'h0F, 16'h0000);
            expect_read(8'h20, 16'h0000);
            expect_read(8'hFF, 16'h0000);

            // writes that must not land
            ring_write(8'h05, 16'h1234);
            ring_write(ADDR_STATUS, 16'hFFFF);
            ring_write(ADDR_ENGINES, 16'h0003);
            ring_write(ADDR_COUNT, 16'h5555);
            ring_write(8'hC3, 16'hFFFF);
            expect_read(8'h05, 16'h0000);
            expect_read(ADDR_ENGINES, 16'd8);
            expect_read(ADDR_COUNT, 16'h0000);
            expect_read(ADDR_SPARES, 16'h0088);
            expect_read(ADDR_ENABLE, 16'h00FF);

            // clamping to 8
            ring_write(ADDR_SPARES, 16'h009F);
            expect_read(ADDR_SPARES, 16'h0088);
            ring_write(ADDR_SPARES, 16'h00F9);
            expect_read(ADDR_SPARES, 16'h0088);
            ring_write(ADDR_SPARES, 16'h0038);
            expect_read(ADDR_SPARES, 16'h0038);
            ring_write(ADDR_SPARES, 16'h00FF);
            wait_config();
            for (int i = 0; i < 3; i++) begin
                gen_probe_region();
                push_region(1, 0, 1'b1);
            end
            ring_write(ADDR_SPARES, 16'h0099);
            wait_config();
            gen_probe_region();
            push_region(2, 0, 1'b1);
            drain(10000);

            // the busy bit is up right after a write
            packet = ring_packet(request_header(0, 1'b1, ADDR_SPARES), 16'h0077);
            packet = ring_packet(request_header(0, 1'b0, ADDR_STATUS), 16'h0000);
            ring_wait_response(packet, status);
            if (!status[1]) fail($sformatf("STATUS %04h right after a SPARES write shows no configuration busy", status));
            wait_config();

            // back-to-back writes with regions dispatched between them
            sink_mode = SINK_RANDOM;
            sink_low_permille = 100;
            sink_burst_max = 6;
            for (int round = 0; round < 3; round++) begin
                for (int i = 0; i < 10; i++) begin
                    gen_probe_region();
                    if (pick(3) == 0) gen_random_fails(4);
                    push_region(1, int'(pick(30)), 1'b1);
                end
                core_wait(100 + int'(pick(200)));
                void'(ring_packet(request_header(0, 1'b1, ADDR_SPARES), 16'(pick(256))));
                void'(ring_packet(request_header(0, 1'b1, ADDR_ENABLE), 16'(pick(256)) | 16'h0011));
                void'(ring_packet(request_header(0, 1'b1, ADDR_SPARES), 16'(pick(256))));
                ring_write(ADDR_ENABLE, 16'(pick(256)) | 16'h0003);
                wait_config();
                gen_probe_region();
                push_region(1, 0, 1'b1);
                drain(30000);
            end

            // a region whose first row follows the busy bit reading 0 uses the new spare counts
            foreach (spares_values[i]) begin
                push_random_regions(3, 0);
                ring_write(ADDR_SPARES, {8'h00, spares_values[i]});
                wait_config();
                gen_probe_region();
                push_region(1, 0, 1'b1);
                drain(20000);
            end
            ring_write(ADDR_SPARES, 16'h0088);
            ring_write(ADDR_ENABLE, 16'h00FF);
            wait_config();

            // snapshots in live traffic, with few engines so that rows also stall
            sink_low_permille = 200;
            sink_burst_max = 10;
            ring_write(ADDR_ENABLE, 16'h0024);
            for (int round = 0; round < 3; round++) begin
                push_random_regions(16, 300);
                core_wait(1500 + int'(pick(1000)));
                check_counters_live($sformatf("live snapshot %0d", round));
                drain(40000);
            end
            ring_write(ADDR_ENABLE, 16'h00FF);
            wait_config();
            sink_mode = SINK_LEVEL;
            check_counters_quiet("quiet snapshot");

            // snapshot with clear, then clear alone
            for (int k = 0; k < COUNTERS; k++) before_clear[k] = count_now[k];
            snapshot(2'b11);
            for (int k = 0; k < COUNTERS; k++) begin
                if (snapshot_values[k] != before_clear[k]) begin
                    fail($sformatf("snapshot with clear: counters%s, expected%s", counts_text(snapshot_values),
                                   counts_text(before_clear)));
                    break;
                end
            end
            foreach (count_now[k]) count_now[k] = '0;
            check_counters_quiet("after clear");
            push_random_regions(4, 0);
            drain(20000);
            check_counters_quiet("before clear alone");
            for (int k = 0; k < COUNTERS; k++) before_clear[k] = snapshot_values[k];
            snapshot(2'b10);
            foreach (count_now[k]) count_now[k] = '0;
            for (int k = 0; k < COUNTERS; k++) begin
                if (snapshot_values[k] != before_clear[k]) begin
                    fail("a clear without snapshot changed the readable copy");
                    break;
                end
            end
            push_random_regions(2, 0);
            drain(20000);
            check_counters_quiet("after clear alone");

            // framing of the ring itself
            ring_chatter = 1'b0;
            ring_wait(20);
            ring_stray(1'b0, 16'hBEEF);
            ring_stray(1'b1, request_header(3, 1'b0, 8'h10));
            expect_read(ADDR_ENGINES, 16'd8);
            ring_stray(1'b1, request_header(0, 1'b1, ADDR_SPARES));
            expect_read(ADDR_SPARES, 16'h0088);

            // one flit a cycle when nothing stalls
            ring_tx_gap_permille = 0;
            ring_out_stall_permille = 0;
            ring_wait(20);
            ring_in_stalls = 0;
            for (int i = 0; i < 24; i++) begin
                if (i % 4 == 3) packet = ring_packet(request_header(0, 1'b0, ADDR_ENGINES), 16'h0000);
                else void'(ring_packet(request_header(1 + int'(pick(15)), 1'(pick(2)), 8'(pick(256))), 16'(pick(65536))));
            end
            ring_wait_response(packet, status);
            ring_wait(10);
            if (ring_in_stalls != 0) fail($sformatf("ring input stalled %0d cycles with the output ready", ring_in_stalls));

            // a command clears the done bit, and one written while another is open follows it
            void'(ring_packet(request_header(0, 1'b1, ADDR_COMMAND), 16'h0001));
            packet = ring_packet(request_header(0, 1'b0, ADDR_STATUS), 16'h0000);
            ring_wait_response(packet, status);
            if (status[0] || !status[2]) fail($sformatf("STATUS %04h right after a snapshot command", status));
            push_random_regions(3, 0);
            drain(20000);
            for (int k = 0; k < COUNTERS; k++) before_clear[k] = count_now[k];
            void'(ring_packet(request_header(0, 1'b1, ADDR_COMMAND), 16'h0001));
            snapshot(2'b11);
            for (int k = 0; k < COUNTERS; k++) begin
                if (snapshot_values[k] != before_clear[k]) begin
                    fail($sformatf("second of two commands: counters%s, expected%s", counts_text(snapshot_values),
                                   counts_text(before_clear)));
                    break;
                end
            end
            foreach (count_now[k]) count_now[k] = '0;
            check_counters_quiet("after two commands");

            ring_chatter = 1'b1;
            ring_out_stall_permille = 250;
            ring_wait(200);
            ring_chatter = 1'b0;
            ring_wait(100);
            if (ring_expect.size() != 0) fail($sformatf("%0d ring flits never came out", ring_expect.size()));
            $display("ring: %0d packets passed through, %0d flits out", passed_packets, ring_flits_out);
        endtask

        static task automatic test_ring_reset();
            logic [15:0] value;
            real         reset_length;
            start_up(8'h23, 8'h3C);
            sink_mode = SINK_RANDOM;
            sink_low_permille = 100;
            sink_burst_max = 6;
            ring_out_stall_permille = 150;
            push_random_regions(10, 200);
            drain(30000);
            check_counters_quiet("before ring resets");

            for (int round = 0; round < 12; round++) begin
                // regions in flight keep their spare counts
                push_random_regions(4, 0);
                ring_chatter = 1'b1;
                ring_wait(8 + int'(pick(6)));
                ring_wait_packet(packet_serial - 1);
                ring_chatter = 1'b0;
                ring_tx_gap_permille = (round % 3 == 2) ? 300 : 0;
                if (round % 3 == 1) begin
                    // the station holds a header and the host its data flit
                    ring_tx_hold_packet = ring_packet(request_header(1 + int'(pick(15)), 1'(pick(2)), 8'(pick(256))),
                                                      16'(pick(65536)));
                    for (int waited = 0; waited < 100 && ring_tx_queue.size() > 1; waited++) ring_wait(1);
                    if (ring_tx_queue.size() != 1) fail("held packet's header never accepted");
                    ring_wait(1 + int'(pick(3)));
                end else begin
                    for (int i = 0; i < 6; i++) begin
                        void'(ring_packet(request_header(1 + int'(pick(15)), 1'(pick(2)), 8'(pick(256))), 16'(pick(65536))));
                    end
                    ring_wait(round % 4);
                end
                reset_length = RESET_MINIMUM_NS + real'(round % 4) * 2.5 + real'(pick(2500)) / 1000.0;
                ring_reset_assert(reset_length);
                #(reset_length);
                ring_tx_hold_packet = -1;
                ring_reset_release();
                ring_chatter = 1'b1;
                ring_first_access();
                expect_read(ADDR_ENABLE, 16'h00FF);
                ring_read(ADDR_STATUS, value);
                if (value[0]) fail("snapshot done bit survived a ring reset");
                expect_read(ADDR_COUNT + 8'd8, 16'h0000);
                wait_config();
                gen_probe_region();
                push_region(1, 0, 1'b1);
                drain(20000);
                ring_write(ADDR_SPARES, 16'(8'h23 + round));
                ring_write(ADDR_ENABLE, 16'(8'h3C ^ (round << 4)) | 16'h0001);
                wait_config();
            end
            ring_chatter = 1'b0;
            ring_tx_gap_permille = 0;
            ring_wait(200);
            if (ring_expect.size() != 0) fail($sformatf("%0d ring flits never came out", ring_expect.size()));
            check_counters_quiet("after ring resets");

            // in each ring cycle of a configuration transfer, then of a snapshot
            for (int round = 0; round < 24; round++) begin
                if (round < 12) begin
                    ring_wait_packet(ring_packet(request_header(0, 1'b1, ADDR_SPARES), 16'(8'h11 + round)));
                end else begin
                    ring_wait_packet(ring_packet(request_header(0, 1'b1, ADDR_COMMAND), 16'h0001));
                end
                ring_wait(round % 12);
                #(real'(pick(9000)) / 1000.0);
                ring_reset_pulse(RESET_MINIMUM_NS);
                ring_first_access();
                ring_read(ADDR_STATUS, value);
                if (value[0]) fail("snapshot done bit survived a ring reset");
                wait_config();
                gen_probe_region();
                push_region(1, 0, 1'b1);
                drain(20000);
            end
            check_counters_quiet("after ring resets in transfers");
            $display("ring reset: %0d packets passed through", passed_packets);
        endtask

        // the region sent in the first cycle with fr_ready uses the configuration the ring holds
        static function automatic void queue_first_region();
            gen_probe_region();
            push_region(1, 0, 1'b1);
        endfunction

        static task automatic finish_first_region();
            wait_fr_ready(3000);
            wait_source_empty(3000);
            source_wait_ready = 1'b0;
            if (core_first_accesses != core_access_mark + 1) fail("no row accepted in the first cycle with fr_ready");
        endtask

        // a read sent at once after a ring reset goes in the first cycle with ring_in_ready
        static task automatic ring_first_access();
            int accesses;
            accesses = ring_first_accesses;
            expect_read(ADDR_SPARES, 16'h0088);
            ring_tx_wait_ready = 1'b0;
            if (ring_first_accesses != accesses + 1) fail("no flit accepted in the first cycle with ring_in_ready");
        endtask

        static task automatic first_access_region();
            queue_first_region();
            finish_first_region();
        endtask

        // The first row of a region is offered from the fourth cycle of the reset on and stays offered until
        // fr_ready rises, so input stall events also arrive while the counters are held in reset.
        static task automatic core_reset_row_waiting(input real length_ns);
            real asserted;
            away_from_edges(length_ns);
            asserted = $realtime;
            rst_core_n = 1'b0;
            core_wait(4);
            source_wait_ready = 1'b0;
            queue_first_region();
            #(asserted + length_ns - $realtime);
            rst_core_n = 1'b1;
            core_flush();
            core_first_access_pending = 1'b1;
            core_access_mark = core_first_accesses;
        endtask

        static task automatic test_core_reset();
            logic [7:0]  spares;
            logic [31:0] counts_before [COUNTERS];
            bit          old_copy;
            bit          new_copy;
            int          old_copies;
            int          cleared_copies;

            old_copies = 0;
            cleared_copies = 0;
            start_up(8'h45, 8'hF7);
            sink_mode = SINK_RANDOM;
            sink_low_permille = 150;
            sink_burst_max = 8;

            // mid-traffic at random phases
            for (int round = 0; round < 6; round++) begin
                push_random_regions(20, 300);
                core_wait(300 + int'(pick(2500)));
                #(real'(pick(943)) / 1000.0);
                core_reset_pulse(RESET_MINIMUM_NS + real'(pick(200000)) / 1000.0);
                first_access_region();
                push_random_regions(4, 0);
                drain(30000);
                check_counters_quiet($sformatf("core reset %0d", round));
            end

            // a row waiting on fr_ready across the reset: stall cycles count from the end of the reset only
            for (int round = 0; round < 3; round++) begin
                core_reset_row_waiting(RESET_MINIMUM_NS + real'(pick(5000)) / 1000.0);
                finish_first_region();
                drain(10000);
                check_counters_quiet($sformatf("row waiting across core reset %0d", round));
                snapshot(2'b10);
                foreach (count_now[k]) count_now[k] = '0;
                check_counters_quiet($sformatf("clear after core reset %0d", round));
            end

            // in each cycle of a configuration transfer
            for (int offset = 0; offset < 72; offset++) begin
                spares = (offset % 2 == 0) ? 8'h22 : 8'h13;
                ring_write(ADDR_SPARES, {8'h00, spares});
                core_wait(offset);
                #(real'(pick(900)) / 1000.0);
                core_reset_pulse(RESET_MINIMUM_NS);
                // every transfer after the write carries it, and the reset lost what the core held
                config_settled(config_count);
                first_access_region();
                drain(10000);
                wait_config();
            end

            // during a snapshot
            for (int offset = 0; offset < 70; offset += 2) begin
                gen_probe_region();
                push_region(1, 0, 1'b1);
                gen_clear();
                for (int i = 0; i < 12; i++) gen_dense_row(i * 20, 40);
                push_region(1, 0, 1'b1);
                gen_clear();
                for (int i = 0; i < 20; i++) gen_map[i * 12][i * 12 + 3] = 1'b1;
                push_region(1, 0, 1'b1);
                push_row(7, 1'b0, 1'b0, 0);
                drain(20000);
                for (int k = 0; k < COUNTERS; k++) counts_before[k] = count_now[k];
                ring_wait_packet(ring_packet(request_header(0, 1'b1, ADDR_COMMAND), 16'h0001));
                core_wait(offset);
                #(real'(pick(900)) / 1000.0);
                core_reset_pulse(RESET_MINIMUM_NS + real'(pick(20000)) / 1000.0);
                source_wait_ready = 1'b0;
                wait_fr_ready(3000);
                snapshot_poll_done();
                read_counters();
                old_copy = 1'b1;
                new_copy = 1'b1;
                for (int k = 0; k < COUNTERS; k++) begin
                    if (snapshot_values[k] != counts_before[k]) old_copy = 1'b0;
                    if (snapshot_values[k] != 0) new_copy = 1'b0;
                end
                if (!old_copy && !new_copy) begin
                    fail($sformatf("snapshot across a core reset:%s, expected%s or zeros", counts_text(snapshot_values),
                                   counts_text(counts_before)));
                end
                if (old_copy) old_copies++;
                else if (new_copy) cleared_copies++;
            end
            $display("snapshots across a core reset: %0d before it, %0d after it", old_copies, cleared_copies);
            check_counters_quiet("after core resets");
        endtask

        static task automatic snapshot_poll_done();
            logic [15:0] value;
            for (int poll = 0; poll < 200; poll++) begin
                ring_read(ADDR_STATUS, value);
                if (value[0] && !value[2]) return;
            end
            fail("snapshot open across a core reset never completed");
        endtask

        static task automatic test_both_resets();
            logic [15:0] value;
            for (int round = 0; round < 3; round++) begin
                if (round == 0) start_up(8'h56, 8'h7E);
                // random start state
                sink_mode = SINK_RANDOM;
                sink_low_permille = 200;
                sink_burst_max = 10;
                ring_chatter = 1'b1;
                ring_out_stall_permille = 200;
                push_random_regions(24, 300);
                ring_write(ADDR_SPARES, 16'(pick(256)));
                ring_write(ADDR_ENABLE, 16'(pick(256)));
                void'(ring_packet(request_header(0, 1'b1, ADDR_COMMAND), 16'h0001));
                core_wait(500 + int'(pick(3000)));
                #(real'(pick(10000)) / 1000.0);

                both_reset_pulse(RESET_MINIMUM_NS);
                queue_first_region();
                ring_first_access();
                finish_first_region();
                expect_read(ADDR_ENABLE, 16'h00FF);
                expect_read(ADDR_COUNT, 16'h0000);
                ring_read(ADDR_STATUS, value);
                if (value[0]) fail("snapshot done bit survived both resets");
                push_random_regions(4, 0);
                drain(30000);
                ring_chatter = 1'b0;
                sink_mode = SINK_LEVEL;
                ring_wait(100);
                check_counters_quiet("after both resets");

                // core alone at the minimum length
                ring_write(ADDR_SPARES, 16'h0034);
                wait_config();
                sink_mode = SINK_RANDOM;
                push_random_regions(12, 200);
                core_wait(400 + int'(pick(2000)));
                #(real'(pick(943)) / 1000.0);
                core_reset_pulse(RESET_MINIMUM_NS);
                first_access_region();
                drain(30000);

                // ring alone at the minimum length
                ring_chatter = 1'b1;
                push_random_regions(8, 200);
                ring_wait(int'(pick(30)));
                ring_reset_pulse(RESET_MINIMUM_NS);
                ring_first_access();
                wait_config();
                first_region_after_config();
                drain(30000);
                ring_chatter = 1'b0;
                sink_mode = SINK_LEVEL;
                ring_wait(100);
                if (ring_expect.size() != 0) fail($sformatf("%0d ring flits never came out", ring_expect.size()));
                check_counters_quiet("after single resets");
            end

            // both at once in each ring cycle of a configuration transfer, then of a snapshot
            for (int round = 0; round < 16; round++) begin
                if (round < 8) begin
                    ring_wait_packet(ring_packet(request_header(0, 1'b1, ADDR_SPARES), 16'(8'h31 + round)));
                end else begin
                    ring_wait_packet(ring_packet(request_header(0, 1'b1, ADDR_COMMAND), 16'h0001));
                end
                ring_wait(round % 8);
                #(real'(pick(9000)) / 1000.0);
                both_reset_pulse(RESET_MINIMUM_NS);
                queue_first_region();
                ring_first_access();
                finish_first_region();
                drain(20000);
            end
            check_counters_quiet("after both resets in transfers");
        endtask

        static task automatic first_region_after_config();
            gen_probe_region();
            push_region(1, 0, 1'b1);
        endtask

        static task automatic test_stalls();
            int start;
            start_up(SPARES_RESET, 8'h01);
            sink_mode = SINK_RANDOM;
            for (int round = 0; round < 12; round++) begin
                sink_low_permille = 100 + 60 * (round % 6);
                sink_burst_max = 2 + 4 * (round % 4);
                gen_clear();
                start = int'(pick(180));
                for (int r = start; r < start + 8 + int'(pick(60)) && r < 256; r++) begin
                    for (int i = 0, m = 1 + int'(pick(3)); i < m; i++) gen_map[r][pick(256)] = 1'b1;
                end
                if (round % 3 == 2) gen_dense_row(start + 1, 20);
                push_region(1, 0, 1'b1);
                gen_clear();
                for (int r = 0; r < 256; r += 1 + int'(pick(2))) gen_map[r][pick(256)] = 1'b1;
                push_region(1, 0, 1'b1);
                if (round == 6) begin
                    ring_write(ADDR_ENABLE, 16'h00FF);
                    wait_config();
                end
            end
            drain(200000);
            sink_mode = SINK_LEVEL;
            check_counters_quiet("stalls");
        endtask

    endclass

    initial begin
        int period_ps;
        int high_ps;
        real high_ns;
        real low_ns;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
        period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        high_ns = real'(high_ps) / 1000.0;
        low_ns = real'(period_ps - high_ps) / 1000.0;
        core_high_ns = high_ns;
        core_rise = low_ns;
        forever begin
            #(low_ns);
            clk_core = 1'b1;
            core_rise = $realtime;
            #(high_ns);
            clk_core = 1'b0;
        end
    end

    initial begin
        #0.001;
        ring_rise = ring_phase_ns;
        #(ring_phase_ns - 0.001);
        forever begin
            clk_ring = 1'b1;
            ring_rise = $realtime;
            #5.0;
            clk_ring = 1'b0;
            #5.0;
        end
    end

    always @(negedge clk_core) begin
        if (case_start_request) begin
            case_start_request = 1'b0;
            case_active = 1'b1;
            case_base = core_cycle;
            source_next_cycle = core_cycle;
        end

        // source
        source_offered = !source_gate && source_queue.size() > 0 &&
                         (source_presenting || core_cycle >= source_next_cycle + int'(source_queue[0].gap));
        if (source_gate) begin
            source_presenting = 1'b0;
        end else if (!source_presenting && source_queue.size() > 0) begin
            if (core_cycle >= source_next_cycle + int'(source_queue[0].gap) && (!source_wait_ready || fr_ready)) begin
                source_presenting = 1'b1;
            end
        end
        if (source_presenting) begin
            fr_valid = 1'b1;
            fr_data = source_queue[0].data;
            fr_row = source_queue[0].row;
            fr_first = source_queue[0].first;
            fr_last = source_queue[0].last;
            fr_tag = source_queue[0].tag;
        end else begin
            fr_valid = 1'b0;
            fr_data = '0;
            fr_row = '0;
            fr_first = 1'b0;
            fr_last = 1'b0;
            fr_tag = '0;
        end

        // sink
        case (sink_mode)
            SINK_PATTERN: begin
                if (core_cycle >= case_base && case_meta[4] != 0) begin
                    res_ready = case_ready[(core_cycle - case_base) % int'(case_meta[4])];
                end else begin
                    res_ready = 1'b1;
                end
            end
            SINK_RANDOM: begin
                if (sink_burst_left > 0) begin
                    sink_burst_left--;
                    res_ready = 1'b0;
                end else if (int'(bench::pick_core(1000)) < sink_low_permille) begin
                    sink_burst_left = int'(bench::pick_core(sink_burst_max));
                    res_ready = 1'b0;
                end else begin
                    res_ready = 1'b1;
                end
            end
            default: res_ready = sink_level;
        endcase
    end

    initial begin
        foreach (slot_state[s]) slot_state[s] = SLOT_FREE;
        foreach (engine_region[e]) engine_region[e] = -1;
        foreach (engine_last[e]) engine_last[e] = -1;
        foreach (engine_regions[e]) engine_regions[e] = 0;
        foreach (count_now[k]) count_now[k] = '0;
        foreach (gen_map[r]) gen_map[r] = '0;
        foreach (count_history[k, h]) count_history[k][h] = '0;
    end

    always @(posedge clk_core) begin
        bench::core_monitor();
        core_cycle++;
    end

    initial begin
        foreach (copy_value[i]) copy_value[i] = '0;
        foreach (packet_accepted[p]) packet_accepted[p] = 1'b0;
        foreach (response_done[p]) response_done[p] = 1'b0;
        foreach (response_lost[p]) response_lost[p] = 1'b0;
        foreach (response_value[p]) response_value[p] = '0;
        foreach (response_config_count[p]) response_config_count[p] = 0;
    end

    always @(negedge clk_ring) begin
        ring_offered = ring_tx_queue.size() > 0;
        if (!ring_tx_presenting && ring_tx_queue.size() > 0 && !(!ring_tx_queue[0].header && int'(ring_tx_queue[0].packet) == ring_tx_hold_packet)) begin
            if (ring_tx_wait_ready ? ring_in_ready : int'(bench::pick_ring(1000)) >= ring_tx_gap_permille) begin
                ring_tx_presenting = 1'b1;
            end
        end
        if (ring_tx_presenting) begin
            ring_in_valid = 1'b1;
            ring_in_header = ring_tx_queue[0].header;
            ring_in_data = ring_tx_queue[0].data;
        end else begin
            ring_in_valid = 1'b0;
            ring_in_header = 1'b0;
            ring_in_data = '0;
        end
        ring_out_ready = (int'(bench::pick_ring(1000)) >= ring_out_stall_permille);
    end

    always @(posedge clk_ring) begin
        bench::ring_monitor();
        ring_cycle++;
    end

    initial begin
        forever begin
            bench::ring_wait(1);
            if (ring_chatter && bench::pick_ring(100) < 6) begin
                logic [15:0] header;
                if (bench::pick_ring(3) == 0) begin
                    header = {4'(bench::pick_ring(16)), 1'b1, 1'(bench::pick_ring(2)), 2'b00, 8'(bench::pick_ring(256))};
                end else begin
                    header = {4'(1 + bench::pick_ring(15)), 1'b0, 1'(bench::pick_ring(2)), 2'b00, 8'(bench::pick_ring(256))};
                end
                void'(bench::ring_packet(header, 16'(bench::pick_ring(65536))));
            end
        end
    end

    // MAIN SEQUENCE
    initial begin
        string names [$];
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_main = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) | 32'h1;
        random_core = bench::xorshift(random_main ^ 32'h5A5A_1234);
        random_ring = bench::xorshift(random_main ^ 32'hC3C3_8765);
        ring_phase_ns = 0.5 + real'(bench::pick(9000)) / 1000.0 + 0.0002;
        watchdog_ns = 2.0e6;
        $display("test %s seed %0d", test_name, seed);

        case (test_name)
            "workload": begin
                names = '{"workload"};
                bench::test_cases(names, 1'b1, 1'b0);
            end
            "backpressure": begin
                names = '{"backpressure"};
                bench::test_cases(names, 1'b0, 1'b1);
            end
            "corners": begin
                names = '{"corners", "zero_spares"};
                bench::test_cases(names, 1'b0, 1'b1);
            end
            "framing": begin
                names = '{"framing", "framing_one_engine", "both_buffers"};
                bench::test_cases(names, 1'b0, 1'b1);
            end
            "one_engine": begin
                names = '{"survivor_rate", "survivor_mix", "one_engine"};
                bench::test_cases(names, 1'b0, 1'b1);
            end
            "rotation": begin
                names = '{"rotation"};
                bench::test_cases(names, 1'b0, 1'b1);
            end
            "enables": bench::test_enables();
            "ring": bench::test_ring();
            "ring_reset": bench::test_ring_reset();
            "core_reset": bench::test_core_reset();
            "both_resets": bench::test_both_resets();
            "stalls": bench::test_stalls();
            default: bench::fail($sformatf("unknown test %s", test_name));
        endcase

        if (bench::pending_regions() != 0) bench::fail($sformatf("%0d regions still without an end record", bench::pending_regions()));
        $display("%0d rows in, %0d records out, %0d regions checked, cycle %0d", beats_accepted, records_received,
                 regions_done, core_cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
