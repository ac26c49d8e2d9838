// Extractor that turns a settled region into its must-repair, survivor and end records.
module engine_extractor (
    input  logic         clk,
    input  logic         reset,

    input  logic         extract_start,      // last pass ends in this cycle
    input  logic         unrepairable,
    input  logic [255:0] row_mask,
    input  logic [255:0] column_mask,
    input  logic [255:0] row_fail,
    input  logic [3:0]   spare_rows,
    input  logic [3:0]   spare_cols,

    output logic         fetch,              // read fetch_row for the survivor walk
    output logic [7:0]   fetch_row,
    input  logic [255:0] next_row,           // masked macro output, two cycles after a fetch
    input  logic [7:0]   next_index,

    input  logic [5:0]   region_tag,
    input  logic         region_short,
    input  logic         region_cut,
    input  logic         region_repeated,
    input  logic [4:0]   passes,
    input  logic [3:0]   rows_used,
    input  logic [3:0]   cols_used,

    input  logic         record_room,
    output logic         record_push,
    output logic [36:0]  record,             // record without the engine field
    output logic         analysis_done
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ROWS = 3'd1;
    localparam logic [2:0] COLUMNS = 3'd2;
    localparam logic [2:0] SURVIVORS = 3'd3;
    localparam logic [2:0] FINISH = 3'd4;

    localparam logic [1:0] KIND_ROW = 2'd0;
    localparam logic [1:0] KIND_COLUMN = 2'd1;
    localparam logic [1:0] KIND_FAIL = 2'd2;
    localparam logic [1:0] KIND_END = 2'd3;

    logic [2:0] state;

    // LINE LIST
    // Must-repair rows, then must-repair columns, then the rows still to fetch.
    logic [255:0] pending;
    logic         line_found;
    logic [7:0]   line_index;
    logic [255:0] line_lowest;

    find_first_set #(
        .WIDTH (256)
    ) line_finder (
        .bits     (pending),
        .found    (line_found),
        .index    (line_index),
        .lowest   (line_lowest),
        .multiple ()
    );

    // SURVIVOR REGISTERS
    // Survivor rows are fetched one a cycle in row order. A fetched row leaves the macros in its
    // second cycle and is taken at the end of it, into current when current is free, else into
    // held. When both are busy the row is dropped and fetched again in the same cycle, and the
    // fetch behind it is dropped and fetched again in the next. Current and held then have at
    // least three fails to emit, counting the one of this cycle, so the row is back in time.
    logic [255:0] current;
    logic [7:0]   current_index;
    logic         current_found;
    logic         current_multiple;
    logic [7:0]   column_index;
    logic [255:0] column_lowest;
    logic         in_flight;
    logic [7:0]   in_flight_index;
    logic         arrived;
    logic         replay;
    logic [7:0]   replay_index;
    logic [255:0] held;
    logic [7:0]   held_index;
    logic         held_full;
    logic [7:0]   survivors;
    logic [8:0]   survivor_bound;
    logic [7:0]   spare_product;
    logic         bound_reached;

    find_first_set #(
        .WIDTH (256)
    ) column_finder (
        .bits     (current),
        .found    (current_found),
        .index    (column_index),
        .lowest   (column_lowest),
        .multiple (current_multiple)
    );

    // STEP DECISIONS
    logic in_lines;
    logic in_survivors;
    logic lines_done;
    logic survivors_done;
    logic line_push;
    logic emit;
    logic current_free;
    logic take;
    logic hold;
    logic drop;
    logic fetch_line;
    logic end_push;

    assign in_lines = (state == ROWS) || (state == COLUMNS);
    assign in_survivors = (state == SURVIVORS);
    assign lines_done = in_lines && !line_found;
    assign line_push = in_lines && line_found && record_room;
    assign survivors_done = in_survivors && (bound_reached || (!line_found && !in_flight && !arrived && !replay
                                                                && !held_full && !current_found));
    assign emit = in_survivors && !bound_reached && current_found && record_room;
    assign current_free = !current_found || (emit && !current_multiple);
    assign take = in_survivors && !bound_reached && current_free;
    assign hold = in_survivors && arrived && (held_full ? current_free : !current_free);
    assign drop = in_survivors && !bound_reached && arrived && held_full && !current_free;
    assign fetch_line = in_survivors && !bound_reached && !drop && !replay && line_found;
    assign fetch = in_survivors && !bound_reached && (drop || replay || line_found);
    assign fetch_row = drop ? next_index : (replay ? replay_index : line_index);
    assign end_push = (state == FINISH) && record_room;
    assign analysis_done = end_push;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (extract_start) begin
                        state <= unrepairable ? FINISH : ROWS;
                    end
                end
                ROWS: begin
                    if (lines_done) begin
                        state <= COLUMNS;
                    end
                end
                COLUMNS: begin
                    if (lines_done) begin
                        state <= SURVIVORS;
                    end
                end
                SURVIVORS: begin
                    if (survivors_done) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    if (end_push) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The line list is cleared by reset. Its value is never used in IDLE, but synthesis folds it
    // into the state's next value, and a four-state simulation of the netlist then kept the
    // record valid unknown after reset until the first region. The clear comes from a registered
    // copy of the reset, a cycle later, so that its 256 loads are off the reset port's budget.
    logic line_reset;

    always_ff @(posedge clk) begin
        line_reset <= reset;
    end

    always_ff @(posedge clk) begin
        if (line_reset) begin
            pending <= '0;
        end else if (extract_start) begin
            pending <= row_mask;
        end else if (lines_done && state == ROWS) begin
            pending <= column_mask;
        end else if (lines_done) begin
            pending <= row_fail;
        end else if (line_push || fetch_line) begin
            pending <= pending & ~line_lowest;
        end
    end

    // A fetch arrives from the macros in its second cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            in_flight <= 1'b0;
            arrived <= 1'b0;
        end else begin
            in_flight <= fetch;
            arrived <= in_flight && !drop;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch) begin
            in_flight_index <= fetch_row;
        end
    end

    // REPLAY
    always_ff @(posedge clk) begin
        if (!in_survivors) begin
            replay <= 1'b0;
        end else begin
            replay <= drop && in_flight;
        end
    end

    always_ff @(posedge clk) begin
        if (drop) begin
            replay_index <= in_flight_index;
        end
    end

    // HELD ROW
    always_ff @(posedge clk) begin
        if (!in_survivors) begin
            held_full <= 1'b0;
        end else begin
            held_full <= hold || (held_full && !current_free);
        end
    end

    always_ff @(posedge clk) begin
        if (hold) begin
            held <= next_row;
            held_index <= next_index;
        end
    end

    // CURRENT ROW
    always_ff @(posedge clk) begin
        if (!in_survivors) begin
            current <= '0;
        end else if (take && held_full) begin
            current <= held;
        end else if (take && arrived) begin
            current <= next_row;
        end else if (emit) begin
            current <= current & ~column_lowest;
        end
    end

    always_ff @(posedge clk) begin
        if (take && held_full) begin
            current_index <= held_index;
        end else if (take && arrived) begin
            current_index <= next_index;
        end
    end

    // SURVIVOR BOUND
    assign spare_product = {4'd0, spare_rows} * {4'd0, spare_cols};

    always_ff @(posedge clk) begin
        if (extract_start) begin
            survivor_bound <= {spare_product, 1'b0};
            survivors <= 8'd0;
            bound_reached <= 1'b0;
        end else if (emit) begin
            survivors <= survivors + 8'd1;
            bound_reached <= ({1'b0, survivors} == survivor_bound);
        end
    end

    // RECORDS
    logic [1:0] status;

    always_comb begin
        if (unrepairable) begin
            status = 2'd1;
        end else if (bound_reached) begin
            status = 2'd2;
        end else begin
            status = 2'd0;
        end
    end

    always_comb begin
        if (line_push && state == ROWS) begin
            record = {KIND_ROW, region_tag, 21'd0, line_index};
        end else if (line_push) begin
            record = {KIND_COLUMN, region_tag, 21'd0, line_index};
        end else if (emit) begin
            record = {KIND_FAIL, region_tag, 13'd0, current_index, column_index};
        end else begin
            record = {KIND_END, region_tag, status, region_short, region_cut, region_repeated, passes, rows_used, cols_used, 3'd0, survivors};
        end
    end

    assign record_push = line_push || emit || end_push;

endmodule
