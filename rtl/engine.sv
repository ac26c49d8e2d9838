// Analysis partition: captures regions into two bitmap buffers and emits their repair records.
module engine (
    input  logic         clk_core,
    input  logic         core_reset,

    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,

    input  logic         wr_valid,
    input  logic [7:0]   wr_row,
    input  logic [255:0] wr_data,
    input  logic         wr_first,
    input  logic         wr_last,
    input  logic [5:0]   wr_tag,
    input  logic [3:0]   wr_spare_rows,
    input  logic [3:0]   wr_spare_cols,
    input  logic         wr_close,
    output logic         buffer_free,

    output logic         rec_valid,
    input  logic         rec_ready,
    output logic [39:0]  rec_data
);

    // Chains are stitched by the flow, so the scan ports are placeholders here.
    assign scan_out = 2'b00;

    // CAPTURE
    logic [1:0]   write_enable;
    logic [7:0]   write_row;
    logic [255:0] write_data;
    logic [1:0]   analysing;
    logic         analysis_buffer;
    logic         buffer_ready;
    logic         analysis_start;
    logic         analysis_done;
    logic [255:0] region_written;
    logic [5:0]   region_tag;
    logic [3:0]   region_spare_rows;
    logic [3:0]   region_spare_cols;
    logic         region_short;
    logic         region_cut;
    logic         region_repeated;

    engine_capture capture (
        .clk               (clk_core),
        .reset             (core_reset),
        .wr_valid          (wr_valid),
        .wr_row            (wr_row),
        .wr_data           (wr_data),
        .wr_first          (wr_first),
        .wr_last           (wr_last),
        .wr_tag            (wr_tag),
        .wr_spare_rows     (wr_spare_rows),
        .wr_spare_cols     (wr_spare_cols),
        .wr_close          (wr_close),
        .scan_en           (scan_en),
        .analysis_start    (analysis_start),
        .analysis_done     (analysis_done),
        .write_enable      (write_enable),
        .write_row         (write_row),
        .write_data        (write_data),
        .analysing         (analysing),
        .analysis_buffer   (analysis_buffer),
        .buffer_ready      (buffer_ready),
        .buffer_free       (buffer_free),
        .region_written    (region_written),
        .region_tag        (region_tag),
        .region_spare_rows (region_spare_rows),
        .region_spare_cols (region_spare_cols),
        .region_short      (region_short),
        .region_cut        (region_cut),
        .region_repeated   (region_repeated)
    );

    // BITMAP AND READ PATH
    logic         sequencer_read;
    logic [7:0]   sequencer_read_row;
    logic         fetch;
    logic [7:0]   fetch_row;
    logic         read_request;
    logic [7:0]   read_request_row;
    logic [255:0] row_mask;
    logic [255:0] row_fail;
    logic [255:0] column_mask;
    logic [255:0] row;
    logic [7:0]   row_index;
    logic [255:0] read_row;
    logic [7:0]   read_row_index;
    logic         row_loaded;

    assign read_request = sequencer_read || fetch;
    assign read_request_row = fetch ? fetch_row : sequencer_read_row;

    engine_bitmap bitmap (
        .clk              (clk_core),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .write_enable     (write_enable),
        .write_row        (write_row),
        .write_data       (write_data),
        .analysing        (analysing),
        .analysis_buffer  (analysis_buffer),
        .read_request     (read_request),
        .read_request_row (read_request_row),
        .row_mask         (row_mask),
        .written          (region_written),
        .column_mask      (column_mask),
        .row              (row),
        .row_index        (row_index),
        .row_loaded       (row_loaded),
        .read_row         (read_row),
        .read_row_index   (read_row_index)
    );

    // ROW AND COLUMN COUNTS
    logic [8:0]   row_count;
    logic [255:0] over_limit;
    logic [8:0]   new_columns;
    logic         count_clear;
    logic         count_enable;
    logic [3:0]   spare_rows;
    logic [3:0]   spare_cols;

    popcount_256 row_counter (
        .clk   (clk_core),
        .bits  (row),
        .count (row_count)
    );

    engine_column_counters column_counters (
        .clk          (clk_core),
        .scan_en      (scan_en),
        .count_clear  (count_clear),
        .count_enable (count_enable),
        .row          (row),
        .spare_rows   (spare_rows),
        .over_limit   (over_limit)
    );

    popcount_256 column_counter (
        .clk   (clk_core),
        .bits  (over_limit),
        .count (new_columns)
    );

    // PASS SEQUENCER
    logic [4:0] passes;
    logic [3:0] rows_used;
    logic [3:0] cols_used;
    logic       unrepairable;
    logic       extract_start;

    engine_sequencer sequencer (
        .clk               (clk_core),
        .reset             (core_reset),
        .buffer_ready      (buffer_ready),
        .region_spare_rows (region_spare_rows),
        .region_spare_cols (region_spare_cols),
        .analysis_done     (analysis_done),
        .analysis_start    (analysis_start),
        .read_request      (sequencer_read),
        .read_request_row  (sequencer_read_row),
        .row_loaded        (row_loaded),
        .row_index         (row_index),
        .row_count         (row_count),
        .count_clear       (count_clear),
        .count_enable      (count_enable),
        .over_limit        (over_limit),
        .new_columns       (new_columns),
        .row_mask          (row_mask),
        .row_fail          (row_fail),
        .column_mask       (column_mask),
        .spare_rows        (spare_rows),
        .spare_cols        (spare_cols),
        .passes            (passes),
        .rows_used         (rows_used),
        .cols_used         (cols_used),
        .unrepairable      (unrepairable),
        .extract_start     (extract_start)
    );

    // EXTRACTOR
    logic        record_room;
    logic        record_push;
    logic [36:0] record;

    engine_extractor extractor (
        .clk             (clk_core),
        .reset           (core_reset),
        .extract_start   (extract_start),
        .unrepairable    (unrepairable),
        .row_mask        (row_mask),
        .column_mask     (column_mask),
        .row_fail        (row_fail),
        .spare_rows      (spare_rows),
        .spare_cols      (spare_cols),
        .fetch           (fetch),
        .fetch_row       (fetch_row),
        .next_row        (read_row),
        .next_index      (read_row_index),
        .region_tag      (region_tag),
        .region_short    (region_short),
        .region_cut      (region_cut),
        .region_repeated (region_repeated),
        .passes          (passes),
        .rows_used       (rows_used),
        .cols_used       (cols_used),
        .record_room     (record_room),
        .record_push     (record_push),
        .record          (record),
        .analysis_done   (analysis_done)
    );

    // OUTPUT FIFO
    // The engine field is left out of the FIFO and inserted as zero.
    logic [36:0] record_head;

    record_fifo #(
        .WIDTH (37),
        .DEPTH (4)
    ) records (
        .clk       (clk_core),
        .reset     (core_reset),
        .push      (record_push),
        .push_data (record),
        .pop       (rec_valid && rec_ready),
        .has_room  (record_room),
        .not_empty (rec_valid),
        .head      (record_head)
    );

    assign rec_data = {record_head[36:29], 3'b000, record_head[28:0]};

endmodule
