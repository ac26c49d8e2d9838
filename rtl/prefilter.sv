// Top level of the Gaspereau-RA fail-bitmap prefilter.
module prefilter #(
    parameter int ENGINES = 8
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_ring,
    input  logic         rst_ring_n,

    // fail rows
    input  logic         fr_valid,
    output logic         fr_ready,
    input  logic [255:0] fr_data,
    input  logic [7:0]   fr_row,
    input  logic         fr_first,
    input  logic         fr_last,
    input  logic [5:0]   fr_tag,

    // result records
    output logic         res_valid,
    input  logic         res_ready,
    output logic [39:0]  res_data,

    // register ring
    input  logic         ring_in_valid,
    output logic         ring_in_ready,
    input  logic         ring_in_header,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    input  logic         ring_out_ready,
    output logic         ring_out_header,
    output logic [15:0]  ring_out_data,

    // scan
    input  logic         scan_en,
    input  logic [17:0]  scan_in,
    output logic [17:0]  scan_out
);

    localparam int COLUMNS = ENGINES / 2;

    if (ENGINES != 6 && ENGINES != 8) begin : g_engines_check
        $error("ENGINES must be 6 or 8");
    end

    // RESET SYNCHRONIZERS
    // rst_core_n has a synchronizer at each port end, because one reset net
    // across the die cannot reach both port gates within their budgets. The
    // west one closes fr_ready and feeds the register that resets the rest of
    // the core a cycle later. The east one closes res_valid and resets the
    // output buffer.
    logic core_reset_n_sync;
    logic output_reset_n_sync;
    logic ring_reset_n_sync;
    logic core_reset_sync;
    logic output_reset;
    logic core_reset;
    logic ring_reset;

    sync_cell u_core_reset_sync (
        .clk(clk_core),
        .d(rst_core_n),
        .q(core_reset_n_sync)
    );

    sync_cell u_output_reset_sync (
        .clk(clk_core),
        .d(rst_core_n),
        .q(output_reset_n_sync)
    );

    sync_cell u_ring_reset_sync (
        .clk(clk_ring),
        .d(rst_ring_n),
        .q(ring_reset_n_sync)
    );

    assign core_reset_sync = ~core_reset_n_sync;
    assign output_reset = ~output_reset_n_sync;
    assign ring_reset = ~ring_reset_n_sync;

    always_ff @(posedge clk_core) begin
        core_reset <= core_reset_sync;
    end

    // INPUT STAGE
    logic         input_push;
    logic         input_has_room;
    logic         input_not_empty;
    logic [271:0] input_head;
    logic         input_pop;
    logic         config_held;

    assign fr_ready = input_has_room & config_held & ~core_reset_sync;
    assign input_push = fr_valid & fr_ready;

    record_fifo #(
        .WIDTH(272),
        .DEPTH(2),
        .WRITE_AHEAD(1'b1)
    ) u_input_buffer (
        .clk(clk_core),
        .reset(core_reset),
        .push(input_push),
        .push_data({fr_row, fr_first, fr_last, fr_tag, fr_data}),
        .pop(input_pop),
        .has_room(input_has_room),
        .not_empty(input_not_empty),
        .head(input_head)
    );

    // DISPATCHER
    logic [7:0]         core_spares;
    logic [ENGINES-1:0] core_enable;
    logic               region_assigned;
    logic               row_dropped;

    logic               stage_reset [COLUMNS+1];
    logic [ENGINES-1:0] stage_valid [COLUMNS+1];
    logic [ENGINES-1:0] stage_close [COLUMNS+1];
    logic [7:0]         stage_row [COLUMNS+1];
    logic [255:0]       stage_data [COLUMNS+1];
    logic               stage_first [COLUMNS+1];
    logic               stage_last [COLUMNS+1];
    logic [5:0]         stage_tag [COLUMNS+1];
    logic [3:0]         stage_spare_rows [COLUMNS+1];
    logic [3:0]         stage_spare_cols [COLUMNS+1];
    logic [ENGINES-1:0] free_return [COLUMNS+1];

    assign stage_reset[0] = core_reset;

    dispatcher #(
        .ENGINES(ENGINES)
    ) u_dispatcher (
        .clk(clk_core),
        .reset(core_reset),
        .head_valid(input_not_empty),
        .head_row(input_head[271:264]),
        .head_first(input_head[263]),
        .head_last(input_head[262]),
        .head_tag(input_head[261:256]),
        .head_data(input_head[255:0]),
        .head_pop(input_pop),
        .enable(core_enable),
        .spares(core_spares),
        .buffer_free(free_return[0]),
        .dispatch_valid(stage_valid[0]),
        .dispatch_close(stage_close[0]),
        .dispatch_row(stage_row[0]),
        .dispatch_data(stage_data[0]),
        .dispatch_first(stage_first[0]),
        .dispatch_last(stage_last[0]),
        .dispatch_tag(stage_tag[0]),
        .dispatch_spare_rows(stage_spare_rows[0]),
        .dispatch_spare_cols(stage_spare_cols[0]),
        .region_assigned(region_assigned),
        .row_dropped(row_dropped)
    );

    // ENGINES
    logic [ENGINES-1:0] engine_buffer_free;
    logic [ENGINES-1:0] engine_rec_valid;
    logic [ENGINES-1:0] engine_rec_ready;
    logic [39:0]        engine_rec_data [ENGINES];

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
        localparam int STAGE = e / 2 + 1;

        engine u_engine (
            .clk_core(clk_core),
            .core_reset(stage_reset[STAGE]),
            .scan_en(scan_en),
            .scan_in(scan_in[2*e +: 2]),
            .scan_out(scan_out[2*e +: 2]),
            .wr_valid(stage_valid[STAGE][e]),
            .wr_row(stage_row[STAGE]),
            .wr_data(stage_data[STAGE]),
            .wr_first(stage_first[STAGE]),
            .wr_last(stage_last[STAGE]),
            .wr_tag(stage_tag[STAGE]),
            .wr_spare_rows(stage_spare_rows[STAGE]),
            .wr_spare_cols(stage_spare_cols[STAGE]),
            .wr_close(stage_close[STAGE][e]),
            .buffer_free(engine_buffer_free[e]),
            .rec_valid(engine_rec_valid[e]),
            .rec_ready(engine_rec_ready[e]),
            .rec_data(engine_rec_data[e])
        );
    end

    // Chains of absent engines and the top's own chains (16 and 17) are
    // stitched by the flow.
    assign scan_out[17:2*ENGINES] = '0;

    // SPINE AND MERGE COLUMNS
    logic        merge_valid [COLUMNS];
    logic [39:0] merge_data [COLUMNS];
    logic        merge_pop [COLUMNS];

    assign free_return[COLUMNS] = '0;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        spine_stage #(
            .ENGINES(ENGINES),
            .COLUMN(c)
        ) u_spine_stage (
            .clk(clk_core),
            .reset_in(stage_reset[c]),
            .reset_out(stage_reset[c+1]),
            .valid_in(stage_valid[c]),
            .close_in(stage_close[c]),
            .row_in(stage_row[c]),
            .data_in(stage_data[c]),
            .first_in(stage_first[c]),
            .last_in(stage_last[c]),
            .tag_in(stage_tag[c]),
            .spare_rows_in(stage_spare_rows[c]),
            .spare_cols_in(stage_spare_cols[c]),
            .valid_out(stage_valid[c+1]),
            .close_out(stage_close[c+1]),
            .row_out(stage_row[c+1]),
            .data_out(stage_data[c+1]),
            .first_out(stage_first[c+1]),
            .last_out(stage_last[c+1]),
            .tag_out(stage_tag[c+1]),
            .spare_rows_out(stage_spare_rows[c+1]),
            .spare_cols_out(stage_spare_cols[c+1]),
            .free_local(engine_buffer_free[2*c +: 2]),
            .free_east(free_return[c+1]),
            .free_west(free_return[c])
        );

        logic        upstream_valid;
        logic [39:0] upstream_data;
        logic        upstream_pop;

        if (c == 0) begin : g_first
            assign upstream_valid = 1'b0;
            assign upstream_data = '0;
        end else begin : g_next
            assign upstream_valid = merge_valid[c-1];
            assign upstream_data = merge_data[c-1];
            assign merge_pop[c-1] = upstream_pop;
        end

        merge_node #(
            .COLUMN(c)
        ) u_merge_node (
            .clk(clk_core),
            .reset(stage_reset[c+1]),
            .upstream_valid(upstream_valid),
            .upstream_data(upstream_data),
            .upstream_pop(upstream_pop),
            .upper_valid(engine_rec_valid[2*c]),
            .upper_data(engine_rec_data[2*c]),
            .upper_ready(engine_rec_ready[2*c]),
            .lower_valid(engine_rec_valid[2*c+1]),
            .lower_data(engine_rec_data[2*c+1]),
            .lower_ready(engine_rec_ready[2*c+1]),
            .out_valid(merge_valid[c]),
            .out_data(merge_data[c]),
            .out_pop(merge_pop[c])
        );
    end

    // OUTPUT STAGE
    logic        output_push;
    logic        output_has_room;
    logic        output_not_empty;
    logic        result_taken;

    assign output_push = merge_valid[COLUMNS-1] & output_has_room;
    assign merge_pop[COLUMNS-1] = output_push;

    record_fifo #(
        .WIDTH(40),
        .DEPTH(2)
    ) u_output_buffer (
        .clk(clk_core),
        .reset(output_reset),
        .push(output_push),
        .push_data(merge_data[COLUMNS-1]),
        .pop(result_taken),
        .has_room(output_has_room),
        .not_empty(output_not_empty),
        .head(res_data)
    );

    assign res_valid = output_not_empty & ~output_reset;
    assign result_taken = res_valid & res_ready;

    // OUTPUT EVENTS
    // The result port's events are registered here at the east pins, because res_ready arrives
    // late and the counters sit in the south margin.
    logic       taken_event;
    logic [1:0] taken_kind;
    logic [1:0] taken_status;
    logic [2:0] taken_flags;
    logic       stall_event;

    always_ff @(posedge clk_core) begin
        taken_event <= result_taken;
        taken_kind <= res_data[39:38];
        taken_status <= res_data[28:27];
        taken_flags <= res_data[26:24];
        stall_event <= res_valid & ~res_ready;
    end

    // EVENT COUNTERS
    logic [255:0] counters;
    logic         counter_clear;

    event_counters u_event_counters (
        .clk(clk_core),
        .reset(core_reset),
        .region_assigned(region_assigned),
        .row_dropped(row_dropped),
        .record_taken(taken_event),
        .record_kind(taken_kind),
        .record_status(taken_status),
        .record_flags(taken_flags),
        .input_stall(fr_valid & ~fr_ready),
        .output_stall(stall_event),
        .clear(counter_clear),
        .counters(counters)
    );

    // REGISTER RING
    logic               register_write;
    logic [7:0]         register_address;
    logic [15:0]        register_write_data;
    logic [15:0]        register_read_data;
    logic [7:0]         ring_spares;
    logic [ENGINES-1:0] ring_enable;
    logic               config_write;
    logic               config_busy;
    logic               command_write;
    logic [1:0]         command;
    logic               snapshot_done;
    logic               snapshot_busy;
    logic [255:0]       counter_copy;

    ring_station u_ring_station (
        .clk(clk_ring),
        .reset(ring_reset),
        .in_valid(ring_in_valid),
        .in_ready(ring_in_ready),
        .in_header(ring_in_header),
        .in_data(ring_in_data),
        .out_valid(ring_out_valid),
        .out_ready(ring_out_ready),
        .out_header(ring_out_header),
        .out_data(ring_out_data),
        .register_write(register_write),
        .register_address(register_address),
        .register_write_data(register_write_data),
        .register_read_data(register_read_data)
    );

    ring_registers #(
        .ENGINES(ENGINES)
    ) u_ring_registers (
        .clk(clk_ring),
        .reset(ring_reset),
        .write(register_write),
        .address(register_address),
        .write_data(register_write_data),
        .read_data(register_read_data),
        .spares(ring_spares),
        .enable(ring_enable),
        .config_write(config_write),
        .config_busy(config_busy),
        .command_write(command_write),
        .command(command),
        .snapshot_done(snapshot_done),
        .snapshot_busy(snapshot_busy),
        .counter_copy(counter_copy)
    );

    // CLOCK DOMAIN CROSSINGS
    config_crossing #(
        .ENGINES(ENGINES)
    ) u_config_crossing (
        .clk_ring(clk_ring),
        .ring_reset(ring_reset),
        .config_write(config_write),
        .ring_spares(ring_spares),
        .ring_enable(ring_enable),
        .config_busy(config_busy),
        .clk_core(clk_core),
        .core_reset(core_reset),
        .core_spares(core_spares),
        .core_enable(core_enable),
        .config_held(config_held)
    );

    snapshot_crossing u_snapshot_crossing (
        .clk_ring(clk_ring),
        .ring_reset(ring_reset),
        .command_write(command_write),
        .command(command),
        .snapshot_done(snapshot_done),
        .snapshot_busy(snapshot_busy),
        .counter_copy(counter_copy),
        .clk_core(clk_core),
        .core_reset(core_reset),
        .counters(counters),
        .counter_clear(counter_clear)
    );

endmodule
